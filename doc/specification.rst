Specification
=============

Angara-SCU is the sparse tensor coordinate subsystem of the tensor-algebra
accelerator, built in ASAP7 with a 1.175 GHz core clock. Four identical engine
partitions stream compressed fibers out of local SRAMs, co-iterate their
coordinates and reduce matched BF16 blocks in FP32. The top level holds four
shared chunk banks, a refill engine that moves chunks between the banks and the
NoC over AXI4, the crossbar between banks and engines, an AHB-Lite register
port, the PLL and two flop stations of a neighbour's ring bus. The die carries
eight such subsystems, each on its own PLL.

Ports, registers and data formats are specified in *Interfaces and
registers*, and the engine's behaviour, lane arithmetic and rate in *Engine
operation*.

Levels
------

The design is hardened in two levels. The engine is hardened once and placed
four times.

.. list-table::
   :header-rows: 1
   :widths: 20 16 30 16

   * - Level
     - Module
     - Instances
     - Planned cells
   * - engine partition
     - ``scu_engine``
     - ``u_engine_0`` to ``u_engine_3``
     - 68,000 each
   * - top
     - ``scu``
     - one
     - 28,000

The lane count ``LANES`` is the sizing parameter. It is planned at 8 and
accepted from 2 to 8. Cells are counted at the first synthesis, and ``LANES``
is then set to the value whose engine comes nearest 68,000 cells. The engines
are instantiated without a parameter override, so that value is the engine's
default, and the top's register file must report the same value in
``SCU_ID``. Sign-off fits about 110,000 synthesized cells in one level, so an
engine above that must shed cells through ``LANES``. The cell
limits of sign-off (136,000 for the engine, 56,000 for the top) are ceilings
at twice each estimate, not targets.

Engine units
~~~~~~~~~~~~

An engine runs a list of commands that its chunk loader fetches from a bank,
one 256-bit line per command, so a batch runs without register traffic.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - Unit
     - Module
     - Count
     - Job
   * - registers
     - ``engine_csr``
     - 1
     - command list address and length, status, counters
   * - chunk loader
     - ``chunk_loader``
     - 1
     - fetches commands, copies bank lines into the local SRAMs and drains
       results to the banks
   * - level scanner
     - ``level_scanner``
     - 4
     - segment and coordinate readers, each holding its last 64-bit word,
       and emits coordinate, stop and done tokens
   * - co-iteration
     - ``coiterator``
     - 1
     - intersect or union, repeat, empty-fiber drop
   * - value fetch
     - ``value_fetch``
     - 1
     - reads both value SRAMs at the matched positions
   * - value lane
     - ``value_lane``
     - ``LANES``
     - BF16 multiply (intersect) or add (union), FP32 accumulate over four
       interleaved partial sums
   * - level writer
     - ``level_writer``
     - 1
     - packs output segments, coordinates and results into whole bank lines

The compare-and-advance across both stream heads is a one-cycle loop. The head
registers, the 16-bit compare, the pop decision and the next-head select all
close in one core cycle. Together with the FP32 adder of each lane it sets the
engine's timing.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - Unit
     - Module
     - Domain
     - Job
   * - AHB port
     - ``ahb_port``
     - fab
     - AHB-Lite subordinate, wait states while an access crosses
   * - register bridge
     - ``register_bridge``
     - fab and core
     - four-phase request and acknowledge to the core register file, with a
       reset handshake
   * - PLL bridge
     - ``register_bridge``
     - fab and ref
     - the same crossing to ``pll_control``
   * - register file
     - ``scu_regs``
     - core
     - global control, refill descriptors, engine register windows, interrupt
       status
   * - PLL control
     - ``pll_control``
     - ref
     - ``DIV`` and ``RESET`` registers and the switch-over sequence
   * - refill engine
     - ``refill_engine``
     - core
     - AXI4 bursts between NoC memory and the banks, in both directions
   * - crossbar
     - ``bank_crossbar``
     - core
     - four engines and the refill engine onto four banks, round robin for
       each bank
   * - banks
     - ``sram_256x256``
     - core
     - 4 x 8 KiB shared chunk banks
   * - ring stations
     - ``ring_station``
     - fab
     - 528-bit flop stage, two instances, no reset
   * - clocking
     - ``core_clock_mux``, ``reset_sync``, ``clock_gate``, ``sync_2ff``
     -
     - glitch-free core clock switch, reset synchronizers, clock gates,
       two-flop synchronizers

One register access through a bridge costs about 11 core cycles, and an
engine register up to 15, which is why commands travel as bank lines and the
AHB port only starts lists and reads status.

Register path to the engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file sits east of the banks, up to 360 um of wire from the
farthest engine's register port, which is more than the engine's port budget
for ``csr_*`` leaves time for. The path to each engine therefore has one
register stage halfway (``g_csr_stage`` in ``scu``), in both directions. The stage takes
the request (valid, write, address and write data) and returns the engine's
``csr_rvalid``, ``csr_rdata`` and ``csr_done`` and an accept flag, which is
high for one cycle after a cycle in which the stage's valid and the engine's
``csr_ready`` were both high.

The register file sends each request as a one-cycle valid to the stage, and
the stage holds it until the engine accepts it. An engine whose ``rst_n`` is
low is therefore asked again in every cycle, and the register file waits for
the accept flag as long as that takes. A write is answered when the flag
arrives. A read is answered one cycle later from the returned ``csr_rvalid``
and ``csr_rdata``, and with ERROR if ``csr_rvalid`` is low then. The table
gives the core cycles from the bridge's request to the register file's
answer when the engine accepts at once. The bridge's crossing adds about
10 core cycles to each.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Core cycles
   * - top register, read or write
     - 1
   * - engine register write
     - 4
   * - engine register read, ``SCU_ID``
     - 5

``csr_done`` passes the stage and enters ``IRQ_STATUS`` one edge later, so
an engine's done bit in ``IRQ_STATUS`` is set at the second edge after its
``csr_done`` pulse.

AXI port registers
~~~~~~~~~~~~~~~~~~

The AXI pins lie on the north edge, 110 um or more from the refill engine in
the spine's north band, and the AXI input budget leaves little of the cycle
for that wire. Every AXI input therefore enters a flop directly or through at
most two levels of logic, and reaches only a few flops:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Input
     - Flops it reaches
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rid``, ``axi_rlast``,
       ``axi_bresp``, ``axi_bid``
     - one capture flop per bit, loaded in every cycle
   * - ``axi_rvalid``, ``axi_bvalid``
     - a registered beat flag each, ANDed with the registered READY
   * - ``axi_arready``, ``axi_awready``
     - the VALID register of its own channel
   * - ``axi_wready``
     - the write queue's read pointer, count and VALID register

