Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. The table keeps each finding, what was done
about it and the test or run that shows the result. Findings R2-1 to R2-4 come
from a second reading of the plan and the requirements; like the first, it ran
nothing. Findings R3-1 to R3-5 come from a review of the top's first routed
layout against its IR results, and G-1 to G-6 from an independent review of
the derived supply grid, made on the check's own current and voltage files,
the layout database and engine IR and DRC runs of its own. R4-1 to R4-3 come
from a review of release 1.0, and P-1 to P-6 from a review of the plan for
the 1.3 GHz grade (*Specification*, section "Speed grades") before it was
built, made on the trial ECO's databases and reports with timing runs of its
own. "Open" in the last column means that the test or run exists but does
not pass yet, or does not exist yet; signoff/pending and the README list those.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A DIV write during traffic lets the core run on a re-locking clock of
       unbounded period (DIV = 48 gives 833 ps); a reference reset stops
       ``CLKOUT``, so the core's synchronous resets never act and AWVALID
       stays high while ``axi_aresetn`` is low.
     - serious
     - Glitch-free switch ``u_core_clock_mux``. ``pll_control`` moves the core
       to ``ref_clk`` before it changes DIV or raises RESET and moves it back
       after LOCK has held for 64 reference cycles. A LOCK fall or a reference
       reset forces ``ref_clk`` and resets the core. DIV above 47 is answered
       with ERROR.
     - Top bench run ``test=pll``: DIV change in mid-traffic, LOCK loss and
       reference reset in mid-burst, with the assertion that no AXI VALID is
       high while ``axi_aresetn`` is low, and DIV = 48 refused. Timing of both
       clocks at the switch in ``func`` at sign-off.
   * - DR-2
     - A core reset just after the bridge acknowledged returns zero data with
       OKAY; a fabric reset clears the address and the core acts on address 0;
       a request raised just after a short fabric reset completes against the
       old acknowledge.
     - serious
     - No reset on the bridge's address, data and write registers. After any
       reset the fabric side raises a request only once its synchronized
       acknowledge is low, and answers ERROR if it sees the core in reset
       first.
     - Top bench run ``test=resets``: a core reset and a fabric reset during
       an AHB read and write in flight, then an access in the first cycle
       after each reset ends.
   * - DR-3
     - Ring stations that clear their control bits lose the flits inside them
       and those arriving during a fabric reset.
     - serious
     - The stations have no reset.
     - Top bench run ``test=resets``: every ring output equals its input two
       ``fab_clk`` cycles earlier through a fabric reset. Four-state
       simulation with ``ring_in_ctrl`` known during reset.
   * - DR-4
     - The cell limits (136,000 and 56,000) would let an engine pass the size
       check above the 110,000 cells that sign-off fits in one level.
     - serious
     - Not changed. The figure is a ceiling; ``LANES`` is set from the first
       synthesis count, which also shows whether each level stays under
       110,000 cells.
     - The first synthesis of both levels, with cells by unit, in runs/.
   * - DR-5
     - Loads, drains and write-each commands pull the match rate far below
       990 permille.
     - serious
     - The rate is defined inside one resident reduce command with fibers of
       16 or more matches. The load, drain, write-each and AXI bounds are
       stated in the engine specification.
     - Workload runs of both benches print ``FIGURE match_rate_permille``
       from inside the measured command on all four engines.
   * - DR-6
     - A bank line has no write mask, so a partial line written as words
       overwrites its neighbours.
     - serious
     - Refill engine, chunk loader and level writer write whole lines. Every
       array starts on a line boundary and a last partial line is filled with
       zero entries. No read-modify-write.
     - Engine bench case ``write_each``: output arrays of lengths that are not
       multiples of 16 beside other data, with the whole bank image compared.
   * - DR-7
     - Register traffic through the bridge cannot issue commands at the
       compute rate.
     - serious
     - Engines fetch command lists from the banks; AHB writes a list's address
       and length and reads status.
     - Top bench workload: a list of four or more commands per engine started
       by one register write each.
   * - DR-8
     - AXI brings one line a cycle against a demand of four.
     - moderate
     - The bound is stated; the rate run starts from operands already in the
       banks.
     - Top bench workload: the refill phase lies outside the measured window.
   * - DR-9
     - A 98 um spine offers fewer horizontal tracks than the west-to-east
       wires need.
     - serious
     - Crossbar at the spine centre between the bank pairs. The spine is
       190 um, so that no vertical cut in the top's global route uses more
       than 70% of its horizontal tracks. At 140 um the cuts through the
       crossbar reached 90%.
     - ``make spine-cuts-top``, run in CI on the top's global route, fails on
       any cut above 70%. At the global route of top-20 the worst cut uses
       58.6% of its tracks (x 260 um). The planned count per cut is in the
       *Specification*, section "Spine tracks".
   * - DR-10
     - Engine SRAM pin edges do not fit in single file along two edges.
     - moderate
     - SRAMs in mirrored pairs facing a shared pin channel.
     - The engine's placement and global route with no overflow in the pin
       channels, and the floorplan check of macro orientation and pin sides.
   * - DR-11
     - A scan chain step from a ref flop to a core flop fails hold by the
       core tree's insertion in shift mode.
     - moderate
     - A lock-up latch (DLLx1) wherever a chain passes between trees; no chain
       ends on a synchronizer's first stage.
     - Shift-mode hold at sign-off and the scan shift simulation through every
       chain of the final netlist.
   * - DR-12
     - Insertion from the off-centre PLL is estimated at 550 to 590 ps against
       the 650 ps cap.
     - moderate
     - The engine's tree stays fed from its corner pin: the first routed
       trees came to 513 ps in total. The top's tree is bounded in skew
       (``-max_skew``), and the earliest sink, a scan lock-up latch, gets a
       clock buffer in the top's ECO.
     - ``make flat-timing`` on the sign-off runs of both levels: insertion
       from ``CLKOUT`` at most 503.5 ps and skew 111.1 ps at SS, counted over
       every flop and macro clock pin of both levels with the derates
       (top-signoff-3 and engine-signoff-3, runs/top-route.rst).
   * - R2-1
     - After a fabric reset the fabric side sees its synchronized acknowledge
       low and raises a new write while the core side still works on an older
       read; the old acknowledge then ends the write with OKAY and the write
       never happens.
     - serious
     - After a fabric reset the fabric side raises no request until the core
       side confirms, by a separate reset handshake, that it has seen the
       request low and finished any old access. The crossing to
       ``pll_control`` follows the same rule.
     - Top bench run ``test=resets``: a fabric reset while a core register
       read is in flight, then a write in the first cycle after the reset,
       read back.
   * - R2-2
     - The top's IR analysis has no load for the four engines, so the M8 and
       M9 mesh and the PLL pins could pass with a third of the real current.
     - serious
     - Each engine's power, SRAMs included, is that of the engine's own
       sign-off run (65.2 mW), set as ``macro_mw`` in the top's sign-off
       configuration, so that the top's IR analysis loads every engine
       whether or not the engine's run folder is present.
     - The top's sign-off ``ir`` check and the PLL pin IR script. Open: in
       top-signoff-3 the drop is 12.9% on VDD and 14.5% on VSS at the
       engines against 2%, and 1.62% and 2.92% at the PLL's pins against 1%.
       Each engine's current enters the top's grid at the engine's centre on
       its M6 straps and runs 21 to 25 um along them to the nearest stack of
       the net, since each rail's M9 straps stand 50 um apart under its
       bumps; on an earlier layout, without the engines' load, the check read
       4.1% (listed in signoff/pending; trials in the run record *Top level:
       clock tree, routing and sign-off*).
   * - R2-3
     - A fabric reset during an AHB data phase loses the transfer and answers
       OKAY.
     - serious
     - HREADYOUT is held low during the fabric reset; the flag that marks an
       open data phase has no reset, and the transfer ends with a two-cycle
       ERROR after the reset. The reset table says so.
     - Top bench run ``test=resets``: a fabric reset during a write's data
       phase, with an ERROR expected after the reset and the register
       unchanged.
   * - R2-4
     - The request-to-grant loop crosses the engine boundary twice in one
       cycle, and the engine has no port budget for it.
     - serious
     - Each engine port group has a budget; the request-to-ready loop is
       split into engine output, crossbar and engine input shares that fit
       the period less uncertainty and skew.
     - The engine's port budgets in its sign-off configuration, which the
       engine's sign-off meets, and flat timing across both levels on the
       sign-off runs' parasitics: setup +12.6 ps at SS, hold +1.6 ps at FF.
   * - R3-1
     - Each rail reaches an engine only where one of its M9 straps crosses the
       engine's M6 straps, 50 um apart, so the engines' centres, where the
       analysis draws their current, lie 21 to 24 um from the nearest stack
       along 0.288 um M6 (12.9% and 14.5% against 2.2%).
     - serious
     - The engine's M6 straps carry the nets every 1.35 um (2.7 um a net).
       The top's engine grid lays 15 pairs of M7 straps across each engine's
       centre, joined to every M6 strap of their net and to a full M8 mesh
       over the engine (*Specification*, section "Power").
     - IR-only runs grid-1 to grid-4 (run record *Top level: power grid*):
       the engines read 10.8 mV at most on VDD and 10.0 mV on VSS against
       15.4 mV; the engine's own run passes.
   * - R3-2
     - Doubling the M8 and M9 straps also doubled the spine's stacks from M5
       to M8, which overflowed global route.
     - moderate
     - The M8 and M9 mesh is dense (1.7 um straps, nets every 2.778 um), but
       over the spine the top keeps M8 pairs only every 21.6 um, between its
       M6 straps; the engines and the PLL take the full M8 mesh from their
       own grids.
     - Global route of grid-1 to grid-4 within the route gate (68 to 72 edges
       over the adjusted capacity, against 73 before).
   * - R3-3
     - The top's own cells read 5.2% on VSS in the crossbar between the banks
       under M5 straps of 0.12 um every 10.8 um.
     - serious
     - The spine's M5 straps stand every 5.4 um, as in the engine. Cells
       midway between straps 10.8 um apart read 6.6 mV above cells beside
       one (grid-2). M6 stays at 10.8 um. Global route: M5 to M7 usage in
       the run record.
     - grid-3: the worst cell of the top reads 12.2 mV (1.75%) on VDD and
       11.8 mV (1.69%) on VSS.
   * - R3-4
     - The bumps no longer stood over the PLL's supply pins.
     - moderate
     - The bump pattern is set by the PLL: VDD at (69, 123) and VSS at
       (94, 148) over its bars, the PLL view's bars moved under M9 straps of
       their nets, and the feed points are written by a script that CI
       compares with the sign-off configuration.
     - ``make check-sources`` in CI; the PLL pin drop in ``make signoff``
       (grid-3: 3.51 mV and 0.59 mV against 6.3 mV).
   * - R3-5
     - Hold at the top is +0.6 ps at FF, and a block loses 4 to 6 ps of hold
       in flat timing.
     - moderate
     - The flow's hold margins are stated in *Specification*, section
       "Budgets"; the top's ECO also delays reset and scan enable pins that a
       port drives and that end within 6 ps of their limit.
     - Routed timing of each grid run, the top's sign-off run and flat
       timing on it.
   * - G-1
     - Fed only at the 15 pairs across its centre, the engine's own drop is
       94 mV (13.4%) at its edges, while both levels' checks pass, since
       the engine's check fed its M6 pins along their whole length.
     - serious
     - A pair of M7 straps every 17.2 um on each side of the centre, and the
       engine's sign-off configuration feeds each net at exactly the top's
       V6 crossings.
     - The engine's IR check with those feed points (engine-ir-feeds).
   * - G-2
     - A row of VSS feed points lay beyond the ends of the M9 straps, so the
       VSS check did not run (grid-2).
     - serious
     - The M9 straps reach the die's edges.
     - grid-3 onwards; the check rejects a feed point off its net's wires.
   * - G-3
     - The engines' drop depends on whether a bump column of the net lies
       inside the centre bundle (VDD 10.8 mV at engines 0 and 2, 5.8 mV at
       1 and 3; VSS the other way round).
     - minor
     - None beyond the spread M7 pairs, which also pass under bump columns;
       the margin to 15.4 mV stays in the IR runs.
     - IR runs grid-3 and grid-4.
   * - G-4
     - The sizing model counted 8 V6 cuts where the layout has 6, spread the
       spine's M8 at the old pitch, and reads the PLL load at 3 mW where the
       check draws 6 mW (its Liberty power and the limit's 3 mW).
     - minor
     - Model corrected for the cuts, the pitch and the spread M7 pairs; the
       specification states that the model is a sizing aid and the check is
       the figure. The PLL load is left as the check reads it.
     - ``python3 scripts/grid_model.py``
   * - G-5
     - The derivation gave 38 straps for each net; the engine has 37 VDD
       and 38 VSS straps.
     - minor
     - *Specification*, section "Power", corrected.
     - the engine's LEF abstract
   * - G-6
     - The PLL grid's VDD M8 ends 1.0 um from the spine's, exactly at the
       spacing limit, and one via at the PLL's east edge has a single column
       of cuts with 16 nm enclosure.
     - minor
     - None: the spacing meets the rule and the enclosure rules are among
       those a stock block breaks, which sign-off does not judge.
     - the top's DRC in its sign-off run
   * - R4-1
     - The README named release 1.0 by a tag, which a clone of the main
       branch does not carry.
     - minor
     - Releases are named by commit in the README and the release record.
     - README, ``runs/release.rst``
   * - R4-2
     - The top's Liberty asked 5.8 ps (SS) and 3.0 ps (FF) more hold at
       ``ahb_hready`` than flat timing, with no cause given.
     - minor
     - Cause found: the model writer takes two inputs of one gate behind the
       port as switching together. The view is pessimistic at every slew
       point and is kept; a view written without that treatment is up to
       15 ps optimistic at ``ahb_hwdata``. *Integration notes*, section
       "Using the timing model".
     - handoff-4 (``runs/handoff-views.rst``)
   * - R4-3
     - Faster cells shorten short paths too. Ring station 0's hold already
       rests on the constraints' BUFx2 driver, so a sped-up cell there can
       break it.
     - serious
     - The threshold swap never changes a cell whose output has less than
       10 ps of hold slack at FF, nor registers, clock gates or clock cells,
       and the swap's check lists every endpoint under 10 ps before and
       after.
     - engine-1300-eco and top-1300-eco (``runs/grade-1300.rst``), hold at
       FF in both grades' sign-off and flat runs
   * - P-1
     - The PLL control refused dividers above 47 (``DIV_MAX``), so nothing
       could set the core to 1.3 GHz, which needs 52.
     - serious
     - The 1.3 GHz grade's build sets ``SCU_PLL_DIV_MAX`` = 52; both grades
       still reset to 47. The top is synthesized and laid out anew for the
       grade. The testbench, written for the 1.175 GHz grade, expects 48 to
       be refused, so its run ``test=pll`` fails on the 1.3 GHz top and
       stays listed.
     - ``make check-pll-divider`` (52 taken, 53 refused; 47 and 48 on the
       1.175 GHz control) and its self-test; scu_1300 bench run
       ``test=pll`` (open, listed)
   * - P-2
     - The 10 ps hold bound is per cell: four swapped cells on one path from
       ``xbar_req_ready`` took 8.4 ps of its hold at FF (19.1 to 10.7 ps),
       and a path that starts just over 10 ps could end under release 1.0's
       worst hold.
     - moderate
     - The swap keeps the 10 ps bound that R4-3 sets, and its check lists
       every endpoint under 10 ps at FF before and after the swap; the
       worst hold did not move (engine +2.2 ps in the flow, +0.64 ps at
       sign-off).
     - engine-1300-eco, engine-1300-signoff-1, flat-1300-1
   * - P-3
     - The engine's first budgets at 769 ps left the crossbar 304 ps plus
       50 ps of skew, where the top's crossbar takes 394 to 409 ps pin to
       pin, so an engine at its budgets would fail the loop by about 40 ps.
     - moderate
     - The engine keeps 160 ps out and 210 ps in (budgets 584 and 534 ps),
       which its swapped layout meets, and leaves the crossbar and skew
       374 ps. The loop is judged across both levels in flat timing, where
       the engines' real arcs are shorter than their budgets.
     - engine-1300-signoff-1, flat-1300-1
   * - P-4
     - The grade's sign-off configurations took the limits' 851 ps as the
       longest period and gave no tighter one; the engine's bench ran at
       851 ps, and the engines' power at the top was typed in before any
       run.
     - moderate
     - Both grade configurations bound ``core_clk`` to 0.769 ns, the engine's
       design description clocks its bench at 769 ps, and the top takes the
       engine's power from engine-1300-signoff-1 (70.5 mW). The top's bench
       cannot run the core faster than 851 ps (P-1), so the top's own power
       stays at the 1.175 GHz workload's rate, as the README says.
     - engine-1300-signoff-1 (power at 0.769 ns), top-1300-signoff-2
   * - P-5
     - The project's SLVT check read only the placed DEF, before any swap.
     - minor
     - ``make signoff`` runs the SLVT check on each level's final DEF of the
       selected grade and the floorplan check on its placed DEF.
     - ``make grade-checks`` in release-1.1
   * - P-6
     - The grade's make targets did not build the frozen check's start, nor
       the swapped engine's shift-mode views.
     - minor
     - Both are built by ``make fast-top``; the top's start is its own
       routed layout before the swap.
     - ``make signoff GRADE=1300`` from a clean checkout (release-1.1)
