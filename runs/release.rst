Releases
========

Release 1.2
-----------

Release 1.2 is commit c075962. It repairs three RTL faults of release 1.1
and holds both speed grades laid out anew from the repaired RTL. Its
clean-checkout sign-off runs of both grades, release-1.2-1175 and
release-1.2-1300, are recorded in runs/repairs-1.2.rst with the repairs and
the layout runs. The commits after it only record runs and their results.

Release 1.1
-----------

Release 1.1 is commit 07344cc. It holds the 1.175 GHz grade, whose layouts
are those of release 1.0, and the 1.3 GHz grade (*Specification*, section
"Speed grades"). The commits after it only record runs and their results.

Sign-off of each grade from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each grade was built in a fresh clone of commit 07344cc, with ``build`` a
link to an empty folder and no other folder beside the clone, and both ran
side by side on 4 threads and 4 jobs each.

The 1.3 GHz grade (run release-1.1-1300) took 2 h 12 min and exited 0.
``make signoff GRADE=1300`` built the 1.175 GHz engine and the 1.3 GHz top
from RTL, the engine's swap, the top's port ECO and swap, then ran both
sign-off runs, flat timing, the PLL check and the grade's SLVT and floorplan
checks:

.. code-block:: text

   SIGNOFF PASS scu_engine_1300: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN scu_1300 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing of scu: 0 failed
   pll keep-out and supply: 6 passed, 0 failed
   slvt scu_engine: 1 passed, 0 failed
   slvt scu: 1 passed, 0 failed
   floorplan scu_engine: 13 passed, 0 failed
   floorplan scu: 19 passed, 0 failed
   exit 0 after 7924 s

Both runs passed the record check (18 of 18 and 19 of 19 items) against the
grade's rows of runs/signoff.csv, and the routed DEFs of both levels are byte
for byte those of the runs recorded in runs/grade-1300.rst. The top is open
on the four items that signoff/pending lists: the testbench's run
``test=pll`` expects ``PLL_DIV`` = 48 to be refused, which the grade takes.
No ``../shared/lock`` lies beside a clean clone, so the lock check had
nothing to compare there; it passed in the project's own checkout.

The 1.175 GHz grade (run release-1.1-1175) first built both levels from RTL
to GDS in the empty build folder and passed the engine's sign-off, and then
the top's sign-off was stopped by the machine running out of memory, with
three top-level sign-off runs side by side (the other two were the 1.3 GHz
grade's and the top's release run below)::

   make: *** [Makefile:103: signoff] Killed

``make signoff`` then ran again in the same build on 4 threads and 6 jobs,
with nothing else beside it for most of the time. Every layout stage's
stamp matched, so no layout was built again, and it ran the whole sign-off
of both levels, flat timing, the PLL check and the SLVT and floorplan checks
in 1 h 34 min:

.. code-block:: text

   SIGNOFF PASS scu_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing of scu: 0 failed
   pll keep-out and supply: 6 passed, 0 failed
   slvt scu_engine: 1 passed, 0 failed
   slvt scu: 1 passed, 0 failed
   floorplan scu_engine: 13 passed, 0 failed
   floorplan scu: 19 passed, 0 failed
   exit 0 after 5660 s

The routed DEFs of both levels are byte for byte those of release 1.0
(SHA-256 fa525a68 for the engine, 4cce9dce for the top).

Both runs passed the record check against runs/signoff.csv, and flat timing gave +26.10 ps of setup at SS and +0.29 ps of hold at FF, as for release 1.0.


Release runs
~~~~~~~~~~~~

``signoff run --release`` ran on the 1.3 GHz grade's databases in the
project's build (commit d163991, the same layouts), at each level, on 4
jobs. The engine took 26 min 32 s, the top 95 min beside the clean-checkout
runs:

.. code-block:: text

   SIGNOFF PASS scu_engine_1300: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL scu_1300 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults

The release bars allow no open item, so the top's four listed items fail
there:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 1845 s
           fail run/test=pll,seed=8: BENCH FAIL  6039.870 ns write 00000030 to PLL_DIV answered  OKAY, expected ERROR, after: 5969.870 ns refused PLL_DIV values
   ERROR coverage     1 of 2 items passed, 994 s
   ERROR mutants      0 of 1 items passed, 1657 s
   FAIL  gatesim      18 of 20 items passed, 2466 s

``make handoff GRADE=1300`` built all 28 views and the manifest
(handoff-1300-1, runs/grade-1300.rst). CI (ci-6, commit 71261ae) passed on
a clean clone with an empty HOME in 17 min 52 s.


Release 1.0
-----------