The refill engine sends a new AR or AW address only while no address is
pending, so READY clears VALID and nothing else. The next burst's size
(up to 16 beats, cut at the 512-byte boundary) is registered a cycle ahead,
with a flag that marks it stale for the cycle after the count or address
moves. ``axi_rready`` is computed one cycle ahead from the line buffer's
free space, counting a beat as arriving in every cycle in which
``axi_rready`` is high, so it never depends on this cycle's ``axi_rvalid``.
Write beats leave through a two-entry queue. A beat enters it only when an
entry is free at the start of the cycle, and ``axi_wdata``, ``axi_wlast`` and
``axi_wvalid`` come from the entry at its read pointer.

None of this costs line rate. R and W each still move one line per cycle
(*Interfaces and registers*, section "Refill"), because a burst of two or
more beats hides the cycle between two addresses.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - PLL output ``u_pll/CLKOUT`` through the clock switch
     - 851 ps (1.175 GHz)
     - ``ref_clk`` through the switch
   * - ``fab_clk``
     - port ``fab_clk``
     - 1.000 ns
     - 10 ns
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - 10 ns
   * - ``axi_aclk``
     - output port ``axi_aclk``, ``core_clk`` divided by 1
     - forwarded
     - forwarded

The three source clocks are asynchronous to each other. Each engine's clock port
is ``clk``, and its constraints also call the clock ``core_clk``. Timing is
signed off at the SS corner (0.63 V, 100 C) with 25 ps setup and 8 ps hold
uncertainty and 5% OCV. The SRAMs have a typical view only, so their delays
are derated by 10%, and a timing figure that passes through an SRAM is an
estimate.

Each crossing between the three clocks passes a two-flop synchronizer or the
four-phase handshake of a bridge. The constraints bound each crossing to the
shorter period of its pair, without clock latency and with no hold check.
``LOCK`` and the three reset ports are bounded in the same way.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades, which differ only in the core clock.
``GRADE`` selects one for every target that builds, signs off or hands off a
layout (``make signoff GRADE=1300``); without it you get the 1.175 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 28 28

   * - Grade
     - ``core_clk``
     - PLL divider, reset and highest
     - Engine layout
     - Top layout
   * - 1175
     - 851 ps
     - 47 and 47
     - the flow's own
     - the flow's own
   * - 1300
     - 769 ps
     - 47 and 52
     - the 1.175 GHz engine after a threshold swap
     - its own run at 769 ps with SLVT allowed in repair, then the port ECO
       and a threshold swap

Every other clock, the uncertainty, the derates, the top's port budgets, the
insertion and skew limits and the IR-drop shares are the same in both grades.
The functional constraints take the core period from ``CORE_PERIOD_PS``, which
only the 1.3 GHz grade's steps set, so the 1.175 GHz layouts are the same
whichever grade is built. Each grade has its own sign-off configurations
(``scu_engine`` and ``scu``, ``scu_engine_1300`` and ``scu_1300``) and its own
rows in the sign-off record.

Both grades come out of reset at divider 47. The 1.3 GHz grade accepts
dividers up to 52, so software raises the core clock to 1.3 GHz through the
PLL control's normal sequence (*Interfaces and registers*, section
"Register map"). Because this limit is logic, the 1.3 GHz top is synthesized and
laid out anew. The engine's logic is the same in both grades, so its
1.3 GHz layout is the routed 1.175 GHz engine with faster cells.

The threshold swap changes cells to a faster flavour of the same function and
drive. The kit's LVT, RVT and SLVT cells have the same outline, pins and metal
and differ only in their threshold implant, so no cell moves and no wire
changes. The swap leaves registers, latches, clock gates and every cell that
drives a clock net as they are, so no clock arrival moves. It also leaves
every cell whose output has less than 10 ps of hold slack at FF, timed in a
session of its own before the swap. Each pass then takes every other cell on
a path with less than 10 ps of setup slack at SS one flavour faster (RVT to
LVT, LVT to SLVT) and times again, until the worst slack is 10 ps or no cell
is left. The engine's sign-off configuration has a ``[frozen]`` table that
holds placement, pins, outline, clock tree and every routing layer to the
layout before the swap, and lets only cell sizes differ. The top's own
layout run met 769 ps with 21 ps to spare, so its closing swap changed no
cell and its configuration has no such table.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - ``func``
     - 0
     - 0
     - Core on ``CLKOUT`` through the switch, or on ``ref_clk`` while the PLL
       locks. Both controls are held at 0 by case analysis.
   * - ``shift``
     - 1
     - free
     - ``u_core_clock_mux`` selects ``ref_clk`` for the core tree, the reset
       synchronizers are bypassed, and ``scan_en`` = 1 shifts. The bypass
       does not reach ``axi_aresetn``, which still falls with ``core_rst_n``
       and rises at the second core clock edge after it. All clocks run at
       100 MHz with the PLL bypassed. Both shift and capture cycles are
       timed.

In ``func`` the constraints put both branches of the switch on its output as
physically exclusive clocks (``core_clk`` and ``core_ref_clk``), so that no
path is timed from one branch to the other. Layout uses the functional
constraints with ``scan_en`` left free, so that placement and repair also see
the shift paths and pad them for hold. Sign-off reads the
constraints of each mode.

Resets
~~~~~~

