Integration notes
=================

``scu`` is delivered as one hard block in ASAP7, and the die carries eight of
them, each on its own PLL. The block is 548 x 408 um as laid out, with its
core 1.08 um inside the die edge. It takes its NoC router on the north edge,
its register fabric, clocks and resets on the south edge, and passes a
neighbour's ring bus from its west edge to its east edge. Inside it, four
copies of the hardened ``scu_engine`` partition sit around a spine with the
shared banks, the crossbar, the PLL and the ring stations. Ports and registers
are given in *Interfaces and registers*, and the structure, floorplan and
budgets in *Specification*.

The block comes in two speed grades, 1.175 GHz and 1.3 GHz, which differ
only in the core clock (*Specification*, section "Speed grades"). These notes
describe release 1.2, which holds both. Unless a section names the 1.3 GHz
grade, its figures are those of the 1.175 GHz grade. The figures below name
the run that made each of them, and the runs are recorded in ``runs/``.
Figures that name runs of release 1.2 (engine-signoff-5,
engine-1300-signoff-3, release-1.2-1175, release-1.2-1300 and the hand-off
runs handoff-5 and handoff-1300-2) were measured on its layouts. Figures
that name earlier runs (handoff-3, handoff-4, flat-5) were measured on the
layout of release 1.0, which has the same floorplan, pins, budgets and
constraints, and were not measured again.

Speed grades
------------

You build one grade's views with ``make handoff`` (1.175 GHz, into
``build/handoff/``) or ``make handoff GRADE=1300`` (1.3 GHz, into
``build/handoff_1300/``). Both grades have the same outline, pins, supply
pins and bumps, so either abstract fits the same place on the die.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.175 GHz grade
     - 1.3 GHz grade
     - Runs (1.175, 1.3)
   * - core clock at SS, PLL divider
     - 851 ps, ``DIV`` = 47
     - 769 ps, ``DIV`` = 52 (reset 47)
     - *Specification*
   * - setup and hold at sign-off, engine
     - +25.1 ps, +7.2 ps
     - +15.4 ps, +6.5 ps
     - engine-signoff-5, engine-1300-signoff-3
   * - setup and hold at sign-off, top
     - +35.1 ps, +0.06 ps
     - +31.9 ps, +1.26 ps
     - release-1.2-1175, release-1.2-1300
   * - flat setup at SS and hold at FF
     - +26.38 ps, +0.03 ps
     - +14.95 ps, +1.23 ps
     - release-1.2-1175, release-1.2-1300
   * - clock insertion and skew from ``CLKOUT``, SS
     - 527.6 ps, 92.3 ps
     - 499.6 ps, 96.2 ps
     - release-1.2-1175, release-1.2-1300
   * - workload power at TT, engine
     - 65.2 mW
     - 70.5 mW
     - engine-signoff-5, engine-1300-signoff-3
   * - workload power at TT, top with four engines
     - 327.3 mW
     - 348.7 mW (estimate, see below)
     - release-1.2-1175, release-1.2-1300
   * - static IR drop, engine (limit 0.8%)
     - 0.466%
     - 0.516%
     - engine-signoff-5, engine-1300-signoff-3
   * - static IR drop, top (limit 2.2%)
     - 1.622%
     - 1.536% (estimate, see below)
     - release-1.2-1175, release-1.2-1300
   * - PLL pin drop, VDD and VSS (limit 6.3 mV)
     - 3.52 mV, 0.59 mV
     - 3.52 mV, 0.59 mV
     - check-pll-top on both runs
   * - SLVT share, engine and top (limit 32%)
     - 0%, 0%
     - 7.82%, 3.43%
     - ``make grade-checks``