Release 1.0 is commit aac133a. It was signed off by one
``make signoff`` from a clean checkout of that commit, with an empty build
folder (run release-1.0), followed by ``signoff run --release`` at each level
on the same build and ``make handoff``.

Sign-off from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checkout was a fresh clone of commit aac133a, with ``build`` a link to an
empty folder. ``make signoff`` built both levels from RTL to GDS, ECO stages
included, then ran the engine's whole sign-off, the top's, flat timing of
both runs and the PLL check, on 8 threads and 8 jobs. It took 67 min 24 s
and exited 0. For 22 of those minutes the engine's release run (below) ran
beside it on 4 jobs.

.. code-block:: text

   SIGNOFF PASS scu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing of scu: 0 failed
   pll keep-out and supply: 6 passed, 0 failed
   make signoff exit 0

Both runs compared their figures with runs/signoff.csv and passed the record
check (18 of 18 items at the engine, 19 of 19 at the top). The routed DEF of
each level is byte for byte that of signoff-clean-1. The figures are those
of the README's table:

===============================  ==================  ==================
Figure                           ``scu_engine``      ``scu``
===============================  ==================  ==================
setup slack, SS                  +27.8 ps            +44.2 ps
hold slack, FF                   +0.64 ps            +0.49 ps
power, workload, TT              65.3 mW             327.4 mW
synthesized cells                71,166              31,524
timed endpoints                  66,304              51,226
===============================  ==================  ==================

The project's own scripts on those runs:

* flat timing of both levels, every item passing: setup +26.10 ps at SS,
  hold +0.29 ps at FF, insertion 510.74 ps and skew 95.40 ps from
  ``u_pll/CLKOUT`` at SS, in both modes;
* the PLL check, 6 of 6: placement, no cell in the keep-out, M1 to M7 closed
  but for the 12 pin corridors, no wire outside its corridor, and the pin
  drop 3.52 mV on VDD and 0.59 mV on VSS against 6.30 mV;
* ``make clock-sink-groups`` gave the insertion table of the integration
  notes unchanged.

Release runs
~~~~~~~~~~~~

``signoff run signoff/scu_engine.toml --release -j 4`` and
``signoff run signoff/scu.toml --release -j 8`` ran on the same build, each
into a folder of its own, in 22 min 32 s and 48 min 22 s. Their lines as
printed, with only the folders shortened to the checkout:

.. code-block:: text

   signoff 1.6d: scu_engine (block, asap7); logs in build/signoff-release/scu_engine
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  structure    7 of 7 items passed, 33 s
           note: unread inputs that are listed: 25
   PASS  design       14 of 14 items passed, 51 s
   PASS  lvs          7 of 7 items passed, 144 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 178 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    4 of 4 items passed, 186 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  routing      6 of 6 items passed, 422 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  parasitics   3 of 3 items passed, 427 s
   PASS  electrical   13 of 13 items passed, 427 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 429 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 430 s
           note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  power        3 of 3 items passed, 611 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 246 to 1905 ns of the run's 1936.03
           note: the power of fakeram_256x64, fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  bench        13 of 13 items passed, 695 s
   PASS  macros       15 of 15 items passed, 845 s
   PASS  coverage     3 of 3 items passed, 846 s
   PASS  exceptions   3 of 3 items passed, 1083 s
   PASS  clocks       10 of 10 items passed, 1084 s
   PASS  constrained  19 of 19 items passed, 1084 s
   PASS  sdc          20 of 20 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1106 s
           note: static, with ideal supplies: VDD at the 1073 points of power.sources; VSS at the 1102 points of power.sources
   PASS  gatesim      20 of 20 items passed, 1122 s
   PASS  rtl          7 of 7 items passed, 1176 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 64 of 39696 compare points rest on 20000 random cycles (u_chunk_loader.drain_data[192], u_chunk_loader.drain_data[193], u_chunk_loader.drain_data[194] and 61 more)
   PASS  drc          3 of 3 items passed, 1285 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
           note: the deck ran on 58 of the die's 286 windows; --seed draws others
           note: 24347 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1345 s
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_workload_start_ns=246 bench_workload_end_ns=1905 bench_match_rate_permille=1000 bench_read_latency_cycles=5 synth_cells=71166 die_area_um2=26780 core_area_um2=25963 cell_area_um2=10797 wire_length_um=3.9301e+05 power_mw=65.307 period_ns=0.851 setup_slack_ns=0.027822 hold_slack_ns=0.00064 timed_endpoints=66304 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS scu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: scu (block, asap7); logs in build/signoff-release/scu
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 19 s
           note: cells inside analog_pll, scu_engine are not counted
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 22 s
           note: latches that are listed: 2
           note: constant outputs that are listed: 68
           note: unread inputs that are listed: 1
   PASS  crossings    21 of 21 items passed, 77 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n, other/u_core_clock_mux.kill_hold
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 123 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  grid         7 of 7 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  electrical   13 of 13 items passed, 370 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        45 of 45 items passed, 374 s
           note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: analog_pll, scu_engine
   PASS  corners      11 of 11 items passed, 374 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  placement    4 of 4 items passed, 377 s
   PASS  bench        14 of 14 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  power        4 of 4 items passed, 642 s
           note: no period was compared at u_pll/CLKOUT: these clocks stand still in the workload or start inside the block
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, scu_engine, analog_pll is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 759 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 2 of 30241 compare points rest on 20000 random cycles (u_register_bridge.addr_q[10], u_register_bridge.addr_q[11])
   PASS  lvs          7 of 7 items passed, 772 s
           note: black boxes with no layout, taken as their LEF pins: analog_pll, fakeram7_256x256
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: scu_engine
   PASS  macros       15 of 15 items passed, 784 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
           note: fakeram_256x128 is not placed at this level, so its views were not compared
           note: fakeram7_64x256 is not placed at this level, so its views were not compared
   PASS  ir           2 of 2 items passed, 1022 s
           note: static, with ideal supplies: VDD at the 1320 points of power.sources; VSS at the 1200 points of power.sources
   PASS  gatesim      20 of 20 items passed, 1079 s
   PASS  routing      6 of 6 items passed, 1466 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       25 of 25 items passed, 1625 s
   PASS  constrained  19 of 19 items passed, 1626 s
   PASS  exceptions   3 of 3 items passed, 1626 s
           note: paths through the arcs disabled at constraints/scu_func.sdc:105, constraints/scu_func.sdc:116, constraints/scu_shift.sdc:77 are not timed
   PASS  sdc          21 of 21 items passed, 1626 s
   PASS  mutants      2 of 2 items passed, 1915 s
           note: all: set aside by rule, without proof, and redrawn: 21. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 94 (control): rtl/engine/level_scanner.sv:321: bit 0 of the value after 'if (range_done) begin' stuck at 0 in 'end else if (token_push) begin', in the logic of u_engine_3.u_level_scanner_0.range_head (Yosys's $mux, pin B, bit 0 of 3)
   PASS  drc          3 of 3 items passed, 2896 s
           note: black boxes with no layout, taken as their LEF pins: analog_pll, fakeram7_256x256
           note: the deck ran on 451 of the die's 2255 windows; --seed draws others
           note: 231759 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_start_ns=2427 bench_workload_end_ns=3217 bench_match_rate_permille=1000 bench_read_latency_cycles=5 synth_cells=31524 die_area_um2=2.2358e+05 core_area_um2=1.5975e+05 cell_area_um2=6786.6 wire_length_um=1.299e+06 power_mw=327.42 period_ns=10 setup_slack_ns=0.044231 hold_slack_ns=0.000485 timed_endpoints=51226 exceptions=26 excepted_endpoints=55288 max_delays_ns=13.553
   SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Neither run printed an open bar. The pending list holds only the project's
two placed-slack rows (keys without a colon), which no check of the command
judges.

The notes bound what the verdicts cover. DRC ran on a drawn sample of
windows (58 of 286 at the engine, 451 of 2,255 at the top). The equivalence
of RTL and routed netlist is not a full proof at 64 compare points of the
engine and 2 of the top, which rest on 20,000 random cycles. Paths that touch
the SRAM macros rest on their typical-only views, and the power and IR drop
of macros on their Liberty and ``power.macro_mw``, so those figures are
estimates. LVS traced the GDS's metal and vias to the cells' pins, since
ASAP7 has no LVS deck. One control mutant of the top survived (survivor 94,
the scanner-0 range bit of ``u_engine_3``), within the 70% bar.

Hand-off views
~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN=release-1.0`` on the same build wrote the 28 views
and the manifest in 24 s. The manifest names run release-1.0 and commit
aac133a, and says that every layout stage's stamp matched the checkout's
files (629 MB for the top, 357 MB for the engine, 28 kB for the PLL).

CI
--

``bash .ci/run`` (``make -k ci``) on a fresh clone of commit aac133a with an
unset HOME passed in 16 min 35 s (ci-5), after the release runs had ended:

.. code-block:: text

   ci: checks of the RTL exit 0, layout and its checks exit 0

What was not run
~~~~~~~~~~~~~~~~

* The hand-off views were not compared with flat timing in this run. The
  comparison on this layout is handoff-3 (runs/handoff-views.rst).
