Top level: clock tree, routing and sign-off
===========================================

These runs carry ``scu`` from placement to a routed database, its GDS and a
whole sign-off run, on the engine layout signed off as engine-signoff-2. The
placement runs before them are in top-place.rst. Figures are the layout
flow's own at SS and FF unless a line names sign-off or flat timing.

Engine views from the routed engine
-----------------------------------

The engine's Liberty and LEF views are written from its routed database after
the ECO, each corner in a session of its own, on the engine's extracted
parasitics and from constraints without the port drivers. Its clock insertion
in the slow view is 255 to 308 ps (min and max clock tree path), against 246
to 280 ps in the views that the clock-tree database gave before.

Clock tree
----------

Unbounded, the tree builder spread the top's registers over about 200 ps
(top-15). ``-max_skew`` bounds it (``CTS_ARGS`` in flow/scu/config.mk).

======  ==============================================  ==========  ===========
Run     Tree                                            Tree skew   Setup, GR
======  ==============================================  ==========  ===========
top-17  ``-max_skew 60``                                54.3 ps     -30.6 ps
top-18  ``-max_skew 35``                                55.3 ps     -5.4 ps
trial   ``-max_skew 35 -no_timing``                     48.4 ps     -22.4 ps
trial   top-18 with ``repair_clock_tree`` after it      75.6 ps     -16.8 ps
======  ==============================================  ==========  ===========

top-17 and top-18 ran on an unfinished state of the refill engine's RTL and
are recorded only for the tree. The tree builder's estimate is the skew it
reports (CTS-0912) on the placement's wires. ``-no_timing`` left a clock slew
of 137 ps at a register, and the evening-out round was undone, so the flow
keeps ``-max_skew 35``. Smaller sink clusters (16 sinks, 20 um) and larger
tree buffers gave 72.5 and 70.9 ps in trials on the same placement.

Timing fixes in the RTL
-----------------------

At global route of top-15 the worst paths were the AXI inputs into the
refill engine's wide enables (-199 ps), the register paths from the register
file to the engines (-82 ps) and the refill engine's 43-bit burst address
(-94 ps). Commit 6f92f53 registered the AXI port and put a register stage
between the register file and each engine. top-19 then read -71.5 ps, led by
the crossbar: an engine's request address reached the 256-bit select of each
bank through the arbitration (-71.5 ps), and the single core reset reached
the engines' reset pins through 260 ps of buffers (-65.2 ps). Commit 6981411
registers every requester's fields beside the grant and selects after the
registers, gives each engine a reset register of its own, and computes the
burst address without a 43-bit add.

======  ===========  ==========  =======================================
Run     Setup, SS    Hold, FF    Worst path
======  ===========  ==========  =======================================
top-15  -199.0 ps    1.3 ps      axi_wready to the refill enables
top-19  -71.5 ps     n/a         engine request to the bank select
top-20  -12.2 ps     1.9 ps      bank select flop to the bank's wd_in
======  ===========  ==========  =======================================

Detailed route
--------------

The route gate passed top-20 with 80 gcell edges over the adjusted capacity,
each within the tracks that its capacity can stand for. Detailed routing took
22 s on 8 threads and left no violation. On the flow's own extraction
(``make timing-top-final``), top-route-2 reads:

======  =======  ============  ===========
Mode    Corner   Setup         Hold
======  =======  ============  ===========
func    SS       +20.1 ps      +14.5 ps
func    FF       +221.7 ps     +1.5 ps
shift   SS       +4813.6 ps    +14.5 ps
shift   FF       +4900.3 ps    -1.6 ps
======  =======  ============  ===========

The shift-mode miss is ``scan_in[8]`` into the first flop of chain 8.

Flat timing
-----------

``make flat-timing`` on top-route-2, with each engine's routed netlist and
parasitics, and the flow's extraction of both levels (not sign-off's):

======  =======  =========  ========  ==============  ========
Mode    Corner   Setup      Hold      Insertion max   Skew
======  =======  =========  ========  ==============  ========
func    SS       3.47 ps    14.48 ps  507.8 ps        117.1 ps
func    FF       221.69 ps  1.47 ps   322.3 ps        85.0 ps
======  =======  =========  ========  ==============  ========

