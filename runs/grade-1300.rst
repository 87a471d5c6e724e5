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

The estimate for the engine was 9,000 or so cells sped up, a few percent of
them SLVT, leakage at TT up by about 55 uW (20 to 74 uW of combinational
leakage in a trial with the tool's default activity) and the workload power
up by the period's ratio, 851/769, to about 73 mW. Scaling the drops by the
same ratio gave 0.69% in the engine against 0.8%, 1.98% at the top against
2.2% and 3.9 mV at the PLL's pins against 6.3 mV. The results below came in
under each of these (engine 70.5 mW and 0.681%; the top and the PLL pins in
their own section).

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

======================  ===============  ===============
Engine                  Release 1.0      1.3 GHz grade
======================  ===============  ===============
period                  851 ps           769 ps
at 769 ps, flow         -60.5 ps, 244    +7.1 ps, 0
setup at SS             +27.8 ps         +15.3 ps
hold at FF              +0.64 ps         +0.64 ps
SLVT share              0%               9.02% (6,977 of 77,366)
power, workload, TT     65.3 mW          70.5 mW (leakage 1.0 mW)
static IR drop          0.615% (VDD)     0.681%
cells moved, rerouted   --               0 and 0 (8,564 resized)
======================  ===============  ===============

The second row is the flow's setup slack at SS and the failing registers
when both layouts are timed at 769 ps. The rest are sign-off figures:
engine-signoff-4 and, for the grade, the
first sign-off run of commit 5db401d (engine-1300-signoff-1), which passed
every check but the record of runs/signoff.csv, which had no row for the
grade yet. ``[frozen]`` passed with every routing layer unchanged. Both IR
figures are the engine's sign-off check, fed where the top's M7 straps cross
its M6 straps (engine-ir-feeds for release 1.0). A second run with
``--record`` (engine-1300-signoff-2) gave the same figures and SIGNOFF PASS,
and wrote the grade's rows of runs/signoff.csv.

Top layout run
--------------

The grade's top (``make fast-top GRADE=1300``) is synthesized with
``SCU_PLL_DIV_MAX`` = 52 at 769 ps, 32,092 cells against 31,524 at 851 ps,
and laid out with the flow's own steps on the swapped engine's views. The
first run, with LVT and RVT only as at 851 ps, stopped at the route gate::

    route gate: setup slack -62.8 ps is more than 5% of the period short

Its worst path was again the request of ``u_engine_3`` into the refill
engine's ``axi_rready`` (517 ps of logic in 17 gates over 177 um), a chain of
cells like the engine's. The second run let the flow's repair take SLVT
cells, with registers and clock buffers still LVT, and passed the gate at
-3.1 ps with no overflow; it routed with no violation and met 769 ps with
+21.2 ps at SS on the flow's extraction. 1,150 of its 47,413 cells are SLVT
(2.43%).

The port ECO of the 1.175 GHz top then ran on it with the same settings. Its
first round left the reference reset's synchronizer short of removal in
shift mode, since one delay cell covers about 10 ps and the layout run had
left 26.6 ps to cover::

    fail removal/shift/FF: -0.011483 ns (at least 0), ref_rst_n to u_ref_reset_sync.first$_DFF_PN0_/RESETN

The ECO now puts a chain of delay cells in front of such a pin, one for each
10 ps short (four and three cells here); without the setting, as in the
1.175 GHz top, every pin gets one, and the 1.175 GHz top's DEF stayed byte
for byte that of release 1.0. The closing threshold swap then found no path
under its target and changed no cell, so the top's sign-off configuration
has no ``[frozen]`` table.

==========================  ===============  ===============
Top                         Release 1.0      1.3 GHz grade
==========================  ===============  ===============
period                      851 ps           769 ps
setup at SS, sign-off       +44.2 ps         +25.5 ps
hold at FF, sign-off        +0.49 ps         +1.95 ps
SLVT share                  0%               2.43%
power, workload, TT         327.4 mW         348.6 mW
static IR drop (VDD)        1.768%           1.536%
PLL pin drop, VDD and VSS   3.52, 0.59 mV    3.52, 0.59 mV
DRC, LVS                    pass             pass
==========================  ===============  ===============

The 1.3 GHz column is top-1300-signoff-2 (commit d163991, ``--record``):
SIGNOFF OPEN, 25 checks passed, with bench, gatesim, coverage and mutants
open::

    fail run/test=pll,seed=8: BENCH FAIL  6039.870 ns write 00000030 to PLL_DIV answered  OKAY, expected ERROR, after: 5969.870 ns refused PLL_DIV values
    SIGNOFF OPEN scu_1300 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The bench writes ``PLL_DIV`` = 48 and expects ERROR, as the 1.175 GHz grade
answers; the 1.3 GHz grade takes it. The same run fails in gate simulation
on both netlists, and coverage and mutants need every run to pass, so they
cannot run. The four items stand in signoff/pending. ``make
check-pll-divider`` shows the grade's limit instead: 52 taken, 53 refused.

The bench also runs the core at the PLL's reset divider of 47, and its AXI
checker refuses a shorter core clock: run with a reset divider of 52, every
run failed on ``axi_aclk pulse of 0.385 ns``. So the top's own cells are
counted at the 851 ps workload's activity, and the engines at their own
769 ps power (70.5 mW each). Scaling the top's own 66.6 mW by 851/769 gives
about 7 mW more at 769 ps, which would raise the top's drop by about 0.03%.
The top's drop is lower than release 1.0's because its own layout run placed
the spine's logic differently; the engines' share of it is the same
(70.5 mW each against 65.2 mW).

The first sign-off run of the top (top-1300-signoff-1, before the ECO's
delay chains) was stopped in its DRC once the removal miss was known.

Flat timing
-----------

Run flat-1300-1 timed both levels flat at 769 ps on the sign-off runs'
extraction (engine-1300-signoff-2, top-1300-signoff-2), after flat timing was
made to load the SLVT cells::

    pass flat_setup_func_SS: worst 14.21 ps, 0 failing endpoints
    pass flat_hold_func_FF: worst 1.96 ps, 0 failing endpoints
    pass flat_insertion_SS: 522.46 ps at regs_csr_rdata[33]$_DFF_P_/CLK, limit 650 ps
    pass flat_skew_SS: 93.84 ps, limit 120 ps

Every item passed in both modes and both corners. The request loop closes
across the levels with the engines' real arcs, and hold at FF is better than
release 1.0's +0.29 ps.

Hand-off views
--------------

Run handoff-1300-1 (``make handoff GRADE=1300``, commit 07344cc with the
grade's databases of top-1300-signoff-2) wrote all 28 views and the manifest
into ``build/handoff_1300``, and ``make handoff-compare GRADE=1300`` compared
the top's Liberty with flat timing of the same layout:

=======  ========  ===================  ===========  ==========  ===================
Corner   Ports     Figure               Model, ps    Flat, ps    Largest difference
=======  ========  ===================  ===========  ==========  ===================
SS       AHB in    setup                11.2         10.9        +0.3 ps
SS       AHB in    hold                 214.1        214.1       +5.8 ps
SS       AHB out   latest clock-out     545.1        544.8       +0.4 ps
SS       ring in   setup                -102.0       -102.0      0.0 ps
SS       ring in   hold                 240.7        240.7       0.0 ps
SS       ring out  latest clock-out     595.8        595.5       -0.8 ps
FF       AHB in    hold                 141.0        141.0       +2.8 ps
FF       ring in   hold                 154.8        154.8       0.0 ps
FF       ring out  earliest clock-out   241.4        241.6       -0.3 ps
=======  ========  ===================  ===========  ==========  ===================

Every AHB and ring figure agrees within 0.9 ps except the hold of
``ahb_hready``, where the model is again the stricter side for the reason
given in runs/handoff-views.rst. Flat, the AXI inputs need 290.4 ps of
setup and -49.8 ps of hold at SS against ``axi_aclk`` at its pin, and the
outputs leave 88.9 to 354.1 ps after it, within the 444 ps that the 300 ps
budget leaves at 769 ps.