Every reset is asserted asynchronously and released synchronously by a
``reset_sync`` wrapper, two edges after the port rises. ASAP7's scan flops have
no asynchronous reset, so all other flops take a synchronous reset from its
domain's synchronizer. The engine's ``rst_n`` is synchronous to ``clk``. The
core domain's synchronizer takes ``core_rst_n`` together with the reference
domain's reset and the run signal of ``pll_control``, so the core stays in
reset until the switch is on a good ``CLKOUT``. Each engine takes the core
reset through a register of its own beside it (``g_csr_stage`` in ``scu``),
one core cycle later than the rest of the core domain, since a single
synchronizer output reached the four engines' ``rst_n`` pins too late. The
register stage of the engine register path asks an engine again in every
cycle while that engine is still in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset port
     - Domain
     - What a reset of this domain alone does
   * - ``ref_rst_n``
     - ``ref_clk``
     - ``pll_control`` returns to its defaults (``DIV`` = 47, PLL held in
       reset) and drives ``RESET`` high. The switch is forced to ``ref_clk`` at
       once and the core domain is reset, because its last edges may have been
       bad. After the release, ``RESET`` falls one reference cycle later, and
       the core stays in reset until ``LOCK`` has held for 64 reference cycles
       and the switch is back on ``CLKOUT``. AHB accesses to PLL registers, and
       to core registers while the core is in reset, are answered with a
       two-cycle ERROR. The fabric domain and the ring are not affected.
   * - ``core_rst_n``
     - ``core_clk``
     - Engines, crossbar, the banks' control, refill engine, the core register
       file and the core side of the register bridge are reset. A running list
       or refill is abandoned, and bank lines written before the reset stay.
       ``axi_aresetn`` is low, the AXI VALID outputs are low while it is low,
       and ``axi_rready`` and ``axi_bready`` fall at the first core edge. AHB
       accesses to core registers are answered with a two-cycle ERROR. PLL
       registers answer normally, and the PLL and its clock keep running.
   * - ``fab_rst_n``
     - ``fab_clk``
     - The AHB port and the fabric side of both bridges are reset.
       ``ahb_hreadyout`` is held low from the first moment of the reset. A
       transfer whose data phase was open when the reset came ends with a
       two-cycle ERROR after the reset, because the flag that marks an open
       data phase has no reset. A read has no effect, but a write that had
       already crossed to the core or reference domain may have taken effect.
       The ring stations have no reset and pass the neighbour's traffic
       unchanged, two ``fab_clk`` cycles late. The core and reference domains
       are not affected.

No port accepts a transfer while the logic behind it is in reset. The AHB port
holds ``ahb_hreadyout`` low through a fabric reset and answers ERROR for a
register whose domain is in reset. The AXI manager drives no VALID while
``axi_aresetn`` is low, and its READY outputs fall at the first core edge of
the reset. The engine's ``csr_ready`` is low while its ``rst_n`` is low, and
its ``xbar_req_valid`` is low from the first edge of the reset. The
crossbar's grants are in the same domain as the engines and fall with them.

The register bridge loads its address, data and write registers at the edge
that raises a request and keeps them without reset until the next request, so
a reset on one side cannot change what the other side is still reading.
After a reset of either side, the fabric side holds a clear request. The far
side confirms it only once it sees no request, holds no acknowledge and has no
access in progress, and it then marks itself linked. The fabric side raises a
new request only after the clear has been confirmed and withdrawn, the link is
seen and its synchronized acknowledge is low. It answers ERROR if it sees the
far side in reset before the acknowledge, or if the link drops while it waits.
An AHB access in the first cycle after ``fab_rst_n`` rises is therefore
accepted and takes wait states until the handshake is done. The AHB port holds
an address phase that the bus takes while the port's reset synchronizer still
holds it, and runs it once the port leaves reset. The PLL bridge follows the
same rule.

PLL
---

The black box ``analog_pll`` (instance ``u_pll``) is 36 x 36 um. The project
writes its LEF, its Liberty for each corner and its simulation model.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Pin
     - Direction
     - Edge, layer
     - Timing
   * - ``REFCLK``
     - input
     - south, M5
     - 100 MHz reference
   * - ``DIV[7:0]``
     - input
     - east, M4
     - 200 ps setup and 100 ps hold to ``REFCLK`` rising
   * - ``RESET``
     - input, active high
     - east, M4
     - 200 ps setup and 100 ps hold to ``REFCLK`` rising
   * - ``LOCK``
     - output
     - east, M4
     - asynchronous, no arc
   * - ``CLKOUT``
     - output
     - east, M4
     - ``REFCLK`` x ``DIV`` / 4, a new clock with no arc from ``REFCLK``
   * - ``VDD``, ``VSS``
     - power
     - M7 straps
     - 3 mW

With the 100 MHz reference, ``DIV`` = 47 gives 100 x 47 / 4 = 1,175 MHz, the
signed-off frequency. ``DIV`` = 48 would give 1.2 GHz (833 ps), below the
signed-off period, so ``PLL_DIV`` accepts only values 1 to 47 (25 MHz to
1.175 GHz in 25 MHz steps) and answers any other value with an AHB ERROR.
``DIV`` and ``RESET`` leave flops of ``pll_control`` on ``ref_clk``, which has
a 10 ns period, so their setup is easily met and their hold is padded by the
repair step where needed. ``LOCK`` enters a two-flop synchronizer in the
reference domain, the only domain that reads it.

``u_core_clock_mux`` is a glitch-free switch between ``CLKOUT`` and
``ref_clk``, so the core domain always has a clock. ``pll_control`` runs a
planned change of ``DIV`` or of the PLL's reset as follows:

1. Move the core to ``ref_clk`` while ``CLKOUT`` is still good.
2. Change ``DIV`` or raise ``RESET`` once the switch reports the core on
   ``ref_clk``.
3. Wait until ``LOCK`` has stayed high for 64 reference cycles (640 ns) after
   the last change.
4. Move the core back to ``CLKOUT``.

The core keeps its state across a planned change, and its traffic goes on at
100 MHz meanwhile, with nothing lost or repeated. A write to ``PLL_DIV`` or
``PLL_CTRL`` during a sequence is taken, and the wait of step 3 starts again
after it. An unplanned fall of ``LOCK``, or a ``ref_rst_n``, forces the switch
to ``ref_clk`` at once and resets the core domain until ``LOCK`` returns and the
switch is back on ``CLKOUT``. A forced switch cannot wait for ``CLKOUT`` edges,
which may have stopped, so it cuts the ``CLKOUT`` branch without them. The
short pulse that this can give is harmless because the core is held in reset
whenever the switch is forced. At power-up the same path applies: the core
runs on ``ref_clk`` in reset until the PLL has locked.

The lock time belongs to the PLL. The simulation model assumes 2 us, so a
planned change holds the core at 100 MHz for at least 2.64 us.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 14 10 10

   * - Use
     - Wrapper
     - Kit macro
     - Size (um)
     - Count
     - Power
   * - fiber chunks, one per scanner
     - ``sram_256x64``
     - fakeram_256x64
     - 16.72 x 42.0
     - 4 per engine
     - 2 mW
   * - operand values, A and B
     - ``sram_256x128``
     - fakeram_256x128
     - 16.72 x 84.0
     - 2 per engine
     - 3 mW
   * - reduction output
     - ``sram_64x256``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 1 per engine
     - 3 mW
   * - shared chunk banks
     - ``sram_256x256``
     - fakeram7_256x256
     - 33.25 x 84.0
     - 4 at the top
     - 6 mW