The top's bench runs the core at the PLL's reset divider, 47, and cannot run
it faster (*Design review*, P-1), so the 1.3 GHz top's own cells are counted
at the 851 ps workload's activity. The engines are counted at their own
769 ps runs (4 x 70.5 mW). The top's own logic draws 66 mW at 851 ps in the
1.175 GHz grade, so the 1.3 GHz top's power at 769 ps is about 7 mW more
than the figure given, and its IR drop about 0.04% more; both stay well
inside their limits. Port budgets, pins and bumps are the same in both
grades, and the top's interface figures of the 1.3 GHz grade are in
runs/grade-1300.rst.


Hand-over
---------

You build the views with ``make handoff``. It reads the final databases of
both levels, after their ECO stage, and writes everything into
``build/handoff/``. No layout stage runs again if the databases are up to
date. The views of release 1.2 were built by runs handoff-5 and
handoff-1300-2 on the layouts of release-1.2-1175 and release-1.2-1300, and
``make handoff-compare`` compared each top's Liberty with flat timing of the
same layout (runs/handoff-views.rst). The other timing figures at the pins
name their runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``scu/scu.gds``
     - The top with the four engines merged. The kit's SRAM macros are
       abstracts without layout and the PLL is a black box, so the GDS holds
       empty cells of those names, which your merge fills.
   * - ``scu/scu.lef``
     - The top's abstract: signal pins on the die edges, the M8 and M9 supply
       mesh with a 16 um pad at each bump as supply pins, and M1 to M7 blocked
       over the whole block.
   * - ``scu/scu_{ss,tt,ff}.lib``
     - The top's timing model at each corner, written one corner a session,
       from the routed top on the engines' views of the same corner and
       without port drivers.
   * - ``scu/scu.v``, ``scu/scu_{ss,tt,ff}.spef``
     - The top's routed netlist, which instantiates the engines, the banks
       and the PLL by name, and its extracted parasitics. ASAP7 has one set
       of RC rules, so the three SPEF files hold one extraction.
   * - ``scu/scu_{func,shift}.sdc``
     - The top's constraints by mode, as read on the routed database. The
       port budgets are written against the registers that set the mean
       clock arrival.
   * - ``scu_engine/...``
     - The same files for the engine. Its LEF has its pins on M5 along the
       spine edge, its M6 supply straps as built as supply pins, and M1 to M6
       blocked. Its Liberty is the one that the top was built and timed on.
   * - ``analog_pll/...``
     - LEF, Liberty at SS, TT and FF and the simulation model of
       ``analog_pll``, generated by the script in ``views/pll/``. The build
       fails if they differ from the committed views.
   * - ``manifest.txt``
     - Size, SHA-256, run and commit of every file. It is written only when
       every layout stage's inputs match the checkout.

For a flat analysis, link both netlists and read the engine's SPEF once for
each instance path (``u_engine_0`` to ``u_engine_3``).

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

Time the block with propagated clocks and with the 5% OCV derate on cell
delays that its constraints use. The model's delay arcs are written without
the derate and its setup and hold arcs with it, so the derate must be yours.
With it, the model agrees with flat timing of the same layout within 0.9 ps at
every AHB and ring port at SS and FF (handoff-5 and handoff-1300-2,
runs/handoff-views.rst). Without it, the clock-to-output arcs come out about
5% short.

The model writer treats two inputs of one gate that a port feeds through
different nets as switching together, which makes the model's hold at such a
port pessimistic; on release 1.0's layout that gave 5.8 ps of extra hold at
``ahb_hready`` (run handoff-4). No AHB or ring port of release 1.2 shows it,
so you can use the views as delivered.

The model cannot time the AXI port. The core clock is created inside the
block on the PLL's ``CLKOUT``, and ``axi_aclk`` is a clock generated on an
output, so neither is a clock pin of the model. The model's AXI arcs name
``ref_clk`` instead and describe the core while it runs on the reference
clock. You time the AXI port against ``axi_aclk`` at its pin from the budget
below, which the block meets on its own.

Placing the block
-----------------

