# Angara-SCU

Angara-SCU is the sparse tensor coordinate subsystem of a tensor-algebra
accelerator, implemented in ASAP7 for a 1.175 GHz core clock. Four hardened
engine partitions (`scu_engine`, placed as `u_engine_0` to `u_engine_3`)
stream compressed fibers out of their local SRAMs, intersect or union their
coordinates and reduce matched BF16 blocks in FP32 on six value lanes. The top
level (`scu`) holds four shared 256 x 256 chunk banks, a refill engine on a
256-bit AXI4 manager, the crossbar between banks and engines, a 32-bit
AHB-Lite register port on the fabric clock, the analog team's PLL with a
glitch-free core clock switch, and two flop stations of a neighbour's 528-bit
ring bus. The design has 32 SRAM macros as placed.

![Routed top level](doc/images/scu.png)

*The routed top `scu` after its ECO (run top-route-3, the layout of top-signoff-3, commit e2ac6df), with the four engines
as their abstracts, the banks beside the crossbar in the spine and the PLL at
the spine's south-west.*

![Routed engine partition](doc/images/scu_engine.png)

*The routed `scu_engine` (run engine-signoff-2).*

## Status

Both levels are placed, routed, through their ECO stage and streamed to GDS
at full size. The engine partition's whole sign-off run passes every check
(**SIGNOFF PASS**, runs engine-signoff-2 and engine-signoff-3). The top
level's whole sign-off run on its present layout (top-signoff-3, commit
e2ac6df) ends **SIGNOFF OPEN**: 28 checks pass, among them slack, clocks,
DRC, LVS, equivalence, crossings and power, and the static IR drop and the
record are open, each listed in signoff/pending. The design as a whole is
**not signed off**. The RTL is frozen at commit 6981411
([runs/rtl-freeze.rst](runs/rtl-freeze.rst)). Figures come from the runs
named, whose commits are in [runs/runs.csv](runs/runs.csv) and whose records
are in [runs/](runs/); the top's figures below are from commit e2ac6df
(top-21, top-route-3, top-signoff-3), the engine's from commit b37ba9e.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine cells at synthesis (`LANES` = 6) | nearest 68,000 | 71,166 | engine-signoff-2 (size) |
| Engine setup slack, SS, sign-off | >= 0 | +18.6 ps | engine-signoff-2, engine-signoff-3 |
| Engine hold slack, FF, sign-off | >= 0 | +2.2 ps | engine-signoff-2, engine-signoff-3 |
| Engine placed setup slack, SS | -43 ps | -25 ps (listed) | engine-place-6 |
| Engine router and DRC markers | 0 | 0 and 0 | engine-signoff-2, engine-signoff-3 |
| Engine static IR drop, VDD | <= 0.8% | 0.49% (SRAM power from Liberty) | engine-signoff-2 |
| Engine power, workload, TT | | 65.2 mW, 40.3 mW of it in SRAMs (estimate) | engine-signoff-2 |
| Engine outline and utilization | 63% at the start | die 260 x 103 um, core 1.08 um inside; 64.6% placed, 69.3% routed | engine-place-6, engine-signoff-2 |
| Top cells at synthesis | <= 56,000 | 31,484 | top-20 |
| Top outline | | die 548 x 408 um, core 1.08 um inside | top-20 |
| Top setup slack, SS | >= 0 at sign-off; -43 ps at placement | +18.2 ps at sign-off; -12.7 ps at placement (listed, within the target) | top-signoff-3; top-21 |
| Top hold slack, FF | >= 0 | +0.6 ps at sign-off | top-signoff-3 |
| Top router and DRC markers | 0 | 0 router markers; 0 DRC markers of the judged rules, in the 451 of 2,255 windows the deck ran | top-signoff-3 |
| Top clock slew at register pins, TT | <= 60 ps | 29.0 ps | top-signoff-3 |
| Top static IR drop, VDD and VSS | <= 2.2% | 12.9% and 14.5% at the engines (listed) | top-signoff-3, top-ir-1 |
| PLL pin IR drop, VDD and VSS | <= 1% | 1.62% and 2.92% (listed) | check-pll-top on top-signoff-3 |
| Top power, workload, TT | | 327.9 mW, 301.7 mW of it in the engines, banks and PLL (estimate) | top-signoff-3 |
| Top global route overflow | 0 | 0 edges short of tracks | top-21 |
| Clock insertion from CLKOUT, all sinks of both levels | <= 650 ps | 503.5 ps at SS | flat timing on top-signoff-3 and engine-signoff-3 |
| Clock skew from CLKOUT, all sinks of both levels | <= 120 ps | 111.1 ps at SS, with the derates | flat timing on top-signoff-3 and engine-signoff-3 |
| Flat setup and hold, both levels | >= 0 | setup +12.0 ps at SS, hold +0.6 ps at FF | flat timing on top-signoff-3 and engine-signoff-3 |
| Match rate over four engines | >= 990 permille | 1000 permille | top bench, run test=workload |
| Crossbar read latency, worst pair | <= 7 cycles | 5 cycles | top bench, run test=latency |
| SLVT share | <= 32% | 0% at both levels | check-slvt on placed layouts |
| Coverage, lines and branches | >= 90% | engine 100% and 99.2%, top 98.9% and 98.2% | CI, coverage-engine and coverage-top |
| Mutants caught, all and control | 85% and 70% | engine 30/30 and 20/20, top 30/30 and 19/20 | CI, mutants-engine and mutants-top |