That is 4 x 7 + 4 = 32 macros as placed. The powers are those at which static
IR drop is judged: 17 mW per engine, 24 mW for the banks, and 95 mW for all
macros together with the PLL's 3 mW. Every macro is single-port, gives data
218 ps after its clock, has all pins on its left edge on M4, blocks M1 to M4
over its area, and has no write mask. Each writer into a bank (refill engine,
chunk loader, level writer) therefore writes whole 256-bit lines, each array in
a bank starts on a line boundary, and a last partial line is filled with zero
entries. No read-modify-write is used, since it would break the fixed read
latency. fakeram7_64x256 ships no simulation model, so the project writes one.

The value SRAMs are 16 x ``LANES`` bits wide and the output SRAM 32 x
``LANES``. At 8 lanes these are the two macros' full widths. Below 8 lanes
each keeps its macro, the unused upper data bits are written as zero and their
read data is left unconnected, so the floorplan does not change with
``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - ``LANES``
     - Value SRAM bits
     - Value macro bits tied off
     - Output SRAM bits
     - Output macro bits tied off
   * - 8
     - 128
     - 0
     - 256
     - 0
   * - 7
     - 112
     - 16
     - 224
     - 32
   * - 6
     - 96
     - 32
     - 192
     - 64
   * - 5
     - 80
     - 48
     - 160
     - 96
   * - 4
     - 64
     - 64
     - 128
     - 128
   * - 3
     - 48
     - 80
     - 96
     - 160
   * - 2
     - 32
     - 96
     - 64
     - 192

Crossbar and read latency
-------------------------

Each bank grants one request per cycle, round robin among the four engines and
the refill engine that want it. A request is accepted only in the cycle of its
grant, and each accepted read returns after a fixed latency, so the responses
to each engine stay in request order and need no backpressure. The engine
limits its outstanding reads to its free buffer space.

The read latency is 5 cycles, counted from the edge that launches the request
at the engine's output register to the edge that captures the data in the
engine's input register. The limit is 7 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Captured in
     - Place
   * - 0
     - engine request register (launch)
     - engine, at its bank port
   * - 1
     - request register: each requester's line, write flag and data, and
       each bank's grant from the arbiter; the granted request is selected
       after these registers and drives the bank's pins
     - crossbar, at the bank's pin edge
   * - 2
     - SRAM address sample
     - bank
   * - 3
     - bank output register
     - crossbar, at the bank's pin edge
   * - 4
     - response register
     - crossbar, near the engine's bank port
   * - 5
     - engine input register
     - engine

The request valid and address leave the engine, pass the arbiter and return as
``xbar_req_ready`` in the same cycle, so that loop crosses the engine boundary
twice in one cycle and is split into port budgets (section *Budgets*). Between
edges 2 and 3 the SRAM takes 218 ps, 240 ps with the 10% derate, which leaves
586 ps of the 826 ps cycle for the outer bank's wires over the inner bank and
the output register. That figure is an estimate, since it rests on the
SRAM's typical view. The testbench of the top prints
``FIGURE read_latency_cycles N`` for the worst uncontended pair of bank and
engine, which is 5 in the bench's latency run.

Rate
----

While a command's data is resident, each engine makes one co-iteration step
per cycle within an inner fiber of a reduce ``RUN``, which is one matched
coordinate and one multiply-accumulate per lane per cycle when every coordinate
matches. The target is 990 permille, measured inside one resident reduce
``RUN`` on every engine with inner fibers of 16 or more matches. The testbench
of the top prints
``FIGURE match_rate_permille N``, 1000 times the matched coordinates divided by
the sum over engines of the cycles from each engine's first match to its last.
The bounds that loads, drains, write-each commands, the bank port and AXI
place on the rate outside that window are derived in *Engine operation*,
section "Rate".

Floorplan
---------

All figures are in um, with the origin at the die's south-west corner, and are
planned. The engines stand 2x2 around a west-to-east spine that holds the
banks, the crossbar, the PLL and the ring stations.

Die
~~~

The engine outline is 214 x 110. The die follows from it with 8 um at the west
and east edges, 6 um at the south and north edges, a 12 um channel between the
engine columns and a 120 um spine:

* width 2 x 214 + 2 x 8 + 12 = 456
* height 2 x 110 + 2 x 6 + 120 = 352

which gives 456 x 352, a ratio of 1.30:1.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Object
     - Place
     - Orientation
   * - ``u_engine_2`` (SW)
     - x 8 to 222, y 6 to 116
     - R0
   * - ``u_engine_3`` (SE)
     - x 234 to 448, y 6 to 116
     - MY
   * - ``u_engine_0`` (NW)
     - x 8 to 222, y 236 to 346
     - MX
   * - ``u_engine_1`` (NE)
     - x 234 to 448, y 236 to 346
     - R180
   * - spine
     - y 116 to 236
     -
   * - channel between engine columns
     - x 222 to 234
     -
   * - crossbar and refill data path
     - x 193 to 263, around the centre line x 228
     -
   * - west banks, upright
     - x 112 to 190, y 134 to 218
     - MY
   * - east banks, upright
     - x 266 to 344, y 134 to 218
     - R0
   * - ``u_pll``
     - x 60 to 96, y 124 to 160
     - R0
   * - PLL keep-out
     - x 52 to 104, y 116 to 168
     -
   * - ``u_ring_station_0``
     - x 104 to 112, above y 168
     -
   * - ``u_ring_station_1``
     - x 344 to 352, above y 168
     -

The orientations turn one engine layout so that its spine edge faces the
spine and its inner corner (north-east at R0) lies next to the die's vertical
centre line. Two banks of 33.25 um stand in each 78 um span, centred on the
spine's middle (y 176), with their pin edges facing the crossbar. The outer
bank's wires cross the inner bank on M6, since the banks block M1 to M4. The
PLL sits 8 um above the spine's south edge, so that its keep-out ends at that
edge, and off centre under its supply bumps.

