The 1.3 GHz grade
=================

This record covers the runs that decided the 1.3 GHz grade (769 ps at SS,
0.63 V, 100 C): the timing of release 1.0 at 769 ps, the threshold swap of the
engine, the top's own layout run and their sign-off runs. *Specification*,
section "Speed grades", gives the result as a plan.

Release 1.0 at 769 ps
---------------------

Run grade-analysis timed the routed databases of release 1.0 (rebuilt from
commit ea3a71a, their DEFs byte for byte those of release 1.0) at 769 ps, one
corner a session, on the flow's extraction, with the engine's port budgets of
the first draft (request out 544 ps, ready in 494 ps, the rest as at 851 ps).
Flat timing used the same netlists and extraction with both levels' 769 ps
constraints.

======================  ===========  ==========  =========  ===================================
Level                   Setup, SS    TNS         Failing    Worst path
======================  ===========  ==========  =========  ===================================
engine alone            -60.5 ps     -17,968 ps  244 regs   FP32 adder of a value lane
top on engine views     -39.8 ps     -124 ps     6 ends     engine request to the refill engine
flat, both levels       -60.5 ps     -71,996 ps  3,954      the same adder, in all four engines
======================  ===========  ==========  =========  ===================================

Hold at FF did not change with the period (engine +2.2 ps, top +3.0 ps, flat
+2.99 ps in the flow's extraction), nor did insertion and skew (506.3 ps and
92.5 ps at SS in flat timing). The engine's worst path runs from
``u_final_adder.aligned_smaller`` to ``added_overflow``: 81 ps of
clock-to-output, 616 ps of logic in 16 gates, 22 ps of wire, 31 ps of setup
and 25 ps of clock skew against it. It is bound by cell stages, not by wire,
SRAM or skew. Flat timing by group:

=============================  =========  ===========  ===========
Group                          Failing    Worst        TNS
=============================  =========  ===========  ===========
engine value lanes             3,164      -60.5 ps     -65,191 ps
engine level scanners          700        -31.1 ps     -5,923 ps
engine register block          32         -27.3 ps     -450 ps
engine chunk SRAM inputs       40         -21.3 ps     -303 ps
engine co-iteration unit       8          -1.7 ps      -10 ps
top refill engine              4          -39.3 ps     -90 ps
top crossbar                   6          -9.1 ps      -28 ps
=============================  =========  ===========  ===========

The engine's own analysis also showed the paths from ``rst_n`` failing by up
to 48 ps with the 300 ps reset budget, which ends in ``csr_ready``
combinationally. The engine had 23,805 LVT and 53,561 RVT cells and no SLVT,
the top 3,577 and 42,952. Every failing path of the engine is a chain of
cells of which most are RVT, so a flavour change was estimated to gain 15 to
25% of the logic delay (90 to 150 ps on the worst path) with no wire change.

The plan and its review
-----------------------

The plan swapped flavours on both routed databases. Its review (P-1 to P-6
in *Design review*) found that the PLL control refuses dividers above 47, so
no register setting could reach 1.3 GHz. The grade's control takes dividers
up to 52, which changes the top's logic, so the top is laid out anew for the
grade; the engine's logic is unchanged and stays a swap on its routed
database. The review also found the first request-loop budgets too small
for the top's crossbar and the sign-off configurations unpinned to 769 ps,
both fixed before the runs below.

Engine swap
-----------

Run engine-1300-eco (``make fast-engine GRADE=1300``, commit 5db401d) held
13,270 cells: registers, clock gates and latches, clock cells, and 48 cells
whose output has less than 10 ps of hold slack at FF. Four passes then
swapped 8,564 cells, about three minutes in all::

    eco: pass 1, 6656 cells swapped: setup -37.3 ps, tns -1396.2 ps, hold 17.3 ps
    eco: pass 2, 1319 cells swapped: setup -10.2 ps, tns -58.3 ps, hold 17.3 ps
    eco: pass 3, 510 cells swapped: setup 3.4 ps, tns 0.0 ps, hold 17.3 ps
    eco: pass 4, 85 cells swapped: setup 7.1 ps, tns 0.0 ps, hold 17.3 ps
    eco: pass 5, 0 cells swapped: setup 7.1 ps, tns 0.0 ps, hold 17.3 ps

The last path, ``u_chunk_loader.xbar_req_write`` to its port, is a register,
an inverter and the port buffer, so it stops at +7.1 ps with the register
held. The first budgets of 594 ps out and 550 ps in had left it at -2.9 ps,
and the ready input with its two hold buffers at -19.5 ps when the hold bound
was 20 ps, so the budgets became 584 and 534 ps and the bound stayed at the
10 ps that R4-3 sets.

At FF the worst hold stayed at +2.2 ps in the flow's extraction. Endpoints
under 10 ps went from 12 to 15: three paths that had 10 ps or more lost hold
through swapped cells and stay above the worst.

====================  ===============  ===============
Engine                Release 1.0      1.3 GHz grade
====================  ===============  ===============
period                851 ps           769 ps
setup at SS           +27.8 ps         +15.3 ps
hold at FF            +0.64 ps         +0.64 ps
SLVT share            0%               9.02% (6,977 of 77,366)
power, workload, TT   65.3 mW          70.5 mW (leakage 1.0 mW)
static IR drop        0.615% (VDD)     0.681%
cells moved, rerouted  --              0 and 0 (8,564 resized)
====================  ===============  ===============

Both columns are sign-off figures: engine-signoff-4 and, for the grade, the
first sign-off run of commit 5db401d (engine-1300-signoff-1), which passed
every check but the record of runs/signoff.csv, which had no row for the
grade yet. ``[frozen]`` passed with every routing layer unchanged. Both IR
figures are the engine's sign-off check, fed where the top's M7 straps cross
its M6 straps (engine-ir-feeds for release 1.0). A second run with
``--record`` (engine-1300-signoff-2) gave the same figures and SIGNOFF PASS,
and wrote the grade's rows of runs/signoff.csv.
