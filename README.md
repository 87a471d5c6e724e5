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

![Routed engine partition](doc/images/scu_engine.png)

*The routed `scu_engine` (run engine-route-1).*

## Status

The engine partition is routed and its whole sign-off run passed every check
(run engine-record, whose figures are recorded in runs/signoff.csv); the top level is placed and global-routed, with setup still missed. The
design is **not signed off**. Figures come from the runs named, whose commits
are in [runs/runs.csv](runs/runs.csv); the engine's RTL has not changed since
commit 818ee0b, on which its sign-off run was made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine cells at synthesis (`LANES` = 6) | nearest 68,000 | 70,513 | engine-synth-2 |
| Engine setup slack, SS, sign-off | >= 0 | +13.7 ps | engine-eco-1 (sign-off) |
| Engine hold slack, FF, sign-off | >= 0 | +1.3 ps | engine-eco-1 (sign-off) |
| Engine router and DRC markers | 0 | 0 and 0 | engine-eco-1 (sign-off) |
| Engine static IR drop, VDD | <= 1.0% | 0.57% (estimate: SRAM power from Liberty) | engine-eco-1 (sign-off) |
| Engine power, workload, TT | | 65.7 mW, 40.3 mW of it in SRAMs (estimate) | engine-eco-1 (sign-off) |
| Engine utilization at the start | 63% | 64.6% placed, 69.8% routed | engine-place-6, engine-eco-1 |
| Engine match rate, workload | >= 990 permille | 1000 permille | engine bench, run test=workload |
| Engine sign-off | every check passes | 28 checks passed; the record row was then taken off the pending list | engine-record |
| Top cells at synthesis | <= 56,000 ceiling | 31,244 | top-synth (runs/top-place.rst) |
| Top setup slack, SS | within 5% (-43 ps) at placement | -199.0 ps after global route; -336.4 ps at placement when CI rebuilt commit 5b8afcc | top-15; CI run |
| Top global route overflow | 0 | 0, worst spine cut 61.3% of its tracks | top-15 |
| Match rate over four engines | >= 990 permille | 1000 permille | top bench, run test=workload |
| Crossbar read latency, worst pair | <= 7 cycles | 5 cycles | top bench, run test=latency |
| Clock insertion and skew from CLKOUT | <= 650 ps, <= 120 ps | up to 676 ps, skew over 120 ps (global routes) | top-15 |
| SLVT share | <= 32% | 0% at both levels | check-slvt on placed layouts |
| Coverage, lines and branches | >= 90% | engine 100% and 99.2%, top 98.9% and 97.8% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | engine 30 and 20, top 30 and 19 | sign-off mutants |

Closed: both benches with mutants and coverage, the engine's layout through
GDS with a whole sign-off run (timing, routing, DRC, LVS, equivalence,
crossings, IR, power), the floorplan, scan, SLVT, reset and scan-shift checks,
and the design review's tests for DR-1 to DR-8 and R2-1 and R2-3.

Open, each listed in [signoff/pending](signoff/pending) where a check sees it:

- the top's setup (-199.0 ps after global route in top-15; mostly axi_wready
  into the refill engine's wide enables, about 330 ps of logic after a 300 ps
  budget, and register paths into the engines), its clock tree against the 650 ps and
  120 ps caps (DR-12), detailed routing, GDS and a whole sign-off run, and with
  them the PLL keep-out over wires and the PLL pin IR drop (R2-2);
- flat timing across both levels on routed parasitics;
- a whole engine sign-off run that compares against the recorded figures;
- the spine track count of the specification, derived for 120 um, has not been
  redone for the 190 um spine that global route needed (DR-9).

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | the plan: levels, clocks, resets, PLL, memories, floorplan, clock tree, power, scan, budgets |
| [Interfaces and registers](doc/interface.rst) | ports, registers, command lines and data formats of both levels |
| [Engine operation](doc/engine.rst) | fibers, tokens, co-iteration, lane arithmetic, rate and its bounds |
| [Design review](doc/design_review.rst) | findings against the plan and the test or run that covers each |
| [Integration notes](doc/integration.rst) | hand-off views and the PLL's placement, supply and timing |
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
CI; `make signoff-engine` and `make signoff-top` run them. `make help` lists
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