The views describe the block in R0. The block uses every metal layer up to
M9. Signals route on M1 to M7, and M8 and M9 carry its supply mesh and bumps,
so none of your wires may pass over it. The pins lie on the die edges as
follows (run handoff-3):

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - Edge
     - Pins
     - Ports
     - Clock
   * - north
     - 700
     - AXI4 manager with ``axi_aclk`` and ``axi_aresetn``, x 194 to 354
     - ``axi_aclk``, forwarded from the core clock
   * - south
     - 122
     - AHB-Lite, ``irq``, ``fab_clk``, the three resets and the test ports
       at x 250 to 298, around the channel between the south engines, and
       ``ref_clk`` under the PLL at x 78.0
     - ``fab_clk``; scan ports on their chain's tree
   * - west
     - 528
     - ``ring_in_data``, ``ring_in_ctrl``, y 176 to 232 in the spine
     - ``fab_clk``
   * - east
     - 528
     - ``ring_out_data``, ``ring_out_ctrl``, y 176 to 232 in the spine
     - ``fab_clk``

``ref_clk`` (100 MHz) and ``fab_clk`` (1 GHz) are asynchronous to each other
and to the core clock, and each reset port is asserted asynchronously. The
core clock leaves the block only as ``axi_aclk``, together with the AXI data.
A reset of the fabric domain does not stop the ring, whose two stations have
no reset, and the ring data leave the east edge two ``fab_clk`` cycles after
they enter the west edge. Hold ``test_mode`` and ``scan_en`` low in
functional operation. In shift mode every clock runs at 100 MHz, the core
tree takes ``ref_clk`` and the PLL is bypassed.

Bumps and supply
----------------

The block takes its supply from bumps on M9, each rail on a 50 um pitch.
Your bump map must place the block's bumps at these sites, in the block's own
coordinates with the origin at its south-west corner:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Sites
     - Count
   * - VDD
     - x = 19 + 50i (i = 0 to 10), y = 23 + 50j (j = 0 to 7)
     - 88
   * - VSS
     - x = 44 + 50i (i = 0 to 9), y = 48 + 50j (j = 0 to 7)
     - 80

Each pad is 16 um and lies inside the die. One pair stands over the PLL, VDD
at (69, 123) and VSS at (94, 148). The sign-off analysis feeds each rail at
five points along each of its M9 straps under a pad, as the power sources of
the top's sign-off configuration list them.

Under the bumps, M8 and M9 form a mesh of 1.7 um straps that alternate
between the rails every 2.778 um, so that every bump column lies over three
straps of its rail. M8 and M9 carry only power, and nothing of yours may
cross the block on M1 to M9. The grid inside the block, and the derivation of
its sizes from the current of each region, are in *Specification*, section
"Power".

PLL
---

Placement
~~~~~~~~~

``u_pll`` is a 36 x 36 um black box, fixed in R0 with its origin at
(60.000, 121.024) in the block's coordinates, 12 um above the spine's south
edge. No cell may lie within 8 um of it, so its keep-out is x 52.0 to 104.0,
y 113.0 to 165.0. Over the ring between the macro and the keep-out edge, a
routing blockage covers M1 to M7 except for a corridor 1 um wide straight in
front of each of the 12 signal pins. A corridor is open on every layer, so
that the pin's wire can change layers in it, and no other wire enters it. M1
to M7 over the macro itself are blocked by the PLL's own abstract.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Pin
     - Edge
     - Layer
     - Place, from the PLL's origin
   * - ``REFCLK``
     - south
     - M5
     - x 18.0; its wire comes from the ``ref_clk`` pin straight below on the
       block's south edge (x 78.0, M7) and crosses the south-west engine on M7
   * - ``DIV[7:0]``
     - east
     - M4
     - y 4.0 to 11.0, 1 um apart
   * - ``RESET``
     - east
     - M4
     - y 12.0
   * - ``LOCK``
     - east
     - M4
     - y 13.0
   * - ``CLKOUT``
     - east
     - M4
     - y 18.0
   * - ``VDD``, ``VSS``
     - 
     - M7
     - bars of three 0.6 um strips at a 0.7 um pitch, VDD at x 8 to 10 and
       19.1 to 21.1, VSS at x 21.9 to 23.9 and 33 to 35, each under an M9
       strap of its rail

