RTL freeze
==========

The RTL of both levels is frozen at commit 84cdce4, which holds the three
repairs of release 1.2 (runs/repairs-1.2.rst) on top of the RTL first frozen
at commit 6981411. Files under ``rtl/``, ``models/`` and ``tb/`` have not
changed since. A later change of the design's function goes through an ECO
on the routed database, as the requirements describe, unless a new layout of
both levels is asked for.

What the frozen RTL has been through, with the run that shows it:

======================================  ================================================
Check                                   Run
======================================  ================================================
Engine bench, coverage and mutants      engine-signoff-5, the engine's whole sign-off
                                        run (13 bench runs, 100% lines, 99.2% branches,
                                        30 of 30 and 20 of 20 mutants)
Top bench, both grades                  ``make function-top`` and the same check of
                                        ``scu_1300`` on 84cdce4 (14 runs each)
Top coverage and mutants                ``make coverage-top`` and ``make mutants-top``
                                        on 84cdce4, and CI
Engine layout                           engine-signoff-5 and engine-1300-signoff-3,
                                        SIGNOFF PASS
Top layout                              the release runs of release 1.2
                                        (runs/repairs-1.2.rst)
======================================  ================================================

The engine's RTL changed last in the level scanner's fetcher (a310203). The
top's last changes were the AHB port and the register bridge (84cdce4), and
before them the PLL divider limit of the 1.3 GHz grade, a define whose
default keeps the 1.175 GHz RTL's logic.

From the freeze on, CI (``make -k ci``) runs the coverage of both benches
with their mutants, and carries both levels through detailed routing, the
ECO stages and the proof of each routed netlist against this RTL.
