Top floorplan, placement and global route
=========================================

The top is laid out on the placed engine's views: the LEF abstract with the
engine's M6 supply straps as pins, and Liberty at SS, TT and FF, each written
in a session of its own from the engine with its clock tree. The engines
stand 2x2 around the spine (R0, MY, MX, R180), the four banks upright in the
spine with their pin edges toward the crossbar (MY west, R0 east), and the
PLL in the spine's south half at x 60 to 96 um, 12 um above the spine's south
edge (y 121 to 157 um), with no rows, cells or signal wires in the 8 um ring
around it except a 1 um corridor in front of each pin. The die follows from the engine's outline.

Runs
----

======  =======================================  =========  ==========  ============
Run     Change                                   Setup WNS  TNS         Overflow
                                                 (place)    (place)     (global
                                                                        route)
======  =======================================  =========  ==========  ============
top-1   first placement                          -871 ps    -56,980 ps  not reached
top-2   reset clear arcs, engine scan inputs,    -557 ps    -5,888 ps   routing
        wrappers built in place, refill region                          stopped
top-3   macros on tracks, engine pins east       -230 ps    -2,068 ps   8,979
top-4   no M6 straps over the banks, top straps  -230 ps    -2,068 ps   4,263
        at 10.8 um
top-5   spine 140 um, engine 237 x 113, ring     -128 ps    -1,127 ps   715
        pins north of the keep-out
top-6   PLL 12 um above the spine's edge, ring   -265 ps    -42,353 ps  1,947
        pins at the banks' height only
top-7   ring pins back to the full height, 15%   -250 ps    -39,799 ps  418 after
        reserve on M4 and M6                                            repair
top-8   no refill region, no rows outside the    -176 ps    -6,518 ps   248 (free
        spine but for the south channel                                 tracks)
top-9   spine 190 um, engine 260 x 103, refill   -427 ps    -132,304    0 (188 edges
        region back, no repair at global route                          over the
                                                                        reserve)
top-10  scan inputs cut in functional mode       -403 ps    -113,537    0 (195 edges
        within each clock                                               over the
                                                                        reserve)
top-11  PLL back at 8 um above the spine, ring   -429 ps    -106,061    57 (37 short
        pins 28 um about the middle, engines                            of tracks)
        on core_clk alone
top-12  PLL at 12 um again, reference branch     -364 ps    -94,030     0 (104 edges
        kept at the engines in the layout                               over the
                                                                        reserve)
top-13  clock wires priced on M5, BUFx12f tree   -336 ps    -92,901     0 (155 edges
        at both levels                                                  over the
                                                                        reserve)
top-14  east engines pulled 48 nm west, so that  -427 ps    -133,382    0 (73 edges
        the channels stay within 12 um                                  over the
                                                                        reserve)
top-15  hold padded 25 ps deep after the tree,   -427 ps    -133,382    0 (103 edges
        fabric and core reset ports timed for                           over the
        hold in the layout                                              reserve)
top-16  top-15 with the tree builder's skew      not read   not read    0 (136 edges
        bounded to 100 ps (dropped)                                     over the
                                                                        reserve)
======  =======================================  =========  ==========  ============

Placement slack is read at SS with ideal clocks and the functional
constraints (``make timing-top-place``).

What the runs showed
--------------------

top-1. The worst paths ran from ``core_rst_n`` through the reset
synchronizer's clear arc to every core register (-871 ps against the 851 ps
bound of the asynchronous reset), and through the engines' scan chains between
the engines in functional mode. The clear arc of the synchronizer flops is no
longer timed (reset assertion is asynchronous by design), and the engines'
scan inputs are cut in functional mode, since a scan flop with SE low reads no
SI. The clock switch had been merged by synthesis into an AO21 outside
``u_core_clock_mux``, so the scan stitch found no core tree; the clock,
reset and synchronizer wrappers are now built in place from their own text.
The AXI inputs reached the refill engine over 160 um; the refill engine now
has a region in the spine's north band under the AXI pins.

top-2. Global route stopped before routing, because the banks and the PLL had
been placed off the routing tracks::

    [ERROR DRT-0073] No access point for u_bank_3.u_ram/rd_out[0] (fakeram7_256x256).
    2103 pins have none

Macros are now placed on tracks.

