Top level: power grid
=====================

These runs replace the top's supply grid, which top-signoff-3 and top-ir-1
found at 12.9% on VDD and 14.5% on VSS against 2.2%. Each was a whole
rebuild of the routed top (``make final-top``, 8 threads) on the engine with
its new M6 pattern, then the sign-off IR check alone
(``signoff run signoff/scu.toml --only ir``) and the flow's routed timing
(``make timing-top-final``). The grid and its derivation are in
*Specification*, section "Power".

Cause
-----

The analysis draws each engine's power at the engine's centre on every one
of its M6 straps. The old grid met those straps only where an M9 strap of
the rail crossed them, 50 um apart for each rail, so the current ran 21 to
25 um along 0.288 um M6 (1.32 ohm/um) and its drop alone came to about
80 mV. The new grid puts 15 pairs of M7 straps across each engine's centre,
joined to every M6 strap and to a full M8 mesh over the engine, and a dense
M8/M9 mesh whose straps lie under every bump.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Run
     - Grid
     - VDD
     - VSS
     - Where, and routed setup / hold (flow, func)
   * - top-ir-1
     - old grid (top-route-3)
     - 12.917%
     - 14.505%
     - u_engine_1 and u_engine_0; +10.8 / +1.6 ps
   * - grid-1
     - new engine M6, M8/M9 mesh, M7 bundles, bumps over the PLL, spine M8
       pairs every 22.224 um
     - 8.324%
     - 10.635%
     - spine cells at (253.7, 129.9) and (353.7, 241.4); engines 10.9 and
       10.0 mV; +14.1 / +0.8 ps, shift hold -1.7 ps
   * - grid-2
     - spine M8 pairs every 21.6 um, between the M6 straps
     - 1.994%
     - error
     - a VSS feed point at y 402 lay beyond the M9 straps' ends; +30.3 /
       +1.1 ps
   * - grid-3
     - spine M5 every 5.4 um, M9 to the die's edges
     - 1.746%
     - 1.691%
     - both at rebuffer3057 (200.4, 167.7) in the spine; +3.3 / +2.6 ps,
       shift hold -0.1 ps

In grid-1 the spine's own cells read 58 mV on VDD and 74 mV on VSS. Over the
spine an M8 pair is joined to the M5 straps by stacks, and pdngen leaves out
a stack whose M6 pad would touch an M6 strap of the other net. With the pairs
every 22.224 um against M6 straps every 10.8 um, whole rows lost their
stacks (none of VDD between x 200 and 300, y 110 and 160). Pairs every
21.6 um, placed between the M6 straps, brought 27 stacks a net there.

In grid-2 the worst cell (14.0 mV, u_ring_station_1 at (392.8, 190.4)) lay
3 um from the nearest M5 strap; cells beside a strap read 7.4 mV. The M1
and M2 rails took the difference, so grid-3 halves the spine's M5 pitch to
the engine's 5.4 um. The same run also extends the M9 straps to the die's
edges, since pdngen ends a strap at its last via and the top row of VSS pads
(y 398) reaches y 406.

Figures of grid-3 from the check's voltage files:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - VDD
     - VSS
   * - u_engine_0 / 1 / 2 / 3
     - 10.72 / 5.80 / 10.77 / 6.09 mV
     - 3.86 / 8.96 / 4.59 / 9.98 mV
   * - u_pll pins (limit 6.3 mV)
     - 3.51 mV
     - 0.59 mV
   * - worst cell of the top
     - 12.22 mV (1.746%)
     - 11.84 mV (1.691%)

The sizing model (``python3 scripts/grid_model.py``) gives the engines 2.02%
on VDD and 2.39% on VSS for this grid, 30 to 70% above the check, since it
leaves out the top's M5 and M6 straps.

Feeding the engine from the top's stacks
----------------------------------------

The engine's own analysis fed its M6 pins along their whole length, so with
the top's stacks only across the centre both levels passed while the cells
at the engine's edges drew their current up to 120 um along the straps. The
same analysis fed at the 15 VDD pairs alone read 93.9 mV (13.42%) at
``u_value_sram_a`` (9.4, 43.0). grid-4 adds a pair of M7 straps every 17.2 um
on each side of the centre, and the engine's sign-off configuration now
feeds each net at the top's V6 crossings (1,073 VDD and 1,102 VSS points).
On the engine's routed layout of engine-signoff-4:

.. code-block:: text

   engine-ir-feeds  drop/VDD pass 0.61529 % (at most 0.8), 4.31 mV at gen_lane[0].u_value_lane._1323_ (174.879, 20.79)
                    drop/VSS pass 0.57171 % (at most 0.8), 4 mV at hold6828 (174.933, 21.06)

