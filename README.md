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

*The routed top `scu` after its ECO (run grid-5, the layout of
top-signoff-4, commit a46c606), with the four engines as their abstracts,
the banks beside the crossbar in the spine and the PLL at the spine's
south-west. The routed engine is drawn in
[doc/images/scu_engine.png](doc/images/scu_engine.png) (run
engine-signoff-4).*

## Status

**Release 1.0 is commit aac133a, tagged `v1.0`.** Both levels are placed,
routed, through their ECO stage and streamed to GDS at full size, and the
design is **signed off**: one `make signoff` from a clean checkout of commit
aac133a, with an empty build folder, gave **SIGNOFF PASS** at `scu_engine`
(29 checks) and at `scu` (30 checks, among them slack in both modes, clocks,
electrical, DRC, LVS, equivalence, crossings, power, static IR drop and the
record of runs/signoff.csv), and the project's flat timing and PLL check
passed on those runs, in 67 minutes (release-1.0,
[runs/release.rst](runs/release.rst)). `signoff run --release` then gave
SIGNOFF PASS at both levels with no open bar, and `make handoff` built all 28
hand-off views from the same build. The routed layouts are byte for byte
those of the earlier clean-checkout run signoff-clean-1 (commit 64a098c).

Figures come from the runs named, whose commits are in
[runs/runs.csv](runs/runs.csv) and whose records are in [runs/](runs/). The
engine's are from engine-signoff-4 (commit 29d4a53; its layout is unchanged
since) and engine-ir-feeds (commit a1a9774), the top's from grid-5 and
top-signoff-4 (commit a46c606), and flat timing from flat-4 on those two
sign-off runs. signoff-clean-1 (commit 64a098c) and release-1.0 (commit
aac133a) rebuilt the same layouts from clean checkouts and gave the same
figures. The RTL is frozen at commit 6981411
([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine cells at synthesis (`LANES` = 6) | nearest 68,000 | 71,166 | engine-signoff-4 (size) |
| Engine setup slack, SS, sign-off | >= 0 | +27.8 ps | engine-signoff-4 |
| Engine hold slack, FF, sign-off | >= 0 | +0.6 ps | engine-signoff-4 |
| Engine placed setup slack, SS | -43 ps | -24.9 ps (listed) | check-slack-engine on grid-5's engine |
| Engine router and DRC markers | 0 | 0 and 0 | engine-signoff-4 |
| Engine static IR drop, fed at the top's stacks | <= 0.8% | 0.615% VDD, 0.572% VSS | engine-ir-feeds |
| Engine power, workload, TT | | 65.3 mW (SRAMs from their Liberty, an estimate) | engine-signoff-4 |
| Engine die area, utilization | <= 26,780 um2; 63% at start | 26,780 um2 (260 x 103 um); 69.4% routed | engine-signoff-4 |
| Top cells at synthesis | <= 56,000 | 31,524 | top-signoff-4 (size) |
| Top die area | <= 223,584 um2 | 223,584 um2 (548 x 408 um) | top-signoff-4 |
| Top setup slack, SS, sign-off | >= 0; -43 ps at placement | +44.2 ps; -11.3 ps at placement (listed, within the target) | top-signoff-4; grid-5 |
| Top hold slack, FF, sign-off | >= 0 | +0.49 ps (thin, see Open) | top-signoff-4 |
| Top router and DRC markers | 0 | 0 router markers; DRC 3 of 3 items, 258 rules run | top-signoff-4 |
| Top static IR drop, VDD and VSS | <= 2.2% | 1.768% VDD, 1.711% VSS (12.4 and 12.0 mV, spine cells at (200.5, 166.6)); engines at most 9.94 mV | top-signoff-4 |
| PLL pin IR drop, VDD and VSS | <= 1% (6.3 mV) | 3.52 mV VDD, 0.59 mV VSS | check-pll-top on top-signoff-4 |
| Top power, workload, TT | | 327.4 mW | top-signoff-4 |
| Clock insertion from CLKOUT, all sinks of both levels | <= 650 ps | 510.7 ps at SS | flat-4 |
| Clock skew from CLKOUT, all sinks of both levels | <= 120 ps | 95.4 ps at SS | flat-4 |
| Flat setup and hold, both levels, both modes | >= 0 | setup +26.1 ps at SS, hold +0.29 ps at FF (an AXI output against `axi_aclk`) | flat-4 |
| Match rate over four engines | >= 990 permille | 1000 permille | top bench, run test=workload |
| Crossbar read latency, worst pair | <= 7 cycles | 5 cycles | top bench, run test=latency |
| SLVT share | <= 32% | 0% at both levels | check-slvt on placed layouts |
| Coverage, lines and branches | >= 90% | engine 100% and 99.2%, top 98.9% and 98.2% | engine-signoff-4, top-signoff-4 |
| Mutants caught, all and control | 85% and 70% | engine 100% and 100%, top 100% and 95% (19 of 20) | engine-signoff-4, top-signoff-4 |
| CI time, clean clone, empty HOME | aim 30 min, at most 90 | 16 min 35 s, passed | ci-5 (commit aac133a, release 1.0) |

Closed: both benches with coverage and mutants; both levels' layouts
through GDS; the supply grid, derived from its current budget in
*Specification*, section "Power", and built at both levels (R3-1 to R3-4 and
the grid review's G-1 to G-6 in the design review, runs in
[runs/top-grid.rst](runs/top-grid.rst)); both whole sign-off runs with
SIGNOFF PASS and their figures recorded, and one `make signoff` from a clean
checkout with SIGNOFF PASS at both levels (signoff-clean-1); flat timing, insertion and skew
across both levels; the PLL keep-out and pin drop; placed slack within 5%
of the period at both levels; CI within 90 minutes (ci-5 on the release
commit, 16 min 35 s);
release 1.0 with its clean-checkout sign-off and release runs (release-1.0); the
hand-off views (`make handoff`, handoff-3) and the comparison of the top's
Liberty with flat timing on the final layout (handoff-3: within 0.8 ps at
every AHB and ring port but the hold of `ahb_hready`, where the model is
5.8 ps stricter, [runs/handoff-views.rst](runs/handoff-views.rst)).

Open, each listed in [signoff/pending](signoff/pending) where a check sees
it:

- the placed slack rows stay listed, since negative, both within the
  -43 ps target: top -11.3 ps (grid-5), engine -24.9 ps;
- hold at FF is thin at the top: +0.49 ps at sign-off, on the ring input
  `ring_in_ctrl[4]` into station 0, and +0.29 ps in flat timing, on an AXI
  write-data output against `axi_aclk` (R3-5). Both are port paths against
  their budgets; the flow keeps 25 ps at the tree and the ECO 6 ps, and the
  sign-off extraction reads a few ps less than the flow's;
- with an ideal driver and no input delay, hold misses at up to 154 ring
  inputs of station 0 at FF by up to 9.5 ps (handoff-3), so the ring's hold
  at the west edge rests on the neighbour's last stage being no faster than
  the constraints' BUFx2 driver, as the integration notes say;
- the top's Liberty asks 5.8 ps more hold at `ahb_hready` than flat timing
  (handoff-3), on the safe side; the cause was not looked into;
- what the sign-off notes leave out, listed in
  [runs/release.rst](runs/release.rst): DRC on a drawn sample of windows,
  66 equivalence compare points resting on random cycles, SRAM timing,
  power and IR resting on typical-only views, LVS by tracing metal only.

There is no tb/pending: the benches have no open item.

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | the plan: levels, clocks, resets, PLL, memories, floorplan, clock tree, power, scan, budgets |
| [Interfaces and registers](doc/interface.rst) | ports, registers, command lines and data formats of both levels |
| [Engine operation](doc/engine.rst) | fibers, tokens, co-iteration, lane arithmetic, rate and its bounds |
| [Design review](doc/design_review.rst) | findings against the plan and the test or run that covers each |
| [Integration notes](doc/integration.rst) | hand-off views, the PLL's placement, supply and timing, and the budgets |
| [Runs](runs/) | the table of layout runs and a record of each run that decided something, the release among them |

## Building and testing

The test command, which CI runs, is

    make -k ci

It runs the checks of the RTL beside the layout flow. The first half is the
reference model's self-test, the regenerated test cases against
`tests/cases`, the feed points of both sign-off configurations against
their generator, the self-tests of the project's own checks, and the lock,
design, bench, coverage and mutant checks of both levels under `signoff`.
The second half is the layout flow of both levels from RTL to GDS
(synthesis, floorplan, placement, clock tree, routing and the ECO stage of
each level), the early sign-off of each placed design, the project's
floorplan, SLVT, slack, scan-shift, reset, spine-track and PLL keep-out
checks, and the proof of each routed netlist against the RTL. On a clean
clone with an empty HOME it took 16 min 35 s (ci-5, commit aac133a).

The sign-off is

    make signoff

which runs the engine's whole sign-off, then the top's (which reads the
engine's run from build/signoff/scu_engine), the flat timing of both runs
together and the PLL's keep-out and pin drop on the top's run. Only
`SIGNOFF PASS` from both runs is sign-off. `SIGNOFF_FLAGS=--record` records
a clean run in runs/signoff.csv. `make handoff` then builds the hand-off
views ([Integration notes](doc/integration.rst)), and `make help` lists the
other targets. Results go under `build/`.

The project needs these installed tools:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` is sign-off;
- the synthesis, layout, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst), which also says which tool
  runs each step; nothing outside `tools/` names them;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator and Python 3 with NumPy, and SciPy for the grid's sizing model
  (`scripts/grid_model.py`, not run by CI or sign-off).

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