Supply
~~~~~~

The PLL draws 3 mW, 4.8 mA at 0.63 V, on its M7 bars. Static IR drop at its
pins must stay within 1% (6.3 mV), and ``make check-pll-top`` reads it from
the top's sign-off run. The VDD bump at (69, 123) and the VSS bump at
(94, 148) stand over the PLL, each over a bar of its rail, and each bar
reaches the M9 strap under its bump through one stack (V7 to the PLL grid's
M8, V8 to M9). The measured drop is 3.52 mV (0.56% of 0.63 V) on VDD and
0.59 mV on VSS (release-1.2-1175 and release-1.2-1300). The bump pattern is given in
`Bumps and supply`_.

Interface timing
~~~~~~~~~~~~~~~~

The figures are from flat timing of both levels on the sign-off runs'
extraction (flat-5), at SS for setup and insertion and at FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 13 42 45

   * - Pin
     - Timing
     - Measured
   * - ``REFCLK``
     - 100 MHz reference from the ``ref_clk`` pin on the south edge, on the
       reference tree, which also clocks the core in shift mode
     - reached 539.7 to 607.7 ps after the ``ref_clk`` pin (321.4 to
       361.0 ps at FF)
   * - ``DIV[7:0]``
     - 200 ps setup and 100 ps hold to ``REFCLK`` rising, from flops of
       ``pll_control`` on ``ref_clk``
     - hold slack 4.54 ps at least (``DIV[4]``), setup slack over 9.3 ns
   * - ``RESET``
     - the same, active high
     - hold slack 64.3 ps, setup slack 9,321.8 ps
   * - ``LOCK``
     - asynchronous, no timing arc, into the two-flop synchronizer
       ``u_pll_control.u_lock_sync`` on ``ref_clk``; its wire is bounded to
       1,000 ps like a crossing
     - 985.3 ps left of the bound
   * - ``CLKOUT``
     - ``REFCLK`` x ``DIV`` / 4: 1.175 GHz at the reset value ``DIV`` = 47,
       and 1.3 GHz at ``DIV`` = 52 in the 1.3 GHz grade; ``core_clk`` is
       created on this pin
     - 435.3 to 527.6 ps of insertion at every core sink, 92.3 ps of skew
       (release-1.2-1175)

``LOCK`` is read only in the reference domain. ``pll_control`` takes it as
stable once the synchronized value has stayed high for 64 reference cycles
(640 ns), and ``PLL_STATUS`` shows it to software.

``CLKOUT`` runs on a double-spaced trunk to the core clock switch
``u_core_clock_mux``, which sits at the spine's centre (about x 251, y 118)
where the core tree starts. The switch selects ``CLKOUT`` or ``ref_clk``
without a glitch, so the core domain always has a clock. Software changes the
frequency through ``PLL_DIV`` and ``PLL_CTRL``, which accept ``DIV`` from 1 to
47 in the 1.175 GHz grade and from 1 to 52 in the 1.3 GHz grade. Both grades
start at 47; to run the 1.3 GHz grade at its rated clock, software writes 52
once the PLL has locked. For a planned change, ``pll_control`` moves the core to ``ref_clk`` while
``CLKOUT`` is still good, changes ``DIV`` or raises ``RESET``, waits for a
stable ``LOCK`` and moves the core back. The core keeps its state and runs at
100 MHz meanwhile. An unplanned fall of ``LOCK`` or a ``ref_rst_n`` forces
the switch to ``ref_clk`` at once and resets the core domain until the PLL
has locked again. *Specification*, section "PLL", gives the sequence.

Budgets
-------

Top port budgets
~~~~~~~~~~~~~~~~

