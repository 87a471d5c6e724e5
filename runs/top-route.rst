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
