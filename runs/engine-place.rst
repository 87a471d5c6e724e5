Engine floorplan, placement and global route
============================================

The engine is drawn at R0 with the spine to the north and the inner corner to
the east (``flow/scu_engine/``). The value SRAMs stand at the west edge and the
four chunk SRAMs along the south edge, each pair mirrored (MY then R0) so that
both pin edges face one 8 um channel. The output SRAM follows at the south
edge, turned MY so that its pins face the logic east of it. Rows stop 4 um
from an SRAM's side, so no row is left in a pin channel. All ports lie on the
north edge on M5, the clock pin at the north-east corner. The supply pins are
the engine's M6 straps.

Outline
-------

The outline is set so that the synthesized cells, with the scan flops, fill
63% of the rows that the SRAMs and their halos leave (the floorplan step
prints it). It was sized twice, once for each lane count that the RTL had:

==============  =====  =========  ==========  ==========  ===========
Run             LANES  Outline    Rows        Cells       Utilization
==============  =====  =========  ==========  ==========  ===========
engine-place-1  8      238 x 125  19,127 um2  12,051 um2  63.0%
engine-place-2  6      227 x 118  16,259 um2  10,232 um2  62.9%
engine-place-4  6      237 x 113  16,211 um2  10,228 um2  63.1%
engine-place-5  6      260 x 103  16,183 um2  10,227 um2  63.2%
engine-place-6  6      260 x 103  16,183 um2  10,260 um2  63.4%
==============  =====  =========  ==========  ==========  ===========

The outline became lower and wider twice, so that the top's spine could grow,
first to 140 um and then to 190 um, while the die stays near 1.3 : 1
(548 x 408 um, 1.34 : 1, with the 260 x 103 um engine). engine-place-6 is the
same outline on later RTL (71,166 cells).

Timing
------

Timing is read at the slow corner (SS, 0.63 V, 100 C) in one session for the
corner, with the functional constraints, the scan flops and the lane clock
gate in, 5% derates, 10% on the SRAMs and 25 ps of setup uncertainty
(``make timing-engine-place``, ``make timing-engine-grt``). Placement is
timed with ideal clocks, global route with the built tree and the port budgets
read again against it.

===============  ========  ===========  =========  ========  =========
Run              Stage     Setup WNS    TNS        Hold WC   Hold BC
===============  ========  ===========  =========  ========  =========
engine-place-1   place     -27.5 ps     -64.4 ps   41.7 ps   -3.8 ps
engine-place-1   grt       12.7 ps      0          30.8 ps   10.3 ps
engine-place-2   place     -43.9 ps     -198.2 ps  32.7 ps   -3.8 ps
engine-place-2   grt       4.9 ps       0          30.4 ps   10.4 ps
engine-place-3   place     12.2 ps      0          28.0 ps   -3.2 ps
engine-place-3   grt       11.6 ps      0          30.1 ps   10.1 ps
engine-place-4   place     -42.5 ps     -110.4 ps  12.8 ps   -3.7 ps
engine-place-4   grt       12.3 ps      0          26.4 ps   6.6 ps
engine-place-5   place     -25.9 ps     -29.9 ps   -2.4 ps   -7.3 ps
engine-place-5   grt       14.3 ps      0          23.5 ps   4.2 ps
engine-place-6   place     -25.4 ps     -56.2 ps   -5.4 ps   -8.8 ps
engine-place-6   grt       3.0 ps       0          20.3 ps   8.7 ps
engine-place-7   grt       6.2 ps       0          26.6 ps   10.3 ps
===============  ========  ===========  =========  ========  =========

In engine-place-2 the placed slack was 0.9 ps beyond 5% of the period. All
failing ends were in the value lanes, and all were logic, not wire:

===========  =========  ====================================================
Unit         Worst      Path
===========  =========  ====================================================
gen_lane[1]  -43.9 ps   ``beat_b`` to ``u_union_adder.aligned_smaller``,
                        651 ps of logic over 7 um
gen_lane[5]  -12.4 ps   ``u_accumulate_adder.aligned_larger`` to
                        ``added_overflow``, 601 ps of logic over 8 um
===========  =========  ====================================================

These were passed on as the FP32 adder's alignment stage. After the clock tree
and repair the same design met timing with 4.9 ps. engine-place-3 moved the
pins east (below) and placed at 12.2 ps. In engine-place-4 the placed slack
was -42.5 ps, again only in one lane's union adder (``aligned_larger`` to
``added_overflow``, 691 ps of logic), and 12.3 ps after the tree.

Clock insertion inside the engine was 386 ps from the ``clk`` pin to the
latest register at the slow corner (engine-place-6), 6 ps above the 300 to
380 ps that the plan expects. In engine-place-7 the tree was built with its
wires priced on M5 and of BUFx12f, BUFx8 and BUFx4f: the registers are then
reached in 299 to 319 ps (median 306 ps) and the SRAMs in 298 to 309 ps. The lane clock gate's clock pin is 97 ps from
the pin. In engine-place-4 the seven SRAM clock pins were reached in 376 to
381 ps and the registers in 376 to 387 ps (median 379 ps), so the SRAMs sit
on the registers' tree in effect.

Global route
------------

Every run routed globally on M2 to M6 with no gcell edge short of tracks, so
the pin channels between the mirrored SRAMs carry their wires. In
engine-place-6 one gcell edge exceeded the capacity left by the 25% routing
reserve by one track, with free tracks on it. In engine-place-4 the tightest gcell was at 97% of what
detailed routing can fill, at (166, 45) um, at the top end of the output
SRAM's pin edge, and no part of the die was above 100%. The router's total
over all layers::

    Total          2709047        669055           24.70%             0 /  0 /  0

Pins moved east
---------------

The first top-level global route failed with 17,437 tracks of overflow, worst
at the south-west engine's north edge under the PLL keep-out, where the
routing blockages shut in the engine's test and register pins. The engine's
pins now start at 46% of the edge, clear of the keep-out in the south-west
copy: the register port to 56%, the bank port from 57% to 8 um from the
corner, then the test pins and the clock. The test pins sit at the inner
corner so that the top's chains reach the south edge down the channel between
the engines.

Shift mode
----------

The engine's shift mode was read on the global routes of engine-grt-7 with
the test-mode constraints (10 ns clock, ``test_mode`` = 1, ``scan_en`` free,
``make timing-engine-shift``). Setup has 4,790 ps to spare at SS, and hold
meets with +26.6 ps at SS and +10.3 ps at FF, where the worst ends are the
same adder paths as in functional mode.

Not checked
-----------

Detailed routing, extraction and the fast corner's setup and hold after
routing have not been run on the engine by this flow. The views for the top come
from the placed engine with its clock tree (``make views-engine``), so the
top's timing of the engine's ports is an estimate until the engine is routed.