Each budget is the time that the ports leave to you, outside the block. The
AXI delays count from ``axi_aclk`` at its pin. The other delays count from
the mean arrival of the clock at the block's registers, so your clock tree
must reach the block's clock pin early by the block's own insertion. The
model gives that insertion as clock tree arcs. From the earliest early arc to
the latest late arc over the tables' input slews, they span 241.9 to 288.5 ps
for ``fab_clk`` and 482.4 to 569.5 ps for ``ref_clk`` at SS, and 153.8 to
178.1 ps and 299.1 to 345.5 ps at FF (handoff-3). All minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 28 14 19 19 20

   * - Ports
     - Clock
     - ``func``, in and out
     - Left inside
     - ``shift``
   * - AXI4 (``axi_*``)
     - ``axi_aclk``, 851 ps
     - 300 ps, 300 ps
     - 526 ps
     - 2,500 ps
   * - AHB-Lite (``ahb_*``)
     - ``fab_clk``, 1 ns
     - 550 ps, 550 ps
     - 425 ps
     - 2,500 ps
   * - ring in and out
     - ``fab_clk``, 1 ns
     - 450 ps, 450 ps
     - 525 ps
     - 2,500 ps
   * - ``irq``
     - ``fab_clk``, 1 ns
     - 250 ps out
     - 725 ps
     - 2,500 ps
   * - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[9]``,
       ``scan_out[0]`` to ``[7]``
     - ``core_clk``, 851 ps
     - 213 ps
     - 613 ps
     - 2,500 ps
   * - ``scan_in[10]``, ``[11]``, ``scan_out[10]``, ``[11]``
     - ``fab_clk``, 1 ns
     - 250 ps
     - 725 ps
     - 2,500 ps
   * - ``scan_out[8]``, ``[9]``
     - ``ref_clk``, 10 ns
     - 2,500 ps
     - 7,475 ps
     - 2,500 ps

Inputs are driven by a BUFx2_ASAP7_75t_R and outputs load 4 fF in the
constraints. At the pins the block needs the figures below (handoff-5, flat
timing and the model alike, with the derate). Setup and hold are those of the
worst port, from the clock's edge at its pin, and clock-to-output is the
latest and earliest over the group, taken from whichever side gives the wider
range.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Figure
     - SS
     - FF
   * - AHB inputs
     - setup, hold
     - 66.6 ps, 195.9 ps
     - 3.2 ps, 134.9 ps
   * - AHB outputs
     - clock-to-output
     - 374.7 to 495.9 ps
     - 218.2 to 275.8 ps
   * - ring inputs
     - setup, hold
     - -81.8 ps, 230.0 ps
     - -72.6 ps, 146.7 ps
   * - ring outputs
     - clock-to-output
     - 385.6 to 572.2 ps
     - 228.8 to 315.5 ps
   * - AXI inputs, flat only
     - setup, hold at ``axi_aclk``
     - 337.2 ps, -66.4 ps
     - 195.3 ps, -38.7 ps
   * - AXI outputs, flat only
     - clock-to-output at ``axi_aclk``
     - 85.6 to 390.3 ps
     - 40.3 to 240.6 ps

Note that the ring's hold at the west edge rests on the assumed driver. With
an ideal driver, 154 inputs of the first ring station miss hold at FF by up
to 9.5 ps, and 42 at SS by up to 4.7 ps (handoff-3), so the neighbour's last stage must be no faster than
a BUFx2_ASAP7_75t_R behind the same wire.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Each engine is timed alone against budgets outside its ports, counted from
the mean clock arrival at the engine's registers. They were split from the
top's paths between the engine and the crossbar or the register file:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Outside
     - Inside
     - Path
   * - ``xbar_req_valid``, ``xbar_req_write``, ``xbar_req_addr`` out
     - 626 ps
     - 200 ps
     - request loop
   * - ``xbar_req_ready`` in
     - 576 ps
     - 250 ps
     - request loop
   * - ``xbar_req_wdata`` out
     - 400 ps
     - 426 ps
     - behind the grant's multiplexer
   * - ``xbar_rsp_valid``, ``xbar_rsp_rdata`` in
     - 300 ps
     - 526 ps
     - registered at both ends
   * - ``csr_*`` in and out, ``rst_n`` in
     - 300 ps
     - 526 ps
     - registered at both ends
   * - test ports in ``func``
     - 213 ps
     - 613 ps
     - a quarter of the period
   * - every port in ``shift``
     - 2,500 ps
     - 7,475 ps
     - a quarter of the period

