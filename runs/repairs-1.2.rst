Release 1.2: three RTL repairs and new layouts
==============================================

Simulation at the top's ports found three defects in the RTL of release 1.1,
two at the top and one in the engine. The three repairs went into the RTL
together, and both levels of both speed grades were laid out once from it.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Unit
     - Fault seen
     - Repair
   * - ``ahb_port``
     - An access in the first cycle after ``fab_rst_n`` rose was lost,
       answered with stale HRDATA or with a one-cycle ERROR, because the port
       took an address phase only while its own HREADYOUT was high and its
       state machine was still in reset, and ``ERROR_FIRST`` always went on
       to its second cycle.
     - Every address phase that the bus takes is taken (HSEL, HTRANS and
       HREADY). One taken while the reset synchronizer holds the port waits
       in state ``HOLD`` and runs once the port leaves reset.
       ``ERROR_FIRST`` leaves out the second cycle when HREADY is high, since
       the bus is then not waiting on the port.
   * - ``register_bridge``
     - After a fabric reset cut a read, the far side performed the old
       request with the next access's fields, so an engine ``START`` took
       effect twice (``STATUS`` 0x0000080A).
     - The fields are loaded at the edge that raises the request, which waits
       until the far side has dropped every older request and acknowledge.
   * - ``level_scanner``
     - One cycle lost at every fiber boundary when a repeated root has one
       entry in its first and last words: ``MATCH_SPAN`` 607 for 576 matches
       (948 permille).
     - A word popped in the same cycle counts as free space in the word
       queue.

The testbench files are the specification's current ones. Its run
``test=resets`` holds both AHB cases and the bridge case swept over 20 reset
times, its AHB checker judges the two ERROR cycles only where the port owns
the data phase, and its run ``test=pll`` refuses the grade's highest divider
plus one. Two engine cases were added to the case generator,
``unaligned_root_b`` and ``unaligned_root_a`` (an 18-entry root at an entry of
3 modulo 4 repeated over 32 outer coordinates, in both repeat modes, rate
judged). With the new testbench and cases, on the RTL before and after the
repairs:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Release 1.1 RTL
     - Repaired RTL
   * - engine bench (13 runs)
     - 11 pass; ``test=rate`` and ``test=rate_disturbed`` fail
       (``MATCH_SPAN`` 607 above 576 + 5)
     - 13 pass
   * - top bench, 1.175 GHz (14 runs)
     - 11 pass; ``test=resets`` fails (``PLL_DIV`` read after a one-cycle
       fabric reset answered ERROR), two ``test=engine_cases`` runs fail
     - 14 pass
   * - top bench, 1.3 GHz (14 runs)
     - ``test=pll`` in the pending list
     - 14 pass

The pending rows of run ``test=pll`` and of coverage and mutants of
``scu_1300`` were removed, since nothing fails under them.

Layout runs
-----------

Both levels were laid out from RTL with the flow unchanged but for the top's
ECO (below). The engine comes nearer timing than release 1.1's at
placement, and the top meets its placed target outright:

=================================  ==============  ===============
Stage (flow's extraction)          Release 1.1     Release 1.2
=================================  ==============  ===============
engine placed setup, SS            -24.9 ps        -6.9 ps
top placed setup, SS               -11.3 ps        +7.8 ps
engine final setup / hold          (not kept)      +19.2 / +5.3 ps
1.175 GHz top final setup / hold   (not kept)      +28.0 / +2.2 ps
1.3 GHz engine swap                8,564 cells     10,026 cells, 7.82% SLVT
1.3 GHz top after its swap         0 cells         35 cells, 3.43% SLVT
=================================  ==============  ===============

The placed-slack row of the top left the pending list, and the engine's
row now gives -6.9 ps.

The 1.175 GHz top's ECO put one BUFx2 in front of each port-driven reset
pin, and the final layout missed removal at ``u_ref_reset_sync.first`` in
shift mode at FF by 4.0 ps (the pin was 21.6 ps short before the ECO, one
cell gave 21 ps, and the margin is 6 ps)::

   ref_rst_n (in)                                  313.2
   input332/Y (BUFx3_ASAP7_75t_R)          18.2    331.4
   load_slew15975/Y (BUFx6f_ASAP7_75t_R)   17.5    348.8
   eco_hold_delay_122993/Y (BUFx2_ASAP7_75t_R) 21.0 369.9
   library removal time                    21.3    373.9 required
   slack (VIOLATED)                                -4.0

Both grades' ECOs now build a chain, a cell for each 10 ps short, as the
1.3 GHz top's already did (``TOP_DELAY_STEP_PS``): three cells at each reset
pin, two at a scan input. The worst hold in shift mode at FF became +2.2 ps.

CI on that commit (ci-7, 4b7b738) then failed in the PLL layout check: the
delay cell for ``u_pll/DIV[6]`` had been placed at the PLL's origin, moved by
the legalizer to the keep-out's south-west corner, and routed into the pin
over the ring::

   FAIL wires: 10 of 68 wire and via shapes over the PLL or its ring lie outside
   their own pin's corridor: eco_hold_net_422727 on M5 at x 96.192 to 96.216 ...

Cells for a macro's pin now stand beside the pin's present driver (east of
the keep-out, at x 169 um), so the new wire follows the pin's corridor. The
check then passed on both grades' tops (0 of 49 and 0 of 60 shapes outside),
and the final timing did not change. The top sign-off runs on the earlier
ECO's layouts were stopped in DRC, with 26 groups passed at each grade and
none failed (slack 45 of 45 items, IR, power, bench, gatesim, coverage and
mutants among them).

Sign-off
--------

The engines were signed off in the project's build, on layouts that the
clean-checkout runs below rebuilt byte for byte:

==============================  ====================  ====================
Figure                          engine-signoff-5      engine-1300-signoff-3
==============================  ====================  ====================
verdict                         SIGNOFF PASS, 28      SIGNOFF PASS, 29
setup, SS                       +25.1 ps (851 ps)     +15.4 ps (769 ps)
hold, FF                        +7.2 ps               +6.5 ps
power, workload, TT             65.2 mW               70.5 mW
IR drop, VDD / VSS              0.433% / 0.466%       0.481% / 0.516%
cells at synthesis              71,273                71,273
coverage, lines / branches      100% / 99.2%          100% / 99.2%
mutants, all / control          30 of 30, 20 of 20    30 of 30, 20 of 20
==============================  ====================  ====================

The top's mutant run (``make mutants-top``) caught 30 of 30 and 19 of 20
control mutants. The survivor, as in release 1.1, is survivor 94: bit 0 of
``range_head`` stuck at 0 in ``u_engine_3.u_level_scanner_0``. Scanner 0
holds the A root and receives exactly one fiber request in a ``RUN``, so the
mutant only repeats that root's tokens after its last one, which the
co-iteration unit never pops, and ``run_start`` clears them. No output of the
top changes in any cycle, so no test can catch it. This was reasoned from the
RTL, not proved.

Release runs
------------

Each grade was built in a fresh clone of commit c075962, with ``build`` a
link to an empty folder and no other folder beside the clone, and both ran
side by side on 4 threads and 4 jobs each, with ``SIGNOFF_FLAGS=--record``,
since the top's figures had moved. ``make signoff`` built the engine and the
top from RTL to GDS, the 1.3 GHz grade's engine swap and the top's own
layout, then ran both sign-off runs, flat timing, the PLL check and the
SLVT and floorplan checks:

.. code-block:: text

   release-1.2-1175, exit 0 after 8788 s
   SIGNOFF PASS scu_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat timing of scu: 0 failed
   pll keep-out and supply: 6 passed, 0 failed
   slvt scu_engine: 1 passed, 0 failed
   slvt scu: 1 passed, 0 failed
   floorplan scu_engine: 13 passed, 0 failed
   floorplan scu: 19 passed, 0 failed

   release-1.2-1300, exit 0 after 8842 s
   SIGNOFF PASS scu_engine_1300: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_1300: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat timing of scu: 0 failed
   pll keep-out and supply: 6 passed, 0 failed
   slvt scu_engine: 1 passed, 0 failed
   slvt scu: 1 passed, 0 failed
   floorplan scu_engine: 13 passed, 0 failed
   floorplan scu: 19 passed, 0 failed

The lock check had no ``../shared/lock`` to compare beside a clean clone; it
passed in the project's checkout. The record check was replaced by the
recording itself, and runs/signoff.csv holds the figures of these two runs
(the engines' equal those of engine-signoff-5 and engine-1300-signoff-3).
The routed DEFs of all four layouts are byte for byte those of the
project's build at commit c075962, and the 1.175 GHz grade's also those of
CI run ci-8.

==========================================  ===================  ===================
Figure                                      release-1.2-1175     release-1.2-1300
==========================================  ===================  ===================
top setup, SS                               +35.1 ps             +31.9 ps
top hold, FF                                +0.06 ps             +1.26 ps
top power, workload, TT                     327.3 mW             348.7 mW
top IR drop, VDD / VSS                      1.622% / 1.371%      1.536% / 1.465%
PLL pin drop, VDD / VSS                     3.52 / 0.59 mV       3.52 / 0.59 mV
top coverage, lines / branches              98.95% / 98.1%       98.95% / 98.1%
top mutants, all / control                  30 of 30, 19 of 20   30 of 30, 19 of 20
flat setup SS, hold FF                      +26.38 / +0.03 ps    +14.95 / +1.23 ps
insertion and skew from CLKOUT, SS          527.6 / 92.3 ps      499.6 / 96.2 ps
top cells at synthesis                      31,705               31,698
==========================================  ===================  ===================

The 1.175 GHz top's worst hold, at sign-off and in flat timing, runs from
``ring_in_ctrl[9]`` into ``u_ring_station_0.data_out[521]`` behind the
constraints' BUFx2 driver, as on release 1.0's layout (+0.49 ps there). It
passes, with almost no margin, and stays listed as thin in the README.

Not run on the new layouts: ``signoff run --release``.
