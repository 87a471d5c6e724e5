Top equivalence after layout
============================

The top's routed netlist is proved equal to the top's RTL, which is every RTL
file of the design except those of the engine. The four engines, the four
chunk banks and the PLL are black boxes on both sides and are compared at
their pins (2,326 pins), so the engine's own inside is left to its own proof.
Registers are matched freely rather than one to one. The target passes only
when the equivalence checker exits with 0, and a difference, no answer within
the budget, a time-out or a missing input fails it.

You run it with one of two targets of ``scripts/equivalence.mk``:

==========================  ================================================
Target                      Netlist
==========================  ================================================
``equivalence-top-routed``  ``6_final.v`` after detailed routing, fill and
                            the final report (``TOP_ROUTED_NETLIST``)
``equivalence-top-grt``     the global route, written from ``5_1_grt.odb``
                            by ``scripts/odb_netlist.tcl`` without tap and
                            fill cells (``TOP_GRT_NETLIST``)
==========================  ================================================

Both read the synthesis stages as hints (``TOP_EQUIVALENCE_STAGES``) and run
on 4 threads within 900 s. Use the second while the top's flow ends at global
route. The routed target reads ``6_final.v`` as the flow left it and builds
nothing.

Set-up
------

``scan_en`` and ``test_mode`` are held at 0, and the twelve ``scan_out`` bits
are taken off the reference and off a copy of the netlist. Layout stitches
chains 8 to 11 to the upper four, which the RTL ties low. The lower eight
leave the last engine's chains, and the links between the engines' scan pins
are still compared as box pins.

The clocks given to the checker are ``ref_clk`` and ``fab_clk``. The core
clock leaves the PLL's ``CLKOUT``, an output of a black box, and the checker
accepts only top inputs as clocks, so ``CLKOUT`` cannot be named. The clock
switch between ``CLKOUT`` and ``ref_clk`` is then compared as logic. To see
that a fault there is not missed, two gates of the switch were changed in
copies of the synthesized netlist, and both proofs failed (table below).
The checker's guard against pulses on clocks and resets is switched off for
a design with more than one clock. A run of the routed netlist with the guard
on ended without an answer after 400 s, so glitches and clock-domain
crossings are not judged here.

Results
-------

All runs took the RTL that synthesis had read for these netlists (commit
7258e64 with the refill engine change that was then in the working copy),
checked file by file against the checksums in the synthesis stamp. Times are
for the whole check on 4 threads, reference included. The last two rows ran
the equivalence script alone, on the synthesized netlist.

=================================  ==============================  ============  ======
Netlist                            Content                         Result        Time
=================================  ==============================  ============  ======
global route, ``5_1_grt``          51,344 cells and 9 boxes;       equivalent    6 s
                                   8,430 flops (8,403 scan flops
                                   in 4 chains), 2 clock gates,
                                   2 lock-up latches
routed, ``6_final.v`` (sha256      the same cells after detailed   equivalent    7 s
``c99e205d9647``)                  routing
a later global route of the same   50,709 cells and 9 boxes        equivalent    7 s
synthesized netlist
global route, one gate changed     ``u_bank_crossbar._12989_``     not           23 s
                                   AND2 changed to OR2             equivalent
routed target on that netlist      the same change                 not           25 s
                                                                   equivalent
synthesis, clock switch output     ``u_core_clock_mux._25_``       not           29 s
gate changed                       AO21 changed to OA21            equivalent
synthesis, ``CLKOUT`` branch       ``u_core_clock_mux._24_``       not           33 s
enable changed                     AND3 changed to OR3             equivalent
=================================  ==============================  ============  ======

Each proof compared 989 output bits (1,001 less the scan outputs) and 2,326
box pins. The netlist holds 8,434 storage elements against the reference's
8,432, the two lock-up latches of the scan chains being the difference. The
changed crossbar gate was reported as a difference on write data bit 246 of
bank 3. The checker named a gate of the AHB port as the likely cause, which
is only its guess at a place to mend.

Not checked
-----------

* The scan path, with ``scan_en`` and ``test_mode`` at 0. This includes the
  test-mode bypasses of the reset synchronizers and the ``ref_clk`` branch of
  the clock switch in test mode.
* Glitches on clocks and resets, and clock-domain crossings, as said above.
  When the reference was written, it warned that several registers
  (``kill_hold`` of the clock switch, ``force_ref_q`` and ``core_run_q`` of
  PLL control, the second stage of the reset synchronizers) drive clocks or
  resets of logic that reads registers of the same edge, which simulation
  and cells may order differently. That is for the RTL and the clock-domain
  checks to settle.
* The insides of the engines, banks and PLL, compared here only at their
  pins. The engine's routed netlist has its own proof.
* Register pairing. Registers are matched freely: the proof shows that every
  power-up state of the netlist acts as some power-up state of the RTL.
