Engine detailed route and sign-off
==================================

The engine is taken from its global route through detailed routing, fill
cells, the final report with extraction, the GDS and a port buffer ECO by the
targets of ``flow/backend.mk``. Every step runs on 8 threads, and two runs of
the same inputs gave the same routed database (``5_2_route`` odb checksum
``2c091a3bc780``). You rebuild the signed-off layout with ``make final-engine``
and sign it off with ``make signoff-engine``.

=====================  ==========================================================
Target                 Result under ``build/flow/scu_engine``
=====================  ==========================================================
``route-engine``       route gate, detailed route, fill cells (``base/5_route.odb``)
``finish-engine``      final report, extraction, GDS (``base/6_final.*``)
``eco-engine``         port buffer ECO as the flow variant ``eco`` (``eco/6_final.*``)
``final-engine``       ``final.def`` and ``final.gds``, which sign-off reads
``picture-engine``     ``doc/images/scu_engine.png``, drawn from ``final.def``
``signoff-engine``     the whole sign-off of the engine
=====================  ==========================================================

Detailed routing starts only when the global route passes the route gate
(``flow/scripts/route_gate.py``). No gcell edge may carry more wires than it
has tracks, counting the 25% that the global route keeps in reserve, and the
setup slack after repair must lie within 5% of the period.

Runs
----

engine-route-1 routed the outline of 260 x 103 um on the netlist before the
co-iteration change of commit 1b3cb42. That commit landed while its sign-off
was running, so the later checks of that run read newer RTL, and the run only
served to find the faults of the configuration below. engine-route-2 is the
same flow on the present RTL, from the clock-tree database of the flow's run
at that time (the floorplan step was failing on an edit of the SRAM placement
then). engine-eco-1 is engine-route-2 with the port buffer ECO.

==============  ============  ========  =======  ======  ===  ========  =======  ======
Run             Sign-off run  Setup SS  Hold FF  Router  DRC  Wire      Power    IR VDD
                              (ps)      (ps)                  (um)      TT (mW)
==============  ============  ========  =======  ======  ===  ========  =======  ======
engine-route-1  signoff1, 2   +26.6     +4.3     0       0    390,042   65.34    0.74%
engine-route-2  signoff3      +13.7     +2.2     0       0    394,010   65.69    0.57%
engine-eco-1    signoff5      +13.7     +1.3     0       0    394,011   65.69    0.57%
==============  ============  ========  =======  ======  ===  ========  =======  ======

Setup and hold are sign-off's, with extracted parasitics, 5% OCV and 10% on
the SRAMs, which have a typical view only, so paths through them are
estimates. TNS is zero in every run. The flow's own final report (layout
constraints, scan enable free) gave +11.2 ps of setup at SS and +6.8 ps of
hold at FF for engine-route-2. In engine-eco-1 the utilization is 69.8% of
the core (cells, taps and macros), with 78,393 placed cells and 712,553 vias,
and the clock reaches the registers 321 ps after the pin with 22 ps of skew.
The worst setup path runs from ``xbar_req_ready`` to
``u_chunk_loader.response_due[0]``, inside the request loop's 250 ps. Power is
that of the workload run between ``workload_start_ns`` and
``workload_end_ns`` at the typical corner, 40.3 mW of it in the SRAMs, and
the drop is the static drop from the M6 supply pins, against the engine's
1.0% share of the rail limit. Sign-off runs are named by their output folder
under ``build/backend``.

The global route of engine-route-2 ended with one M6 gcell edge one wire over
its adjusted capacity, which is still within the edge's real tracks::

    M6              419836        124056           29.55%             1 /  0 /  1

The router reached no violations in its sixth iteration and ended with none.

Causes and fixes
----------------

The first whole sign-off (signoff1) failed five checks. Three of them failed
on faults of the engine's sign-off configuration, which are fixed there:

* ``power`` and ``ir`` could not run, because ``[power] workload`` named
  ``test=workload`` and not the run's full name ``test=workload,cases=workload``.
* ``sdc`` failed ``driver/func`` on ``clk``, because the new
  ``[[timing.port]]`` entries gave drivers to every port but the clock.

signoff3, on engine-route-2, failed ``electrical`` on two scan outputs::

    FAIL  electrical   12 of 13 items passed, 492 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[6], scan_out[7]

The scan stitching of the placement step now starts each chain at the end
nearer its scan input, so two chains end on a flop whose output also feeds
logic, and that net reaches the port with no buffer. The ECO
(``flow/scripts/route_eco.tcl``) puts a buffer beside the pin of every output
port whose net has other loads or a driver that is not a buffer, which was
five scan outputs, legalizes only the new cells, reroutes the touched nets and
fills the rows again. The lasting fix is a buffer on each scan output in the
stitching step, ahead of the clock tree and repair.

The 25 unread inputs of ``structure`` (``csr_addr[1:0]``,
``csr_wdata[31:10]`` and ``test_mode``) are never read because the register
port decodes word addresses, no writable field lies above bit 9, and the
engine has no test mux of its own. The configuration now lists them under
``[[allow]]`` with those reasons, and the check passes on engine-eco-1
(signoff6, ``--only structure``, 7 of 7 items).

One item stays open in ``signoff/pending``. ``record`` fails because
``runs/signoff.csv`` has no row for the engine. A whole run with ``--record``
writes it once the engine layout is frozen.

Sign-off excerpts
-----------------

signoff3 (engine-route-2), the item that the ECO fixed::

    FAIL  electrical   12 of 13 items passed, 492 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[6], scan_out[7]
    SIGNOFF FAIL scu_engine (not signed off): 26 passed; failed: electrical; open: structure, record

