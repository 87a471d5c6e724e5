Hand-off views and the top's Liberty against flat timing
=========================================================

Release 1.2
-----------

Runs handoff-5 and handoff-1300-2 ran ``make handoff`` and ``make
handoff-compare`` in the clean clones of the release runs release-1.2-1175
and release-1.2-1300 (commit c075962), on 4 threads, after their ``make
signoff``. No layout stage ran again. Each wrote the 28 files and the
manifest; the manifests name commit c075962+, since ``--record`` had
rewritten runs/signoff.csv in the clones.

Every AHB and ring transition was timed on both sides (110 AHB inputs, 68
AHB outputs, 1,056 ring inputs and 1,056 ring outputs), with the 5% derate in
the model's session. The largest difference, model minus flat, was 0.9 ps in
both grades, and the hold of ``ahb_hready`` no longer differs, since the AHB
port's logic behind it changed with the repair:

======  ========  ===============  ============  ==========  ============  ==========
Corner  Ports     Figure           1.175, ps     difference  1.3, ps       difference
======  ========  ===============  ============  ==========  ============  ==========
SS      AHB in    setup, hold      66.6, 195.9   +0.2, +0.0  52.7, 221.2   +0.2, +0.0
SS      AHB out   clock-to-output  374.7-495.9   -0.4, +0.6  379.4-489.9   -0.4, +0.4
SS      ring in   setup, hold      -81.8, 230.0  +0.0, -0.0  -89.6, 234.7  +0.0, +0.0
SS      ring out  clock-to-output  385.6-572.2   -0.9, +0.7  397.0-566.7   -0.9, -0.6
FF      AHB in    setup, hold      3.2, 134.9    +0.1, +0.0  0.4, 136.8    +0.1, +0.0
FF      AHB out   clock-to-output  218.2-275.8   -0.2, +0.4  212.8-268.8   -0.2, +0.4
FF      ring in   setup, hold      -72.6, 146.7  +0.0, +0.0  -77.2, 149.6  +0.0, +0.0
FF      ring out  clock-to-output  228.8-315.5   -0.3, +0.4  235.7-310.6   -0.3, +0.4
======  ========  ===============  ============  ==========  ============  ==========

The AXI ports again cannot be compared (model against ``ref_clk``, flat
timing against ``axi_aclk``). The rest of this record is of release
1.0's layout.

Run handoff-1 wrote the hand-off views of both levels and the PLL with
``make handoff`` and compared the top's Liberty with flat timing of the same
layout. The final databases are those of the layout built from commit
37e7cc9, whose layout inputs equal those of the hand-off commit: every stage
stamp matched the checkout when the manifest was written. No layout stage ran
again. ``make handoff`` took 39 s and 44 s in two runs on 4 threads, and
wrote 28 files (620 MB for the top, 354 MB for the engine). The manifest of
the second names commit 6885676.

Run handoff-3 compared the top's Liberty with flat timing again on the final
layout, that of top-signoff-4 and signoff-clean-1 (commit 64a098c; the
checkout of commit 5497a1c holds the same layout inputs). It is described in
`Final layout`_. The rest of this record is run handoff-1, on the layout
before the supply grid was rebuilt.

Final layout
------------

``make handoff-compare`` took 3 min 11 s on 8 threads. It wrote the top's
Liberty at SS and FF again, since the stamps of the top's placement had
changed with a comment in the grid script; the flow's timing after the ECO
came out as before (setup +42.2 ps at SS, hold +3.5 ps at FF) and the top's
routed DEF is byte for byte that of signoff-clean-1. ``make handoff`` then
wrote the manifest of all 28 files in 11 s.

All 110 AHB input, 68 AHB output, 1,056 ring input and 1,056 ring output
transitions were timed on both sides (``build/handoff/compare/summary.txt``),
with the 5% derate in the model's session:

=======  ============  =============================  ===========  ==========  =====================
Corner   Ports         Figure                         Model, ps    Flat, ps    Largest difference
=======  ============  =============================  ===========  ==========  =====================
SS       AHB in        setup                          80.7         80.7        0.0 ps
SS       AHB in        hold                           204.3        204.3       +5.8 ps
SS       AHB out       latest clock-to-output         478.4        478.0       +0.5 ps
SS       AHB out       earliest clock-to-output       373.6        373.7       -0.4 ps
SS       ring in       setup                          -92.3        -92.3       0.0 ps
SS       ring in       hold                           227.9        227.9       0.0 ps
SS       ring out      latest clock-to-output         568.9        568.7       -0.6 ps
SS       ring out      earliest clock-to-output       384.7        384.9       -0.8 ps
FF       AHB in        setup                          7.3          7.3         0.0 ps
FF       AHB in        hold                           137.3        137.3       +3.0 ps
FF       AHB out       latest clock-to-output         271.4        271.2       +0.4 ps
FF       AHB out       earliest clock-to-output       218.6        218.6       -0.2 ps
FF       ring in       setup                          -80.8        -80.8       0.0 ps
FF       ring in       hold                           150.0        150.0       0.0 ps
FF       ring out      latest clock-to-output         312.0        311.6       +0.5 ps
FF       ring out      earliest clock-to-output       229.9        230.0       -0.3 ps
=======  ============  =============================  ===========  ==========  =====================

Every figure agrees within 0.8 ps except the hold of ``ahb_hready``, where the
model asks for 5.8 ps more than flat timing at SS (139.8 ps against 134.1 ps,
rising) and 3.0 ps more at FF. The model is the stricter side there, and the
worst AHB hold of both sides is the same port's. `The hold of ahb_hready`_
gives the cause (run handoff-4).

The AXI ports again cannot be compared (model against ``ref_clk``, flat
against ``axi_aclk`` at its pin). Flat, the AXI inputs need 324.4 ps of setup
and -50.6 ps of hold at SS (188.5 ps and -40.0 ps at FF), and the outputs
leave 82.0 to 435.1 ps after ``axi_aclk`` at its pin (37.2 to 234.0 ps at
FF), within the 526 ps that the 300 ps budget leaves.

Without drivers, flat hold misses at 42 inputs of ring station 0 at SS by up
to 4.65 ps and at 154 of them at FF by up to 9.50 ps::

    u_ring_station_0.data_out[309]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  182.92  173.42   -9.50 (VIOLATED)

With the constraints' BUFx2 driver the same paths pass (+0.29 ps at FF in
flat-4, +0.49 ps at sign-off on ``ring_in_ctrl[4]``). The model holds the same
requirement (150.0 ps at FF), so an integrator who times with it sees the
miss for a faster driver.

PLL pins and clock sinks
~~~~~~~~~~~~~~~~~~~~~~~~

Run flat-5 is ``make flat-timing`` with ``FLAT_HOOK=scripts/pll_pins.tcl`` on
the sign-off runs' netlists and extraction of signoff-clean-1. It took 38 s on
4 jobs and gave the figures of flat-4 (setup +26.10 ps at SS, hold +0.29 ps
at FF, insertion 510.74 ps, skew 95.40 ps, every item passing). At the PLL:

=========================  ======================  ======================
Pin                        SS                      FF
=========================  ======================  ======================
``REFCLK`` arrival         539.7 to 607.7 ps       321.4 to 361.0 ps
``DIV`` setup, worst       9,334.5 ps (``[7]``)    9,560.2 ps (``[3]``)
``DIV`` hold, worst        123.9 ps (``[4]``)      4.54 ps (``[4]``)
``RESET`` setup, hold      9,321.8 ps, 238.5 ps    9,559.2 ps, 64.3 ps
``LOCK`` to synchronizer   985.3 ps of 1,000       990.1 ps of 1,000
=========================  ======================  ======================

Slacks count against the PLL's 200 ps setup and 100 ps hold, and ``REFCLK``
arrivals from the ``ref_clk`` pin. ``make clock-sink-groups`` on the same
run gives insertion from ``u_pll/CLKOUT`` by sink group:

============================  ======  ================================  ================================
Sinks                         Count   SS                                FF
============================  ======  ================================  ================================
top registers and latches     7,657   415.3 to 506.3 ps, skew 91.0 ps   258.4 to 314.7 ps, skew 56.3 ps
banks                         4       427.5 to 497.5 ps, skew 70.0 ps   263.2 to 309.1 ps, skew 45.9 ps
engine registers              51,564  418.7 to 510.7 ps, skew 92.0 ps   261.7 to 323.5 ps, skew 61.7 ps
engine SRAMs                  28      432.8 to 506.2 ps, skew 73.4 ps   272.2 to 320.5 ps, skew 48.3 ps
all                           59,253  415.3 to 510.7 ps, skew 95.4 ps   258.4 to 323.5 ps, skew 65.1 ps
============================  ======  ================================  ================================

``make flat-timing-engine`` on the engine of the same run measures the
engine's own tree from its ``clk`` port: 227.4 to 287.7 ps at SS and 137.9 to
178.4 ps at FF. The grouping script was run once on a sink table without its
``counted`` column and stopped with an error, as it must.

Pre-grid layout
---------------

Read with KLayout, the top's GDS has one top cell ``scu`` and holds the
engine's layout (697,058 shapes in ``scu_engine``, 260 x 103 um), while
``analog_pll`` and the SRAM macros are empty cells, as the hand-off notes
say. OpenROAD reads the three LEF files with the kit's technology LEF: the
top has 1,878 signal pins (700 north, 122 south, 528 west, 528 east) and
M1 to M7 blocked, the engine 623 signal pins and M1 to M6 blocked, and each
has VDD and VSS.

Liberty of the top
~~~~~~~~~~~~~~~~~~

The top's Liberty is written in one session a corner, on the engines' views of
the same corner and on the flow's extraction, from a copy of
``scu_func.sdc`` without its ``set_driving_cell`` line. The log of each
session says so::

    views: 1 set_driving_cell lines left out of scu_func.sdc

The view writer warns that it leaves out path exceptions with ``-through`` or
``-to`` (tools/README.rst), so the model may be tighter than the constraints
at such paths. None of the compared ports showed it.

The AHB, ring and interrupt arcs name ``fab_clk``. The core clock is created
on ``u_pll/CLKOUT`` and ``axi_aclk`` is a generated clock on an output, so
neither is a clock port of the model. The model's AXI arcs therefore name
``ref_clk``: they are the paths through the clock switch's reference branch
(``core_ref_clk``), which runs the core only while the PLL locks. The 68
AXI outputs that the refill engine holds constant have no arc. Nor have
``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``test_mode`` and
``scan_en``, which are timed against ``core_clk`` in this mode.

Comparison
~~~~~~~~~~

``make handoff-compare`` measures every AHB, ring and AXI port with
``scripts/port_figures.tcl`` twice: flat, with both levels' netlists and the
flow's extraction of both levels (the hook of ``scripts/flat_timing.tcl``),
and on the Liberty model in a wrapper netlist. Both sides read the
constraints without drivers and with a 4 fF load. Each port gets a delay of 0
against its clock, and the figures are setup and hold without the
uncertainty, and the latest and earliest clock-to-output from the clock's
edge at its pin. Rise and fall count apart.

The first comparison left the 5% OCV derate out of the model's session. The
inputs agreed within 0.8 ps, but the model's clock-to-output was 27 to 31 ps
early at SS (late figure) and 26 to 30 ps late (early figure), and 14 to 16 ps
at FF, which is 5% of the arcs. The model's delay arcs are written without
the derate and its setup and hold arcs with it. With the derate of the
constraints applied to cell delays in the model's session, as an integrator
who times the block with its SDC does, the figures are these:

=======  ============  =============================  ===========  ==========  =====================
Corner   Ports         Figure                         Model, ps    Flat, ps    Largest difference
=======  ============  =============================  ===========  ==========  =====================
SS       AHB in        setup                          55.7         55.4        +0.8 ps
SS       AHB in        hold                           226.8        226.8       0.0 ps
SS       AHB out       latest clock-to-output         563.0        563.0       -0.5 ps
SS       AHB out       earliest clock-to-output       391.0        391.2       -0.6 ps
SS       ring in       setup                          -100.7       -100.7      0.0 ps
SS       ring in       hold                           250.0        250.0       0.0 ps
SS       ring out      latest clock-to-output         651.6        651.8       -0.7 ps
SS       ring out      earliest clock-to-output       419.9        420.1       -0.7 ps
FF       AHB in        setup                          6.1          5.9         +0.4 ps
FF       AHB in        hold                           141.4        141.4       0.0 ps
FF       AHB out       latest clock-to-output         300.9        300.6       +0.3 ps
FF       AHB out       earliest clock-to-output       225.3        225.3       -0.3 ps
FF       ring in       setup                          -79.6        -79.6       0.0 ps
FF       ring in       hold                           152.9        152.9       0.0 ps
FF       ring out      latest clock-to-output         340.8        340.5       +0.6 ps
FF       ring out      earliest clock-to-output       240.3        240.5       -0.4 ps
=======  ============  =============================  ===========  ==========  =====================

Model and flat figures are the worst over the group's ports, and the
difference is that of the port where model and flat differ most. All 110 AHB
input, 68 AHB output, 1,056 ring input and 1,056 ring output transitions were
timed on both sides. The AXI ports cannot be compared: the model gives them
against ``ref_clk`` and flat timing against ``axi_aclk`` at its pin. Flat,
the AXI inputs need 359.6 ps of setup at SS (526 ps are left inside by the
300 ps budget) and the outputs leave at most 469.6 ps after ``axi_aclk`` at
its pin (526 ps allowed), and at least 80.9 ps after it.

Without drivers, flat hold at FF misses at 197 inputs of ring station 0 by up
to 6.8 ps (0.6 ps at SS)::

    u_ring_station_0.data_out[425]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  184.01  177.23   -6.78 (VIOLATED)

With the constraints' BUFx2 driver on the ring inputs the same paths pass,
so the ring's hold at the west edge rests on a driver at least that slow.
The model holds the same figure (152.9 ps at FF), so an integrator who times
with it sees the miss for a faster driver.