The request loop leaves valid and address at the engine, passes the bank's
arbiter and returns as ready in the same cycle. Its 851 ps are shared as 25 ps
of uncertainty, 50 ps of skew between the engine's registers and the
crossbar's, 200 ps in the engine out, 326 ps in the crossbar and its wires,
and 250 ps in the engine in. Registered ports leave 300 ps outside for the
top register's clock-to-output and about 150 um of buffered wire, and the
write data 100 ps more for the grant's multiplexer. ``csr_ready`` follows
``rst_n`` combinationally, so that path has 226 ps inside the engine. The
engine meets these budgets at sign-off (+25.1 ps setup, +7.2 ps hold,
engine-signoff-5). Flat timing of both levels, which times every path across
the engines' ports, passes with +26.38 ps of setup at SS and +0.03 ps of hold
at FF on the sign-off runs' extraction (release-1.2-1175).

IR drop
~~~~~~~

The 3% static IR limit per rail is shared between the levels, since their
drops add: 0.8% inside an engine, from its M6 supply pins, and 2.2% at the
top, from the bumps, with each engine drawing its own workload power at its
pins. The engine's share is judged with the engine fed only where the top's
M7 straps cross its M6 straps, as they do in the block. The PLL's pins have
their own limit of 1%.

.. list-table::
   :header-rows: 1
   :widths: 34 14 32 20

   * - Where
     - Limit
     - Measured
     - Run
   * - inside an engine, VDD and VSS
     - 0.8%
     - 0.433% and 0.466%
     - engine-signoff-5
   * - top, VDD and VSS
     - 2.2%
     - 1.622% and 1.371%
     - release-1.2-1175
   * - engines at the top, worst of the four
     - 2.2%
     - 9.95 mV and 9.49 mV
     - release-1.2-1175
   * - PLL pins, VDD and VSS
     - 1% (6.3 mV)
     - 3.52 mV and 0.59 mV
     - release-1.2-1175

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

From ``CLKOUT`` to every flop, latch and macro clock pin of both levels,
insertion must stay under 650 ps and skew under 120 ps. Flat timing of both
levels counts 59,253 such pins, the 32 macros among them (release-1.2-1175,
sign-off extraction, with the 5% derate). It leaves out the two flops of the clock
switch's own enable synchronizer, which run on ``CLKOUT`` ahead of the
switch. ``make clock-sink-groups`` prints the table from the last flat run.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Sinks
     - Count
     - SS, earliest to latest
     - FF, earliest to latest
   * - top registers and latches
     - 7,657
     - 439.0 to 527.6 ps
     - 263.4 to 319.4 ps
   * - banks
     - 4
     - 448.0 to 516.1 ps
     - 268.1 to 311.8 ps
   * - engine registers
     - 51,564
     - 435.3 to 525.6 ps
     - 264.1 to 324.0 ps
   * - engine SRAMs
     - 28
     - 447.7 to 524.4 ps
     - 275.4 to 323.5 ps
   * - all, against 650 ps and 120 ps
     - 59,253
     - 527.6 ps, skew 92.3 ps
     - 324.0 ps, skew 60.6 ps

Inside an engine the tree takes 227.4 to 287.7 ps from its ``clk`` port at SS
(137.9 to 178.4 ps at FF), measured on release 1.0's engine alone with its own
constraints. The earliest sink is a register of ``u_engine_1`` and the latest
a request register of the crossbar (``u_bank_crossbar.request_wdata[146]``).