signoff4 (engine-eco-1, slack and electrical only)::

    PASS  electrical   13 of 13 items passed, 368 s
    PASS  slack        36 of 36 items passed, 369 s
    figures: period_ns=0.851 setup_slack_ns=0.013685 hold_slack_ns=0.001251

signoff5 (engine-eco-1, whole)::

    OPEN  structure    5 of 6 items passed, 50 s
            fail unread_input: 25 unread inputs not listed under [[allow]] what = "unread_input": csr_addr[0], csr_addr[1], csr_wdata[10], csr_wdata[11], csr_wdata[12] and 20 more
    PASS  lvs          7 of 7 items passed, 237 s
    PASS  routing      6 of 6 items passed, 622 s
    PASS  electrical   13 of 13 items passed, 743 s
    PASS  slack        36 of 36 items passed, 746 s
    PASS  power        3 of 3 items passed, 967 s
    PASS  ir           2 of 2 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1726 s
            note: the deck ran on 58 of the die's 286 windows; --seed draws others
            note: 23868 markers lie in 13 rules that stock blocks break too, and are not judged
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for scu_engine: run once with --record, and commit it
    figures: ... synth_cells=71166 die_area_um2=26780 core_area_um2=25963 cell_area_um2=10898 wire_length_um=3.9401e+05 power_mw=65.69 period_ns=0.851 setup_slack_ns=0.013685 hold_slack_ns=0.001251
    SIGNOFF OPEN scu_engine (not signed off): 27 passed; open: structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

DRC ran on 58 of the 286 windows of 10 um, as sign-off draws them. The SRAMs
are black boxes in DRC and LVS, and their power is the stated figure plus
what their Liberty gives. Hold at the fast corner is 1.3 ps, from
``scan_in[5]`` into the scan input of ``u_chunk_loader.buffer_line[0][67]``.
That leaves none of the 4 to 6 ps that flat timing across both levels can
take from a block, so the flat timing of the top must be read before the
engine is frozen. The engine's views for the top are still written from its
clock-tree database, not from this routed one.

Recorded run
------------

engine-record is a whole sign-off of the engine-eco-1 layout with ``--record``
(``signoff run signoff/scu_engine.toml -j 6 --record``). Every check passed;
the only failure was the pending row of ``record`` itself, under which nothing
failed any more, so the row was removed. The figures the run wrote are in
runs/signoff.csv, which the sign-off command generates. Excerpt of its
report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  lvs          7 of 7 items passed, 175 s
    PASS  crossings    4 of 4 items passed, 269 s
    PASS  electrical   13 of 13 items passed, 544 s
    PASS  parasitics   3 of 3 items passed, 551 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  corners      11 of 11 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 572 s
    PASS  routing      6 of 6 items passed, 703 s
    PASS  equiv        6 of 6 items passed, 705 s
    PASS  bench        13 of 13 items passed, 755 s
    PASS  macros       15 of 15 items passed, 867 s
    PASS  gatesim      20 of 20 items passed, 1101 s
    PASS  power        3 of 3 items passed, 1153 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 1333 s
    PASS  mutants      2 of 2 items passed, 1461 s
    PASS  rtl          7 of 7 items passed, 1553 s
    PASS  exceptions   3 of 3 items passed, 1699 s
    PASS  constrained  19 of 19 items passed, 1700 s
    PASS  clocks       10 of 10 items passed, 1700 s
    PASS  sdc          20 of 20 items passed, 1700 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row scu_engine:record: remove the 
    SIGNOFF FAIL scu_engine (not signed off): 28 passed; failed: record; not applicable: froze

Rebuilt layout, signed off
--------------------------

A rebuild of the engine from its committed settings (commit 409024d) gave a
layout that differs from engine-eco-1: 77,257 placed cells against 78,393,
1,136 fewer nets, mostly hold buffers. Which of the changes committed after
engine-eco-1 made the difference was not traced. The top is
built on this layout, so it was signed off again as engine-signoff-2
(``signoff run signoff/scu_engine.toml -j 6 --record``), and the recorded
figures in runs/signoff.csv now come from it.

==========================  ================  ================
Figure                      engine-record     engine-signoff-2
==========================  ================  ================
Setup slack, SS             +13.7 ps          +18.6 ps
Hold slack, FF              +1.3 ps           +2.2 ps
Cell area                   10,898 um2        10,770 um2
Utilization, routed         69.8%             69.3%
Power, workload, TT         65.7 mW           65.2 mW
Static drop, VDD            0.57%             0.49%
Clock latency from clk      not recorded      258 ps, skew 15.6 ps
==========================  ================  ================

Excerpt of the run's report::

    PASS  lvs          7 of 7 items passed, 211 s
    PASS  slack        36 of 36 items passed, 253 s
    PASS  routing      6 of 6 items passed, 635 s
    PASS  power        3 of 3 items passed, 930 s
    PASS  ir           2 of 2 items passed, 1009 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  mutants      2 of 2 items passed, 1118 s
    PASS  rtl          7 of 7 items passed, 1167 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check proves all but 64 of 39,696 compare points and covers those
(bits of ``u_chunk_loader.drain_data``) by 20,000 random cycles. The engine's
views for the top are written from this layout.

engine-signoff-3: the same layout, rebuilt
------------------------------------------

The build folder was emptied and ``make final-engine`` rebuilt the engine
from the committed files (commit b37ba9e; its DEF and views are the same,
byte for byte, as a second rebuild in another folder gave). A whole run,
``signoff run signoff/scu_engine.toml -j 4``, compared its figures with those
recorded from engine-signoff-2::

    PASS  slack        36 of 36 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 2883 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +18.6 ps at SS, hold +2.2 ps at FF and 65.2 mW, as in engine-signoff-2.
The top's run takes the engine's sign-off from this run's folder
(build/signoff/scu_engine).