Flat timing with the drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` with the flow's netlists and extraction of both levels
(``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_ENGINE_NETLIST`` and
``FLAT_ENGINE_SPEF`` set to the ECO stage's files) and
``FLAT_HOOK=scripts/pll_pins.tcl`` passed every item:

=====  ======  ==========  =========  ================  ================  =========
Mode   Corner  Setup, ps   Hold, ps   Insertion max     Insertion min     Skew, ps
=====  ======  ==========  =========  ================  ================  =========
func   SS      +3.47       +18.09     500.97 ps         389.37 ps         111.60
func   FF      +237.82     +1.56      309.28 ps         237.92 ps         71.36
shift  SS      +4842.32    +18.09
shift  FF      +4918.30    +1.56
=====  ======  ==========  =========  ================  ================  =========

Insertion and skew count 59,253 clock pins from ``u_pll/CLKOUT``, the 32
macros among them. The worst setup path at SS ends at the lock-up latch of
scan chain 8 on the reference branch (``core_ref_clk``), a half cycle of
10 ns. The worst hold path at FF runs from ``ring_in_data[160]`` into ring
station 0 (+1.56 ps), and the AXI outputs hold with 32.20 ps against
``axi_aclk`` at its pin. These figures rest on the
flow's extraction. The top's last sign-off run (top-signoff-3, commit
e2ac6df) read +18.2 ps of setup and +0.6 ps of hold on sign-off's own
extraction, and flat timing on it gave +12.0 ps and +0.6 ps.

At the PLL (``pll_pins.txt``), ``REFCLK`` is reached 534.65 to 601.72 ps after
the ``ref_clk`` pin at SS and 314.41 to 353.26 ps at FF. ``DIV`` and
``RESET`` hold their 100 ps hold at FF with at least 3.20 ps (``DIV[5]``) and
their 200 ps setup with over 9.4 ns at SS. ``LOCK`` reaches its synchronizer
with 985.95 ps left of its 1,000 ps bound at SS.

Checks seen to fail
-------------------

Each new check of ``make handoff`` was run once on a bad input and failed:

* a PLL Liberty edited to differ from its generator::

    handoff: analog_pll_ss.lib differs from views/pll/analog_pll_ss.lib

* a layout input changed after its stage ran (a blank line added to
  ``flow/scripts/scan_stitch.tcl``)::

    handoff manifest: changed since its stage ran: scu/place.sum: flow/scripts/scan_stitch.tcl
    handoff manifest: 2 layout inputs differ from the databases' stamps

* an abstract with the ``axi_aclk`` pin moved off the die edge::

    top abstract: a signal pin lies off the die edge

What was not run or compared
----------------------------

* The engine's Liberty was not compared with flat timing in this run, and
  neither level was compared at TT or in shift mode.
* The AXI ports of the top's model were not compared (see above).
* Sign-off was not run on the hand-off views. The LEF abstracts were read by
  OpenROAD with the kit's technology LEF, but the top's LEF was not checked
  against its GDS, and the GDS files were not checked by DRC or LVS here.
* The three SPEF files of each level hold the one extraction of the flow,
  since ASAP7 has one set of RC rules. Sign-off extracts again, so its
  figures differ from these by a few ps.
* The bumps in handoff-1's LEF were those before the grid was rebuilt. The
  final bump pattern and its IR figures are in runs/top-grid.rst.
* handoff-3 compared the top only, at SS and FF, in functional mode.

The hold of ahb_hready
----------------------

Run handoff-4 rebuilt the 1.175 GHz layouts from a clean clone of commit
5d049fc (the top's DEF byte for byte that of release 1.0), ran
``make handoff-compare`` on 2 threads and found the same +5.8 ps (SS) and
+3.0 ps (FF) at ``ahb_hready``. Both sides have the same worst endpoint,
``u_ahb_port.phase_open$_DFFE_PP_/D``. Flat timing reaches it from
``ahb_hready`` through ``input17``, the inverter ``_416_``, ``_419_/B1``
(AO32x1), ``_420_/B`` and two hold buffers, with a falling D at 142.20 ps, a
clock at 269.37 ps and a library hold of 6.88 ps: 134.05 ps at SS, 112.50 ps
rising and 102.73 ps falling at FF. The view's ``hold_rising`` arc starts at
139.80 ps rising (SS) and 115.08 ps (FF).

With that flop's check switched off, the view gives 115.86 ps, which is flat
timing's next endpoint, so the flop sets the arc and no clock gate or latency
difference is involved. The gap is the same at every slew point of the table.
It comes from the model writer's treatment of joint inputs: ``_419_`` takes
``ahb_hready`` on B1 and A3 through different nets, and the writer takes the
two as switching together, which makes B1 to Y faster on the early side.
Holding that one arc at flat timing's delay left 0.23 ps, in ``_420_``, and a
view written without the joint treatment gave exactly flat timing's figures.
In the layout B1 falls at 30.05 ps and A3 rises at 66.98 ps (SS), 37 ps apart
and in opposite directions, and A3 rising switches off a parallel pull-up,
so it can only slow Y's fall: flat timing is right.

A sweep of flat timing over all 64 clock and data slew points of the table
gave the model 5.75 to 5.76 ps more at SS (rise, 0.00 fall) and 2.52 to
2.96 ps more at FF, never less. A view written without the joint treatment
was optimistic at ``ahb_hwdata[21]`` (hold 15.1 ps low at SS, 7.7 ps at FF;
setup 7.1 and 5.5 ps low), where ``u_register_bridge._408_`` takes one net on
A2 and A3 and the joint switching is real. The view is therefore kept as
written. The TT view, slews beyond the table, shift mode and the other
ports' tables at nonzero slew were not examined.