Skew is the latest late arrival less the earliest early one, from
``u_pll/CLKOUT`` over every flop and macro clock pin of both levels, with the
5% derates, so it is no smaller than the spread of arrivals without them. At
top-route-1, on the trial RTL and ``-max_skew 60``, it was 140.6 ps.

ECO on the routed top
---------------------

The ECO stage (``flow/scripts/top_eco.tcl``, a flow variant of its own)
runs on the routed database and changes three things, each found on the
routed layout:

* a delay cell in front of ``regs_csr_rdata[122]``'s scan input, the first
  flop of chain 8, which missed hold in shift mode at FF by 1.6 ps on the
  flow's extraction (the stage takes every scan input under 6 ps);
* a buffer in front of the clock pin of chain 9's lock-up latch, which the
  tree reached at 392.4 ps, 4 ps before any other sink; the skew across both
  levels on sign-off's parasitics was 120.3 ps with it as the earliest sink;
* a buffer between each of 16 AXI read ports (12 bits of ``axi_rdata`` and
  ``axi_rid``) and the flop it feeds: repair after the tree had taken their
  port buffers off, and sign-off's electrical check wants one.

Detailed routing after the ECO left no violation. A rebuild from a clean
folder gave the same ECO database, byte for byte, as did a rebuild of the
engine.

Whole sign-off run
------------------

``signoff run signoff/scu.toml -j 5`` on the top after its ECO (commit
64f1dcd, with the engine of engine-signoff-2). The top's constraints no
longer cut the scan flops' SI pins in functional mode: as a false path over
some 9,000 pins, the cut kept the sign-off timer writing out that pin set for
every path it reported, and the first two tries of this run had not finished
timing after 45 minutes.

The run passed 22 checks, failed two and could not run one (IR) before it
was stopped after an hour, with the kit's DRC deck 119 windows into the 451 of 10 um that it
draws on this die (a fifth of them); the windows run at about a minute each,
five at a time. Excerpt of its report::

    PASS  equiv        6 of 6 items passed, 301 s
    FAIL  crossings    20 of 21 items passed, 775 s
    PASS  electrical   13 of 13 items passed, 1024 s
    PASS  slack        45 of 45 items passed, 1031 s
    PASS  bench        14 of 14 items passed, 1196 s
    PASS  power        4 of 4 items passed, 1327 s
    ERROR ir           0 of 2 items passed, 1328 s
    PASS  lvs          7 of 7 items passed, 1463 s
    PASS  rtl          7 of 7 items passed, 1657 s
    PASS  coverage     3 of 3 items passed, 1730 s
    PASS  macros       15 of 15 items passed, 2241 s
    PASS  gatesim      20 of 20 items passed, 2761 s
    PASS  routing      6 of 6 items passed, 3091 s
    FAIL  clocks       23 of 25 items passed, 3608 s
    PASS  exceptions   3 of 3 items passed, 3608 s
    PASS  constrained  19 of 19 items passed, 3609 s
    PASS  sdc          21 of 21 items passed, 3610 s

The checks it had not reached ran on the same layout as runs of their own:
mutants, levels, goals and record (``--only ir,mutants,levels,goals,record``,
mutants 30 of 30 and 19 of 20, levels passed on engine-signoff-2), and DRC
with eight windows at a time (``--only drc -j 8``, out folder
build/signoff/scu-drc). Goals read no bench figure in a run without the
bench, and are read again with it.

IR failed on the configuration: the bumps in signoff/scu.toml lay 2.4 um
beside the M9 straps, since the grid is no longer aligned to the PLL as
when they were written. They now sit on the straps (VDD at x 38.58 + 50 k,
VSS at x 13.58 + 50 k).

Timing by sign-off at the top, from the run's own tables (the engines timed
by their views):

======  =======  ============  ===========
Mode    Corner   Setup         Hold
======  =======  ============  ===========
func    SS       +23.8 ps      +14.0 ps
func    FF       +223.5 ps     +1.5 ps
shift   SS       +4850.3 ps    +14.0 ps
shift   FF       +4918.5 ps    +1.5 ps
======  =======  ============  ===========

