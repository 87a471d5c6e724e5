# Angara-SCU

Angara-SCU is the sparse tensor coordinate subsystem of a tensor-algebra
accelerator, implemented in ASAP7 in two speed grades, with a 1.175 GHz or a
1.3 GHz core clock. Four hardened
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

**Release 1.1 is commit 07344cc.** It holds two speed grades of the block,
which differ only in the core clock (*Specification*, section "Speed
grades"); `GRADE=1300` selects the faster one for `make signoff` and
`make handoff`.

- **1.175 GHz grade (851 ps): signed off.** Its layouts are those of
  release 1.0 (commit aac133a) byte for byte. `make signoff` in a fresh
  clone of 07344cc with an empty build folder built both levels and passed
  the engine's sign-off, and was then stopped by the machine's memory during
  the top's, with two other top-level runs beside it. Run again in the same
  build, where no layout stage had to run again, it gave **SIGNOFF PASS** at `scu_engine`
  (28 checks) and at `scu` (29 checks), with flat timing, the PLL check and
  the SLVT and floorplan checks passing (release-1.1-1175, 1 h 34 min).
- **1.3 GHz grade (769 ps): the engine is signed off, the top is not.** The
  engine is the 1.175 GHz engine after a threshold swap of 8,564 cells
  (9.02% SLVT, no cell moved, no wire changed). The top is synthesized with
  the PLL divider limit raised from 47 to 52, which 1.3 GHz needs, and laid
  out anew at 769 ps (2.43% SLVT). One `make signoff GRADE=1300` from a
  clean checkout of 07344cc gave **SIGNOFF PASS** at `scu_engine_1300`
  (29 checks) and SIGNOFF OPEN at `scu_1300` (25 checks passed, 4 open and
  listed), with flat timing, the PLL check and the SLVT and floorplan checks
  passing, in 2 h 12 min (release-1.1-1300). The top's sign-off is
  SIGNOFF OPEN only because the testbench, which is locked and written for
  the 1.175 GHz grade, expects a PLL divider of 48 to be refused: its run
  `test=pll` fails on the 1.3 GHz RTL and netlists, and coverage and
  mutants, which need every run to pass, cannot run. Every other check
  passes, among them DRC, LVS, slack in both modes, IR and power.
  `signoff run --release` gave SIGNOFF PASS at `scu_engine_1300` and
  SIGNOFF FAIL at `scu_1300`, where the release bars count the same four
  listed items as failures, and `make handoff GRADE=1300` built all 28 views
  ([runs/release.rst](runs/release.rst)).

Figures come from the runs named, whose commits are in
[runs/runs.csv](runs/runs.csv) and whose records are in [runs/](runs/). The
1.175 GHz grade's are from engine-signoff-4 (commit 29d4a53; its layout is
unchanged since), engine-ir-feeds, top-signoff-4 (commit a46c606), grid-5
and flat-4, the 1.3 GHz grade's from engine-1300-signoff-2 (commit 5db401d),
top-1300-signoff-2 (commit d163991) and flat-1300-1
([runs/grade-1300.rst](runs/grade-1300.rst)). The clean-checkout runs of
release 1.1 gave the same figures. The RTL is frozen at commit 6981411
([runs/rtl-freeze.rst](runs/rtl-freeze.rst)) but for the PLL divider limit
of the 1.3 GHz grade, a define whose default keeps the 1.175 GHz RTL's
logic.