grid-4 stopped at the route gate: setup at global route read -42.8 ps, 0.3 ps
beyond the gate's 5% of the period, on a ring path from station 0 to
station 1 through 17 BUFx2. After the tree the repair had gone by the worst
end, scan_en into a ring station's scan enable at -421.8 ps, which the
layout constraints timed as a functional path, and it reported that a miss
over 4% of the period is not closed at higher prices. The layout
constraints now drop only the setup check of scan_en (functional mode holds
it at 0 and shift mode times it at 10 ns, both in sign-off's own files), and
grid-5 passed the gate at +35.5 ps with 132 edges over the adjusted
capacity, all within their real tracks.

grid-5 on the final layout (IR-only run, 919 s):

.. code-block:: text

   drop/VDD pass 1.7679 % (at most 2.2), 12.4 mV at load_slew15841 (200.475, 166.59)
   drop/VSS pass 1.7109 % (at most 2.2), 12 mV at load_slew15900 (200.421, 165.78)

Engines 0 to 3 read 9.89, 5.72, 9.94 and 5.99 mV on VDD and 3.83, 8.57, 4.53
and 9.49 mV on VSS; the PLL's pins 3.52 and 0.59 mV against 6.3 mV.

Timing and routing
------------------

Global route kept within the route gate's tracks in every run (72, 68, 68,
78 and 132 edges over the adjusted capacity, against 73 on the old grid,
all within their real tracks), with setup at global route of -19.0, +18.1,
-26.1, -42.8 and +35.5 ps. Detailed routing of grid-5 ended with no
violation, and its routed timing on the flow's extraction reads +42.2 ps at
SS and +1.5 ps hold at FF in both modes. After detailed routing and the
ECO, setup stayed positive in every run. In shift mode grid-1 missed hold by
1.7 ps on ``ref_rst_n`` into its synchronizer's first stage and grid-3 by
0.1 ps on ``scan_en`` into a scan enable beside the AHB port, so the top's
ECO now also delays a reset or scan enable pin that a port drives and that
is within 6 ps of its hold or removal limit.

The IR-only runs judged nothing else; the whole sign-off run below covers
the final layout.

Whole sign-off
--------------

engine-signoff-4 (``signoff run signoff/scu_engine.toml -j 4 --record``,
commit 29d4a53, the engine with its M6 straps every 2.7 um a net) and then
top-signoff-4 (``signoff run signoff/scu.toml -j 8 --record``, commit
a46c606, the layout of grid-5 after its ECO) both ended SIGNOFF PASS, and
their figures are recorded in runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS scu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 451 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  ir           2 of 2 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 3243 s
   SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run of the top on grid-5 was stopped after two items failed:
slew on ``test_mode`` (0.665 ns at SS against 0.32, one ECO port buffer
driving the four engines and the reset and clock bypasses) and hold at FF
into ``u_pll/DIV[0]`` (-3.3 ps). The ECO now buffers the nets of ports that
both modes hold constant and pads PLL inputs within 6 ps of hold (commit
a46c606), and the second run passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - engine-signoff-4
     - top-signoff-4
   * - setup, SS
     - +27.8 ps
     - +44.2 ps (u_engine_3/xbar_req_addr[9] into the refill engine)
   * - hold, FF
     - +0.6 ps
     - +0.49 ps (ring_in_ctrl[4] into ring station 0)
   * - static IR drop
     - 0.58% (fed along its pins)
     - 1.768% VDD, 1.711% VSS
   * - power, workload, TT
     - 65.3 mW
     - 327.4 mW
   * - router markers, DRC
     - 0, pass
     - 0, pass (258 rules run)

Flat timing of both runs together (flat-4, ``make flat-timing``): setup
+26.10 ps at SS, hold +0.29 ps at FF on an AXI write-data output against
``axi_aclk``, insertion 510.74 ps and skew 95.40 ps from ``CLKOUT`` at SS
(323.48 and 65.07 ps at FF), every item passing in both modes. The PLL check
on top-signoff-4 passes all six items, the pin drop 3.52 mV on VDD and
0.59 mV on VSS against 6.3 mV.

Sign-off from a clean checkout
------------------------------

signoff-clean-1 ran ``make signoff`` in a fresh clone of commit 64a098c with
an empty build folder, on 8 threads and 8 jobs: both flows from RTL to GDS,
then the engine's whole sign-off, the top's, flat timing of both and the PLL
check. It took 72 minutes and exited 0. The top's routed DEF came out byte
for byte equal to that of top-signoff-4, and so did the engine's; the GDS
files differ in their bytes and were not compared further.

.. code-block:: text

   SIGNOFF PASS scu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing of scu: 0 failed
   pll keep-out and supply: 6 passed, 0 failed
   make signoff exit 0

Both runs compared their figures with runs/signoff.csv (the record check
passed at both levels) and equal those of engine-signoff-4 and
top-signoff-4; the engine's IR, fed at the top's stacks, reads 0.615% and
0.572%.