All engine ports face the spine. The bank port and the clock pin sit at the
inner corner. The PLL keep-out lies directly above the west part of
``u_engine_2``'s spine edge, where no wire can leave a pin, so each engine pin
must lie at least 100 um from the engine's outer edge, the west edge at R0
(96 um to the keep-out's east side, plus 4 um to turn). One layout serves all four
positions, so the rule holds for all four.

The AXI registers sit in the spine's north band under their pins, and the
refill data path joins the crossbar from there. The ring enters at mid-height
on the west and passes north of the PLL keep-out to its first station. It then
crosses over the banks on M6 to the second station and leaves at mid-height on
the east. The AHB port sits in the south channel, the part of the channel
between the engine columns that lies between the south engines, next to its
pins. The register file, refill control
and the core side of the register bridge sit east of the east banks.
``pll_control``, the reset synchronizers and the clock switch sit just east of
the keep-out, beside the PLL's east pins.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Interface
     - Edge
     - Place
   * - AXI4 manager, ``axi_aclk``, ``axi_aresetn``
     - north
     - x 148 to 308, wires straight down on M7 over the north engines, which
       route only up to M6
   * - AHB-Lite, ``irq``
     - south
     - at the south channel, x 222 to 234
   * - ``ref_clk``
     - south
     - under the PLL (x 78), wire north on M7 over ``u_engine_2``
   * - ``fab_clk``, resets, test ports
     - south
     - beside the AHB pins
   * - ring in
     - west
     - spine middle
   * - ring out
     - east
     - spine middle

The south channel is 12 um wide and carries about 120 wires north to the
spine: 90 AHB wires, the interrupt, the fabric clock, three resets and 26 test
ports. Its vertical layers M3, M5 and M7 give 12 / 0.036 + 12 / 0.048 +
12 / 0.064 = 770 tracks, so it is used to about 16%.

Engine
~~~~~~

The engine is drawn here at R0, with the spine to the north and the inner
corner to the north-east. Its outline of 214 x 110 = 23,540 um2 holds:

* 7,174 um2 of SRAM (4 x 702.2 + 2 x 1,404.5 + 1,556.1)
* 13,000 um2 of rows for 68,000 cells at 63% utilization
* 3,366 um2 for halos and pin channels

Each macro has all its pins on one edge. Placed in single file with those
edges facing inward, the seven macros need 4 x 42.0 + 2 x 84.0 + 46.8 = 383 um
of edge, while the south and west edges of the engine give at most
214 + 110 = 324 um (*Design review*, item DR-10). The SRAMs therefore stand in
mirrored pairs whose pin edges face one shared channel of 8 um, with 4 um
between the backs of neighbouring pairs. From the west end of the south edge:

* the value pair, beside the lanes: 2 x 16.72 + 8 + 4 = 45.44
* two chunk pairs, scanners 0 and 1, then 2 and 3: 2 x 45.44 = 90.88
* the output SRAM with its pins facing the logic to its east: 33.25

That takes 169.6 um of the south edge and leaves the north-east of the outline,
next to the bank port, to the logic. Since the macros block only M1 to M4, the
wires of a pin channel leave it on M5 and M6 over the macros.

Resizing
~~~~~~~~

The outline is sized once from the engine's cell area at the first synthesis.
The top's layout settings derive the die from the engine's abstract by the
sums above, so a resized engine moves all objects but the PLL, which stays at
x 60 to 96. The crossbar and banks stay centred on the die's vertical centre
line.

As laid out
~~~~~~~~~~~

The layout changed three figures of the first floorplan, and the die follows
from them. The table gives the layout of the top's runs top-20 and
top-route-2 (run record *Top level: clock tree, routing and sign-off*), which
are built on the engine abstract of engine-signoff-2 (run record *Engine
detailed route and sign-off*).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - First floorplan
     - As laid out, and why
   * - Engine outline
     - 214 x 110 um
     - 260 x 103 um. The engine was resized at 63% utilization around its
       SRAM pairs, and made lower so that the die stays near 1.3:1 with the
       taller spine.
   * - Spine height
     - 120 um
     - 190 um. At 140 um the global route of the top used up to 90% of the
       horizontal tracks at cuts through the crossbar. At 190 um no cut is
       above 70% (section *Spine tracks*).
   * - PLL height
     - 8 um above the spine's south edge (y 124 to 160)
     - 12 um above it (y 121 to 157 with the spine at y 109), with the
       keep-out at y 113 to 165. The 4 um lane between the keep-out and the
       engine below carries the reference clock to its other sinks, because
       REFCLK's corridor opens downwards only.
   * - Die
     - 456 x 352 um (1.30:1)
     - 2 x 260 + 28 = 548 by 2 x 103 + 12 + 190 = 408 um (1.34:1)

Spine tracks
------------

The spine's height is set so that no vertical cut through it uses more than
70% of its horizontal tracks (*Design review*, item DR-9). The horizontal
signal layers of the top are M2, M4 and M6. M7 also carries signals at the
top, but it runs north to south, and M1 has no signal tracks, so neither adds
to a cut. From the kit's technology LEF and the top's power grid:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Layer
     - Pitch
     - Tracks per um of height
   * - M2
     - 36 nm, 45 nm next to the rail at each 270 nm row edge, which gives six
       signal tracks per row
     - 22.2
   * - M4
     - 48 nm
     - 20.8
   * - M6
     - 64 nm, less 9 of every 169 tracks under the top's M6 straps (one
       0.288 um strap of each rail every 10.8 um)
     - 14.8, and 15.6 over a bank, where the top draws no M6 straps

The banks block M1 to M4 over y 162 to 246, at x 158 to 236 and 312 to 390.
A cut through a bank therefore has M2 and M4 only over the 106 um beside it,
and M6 over the whole 190 um. The PLL keep-out blocks every signal layer over
its 52 um of height, which leaves 138 um of tracks at a cut through it.

The demand counts the wires that must cross each cut. The engine pins are
taken where the engine's abstract puts them. The 526 pins of the bank port
lie between 148 and 252 um along the engine's 260 um spine edge, counted from
its outer end, so 323 of each west engine's lie west of the cut at x 220, and
313 of each east engine's lie east of the cut at x 330. The crossbar's request registers (one
per requester, holding 256 data bits, an 8-bit line and the write flag) and
the register stage on each engine's register path change no count, because
each field still crosses a cut once.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Wires
     - PLL (x 80)
     - West inner bank (x 220)
     - Centre (x 270)
     - East inner bank (x 330)
   * - ring data and control
     - 528
     - 528
     - 528
     - 528
   * - engine requests, 4 x (1 + 1 + 10 + 256), to the far bank pair
     -
     -
     - 1,072
     -
   * - engine read data, 4 x 256, from the far bank pair
     -
     -
     - 1,024
     -
   * - grants and response valids
     -
     -
     - 8
     -
   * - outer bank over the inner bank
     -
     - 523
     -
     - 523
   * - engine bank-port pins beyond the cut, 2 engines
     -
     - 646
     -
     - 626
   * - AXI registers reaching the refill data path
     -
     - 96
     -
     - 96
   * - refill request to the far bank pair
     -
     -
     - 268
     -
   * - register ports of the west engines, 2 x 78
     -
     - 156
     - 156
     - 156
   * - register bridge and PLL bridge
     -
     - 74
     - 85
     - 85
   * - resets and clock trunks
     -
     - 14
     - 14
     - 14
   * - scan chains and scan controls
     - 7
     - 60
     - 60
     - 60
   * - demand
     - 535
     - 2,097
     - 3,215
     - 2,088
   * - supply (M2 + M4 + M6)
     - 7,976
     - 7,437
     - 10,982
     - 7,437
   * - use
     - 7%
     - 28%
     - 29%
     - 28%