top-3. Global route overflowed by 8,979 tracks, worst where the south-west
engine's pins lay under the PLL keep-out and over the inner banks on M6::

    M6             1046933        385962           36.87%             3 /  0 / 5685
    Total         10804043       2280318           21.11%            10 / 10 / 9202

The engine's pins moved to the east 54% of its edge (runs/engine-place.rst).

top-4. Over an inner bank only M6 runs west to east, and there the ring's 528
wires meet the outer bank's 525. The banks' grid now has its own M5 straps and
keeps M6 free, and the top's own M5 and M6 straps are at 10.8 um. The
overflow halved, still mostly on M6 over the west inner bank.

top-5. The spine grew from 120 to 140 um, with the banks centred, and the
engine became 237 x 113 um so that the die stays near 1.3 : 1 (502 x 378 um).
The ring pins now lie between 4 um above the PLL keep-out and 4 um below the
spine's top. The overflow fell to 715 tracks, now mostly vertical at the
inner corners of the north engines, where their bank ports and the AXI wires
come down into the spine. The tightest gcell, at (254, 258) um, was at 121%
of what detailed routing can fill, and 0.1% of the die was above 100%.

top-6 to top-9. The reference tree could not reach REFCLK: the keep-out
touched the engine below, so the pin's corridor led only into the engine,
which M7 alone crosses, and the global route took REFCLK's net through the
PLL. The PLL now stands 12 um above the spine's edge, 4 um above the plan's
place, which leaves a 4 um lane under the keep-out. Rows outside the spine
and the south channel are cut, because the AXI port buffers had drawn their
wires down the north channel. The refill region overloaded the 28 um band
above the banks at 140 um and was dropped in top-8; with the 190 um spine the
band is 53 um tall and the region is back in top-9. At global route the
repair buffered about 30,000 nets into and over the engines and banks, and
the routes that followed overflowed, so the top's global route runs without
repair for now. At 140 um the cuts through the crossbar used up to 90% of
their tracks, so the spine grew to 190 um and the engine became 260 x 103 um
(63.2%), which keeps the die at 548 x 408 um (1.34 : 1).

top-11 and top-12. With the PLL back at the plan's 8 um, REFCLK's net again
ran through the PLL, 37 gcell edges short of tracks, also with REFCLK joined
to the port's net after the tree; the PLL stays at 12 um. Stopping the
reference branch at the engines' clock pins (for the crossing check) made the
tree builder ignore the engines' own insertion: the engines' registers came
about 200 ps after the top's. The layout's constraints now keep both branches
there.

top-13. The clock wires were priced at the platform's 51 ohm/um while the
trunks run on M5 at 19; with ``set_wire_rc -clock -layer M5`` and a tree of
BUFx12f, BUFx8 and BUFx4f the engine's insertion fell from 386 to about
306 ps and the top's latest register from 748 to 668 ps.

In top-13 the global route completed. 155 gcell edges exceed the capacity
that the 25% (15% on M4 and M6) routing reserve leaves, every one with free
tracks; no edge is short of tracks (156 tracks over the adjusted capacity in
all).