The crossing check of this run failed on its configuration, not on the
design: the clock switch's forced cut now reaches the core tree's root net
(named ``clknet_*`` by the tree builder) rather than the ``axi_aclk`` port,
and the scan-output entry matched nothing once the SI pins were timed. With
the entries updated (commit a03f645), ``signoff run signoff/scu.toml --only
crossings`` on the same layout passed 21 of 21 items.

The clock check fails on 23 of 9,002 register clock pins whose slew at TT is
64.6 ps against 60 ps, all in the refill engine's write queue at the north
end of the spine, on one leaf of the tree. It is listed in signoff/pending.

Flat timing on the sign-off runs
--------------------------------

``make flat-timing`` with ``FLAT_TOP_RUN=build/signoff/scu`` and
``FLAT_ENGINE_RUN=build/signoff/scu_engine``, that is on both levels'
sign-off netlists and parasitics, every engine copy by its instance path:

======  =======  =========  ========  ==============  ========
Mode    Corner   Setup      Hold      Insertion max   Skew
======  =======  =========  ========  ==============  ========
func    SS       12.59 ps   13.98 ps  512.7 ps        116.45 ps
func    FF       223.58 ps  1.58 ps   327.6 ps        84.25 ps
shift   SS       4835.36    13.98 ps  n/a             n/a
shift   FF       4911.54    1.58 ps   n/a             n/a
======  =======  =========  ========  ==============  ========