On this count the bank cuts would bind, and a spine of about 113 um would
hold them at 70% (2,097 / 0.7 = 2,996 tracks).

The global route of top-20 (commit 6981411) is the measured figure.
``make spine-cuts-top`` reads it and counts, at a vertical cut every 10 um,
the tracks of M2, M4 and M6 in the spine that no macro, blockage or supply
wire closes, and the global route segments on those layers that cross the
cut. It fails when a cut is above 70%, and CI runs it on the top's global
route. The table gives the cuts of the count above and the cuts that bind:

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - Cut x
     - Where
     - Tracks
     - Routes
     - Use
   * - 80 um
     - PLL keep-out
     - 7,994
     - 530
     - 6.6%
   * - 220 um
     - west inner bank
     - 7,469
     - 3,017
     - 40.4%
   * - 230 um
     - west inner bank
     - 7,469
     - 3,203
     - 42.9%
   * - 250 um
     - between the inner banks
     - 10,999
     - 6,037
     - 54.9%
   * - 260 um
     - between the inner banks
     - 10,999
     - 6,441
     - 58.6%
   * - 270 um
     - between the inner banks
     - 10,999
     - 5,926
     - 53.9%
   * - 280 um
     - between the inner banks
     - 10,999
     - 5,994
     - 54.5%
   * - 290 um
     - between the inner banks
     - 10,999
     - 5,940
     - 54.0%
   * - 330 um
     - east inner bank
     - 7,469
     - 2,862
     - 38.3%
   * - 340 um
     - east inner bank
     - 7,469
     - 3,078
     - 41.2%

No cut is above 70%. The worst is x 260 um at 58.6%. The measured tracks are
within 0.5% of the planned supply. The routes match the planned demand at the
PLL, but are 1.4 times it at the bank cuts and 1.8 times at the centre. They
include every net that crosses, also the nets among the cells that stand in
the spine (the crossbar's registers and selects, the refill engine and their
buffers), and a net counts once for each of its global route segments across
the cut. The cuts that bind are therefore those between the inner banks, not
the bank cuts, and the spine's height rests on the global route rather than
on the planned count.

On the same 190 um spine the worst cut was 58.8% in top-13 and 61.3% in
top-15 (run record *Top floorplan, placement and global route*).

Clock tree
----------

``core_clk`` leaves ``CLKOUT`` on the PLL's east edge (x 96, y 142), passes
``u_core_clock_mux`` just east of the keep-out, and runs on a wide,
double-spaced trunk to a tap at the spine's centre (x 228, y 176), about
170 um away. The four engine clock pins lie at the inner corners, within
about 70 um of the tap. From ``CLKOUT`` to each flop and macro pin, at both
levels, insertion must stay under 650 ps and skew under 120 ps.

Inside an engine, fed from its corner, the tree is expected to take 300 to
380 ps, which puts the total near 550 to 590 ps. These are estimates, and the
clock trees have not been built in a recorded run yet. If the first engine tree
shows more than 600 ps in total, the engine's clock pin moves to the middle of
its spine edge (*Design review*, item DR-12).

The top's own flops, the banks and the forwarded ``axi_aclk`` are delayed to
the engines' insertion, so that the skew holds across the levels. The
forwarded clock leaves from a leaf next to the AXI registers, so that the AXI
budgets hold at the pin. SRAM clock pins are on the register tree, not on a
separate macro tree. ``fab_clk`` feeds the AHB port, the bridges' fabric side
and both ring stations from a south pin. ``ref_clk`` feeds the PLL, the clock
switch and ``pll_control``. Sign-off counts only the registers of each level,
so insertion and skew across both levels are judged by the project's flat
timing on the extracted parasitics of both levels.

Power
-----

Rails are on M1 and M2. Inside each engine, M5 straps run at a 5.4 um pitch
and M6 straps at 2.7 um for each net, the two nets alternating every 1.35 um;
the engine's supply pins are its M6 straps. SRAM supply pins on M4 join the
M5 straps above them. The top adds M5 straps at 5.4 um and M6 straps at
10.8 um wherever its own cells stand, a mesh of M8 and M9 over the whole die,
and, in each engine's grid, M7 straps down to the engine's M6 straps: 15
pairs across the engine's centre and a pair every 17.2 um on each side.

Bumps sit on M9, each rail on a 50 um pitch, with the VSS sites 25 um east
and 25 um north of the VDD sites. One VDD and one VSS bump stand over the
PLL, VDD at (69, 123) and VSS at (94, 148), which puts the VDD sites at
x = 19 + 50i, y = 23 + 50j and the VSS sites at x = 44 + 50i, y = 48 + 50j,
every pad inside the die. The sign-off analysis takes each bump as five
points along each M9 strap of its rail that lies under the 16 um pad
(``scripts/supply_sources.py`` writes them into the top's sign-off
configuration, and CI compares the two).

Limits
~~~~~~

The 3% static IR limit per rail is split between the levels, since their
drops add. The analysis runs at the typical corner (0.7 V) on the power of
the workload.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Where
     - Limit
     - At 0.7 V
     - Load
   * - inside an engine, from its M6 pins
     - 0.8%
     - 5.6 mV
     - the engine's workload power, SRAMs at 2 or 3 mW
   * - top, from the bumps
     - 2.2%
     - 15.4 mV
     - the top's workload power, banks at 6 mW, PLL at 3 mW, and each engine
       at its M6 supply pins
   * - PLL pins
     - 1%
     - 6.3 mV
     - 3 mW; the project's own check takes 1% of the slow corner's 0.63 V

Loads and resistances
~~~~~~~~~~~~~~~~~~~~~

