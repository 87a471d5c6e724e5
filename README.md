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

*The routed 1.175 GHz top `scu` after its ECO (run release-1.2-1175, commit
c075962), with the four engines as their abstracts, the banks beside the
crossbar in the spine and the PLL at the spine's south-west. The routed
engine is drawn in [doc/images/scu_engine.png](doc/images/scu_engine.png)
(the same run).*

## Status

**Release 1.2 is commit c075962.** It holds two speed grades of the block,
which differ only in the core clock (*Specification*, section "Speed
grades"); `GRADE=1300` selects the faster one for `make signoff` and
`make handoff`. Release 1.2 repairs three RTL faults of release 1.1 (the AHB
port's first access after a fabric reset, the register bridge's fields
across a fabric reset, and a lost cycle in the level scanner), and both
levels of both grades were laid out anew from the repaired RTL
([runs/repairs-1.2.rst](runs/repairs-1.2.rst)).

- **1.175 GHz grade (851 ps):** `make signoff` from a clean checkout of
  c075962 with an empty build folder built both levels from RTL to GDS and
  gave **SIGNOFF PASS** at `scu_engine` (27 checks) and at `scu` (28 checks), with flat timing, the PLL check and the SLVT and floorplan checks passing (release-1.2-1175, 2 h 26 min).
- **1.3 GHz grade (769 ps):** the engine is the 1.175 GHz engine after a
  threshold swap of 10,026 cells (7.82% SLVT, no cell moved, no wire
  changed), and the top is synthesized with the PLL divider limit raised to
  52 and laid out anew at 769 ps. `make signoff GRADE=1300` from a clean
  checkout of c075962 gave **SIGNOFF PASS** at `scu_engine_1300` (28 checks) and at `scu_1300` (28 checks), with flat timing, the PLL check and the SLVT and floorplan checks passing (release-1.2-1300, 2 h 27 min). The
  testbench now refuses the grade's own highest divider plus one, so run
  `test=pll`, coverage and mutants pass at this top too. Its workload still
  runs the core at the reset divider of 47, so the top's own power and IR
  drop are counted at the 851 ps rate (see Open).
- The layouts of both clean runs are byte for byte those of the project's
  build, and `make handoff` (and `make handoff GRADE=1300`) built all 28
  views of each grade (handoff-5, handoff-1300-2). Each top's Liberty
  agrees with flat timing of its layout within 0.9 ps at every AHB and ring
  port.
- Every ECO of the layouts is a stage of `make` and ran in these runs: the
  engine's port buffers, the top's port ECO and the 1.3 GHz grade's
  threshold swaps. No ECO script or patch of an earlier release is left
  outside the flow.

Figures come from the runs named, whose commits are in
[runs/runs.csv](runs/runs.csv) and whose records are in [runs/](runs/):
engine-signoff-5 and engine-1300-signoff-3 (commit 84cdce4, whose engine
layouts the release runs rebuilt byte for byte), and the release runs
release-1.2-1175 and release-1.2-1300 (commit c075962), whose `make
signoff` gave the top's sign-off, flat timing and the PLL check. The RTL is
frozen at commit 84cdce4 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
Commits after c075962 change only documents, run records and this README.

| Target | Limit | 1.175 GHz grade | 1.3 GHz grade | Runs (1.175, 1.3) |
|---|---|---|---|---|
| Core clock at SS | 851 ps longest | 851 ps | 769 ps | |
| Engine cells at synthesis (`LANES` = 6) | nearest 68,000 | 71,273 | 71,273 (same netlist) | engine-signoff-5 |
| Value and output SRAMs narrow with the lanes (requirement 3) | narrow with `LANES` | **not met**: 12 of the 32 macros keep their 8-lane widths (per engine, two fakeram_256x128 use 96 of 128 bits and one fakeram7_64x256 192 of 256) | the same | *Specification*, "Memories" |
| Engine setup slack, SS, sign-off | >= 0 | +25.1 ps | +15.4 ps | engine-signoff-5, engine-1300-signoff-3 |
| Engine hold slack, FF, sign-off | >= 0 | +7.2 ps | +6.5 ps | engine-signoff-5, engine-1300-signoff-3 |
| Engine placed setup slack, SS | -43 ps | -6.9 ps (listed) | the same placement | check-slack-engine |
| Engine static IR drop, VDD and VSS | <= 0.8% | 0.433%, 0.466% | 0.481%, 0.516% | engine-signoff-5, engine-1300-signoff-3 |
| Engine power, workload, TT | | 65.2 mW | 70.5 mW | engine-signoff-5, engine-1300-signoff-3 |
| Engine die area | <= 26,780 um2 | 26,780 um2 (260 x 103 um) | the same | engine-signoff-5 |
| Top cells at synthesis | <= 56,000 | 31,705 | 31,698 | release-1.2-1175, release-1.2-1300 |
| Top die area | <= 223,584 um2 | 223,584 um2 (548 x 408 um) | the same | release-1.2-1175, release-1.2-1300 |
| Top setup slack, SS, sign-off | >= 0 | +35.1 ps | +31.9 ps | release-1.2-1175, release-1.2-1300 |
| Top placed setup slack, SS | -43 ps | +7.8 ps | | top-place-22 |
| Top hold slack, FF, sign-off | >= 0 | +0.06 ps (thin) | +1.26 ps | release-1.2-1175, release-1.2-1300 |
| Top router and DRC markers | 0 | 0; DRC 3 of 3 items | 0; DRC 3 of 3 items | release-1.2-1175, release-1.2-1300 |
| Top static IR drop, VDD and VSS | <= 2.2% | 1.622%, 1.371% | 1.536%, 1.465% (top's own cells at the 851 ps workload) | release-1.2-1175, release-1.2-1300 |
| PLL pin IR drop, VDD and VSS | <= 1% (6.3 mV) | 3.52 mV, 0.59 mV | 3.52 mV, 0.59 mV | check-pll-top in both runs |
| Top power, workload, TT | | 327.3 mW | 348.7 mW (the same caveat) | release-1.2-1175, release-1.2-1300 |
| Clock insertion from CLKOUT, all sinks | <= 650 ps | 527.6 ps at SS | 499.6 ps at SS | flat timing in both runs |
| Clock skew from CLKOUT, all sinks | <= 120 ps | 92.3 ps at SS | 96.2 ps at SS | flat timing in both runs |
| Flat setup and hold, both levels, both modes | >= 0 | +26.4 ps SS, +0.03 ps FF (thin) | +14.95 ps SS, +1.23 ps FF | flat timing in both runs |
| SLVT share, engine and top | <= 32% | 0%, 0% | 7.82%, 3.43% | `make grade-checks` in both runs |
| Match rate over four engines | >= 990 permille | 1000 permille | 1000 permille (bench at 851 ps) | top bench, run test=workload |
| Crossbar read latency, worst pair | <= 7 cycles | 5 cycles | 5 cycles | top bench, run test=latency |
| Coverage, lines and branches | >= 90% | engine 100% and 99.2%, top 98.95% and 98.1% | the same RTL | engine-signoff-5, release-1.2-1175, release-1.2-1300 |
| Mutants caught, all and control | 85% and 70% | engine 100% and 100%, top 100% and 95% | engine as 1.175 GHz; top 100% and 95% | engine-signoff-5, release-1.2-1175, release-1.2-1300 |
| CI time, clean clone, empty HOME (1.175 GHz grade) | aim 30 min, at most 90 | 23 min 48 s, passed | | ci-8 (commit c075962) |

The value and output SRAMs do not narrow with the lanes, so requirement 3
is not met. At the planned 6 lanes each engine's two value macros
(fakeram_256x128) use 96 of their 128 data bits and write the upper 32 as
zero, and its output macro (fakeram7_64x256) uses 192 of 256 bits with 64
tied off: 12 of the 32 macros, in all four engines. The kit has no 256 x 96
or 64 x 192 macro, and building them of narrower macros would change the
macro count and floorplan that the requirements fix. The macro area, the
macro power at which IR drop is judged (3 mW for each of these macros) and
the macro sizes in the hand-off views are therefore those of an 8-lane
engine.

Closed: the three RTL repairs, each with a test that failed on the RTL of
release 1.1 and passes now (the testbench's run `test=resets`, and the
engine cases `unaligned_root_b` and `unaligned_root_a`); both speed grades signed off at both levels from a clean checkout of the release commit, with flat timing, the PLL check and the SLVT and floorplan checks passing, the 1.3 GHz top for the first time; both grades' hand-off views; the
PLL's keep-out and pin drop in both grades; the documents' corrections of
Engine operation ("Rate", "Results"), Interfaces and registers and the
Specification ("Resets", "Modes"); CI on the release commit (ci-8).

Open, each listed in [signoff/pending](signoff/pending) where a check sees
it:

- requirement 3: the value and output SRAMs keep their 8-lane widths at six
  lanes (above);
- the top's workload runs the core at the reset divider of 47, since the
  testbench's AXI checker refuses a faster core clock, so the 1.3 GHz top's
  own power and IR drop are counted at the 851 ps rate (the engines at
  769 ps); scaled to 769 ps that adds about 7 mW and a few hundredths of a percent of drop, inside
  the limits;
- the request loop's budgets at 769 ps leave the top's crossbar 374 ps with
  the skew, less than the 394 to 409 ps it took on release 1.0's layout;
  the loop closes across both levels because the engines' real arcs are
  shorter than their budgets (flat +14.95 ps at SS in release-1.2-1300);
- the engine's placed slack row stays listed, since negative: -6.9 ps,
  within the -43 ps target;
- hold at FF is thin at the 1.175 GHz top: +0.06 ps at sign-off and
  +0.03 ps in flat timing, from `ring_in_ctrl[9]` into the first ring
  station. The ring's hold at the west edge rests on the neighbour's last
  stage being no faster than the constraints' BUFx2 driver, as the
  integration notes say (measured with an ideal driver on release 1.0's
  layout, handoff-3, and not measured again);
- one control mutant of the top survives (survivor 94, bit 0 of
  `range_head` in scanner 0 of `u_engine_3`): scanner 0 receives one fiber
  request a `RUN`, so the mutant only repeats tokens that nothing reads, and
  no test can catch it (reasoned from the RTL, not proved), within the 70%
  bar;
- not measured again on release 1.2's layouts: the integration notes'
  figures that name release 1.0's runs (the PLL pins' and the model's clock
  arcs from flat-5 and handoff-3, the ring's hold with an ideal driver),
  and the Specification's figure of about 500 ps between the core and
  reference trees in shift; `signoff run --release` was not run on the new
  layouts;
- the sign-off configurations of the 1.3 GHz grade include the locked
  limits, but the lock check names no limits file for their names, so
  that inclusion is seen in the files only;
- what the sign-off notes leave out: DRC on a drawn sample of windows (451
  of the top's), equivalence compare points resting on random cycles, SRAM
  timing, power and IR resting on typical-only views, LVS by tracing metal
  only.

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
clone with an empty HOME it took 23 min 48 s (ci-8, commit c075962). CI builds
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