| Target | Limit | 1.175 GHz grade | 1.3 GHz grade | Runs (1.175, 1.3) |
|---|---|---|---|---|
| Core clock at SS | 851 ps longest | 851 ps | 769 ps | |
| Engine cells at synthesis (`LANES` = 6) | nearest 68,000 | 71,166 | 71,166 (same netlist) | engine-signoff-4 |
| Engine setup slack, SS, sign-off | >= 0 | +27.8 ps | +15.3 ps | engine-signoff-4, engine-1300-signoff-2 |
| Engine hold slack, FF, sign-off | >= 0, no worse than release 1.0 | +0.64 ps | +0.64 ps | engine-signoff-4, engine-1300-signoff-2 |
| Engine placed setup slack, SS | -43 ps | -24.9 ps (listed) | the same placement | check-slack-engine |
| Engine static IR drop, fed at the top's stacks | <= 0.8% | 0.615% VDD, 0.572% VSS | 0.681% | engine-ir-feeds, engine-1300-signoff-2 |
| Engine power, workload, TT | | 65.3 mW | 70.5 mW | engine-signoff-4, engine-1300-signoff-2 |
| Engine die area | <= 26,780 um2 | 26,780 um2 (260 x 103 um) | the same | engine-signoff-4 |
| Top cells at synthesis | <= 56,000 | 31,524 | 32,092 | top-signoff-4, top-1300-signoff-2 |
| Top die area | <= 223,584 um2 | 223,584 um2 (548 x 408 um) | the same | top-signoff-4, top-1300-signoff-2 |
| Top setup slack, SS, sign-off | >= 0 | +44.2 ps | +25.5 ps | top-signoff-4, top-1300-signoff-2 |
| Top placed setup slack, SS | -43 ps | -11.3 ps (listed) | | grid-5 |
| Top hold slack, FF, sign-off | >= 0, no worse than release 1.0 | +0.49 ps (thin) | +1.95 ps | top-signoff-4, top-1300-signoff-2 |
| Top router and DRC markers | 0 | 0; DRC 3 of 3 items | 0; DRC passed | top-signoff-4, top-1300-signoff-2 |
| Top static IR drop | <= 2.2% | 1.768% VDD, 1.711% VSS | 1.536% (top's own cells at the 851 ps workload; about +0.03% at 769 ps) | top-signoff-4, top-1300-signoff-2 |
| PLL pin IR drop, VDD and VSS | <= 1% (6.3 mV) | 3.52 mV, 0.59 mV | 3.52 mV, 0.59 mV | check-pll-top on both |
| Top power, workload, TT | | 327.4 mW | 348.6 mW (the same caveat) | top-signoff-4, top-1300-signoff-2 |
| Clock insertion from CLKOUT, all sinks | <= 650 ps | 510.7 ps at SS | 522.5 ps at SS | flat-4, flat-1300-1 |
| Clock skew from CLKOUT, all sinks | <= 120 ps | 95.4 ps at SS | 93.8 ps at SS | flat-4, flat-1300-1 |
| Flat setup and hold, both levels, both modes | >= 0, hold no worse than +0.29 ps | +26.1 ps SS, +0.29 ps FF | +14.2 ps SS, +1.96 ps FF | flat-4, flat-1300-1 |
| Match rate over four engines | >= 990 permille | 1000 permille | 1000 permille (bench at 851 ps) | top bench, run test=workload |
| Crossbar read latency, worst pair | <= 7 cycles | 5 cycles | 5 cycles | top bench, run test=latency |
| SLVT share, engine and top | <= 32% | 0%, 0% | 9.02%, 2.43% | `make grade-checks` |
| Coverage, lines and branches | >= 90% | engine 100% and 99.2%, top 98.9% and 98.2% | engine as 1.175 GHz; top cannot run (listed) | engine-signoff-4, top-signoff-4 |
| Mutants caught, all and control | 85% and 70% | engine 100% and 100%, top 100% and 95% | engine as 1.175 GHz; top cannot run (listed) | engine-signoff-4, top-signoff-4 |
| CI time, clean clone, empty HOME (1.175 GHz grade) | aim 30 min, at most 90 | 17 min 52 s, passed | | ci-6 (commit 71261ae) |

Closed: the 1.175 GHz grade, signed off at both levels from a clean checkout
of the release commit, with flat timing, the PLL check and the SLVT and
floorplan checks passing, and its layouts byte for byte those of release
1.0; the 1.3 GHz engine, signed off from the same clean checkout and by
`signoff run --release`; the 1.3 GHz top's layout, timing in both modes,
clocks, electrical, DRC, LVS, equivalence, crossings, power and IR at its
sign-off; flat timing, insertion and skew of the 1.3 GHz grade across both
levels, with hold at FF better than release 1.0's; the PLL's keep-out and
pin drop in both grades; both grades' hand-off views (`make handoff`,
`make handoff GRADE=1300`) and the comparison of each top's Liberty with
flat timing; the PLL divider limit of each grade (`make
check-pll-divider`, with its self-test in CI); the cause of the top
Liberty's extra hold at `ahb_hready` (handoff-4: pessimism of the model
writer at every slew, so the view is kept); the review of the 1.3 GHz plan
(P-1 to P-6) and of release 1.0 (R4-1 to R4-3) in the design review, each
with its test or run.

Open, each listed in [signoff/pending](signoff/pending) where a check sees
it:

- the 1.3 GHz top is SIGNOFF OPEN, not signed off. The locked testbench
  writes `PLL_DIV` = 48 and expects ERROR, which the 1.3 GHz grade answers
  OKAY, so run `test=pll` fails on the RTL and both netlists, and coverage
  and mutants, which need every run to pass, cannot run on that top. A
  testbench that serves the 1.3 GHz grade needs a change to the locked
  bench;
- the same testbench runs the core at the reset divider of 47 and refuses
  a faster core clock in its AXI checker, so the 1.3 GHz top's own power
  and IR drop are counted at the 851 ps workload's rate (the engines at
  769 ps); scaled to 769 ps that adds about 7 mW and 0.03% of drop, inside
  the limits;
- the request loop's budgets at 769 ps leave the top's crossbar 374 ps with
  the skew, less than the 394 to 409 ps it took on release 1.0's layout;
  the loop closes across both levels (flat +14.2 ps at SS) because the
  engines' real arcs are shorter than their budgets;
- the placed slack rows stay listed, since negative, both within the
  -43 ps target: top -11.3 ps (grid-5), engine -24.9 ps;
- hold at FF is thin at the 1.175 GHz top: +0.49 ps at sign-off and
  +0.29 ps in flat timing (R3-5); with an ideal driver and no input delay,
  hold misses at up to 154 ring inputs of station 0 at FF by up to 9.5 ps,
  so the ring's hold at the west edge rests on the neighbour's last stage
  being no faster than the constraints' BUFx2 driver, as the integration
  notes say;
- the sign-off configurations of the 1.3 GHz grade include the locked
  limits, but the lock check names no limits file for their names, so
  that inclusion is seen in the files only;
- what the sign-off notes leave out, listed in
  [runs/release.rst](runs/release.rst): DRC on a drawn sample of windows,
  equivalence compare points resting on random cycles, SRAM timing, power
  and IR resting on typical-only views, LVS by tracing metal only.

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
clone with an empty HOME it took 17 min 52 s (ci-6, commit 71261ae). CI builds
and checks the 1.175 GHz grade; it also runs `make check-pll-divider`, which
tests both grades' PLL divider limits.

The sign-off is

    make signoff
    make signoff GRADE=1300

which runs the selected grade's engine sign-off, then the top's (which reads
the engine's run from build/signoff/scu_engine or scu_engine_1300), the flat
timing of both runs together, the PLL's keep-out and pin drop on the top's
run, and the SLVT and floorplan checks on the grade's layouts. Only
`SIGNOFF PASS` from both runs is sign-off. `SIGNOFF_FLAGS=--record` records
a run in runs/signoff.csv. `make handoff` (or `make handoff GRADE=1300`) then
builds the hand-off views ([Integration notes](doc/integration.rst)), and `make help` lists the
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