The top's analysis draws each engine's power at the engine's centre on each
of its M6 straps, so an engine is a line load across its height, not a spread
one. These figures size the grid. Resistances are those the analysis uses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Power
     - Current per net
   * - each engine (its own sign-off run)
     - 65.2 mW
     - 93.1 mA, 2.52 mA on each of its 37 VDD and 2.45 mA on each of its 38
       VSS straps
   * - each bank
     - 6 mW
     - 8.6 mA
   * - PLL
     - 3 mW
     - 4.3 mA
   * - top's own cells (power run less the macros, top-signoff-3)
     - about 40 mW
     - 57 mA over the spine and channels

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer or via
     - Resistance
     - As used
   * - M6
     - 0.38 ohm/sq
     - 1.32 ohm/um at 0.288 um
   * - M7, M8, M9
     - 0.401 ohm/sq
     - 0.74 ohm/um at 0.544 um, 0.24 ohm/um at 1.7 um
   * - V6, V7
     - 8.2 ohm per cut
     - 1.37 ohm for the 2 x 3 cuts of an M7 strap on an M6 strap
   * - V8
     - 6.3 ohm per cut
     - 0.03 ohm at a 1.7 um crossing (14 x 14 cuts)

Derivation
~~~~~~~~~~

The 15.4 mV of the top is shared among the segments from a bump to the load
point at an engine's centre. The mesh carries the current sideways from the
bump columns to the engine's centre line, and the stacks take it down there.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Segment
     - Allotted
     - Sizing that follows
   * - bump pad into the M9 straps
     - 3 mV
     - three straps of the rail under each pad, so every bump column lies on
       straps of its own net: per-net pitch 50/9 um, nets alternating every
       2.778 um
   * - M8 and M9 to the engine's centre line
     - 8 mV
     - the line load of 93 mA over 103 um lies 6 to 19 um from the nearest
       bump column of a rail, up to 31 um from the next. With both layers at
       1.7 um every 5.556 um (1.31 ohm/sq for each net and direction), a
       sideways run of d1 = 19 - 10.5 and d2 = 31 - 10.5 um to the edges of a
       21 um strap bundle gives I d1 d2 / ((d1 + d2) H) x 1.31 = 7.1 mV
   * - M8 into the M7 bundle and along it
     - 2 mV
     - 15 M7 straps of 0.544 um for each net, V7 at every M8 crossing; each
       M7 strap carries the current of at most 5.6 um of height
   * - V6 and the engine's M6 strap to the load point
     - 2.4 mV
     - 2.52 mA for each strap over 15 V6 arrays of 1.37 ohm within 10.5 um
       of the load point: 1.4 mV in the model below. Each net's straps every
       2.7 um halve the current of each strap against 5.4 um

M8 and M9 carry only power, so their straps cost no signal track; only the
stacks that pass M6 and M7 do. The engines and the PLL therefore get the full
M8 mesh from their own grids, while over the spine the M8 pairs repeat every
21.6 um, which keeps the spine's stacks from M5 to M8 as dense as before the
mesh was. The bundles across the engines' centres stand where no signal of
the top crosses the engines (the AXI wires cross the north engines on M7
between x 168 and x 377).

``scripts/grid_model.py`` solves each net of this grid as a network of its
straps and vias with the same loads and resistances, and gives 1.8% on VDD
and 2.2% on VSS at the engines, at the limit. It leaves out the top's M5 and
M6 straps and reads 30 to 70% above the sign-off analysis, which reads the
built grid at 1.56% and 1.43% at the engines (run record *Top level: power
grid*). The model is a sizing aid only; the sign-off analysis is the figure.

Feeding the engine
~~~~~~~~~~~~~~~~~~

The engine's own analysis would feed its M6 straps along their whole length,
but the top reaches them only where its M7 straps cross them. Fed at the 15
pairs across the centre alone, the engine's cells at its west and east edges
read 94 mV (13.4%), since their current runs up to 120 um along 0.288 um M6.
The top's engine grid therefore adds a pair of M7 straps every 17.2 um on
each side of the centre, and the engine's sign-off configuration feeds each
net at exactly those crossings, so that its 0.8% takes in the run along the
straps. Over the north engines these straps cross the AXI wires' span on M7
and take 1.24 um of every 17.2 um there.

Lower grid of the spine
~~~~~~~~~~~~~~~~~~~~~~~

The top's own cells draw their current along the M1 and M2 rails to the
nearest M5 strap. With the straps 10.8 um apart, cells midway between two
straps read 6.6 mV more than cells beside one, so the spine's M5 straps stand
at 5.4 um like the engine's.

Scan
----

Each engine has 8 chains. At the top, chain *i* (0 to 7) enters at
``scan_in[i]``, runs through engines 0, 1, 2 and 3 in that order and leaves at
``scan_out[i]``. Chains 8 and 9 hold the top's core and reference flops, which
shift on ``ref_clk``, and chains 10 and 11 the fabric flops, which shift on
``fab_clk``. That makes 12 chains at the top.

In shift mode the reference flops are clocked about 500 ps ahead of the core
tree, so a lock-up latch (DLLx1) sits wherever a chain passes from one tree to
the other. Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement. The reset synchronizers, the flops
of the clock switch and the first stage of each synchronizer stay off the
chains, so no chain ends on a synchronizer's first stage. The scan ports are
budgeted at 25% of the 10 ns shift period.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Item
     - Value
     - Judged by
   * - core period at SS
     - 851 ps in the 1.175 GHz grade and 769 ps in the 1.3 GHz grade, with
       25 ps setup and 8 ps hold uncertainty and 5% OCV (10% on the SRAMs)
     - sign-off
   * - fabric, reference and shift periods
     - 1.000 ns, 10 ns, 10 ns
     - sign-off
   * - placed slack at the first trial
     - within 5% of the period (43 ps), scan flops and clock gates in
     - flow reports
   * - top port budgets
     - table below
     - sign-off
   * - engine port budgets
     - table below
     - sign-off, and flat timing across both levels
   * - crossbar read latency
     - 5 cycles planned, 7 at most
     - bench figure ``read_latency_cycles``
   * - match rate
     - 990 permille at least
     - bench figure ``match_rate_permille``
   * - insertion and skew, flat
     - 650 ps and 120 ps from ``CLKOUT``
     - the project's flat timing
   * - engine utilization at start
     - 63%
     - the project's floorplan check
   * - channels
     - 12 um at most
     - the project's floorplan check
   * - spine tracks
     - 70% of any vertical cut at most
     - top global route
   * - SLVT share
     - 32% of cells at most, at each level
     - the project's check
   * - static IR drop
     - engine 0.8%, top 2.2%, PLL pins 1%
     - sign-off, and the project's check for the PLL pins
   * - hold margin kept by the flow
     - engine 10 ps, top 25 ps after the tree; 6 ps in the top's ECO
     - flow reports, sign-off and flat timing
   * - routing layers
     - engine M1 to M6, top M1 to M7, power M8 and M9
     - sign-off