Spine track use by vertical cut over the whole 190 um of the spine, top-13,
global route (every 10 um; cuts under 35% left out; the runs before top-13
counted only the spine's lower 120 um):

=======  ======  ======  =====
Cut x    Tracks  Routes  Use
=======  ======  ======  =====
220 um    7,469   2,874  38.5%
230 um    7,469   3,117  41.7%
240 um   10,999   4,597  41.8%
250 um   10,999   5,562  50.6%
260 um   10,999   6,349  57.7%
270 um   10,999   6,463  58.8%
280 um   10,999   5,673  51.6%
290 um   10,999   5,399  49.1%
300 um   10,999   5,054  45.9%
310 um   11,397   4,697  41.2%
340 um    7,469   2,985  40.0%
=======  ======  ======  =====

No cut uses more than 70% of its tracks; cuts through a bank have fewer
tracks, since only M6 runs west to east over it. ``make spine-cuts-top``
fails on any cut above 70%, as it did at 140 um (6 cuts, up to 90%).

At global route top-13 reads -176.3 ps of setup slack (TNS -12,058 ps) at SS
and -8.8 ps of hold at FF, with no repair after the tree's. top-14 reads
-191.2 ps (TNS -26,854 ps) and -3.6 ps of hold, with 73 gcell edges over the
reserve and a worst cut of 58.7%. Clock arrival from
``CLKOUT`` at SS in top-13, on the global routes (top-14: engine pins 210 to
225 ps, top core registers 468 to 676 ps):

==========================  ============
Sinks                       Arrival
==========================  ============
engine clock pins           235 to 248 ps
engine registers (+306 ps)  about 541 to 554 ps
banks                       625 to 639 ps
top core registers          471 to 668 ps, median 619 ps
``axi_aclk`` port           605 ps
==========================  ============

The top's latest registers are 18 ps beyond the 650 ps insertion limit, and
the spread from the engines' registers to them is about 120 ps. These are
estimates from one corner on global routes, not the flat timing of a routed
design.

Hold and shift mode
-------------------

In top-14 the repair after the tree had padded hold 10 ps deep on the
placement's wire estimates, and the global routes' parasitics then left ends
at FF up to 9 ps short, among them scan paths in the crossbar. Shift mode,
read for the first time on top-14's global routes (``make timing-top-shift``,
with the engines' views written in test mode), also showed the fabric reset's
release at its synchronizer 24 ps short of removal, a check that the
functional constraints do not make. top-15 pads hold 25 ps deep and gives the
fabric and core reset ports their shift-mode timing in the layout's
constraints. The repair added 6,055 hold buffers. The same flow, run again
from synthesis, gave the same figures.

============================  ==========  ==========
Global route, top             top-14      top-15
============================  ==========  ==========
setup WNS at SS, functional   -191.2 ps   -199.0 ps
setup TNS at SS, functional   -26,854 ps  -20,629 ps
hold at SS, functional        +28.6 ps    +30.9 ps
hold at FF, functional        -3.6 ps     +1.3 ps
hold at SS, shift             -25.1 ps    +16.4 ps
hold at FF, shift             -24.3 ps    -4.7 ps
setup at SS, shift            +4,842 ps   +4,842 ps
cells (without taps)          45,485      50,331
worst spine cut               58.7%       61.3%
============================  ==========  ==========

Two shift-mode ends at FF still miss in top-15: the reference reset's
release at its synchronizer (-4.7 ps) and a refill register's scan path on
the core tree behind the reference gate (-1.2 ps). The reference reset is
left out of the layout's reset timing, because there the reference clock
also reaches the core's registers through the switch and the mean
arrival no longer stands for the reference tree. Repairing hold in both
modes after the tree would close both. A first try read the shift
constraints as a second mode with scenes of their own in the same session
as the functional ones, on top-15's global routes: the shift scenes showed
-432 ps of hold at SS, against +16.4 ps in a session of their own, and the
functional scenes -300 ps of setup against -199 ps. That repair was not
used while the difference is not understood.

top-16 bounded the tree builder's skew to 100 ps, to bring the top's
registers nearer the plan's 120 ps of skew and the AXI inputs' capture
registers nearer the forwarded clock. The builder reported 78 ps of skew in
the tree of ``core_clk`` with 32 ps more expected from routing, much as
without the bound, and the global route read -203.3 ps (TNS -28,068 ps) at
SS and -6.6 ps of hold at FF, so the bound was dropped.

Remaining placement misses
--------------------------

In top-13 after the tree, the worst paths run from ``axi_wready`` into 16
registers of the refill engine (-176 ps): the ready input reaches the
register file's enables through 250 to 350 ps of logic after its 300 ps
input budget and the 110 um from the north pins. Next come the engines'
requests into the crossbar (-52 ps) and the core reset (-27 ps). In earlier
runs the reference reset synchronizer's output reached the register file
through the core synchronizer's test-mode bypass (-128 ps in top-5):
synthesis builds ``test_mode ? rst_n_in : second`` with a consensus term, so
``test_mode`` = 0 does not cut the arc from ``rst_n_in``; building the
synchronizer wrappers in place removed most of it.

Regions and repair at placement (top-21)
-----------------------------------------

top-20, the layout signed off as top-route-2, read -172.6 ps (TNS
-11,244 ps) at placement, on the AXI write data, the write-ready input and
the read data. The cause lay in the placement, not in the logic: the detailed
placer keeps every cell that belongs to no group out of a region. The refill
engine's region covers the spine's north band (x 174 to 374 um, y 248 to
299 um), so every buffer that a step put inside it and that did not belong to
it was moved to its edges. In top-20:

* ``axi_wready``'s slew buffer, which the repair had set at (346.3, 297.0)
  under its pin, was moved to (374.0, 296.7), and the next one from
  (296.4, 292.5) to (296.5, 247.6), below the region;
* two buffers that global placement's timing repair had put on
  ``axi_wdata[44]`` ended at (200.2, 217.1), between two banks, 73 um south
  of the data's multiplexer, so that the net ran 450 um for a 164 um
  distance;
* the leaf buffers of the refill engine's clock stood at y 246.0 to 247.1,
  just south of the region, and drove flops up to y 296.2 (the clock slew
  miss of top-signoff-1 and -2).

Trials from top-20's netlist, each run through placement with the layout
constraints and read at SS with ideal clocks (``make timing-top-place``'s
script):

=========================================================  =========  ===========
Change                                                     Setup      TNS
=========================================================  =========  ===========
as built (top-20, rebuilt)                                 -172.6 ps  -11,244 ps
no refill region                                           -64.9 ps   -90 ps
region; cells inside it join it before detailed placement  -173.3 ps  -9,276 ps
the same, no timing buffers in global placement (a)        -439.0 ps  -252,396 ps
region, joining, and setup repair at placement             +70.3 ps   0
=========================================================  =========  ===========

(a) ``GPL_KEEP_OVERFLOW`` = 0.

Without the region the refill engine's logic spread into the crossbar, and
the engines' requests through the crossbar's grant back to their ready
inputs fell to -64.9 ps (+82.5 ps with the region). Joining alone mended the
ready input (-100.8 to -14.0 ps) but not the write data, whose buffers global
placement had already set outside the region. The repair before detailed
placement (``scu/place_repair.tcl``) removed or rebuilt those buffers.

Carried through routing, that setting showed three more effects, each mended
before top-21:

* the repair ran without the stock flow's list of barred cells, which that
  step reads only later, and used 286 HB1xp67 cells, among them on ports; it
  now reads the list;
* it took the buffers of 283 ports off, and the ECO's buffers for them stood
  where the region let them, one 160 um from its AXI pin (-45.5 ps after the
  ECO); the net between each port and its own buffer is now left to no
  repair;
* the tree builder set the refill engine's leaf buffers just outside the
  region, with no cell to join at its detailed placement; the regions are
  dropped once placement is done (``scu/pre_cts.tcl``), since from there on
  they only keep new cells out.

top-21 also carries the grid whose stacks stay within the deck's widths
(runs/top-route.rst) and the PLL view whose supply bars are three 0.6 um M7
strips each.

======  ============================================  ==========  ==========  ==========
Run     Change                                        Setup,      Setup, GR   Setup,
                                                      placement               after ECO
======  ============================================  ==========  ==========  ==========
top-20  as built                                      -172.6 ps   -12.2 ps    +20.1 ps
trial   joining, repair at placement, regions kept    +70.3 ps    +32.4 ps    -45.5 ps
        after placement
trial   the same, port nets kept, barred cells read   +35.7 ps    -16.5 ps    +8.1 ps
trial   the same, regions dropped after placement     +35.7 ps    +20.6 ps    +25.2 ps
top-21  the same, with the grid's narrower stacks     -12.7 ps    +16.6 ps    +10.8 ps
        and the PLL's narrower supply bars
======  ============================================  ==========  ==========  ==========

Setup is the flow's own at SS in functional mode; after the ECO it is read on
the flow's extraction (``make timing-top-final``). top-21's worst placed path
is the ring's data from station 0 to station 1 across the spine (306 um,
-12.7 ps), within the -43 ps target. Hold after the ECO is +1.6 ps at FF. No
clock leaf reads above 50 ps at TT on the flow's extraction (``make
clock-slew-top TOP_LEAF_SLEW_PS=50``), where top-20's worst read 60.2 ps. A
run on 6 threads with the PLL's former view gave the same timing figures.

Not checked
-----------

The regions guide global placement and the placement's own detailed
placement only; the clock tree and the repairs after it place their cells
with no region. The 4 um move of the PLL, the 190 um spine and the engine
outline depart from the plan's first floorplan; the specification's "As laid
out" table lists them.