Closed: both benches with coverage and mutants; the engine's layout through
GDS with a whole sign-off run; the top's layout through routing, its ECO and
GDS with the engine's layout merged in, and its whole sign-off run with every
miss listed (top-signoff-3); placed slack within 5% of the period at both
levels (-25 ps and -12.7 ps against -43 ps); the top's clock slew (29.0 ps at TT) and DRC; the proof of both
routed netlists against the RTL; the floorplan, scan, SLVT, reset,
scan-shift and spine-track checks; flat timing, insertion and skew across
both levels; the RTL freeze; and the design review's tests and runs for DR-1
to DR-12, R2-1, R2-3 and R2-4.

Open, each listed in [signoff/pending](signoff/pending) where a check sees
it:

- the static IR drop of the top, 12.9% on VDD and 14.5% on VSS at the
  engines against 2.2% (R2-2). The check's current file shows each engine's
  power entering at the engine's centre on each of its M6 supply straps; the
  nearest stack to the top's M9 straps of the net lies 21 to 25 um away,
  since each rail's M9 straps stand 50 um apart under its bumps, and the
  current runs there along the engine's 0.288 um M6 straps. M7 straps over
  the engines (9.1%) cost the AXI outputs their setup margin, and M8 straps
  over the engines cut a third of the stacks (20.4%). The mesh is short as
  well: the top's own cells read up to 2.8% on VDD and 5.2% on VSS. A stack
  of each net near each engine's centre and a stronger mesh have not been
  built (runs/top-route.rst). With it, the PLL's pin drop, 1.62% and 2.92%
  against 1%;
- the top's figures are not recorded in runs/signoff.csv, since its run is
  not clean (listed);
- the top's grid has not yet been derived from its current budget and
  rebuilt; the derivation, the engine's supply pattern and the bump pattern
  over the PLL (R3-1 to R3-4 in the design review) are the next work;
- hold at FF is thin at the top (+0.6 ps at sign-off and in flat timing).

The limits now share the 3% rail limit as 0.8% inside an engine and 2.2% at
the top, time the AXI port budget against the forwarded `axi_aclk` at its
pin, and bound each level's die area (engine 26,780 um2, top 223,584 um2;
the frozen outlines give exactly these). On the present top layout, rebuilt
from an empty build folder at commit 0ad0aea, the slack check passes 45 of
45 items with the AXI budget at the pin (timing-pin-1), and an IR-only run
(top-ir-1) reads 12.917% and 14.505%, as top-signoff-3.

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | the plan: levels, clocks, resets, PLL, memories, floorplan, clock tree, power, scan, budgets |
| [Interfaces and registers](doc/interface.rst) | ports, registers, command lines and data formats of both levels |
| [Engine operation](doc/engine.rst) | fibers, tokens, co-iteration, lane arithmetic, rate and its bounds |
| [Design review](doc/design_review.rst) | findings against the plan and the test or run that covers each |
| [Integration notes](doc/integration.rst) | hand-off views, the PLL's placement, supply and timing, and the budgets |
| [Runs](runs/) | the table of layout runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make -k ci

It runs the reference model's self-test, regenerates the test cases and
compares them with `tests/cases`, the self-tests of the project's own checks,
the lock, design, bench and coverage checks of both levels under `signoff`,
the mutants of both benches, and the layout flow of both levels from RTL to
GDS: synthesis, floorplan, placement, clock tree, routing and the ECO stage
of each level. On the layouts it runs the early sign-off of each placed
design, the project's floorplan, SLVT, slack, scan-shift, reset, spine-track
and PLL checks, the proof of each routed netlist against the RTL, the layout,
timing, power and IR checks of `signoff` on both routed levels, and the flat
timing of the two levels together. The whole sign-off runs are not part of
CI; `make signoff-engine` and then `make signoff-top` run them, the top's
run reading the engine's from build/signoff/scu_engine. `make handoff`
writes the hand-off views of both levels and the PLL (GDS, LEF, Liberty,
netlist, SPEF and SDC) with a manifest into `build/handoff/` from the final
databases, and `make handoff-compare` times the top's Liberty against flat
timing ([runs/handoff-views.rst](runs/handoff-views.rst)). `make help` lists
the other targets. Results go under `build/`.

The project needs these installed tools:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` is sign-off;
- the synthesis, layout, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst), which also says which tool
  runs each step; nothing outside `tools/` names them;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator and Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common/`, `engine/`, `top/`) |
| `models/` | simulation models of the SRAM macros and the PLL |
| `tb/` | the engine and top testbenches and the reset check bench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated test cases (engine and top) |
| `constraints/` | SDC by level and mode |
| `views/pll/` | the PLL's LEF and Liberty, with their generator |
| `flow/` | layout settings and hook scripts of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | tool commands, the synthesis script and tool notes |
| `runs/` | run table and run records |
| `designs/` | design descriptions of both levels |