Synthesis and layout use only low and regular threshold cells, so the SLVT
share is zero by construction. The measured figures are in the README's
table of targets, each with its run.

On this kit a block's hold paths can read 4 to 6 ps worse in flat timing
than in the block's own analysis. The engine's flow therefore repairs hold to
10 ps after the tree, which leaves its routed paths at 4 ps or more at FF in
its own analysis, and flat timing across both levels judges those paths.
The top repairs hold to 25 ps after the tree, since its global routes missed
by up to 9 ps at a 10 ps margin (top-14), and its ECO delays every scan
input, reset or scan enable pin that a port drives and that ends within
6 ps of its limit.

Top port budgets
~~~~~~~~~~~~~~~~

Each budget is the time taken outside the top, so the top keeps the period
less the budget and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 20 24

   * - Ports
     - Clock
     - Budget in, out
     - Left inside
   * - AXI4, against ``axi_aclk`` at its pin
     - ``axi_aclk``, 851 ps
     - 300 ps, 300 ps
     - 526 ps
   * - AHB-Lite
     - ``fab_clk``, 1 ns
     - 550 ps, 550 ps
     - 425 ps
   * - ring in and out
     - ``fab_clk``, 1 ns
     - 450 ps, 450 ps
     - 525 ps
   * - ``irq``
     - ``fab_clk``, 1 ns
     - 250 ps out
     - 725 ps
   * - test ports in ``func``
     - ``core_clk``, 851 ps
     - 213 ps, 213 ps
     - 613 ps
   * - every port in ``shift``
     - 10 ns
     - 2,500 ps, 2,500 ps
     - 7,475 ps

The ring budgets leave 525 ps for about 105 um of wire from the west pin to the
first station and from the second station to the east pin. Between the two
stations the ring has a whole fabric cycle for 240 um.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine's functional constraints give each port group a budget outside the
engine, counted from the mean arrival of the clock at the engine's registers,
so that the budgets hold once the tree is built. All hold budgets are 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Outside
     - Inside the engine
     - Note
   * - ``xbar_req_valid``, ``xbar_req_write``, ``xbar_req_addr`` out
     - 626 ps
     - 200 ps
     - request loop
   * - ``xbar_req_ready`` in
     - 576 ps
     - 250 ps
     - request loop
   * - ``xbar_req_wdata`` out
     - 400 ps
     - 426 ps
     - behind the grant's multiplexer
   * - ``xbar_rsp_valid``, ``xbar_rsp_rdata`` in
     - 300 ps
     - 526 ps
     - registered at both ends
   * - ``csr_*`` in and out
     - 300 ps
     - 526 ps
     - registered at both ends
   * - ``rst_n`` in
     - 300 ps
     - 526 ps
     - 226 ps to ``csr_ready``
   * - test ports in ``func``
     - 213 ps
     - 613 ps
     - a quarter of the period
   * - every port in ``shift``
     - 2,500 ps
     - 7,475 ps
     - a quarter of the period

The request loop leaves valid and address at the engine, passes the arbiter and
returns as ready in one cycle: 200 ps in the engine out, 326 ps in the
crossbar, 250 ps in the engine in and 50 ps of skew, which add up to
851 - 25 = 826 ps. ``csr_ready`` follows ``rst_n`` combinationally, so that path
has 851 - 25 - 300 - 300 = 226 ps inside the engine.

At 769 ps the budgets are re-split from the top's timing at that period. The
top's crossbar took 394 to 409 ps from an engine's request pins to the
others' ``xbar_req_ready`` on release 1.0's layout, so the engine gives up
40 ps on each side of the loop and the reset input gives 50 ps to it. The
other budgets stay, since their paths inside the engine met at 769 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports, 1.3 GHz grade
     - Outside
     - Inside the engine
     - Note
   * - ``xbar_req_valid``, ``xbar_req_write``, ``xbar_req_addr`` out
     - 584 ps
     - 160 ps
     - request loop
   * - ``xbar_req_ready`` in
     - 534 ps
     - 210 ps
     - request loop
   * - ``xbar_req_wdata`` out
     - 400 ps
     - 344 ps
     -
   * - ``xbar_rsp_valid``, ``xbar_rsp_rdata``, ``csr_*`` in and out
     - 300 ps
     - 444 ps
     - registered at both ends
   * - ``rst_n`` in
     - 250 ps
     - 494 ps
     - 194 ps to ``csr_ready``
   * - test ports in ``func``
     - 193 ps
     - 551 ps
     - a quarter of the period

The loop then has 160 ps out, 374 ps for the crossbar with its skew and
210 ps in, which add up to 769 - 25 = 744 ps. The crossbar's share is below
what the top's crossbar takes pin to pin, so the loop closes only because
the engines' real arcs are shorter than their budgets; flat timing judges it
across both levels. ``csr_ready`` has 769 - 25 - 250 - 300 = 194 ps inside
the engine.

Known risks
-----------

* The ring and the crossbar share the spine with the banks, and the PLL
  keep-out takes 52 um of the spine's 120 at x 52 to 104. Over the inner banks
  only M6 runs west to east, and it carries both the outer bank's 523 wires
  and the ring's 528, about 93% of its 1,126 tracks there. If the router
  overflows there, part of the ring moves to M2 and M4 in the spine's north
  band, which is about 46% used.
* The kit's default global-route settings reserve 25% of each layer, so a cut
  at 65% of its tracks is at about 87% of what the global router offers.
* The core clock starts off centre and must reach four engines and 32 macros
  within the insertion cap. The estimate leaves 60 to 100 ps (*Design review*,
  item DR-12).
* Neither the ring's two stations nor the crossbar's 5-cycle latency can be
  pipelined away, so both paths must close at their fixed depth.
* The FP32 accumulation and the one-cycle co-iteration loop set the engine's
  timing.
* An engine above about 110,000 synthesized cells does not fit sign-off in one
  level and must shed cells through ``LANES``.
* The PLL keep-out lies over the west part of ``u_engine_2``'s spine edge, so
  an engine pin placed within 100 um of the outer edge cannot be reached.
* The SRAMs have a typical view only, so any timing figure through an SRAM
  is an estimate with a 10% derate.
