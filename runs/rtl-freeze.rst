RTL freeze
==========

The RTL of both levels is frozen at commit 6981411. Files under ``rtl/``,
``models/`` and ``tb/`` have not changed since. A later change of the
design's function goes through an ECO on the routed database, as the
requirements describe, and leaves the frozen RTL and scripts as they are.

What the frozen RTL has been through, with the run that shows it:

======================================  ================================================
Check                                   Run
======================================  ================================================
Engine bench, coverage and mutants      engine-signoff-2, the engine's whole sign-off
                                        run (10 bench runs, 100% lines, 99.2% branches,
                                        30 of 30 and 20 of 20 mutants)
Top bench                               ``make function-top`` on 6981411 (10 runs)
Top coverage and mutants                the top's whole sign-off run (runs/top-route.rst)
                                        and CI (``coverage-top``, ``mutants-top``)
Engine layout                           engine-signoff-2, SIGNOFF PASS
Top layout                              top-route-2 and its ECO, the top's whole
                                        sign-off run
======================================  ================================================

The engine's RTL is unchanged since commit 818ee0b. The last changes at the
top were the AXI port registers and the register stage to the engines
(6f92f53), then the crossbar's request registers, the engines' reset
registers and the refill engine's burst address (6981411), all for timing
(runs/top-route.rst).

From the freeze on, CI (``make -k ci``) runs the coverage of both benches
with their mutants, and carries both levels through detailed routing, the
ECO stages and the proof of each routed netlist against this RTL.