Every item passes: no unconstrained endpoint beyond those cut on purpose
(the engines' 32 scan inputs in ``func``, the unread ``ahb_htrans[0]``, the
forwarded clock and the PLL's LOCK into its synchronizer), insertion at most
512.7 ps against 650 ps, skew 116.45 ps against 120 ps. The latest sinks are
the refill engine's write queue, the earliest the refill engine's line
buffer at 396.2 ps.

IR and the PLL's pins
---------------------

With the bumps on the straps (``signoff run signoff/scu.toml --only
ir,bench,goals``, out folder build/signoff/scu-ir), IR fails on the design::

    FAIL  ir           0 of 2 items passed, 1003 s
            fail drop/VDD: 12.317 % (at most 2), 86.2 mV at u_engine_1 (409.998, 351.423)
            fail drop/VSS: 13.874 % (at most 2), 97.1 mV at u_engine_2 (137.994, 56.193)
    PASS  goals        2 of 2 items passed, 0 s

The worst drop lies inside the engines, which draw 65.2 mW each through the
stacks that the top's engine grid puts between their M6 straps and the M9
mesh. ``make check-pll-top`` on the same run passes the keep-out, the
blockages and the wires over the PLL, and reads 9.48 mV (1.50%) at
``u_pll/VDD`` and 17.36 mV (2.76%) at ``u_pll/VSS`` against 6.30 mV. Both
stand in signoff/pending; a denser engine grid at the top is the fix, and
has not been run.

IR drop: where it lies, and a trial grid
----------------------------------------

The top's IR check takes each engine's power from the engine's own sign-off
run when that run's folder is present, and none when it is not: on a fresh
build folder (``--only ir``, out folder build/signoff/scu-ir) the engines
drew nothing and the check read 4.14% on VDD (29 mV at
``clkbuf_10_19__f_net904``, 354.0, 247.1, in the spine) and 4.75% on VSS.
signoff/scu.toml now gives ``macro_mw.scu_engine = 65.2``, the engine's
power in engine-signoff-2, so the figure no longer hangs on that folder.
With it (out folder build/signoff/scu-ir2) VDD read 12.31% again, at
``u_engine_1``.

Read from that run's voltage and current files: the check places each
engine's own node at its centre, on an M6 strap. Engines 1 and 3 read 0.614 V
there and engines 0 and 2 0.694 V, since the centre of engines 0 and 2 lies
under an M9 VDD strap and that of engines 1 and 3 lies 21 um from one. The
current runs along the engines' M6 straps to the stacks at the M9 crossings
(0.19 A of summed segment current on M6 in engine 1, against 0.044 A in
engine 0). The top's cells alone, without the engines, drop 4.1% to 4.8%.

Trials on the same RTL, each changing the one setting named, none of them
taken into the flow:

=====================================================  =============  =============  ===========================
Change                                                 Setup, GR      Setup, final   IR, VDD
=====================================================  =============  =============  ===========================
as built (top-route-2 rebuilt)                         -12.2 ps       +19.2 ps       12.31% at u_engine_1
M5 straps at 5.4 um in place of 10.8 um                -71.3 ps       not routed     not run
M7 straps over the engines at 10.8 um, joined to M6    -27.9 ps       -3.6 ps        9.06%, all four engines
and to M8, in place of the M6-to-M9 stacks                                           0.637 to 0.650 V
the same at 21.6 um                                    -47.0 ps       not routed     not run
a second M8 and M9 strap of each net between those     -47.1 ps       not routed     not run
=====================================================  =============  =============  ===========================

Setup is the flow's own, func mode at SS; the route gate refuses detailed
routing below -42.6 ps. The M5 trial overflowed 302 gcell edges (crossbar
wires to the banks detoured by 1.36); the M7 trials lost their margin on the
AXI write data outputs, whose wires cross the north engines on M7 (detour
2.4 to 2.7). With the M7 straps the drop moves into the M8 and M9 mesh: the
engines' nodes all lie between 0.637 and 0.650 V. Straps on M8 and M9 may be
at most 2 um wide (the deck's M8.W.5 and M9.W.5), so a lower drop needs more
M8 and M9 straps, not wider ones. Doubling them (the last row) doubled the
stacks from the spine's M5 straps up to M8, which pass through the routing
layers M6 and M7: global route then overflowed 335 gcell edges. A grid that
feeds the engines from a denser mesh while keeping the spine's stacks as
they are has not been run.

Clock slew at the refill engine's leaves
----------------------------------------

``make clock-slew-top`` (flow/scripts/clock_leaf_slew.tcl) lists the tree's
leaves whose worst register clock pin slew at TT, on the flow's extraction of
the routed top before the ECO, is above 55 ps. On the layout as built it
names six leaves, the worst 60.2 ps (``clknet_leaf_174_net904``, a BUFx12f
driving 23 flops of the refill engine's write queue), where sign-off read
64.6 ps against 60 ps. The leaf buffers stand at a corner of their clusters
in the refill engine's dense block of 2,560 line and queue flops: leaf 174's
buffer at (296.1, 246.0) drives flops up to (329.4, 296.2).

Trials, none of them taken into the flow:

* a stronger leaf buffer, tried on the routed database in the timer: BUFx16f
  58.0 ps, BUFx24 57.0 ps; the leaf wire, not the driver, sets the slew;
* the ECO stage splitting the ten leaves above 53 ps, a second buffer taking
  the far half of each: the worst rose to 68.2 ps, on leaf 255, whose input
  slew went from 65.6 to 93.0 ps as its branch net took the new buffers'
  loads and was routed again;
* ``-max_sink_slew 60`` for the tree builder: it built leaves of 32 to 35
  flops, the worst at 91.4 ps, and global-route setup fell to -23.2 ps.

The miss stays listed in signoff/pending.

top-signoff-1: the whole sign-off run
-------------------------------------

The build folder was emptied and ``make final-top`` rebuilt the top on the
engine of engine-signoff-3 (commit b37ba9e). The layout is the one of
top-route-2: the flow's timing after the ECO, flat timing and the PLL check
read the same figures as before. ``signoff run signoff/scu.toml -j 10``
then ran every check in 75 minutes, started while the engine's own whole run
(engine-signoff-3) was still going. Excerpt of its report::

    PASS  crossings    21 of 21 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  bench        14 of 14 items passed, 573 s
    PASS  electrical   13 of 13 items passed, 864 s
    PASS  slack        45 of 45 items passed, 872 s
    PASS  power        4 of 4 items passed, 1121 s
    PASS  gatesim      20 of 20 items passed, 1151 s
    PASS  rtl          7 of 7 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  lvs          7 of 7 items passed, 1739 s
    OPEN  ir           0 of 2 items passed, 1841 s
            fail drop/VDD: 12.311 % (at most 2), 86.2 mV at u_engine_1 (409.998, 351.423)
            fail drop/VSS: 13.867 % (at most 2), 97.1 mV at u_engine_2 (137.994, 56.193)
    PASS  routing      6 of 6 items passed, 2132 s
    OPEN  clocks       23 of 25 items passed, 3272 s
            fail slew/func/TT: 64.636 ps (at most 60), u_refill_engine.write_queue_data[1][228]$_DFFE_PP_/CLK; 23 of 9002 pins over
            fail slew/shift/TT: 64.636 ps (at most 60), u_refill_engine.write_queue_data[1][228]$_DFFE_PP_/CLK; 23 of 9002 pins over
    PASS  sdc          21 of 21 items passed, 3274 s
    FAIL  drc          3 of 6 items passed, 4500 s
            fail rule/M6.W.2: 336 of 'Max. vertical width of M6 : 640nm' at (249.78, 166.08) in scu, ...
            fail rule/M7.W.2: 102 of 'Max. horizontal width of M7 : 640nm' at (338.58, 400.02) in scu, ...
            fail rule/V6.S.1-2-3: 1260 of 'Min. spacing between V6 : 45nm' at (338.74, 399.91) in scu, ...
            note: the deck ran on 451 of the die's 2255 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail scu_engine: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL scu (not signed off): 25 passed; failed: drc, levels; open: ir, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Setup +23.8 ps at SS and hold +1.5 ps at FF, 328.3 mW, as in the runs of the
same layout before. The clock slew and IR misses are those listed before.

levels failed because the run began before the engine's own run had written
its verdict: ``signoff run signoff/scu.toml --only levels`` afterwards (out
folder build/signoff/scu-levels) passed 1 of 1. A top run is to start once
the engine's has ended.

DRC is new, since no earlier run of this layout had finished the deck. The
markers lie in the power grid's via stacks, as the stacks' via definitions
in the routed database show:

* M6.W.2: the 985 stacks from the top's M5 straps to its M8 straps use a V6
  via of 0.12 by 1.6 um (20 rows, ``via6_7_120_1600_20_1_78_78``), whose M6
  pad is as tall as the M8 strap is wide, against the deck's 0.64 um;
* M7.W.2: the 798 stacks from the engines' M6 straps to the M9 straps use a
  V6 via of 1.6 by 0.288 um (5 columns, ``via6_7_1600_288_4_5_322_78``),
  whose M7 pad is as wide as the M9 strap;
* V6.S.1-2-3: markers in pairs 0.32 um apart at those same engine stacks.

The deck ran on a fifth of the die's windows, so the counts are a sample.
A trial grid limited the via rows of the connects from M5 to M8 (top and
banks) to six and the columns of the engines' stacks to two, with the V6
cuts 0.34 by 0.08 um apart there. Its stacks' pads came within the deck's
widths (M6 0.054 by 0.422 um in the spine's stacks, M7 0.628 by 0.272 um in
the engines'), but for the eight vias on the PLL's 2 um M7 pins. The changed
grid moved the placement and the routes: global route passed the gate at
-18.0 ps, and after the ECO the flow read -28.0 ps at SS, on the path from
engine 0's response into the refill engine's ``axi_rready`` (detour 2.6),
against +19.2 ps on the layout as built. It was not taken into the flow, and
no DRC run has judged it. The three rules stand in signoff/pending.

Flat timing on this run and engine-signoff-3 (``make flat-timing
FLAT_TOP_RUN=build/signoff/scu FLAT_ENGINE_RUN=build/signoff/scu_engine``):
setup +12.59 ps at SS, hold +1.58 ps at FF, insertion 512.70 ps and skew
116.45 ps at SS, every item passing. ``make check-pll-top`` on it: keep-out,
blockages and wires pass; the pin drop, 1.50% on VDD and 2.76% on VSS,
stays listed.

top-signoff-2: the whole run again, after the engine's
------------------------------------------------------

The same layout and commit 95f507e, whose pending list holds the three DRC
rules. ``signoff run signoff/scu.toml -j 10``, started after engine-signoff-3
had ended, ran every check in 88 minutes beside a CI run::

    PASS  slack        45 of 45 items passed, 1006 s
    PASS  lvs          7 of 7 items passed, 1929 s
    OPEN  ir           0 of 2 items passed, 2327 s
    OPEN  clocks       23 of 25 items passed, 3957 s
    OPEN  drc          3 of 6 items passed, 5263 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN scu (not signed off): 26 passed; open: ir, drc, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Every miss of the top is on the pending list, with the same figures as in
top-signoff-1: setup +23.8 ps at SS, hold +1.5 ps at FF, IR 12.31% and
13.87%, clock slew 64.6 ps, and the same DRC markers in the same windows.

top-route-3 and top-signoff-3: the layout of top-21
---------------------------------------------------

top-21 (runs/top-place.rst) keeps the refill engine's repair and clock
buffers inside its region, repairs setup at placement, and carries the grid
whose stacks stay within the deck's widths: at most six rows of cuts in the
stacks from M5 to M8 (top and banks), two columns in the engines' stacks from
M6 to M9 with the V6 cuts 0.34 by 0.08 um apart, and at most six columns in
the PLL's vias, whose supply bars are now three 0.6 um M7 strips each. The
flow's own figures, functional mode:

==================  ==========  ==========
Stage               SS setup    FF hold
==================  ==========  ==========
placement (ideal)   -12.7 ps    +4.6 ps
global route        +16.6 ps    +2.8 ps
after the ECO       +10.8 ps    +1.6 ps
==================  ==========  ==========

Global route left 73 gcell edges over the adjusted capacity, none short of
tracks, and detailed routing no violation. The ECO added four cells: the
delay cell in front of chain 8's first scan input, the buffer on the clock of
chain 9's lock-up latch, and buffers for the two ports (``axi_rdata[251]``
and ``axi_rdata[255]``) that had none of their own, against 16 in
top-route-2. No clock leaf reads above 50 ps at TT on the
flow's extraction.

``signoff run signoff/scu.toml -j 8`` on commit e2ac6df, after
engine-signoff-3, ran every check (top-signoff-3)::

    PASS  placement    4 of 4 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  bench        14 of 14 items passed, 658 s
    PASS  electrical   13 of 13 items passed, 955 s
    PASS  slack        45 of 45 items passed, 963 s
    PASS  crossings    21 of 21 items passed, 979 s
    PASS  power        4 of 4 items passed, 1593 s
    PASS  lvs          7 of 7 items passed, 1704 s
    PASS  routing      6 of 6 items passed, 1863 s
    PASS  gatesim      20 of 20 items passed, 2081 s
    OPEN  ir           0 of 2 items passed, 2394 s
            fail drop/VDD: 12.917 % (at most 2), 90.4 mV at u_engine_1 (409.998, 351.423)
            fail drop/VSS: 14.505 % (at most 2), 102 mV at u_engine_0 (137.994, 351.807)
    PASS  mutants      2 of 2 items passed, 3478 s
    PASS  clocks       25 of 25 items passed, 3600 s
    PASS  sdc          21 of 21 items passed, 3606 s
    PASS  drc          3 of 3 items passed, 5941 s
            note: the deck ran on 451 of the die's 2255 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN scu (not signed off): 28 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, faults

Setup +18.2 ps at SS (engine 3's request through the crossbar's grant into
the refill engine's ``axi_rready``), hold +0.6 ps at FF (``ring_in_data[160]``
into ring station 0), 327.9 mW. The clock slew at TT is 29.0 ps at its worst
pin (64.6 ps in top-signoff-2), and the port registers stand within 6 ps of
their clock's mean arrival. DRC found no marker of a judged rule in the 451
windows it drew: the stacks' rules M6.W.2, M7.W.2 and V6.S.1-2-3 of
top-signoff-2 are gone, and 137,483 markers lie in the rules that stock
blocks break too. The clock slew and DRC rows are off the pending list; the
IR rows carry the new figures. The run took 99 minutes on 8 threads.

Flat timing on this run and engine-signoff-3 (``make flat-timing``): setup
+12.03 ps at SS, hold +0.61 ps at FF, insertion 503.54 ps and skew 111.06 ps
at SS, every item passing. ``make check-pll-top``: keep-out, blockages and
wires pass; the pin drop, 1.62% on VDD and 2.92% on VSS against 1%, stays
listed.

IR drop on top-21, and two more grid trials
-------------------------------------------

The IR check's current file shows where each engine's power enters the
grid: at the engine's centre, x 410.0 um for engines 1 and 3 and x 138.0 um
for engines 0 and 2, on every one of its 19 M6 straps of the net, about
4.9 mA a strap. From there the current runs along the 0.288 um M6 strap
(1.32 ohm/um) to the nearest stack, where one of the top's M9 straps of the
net crosses it: 21.4 um for VDD at engines 1 and 3, 24.4 um for VSS at
engines 0 and 2, since each rail's M9 straps stand 50 um apart under its
bumps and the rails 25 um apart. The engines whose centre lies under an M9
strap of the net read 2.9% (VDD, engines 0 and 2). The stacks of top-21 have
two columns of cuts instead of five, and the drop rose from 12.3% to 12.9% on
VDD and from 13.9% to 14.5% on VSS.

Two trials on top-21, IR alone (``signoff run --only ir``), not taken:

* one more M9 strap of each net through the engines' centres, written as a
  strap pattern with a pitch wider than the die: the grid builder drew none,
  and the run read 12.9%, as top-21;
* M8 straps over the engines, which the top's M8 mesh leaves out, one grid
  for each row of engines: they cut the stacks from the engines' M6 straps
  to M9 where a strap of the other net lay across (117 to 75 VDD stacks over
  engine 1), and VDD read 20.4%; the flow's hold after the ECO fell to
  -0.8 ps at FF. The engine's VDD and VSS M6 straps stand in pairs, their
  centres 0.384 um apart, so an M8 strap of either net 1.6 um wide covers
  a strap of the other net wherever it lies;
* (floorplan only) the engines' M9 straps drawn by a grid of their own, the
  bump columns' and one more through each column's centre: that grid
  replaced the top's M9 straps over the engines, so the straps stopped 6 to
  10 um short of the spine's, and the centre straps joined nothing but the
  engines' own M6 straps (the grid builder reported parts cut off). It was
  not run further.

The mesh itself is short too: in top-signoff-3 the engines whose centre lies
near a strap of the net read 2.8% (VDD, engines 0 and 2) and 6.4 to 6.6%
(VSS, engines 1 and 3), the banks 1.4 to 1.9%, and the worst of the top's
own cells 2.8% on VDD and 5.2% on VSS, in the crossbar between the banks
(255.3, 191.7 um). A drop within 2% needs a stack of each net near each
engine's centre, where the bump columns of the two rails cannot both stand,
M8 straps over the engines that keep every stack (which, with the engine's
M6 straps in pairs, means narrow M8 straps or gaps at the other net's
stacks), and a stronger mesh over the spine; none of these has been built.

Rebuild on the new limits (top-ir-1, timing-pin-1)
--------------------------------------------------

The limits now give the top 2.2% of the 3% rail limit and the engine 0.8%,
and time the AXI port budget at the `axi_aclk` pin. Both levels were rebuilt
from an empty build folder at commit 0ad0aea (`make final-engine`, then
`make final-top`, 8 threads). The top's flow timing on its extraction equals
top-route-3 (setup +10.8 ps at SS, hold +1.6 ps at FF, `make
timing-top-final`). Two checks of `signoff` ran on that layout:

* ``--only ir`` (top-ir-1, 13 minutes with its power run): 12.917% on VDD
  at u_engine_1 and 14.505% on VSS at u_engine_0, against 2.2%, the figures
  of top-signoff-3, so the layout came back unchanged;
* ``--only slack,clocks,sdc`` (timing-pin-1): slack passes 45 of 45 items
  with the AXI budget at the pin. The run was stopped at the end of the
  session before clocks and sdc reported, so those two are not judged on
  the new limits here.

The grid was not changed in this session.
