Interfaces and registers
========================

This page gives what is seen at the ports and registers of both levels, the
engine partition ``scu_engine`` and the top level ``scu``. All clocks are
rising-edge. A "cycle" is a cycle of the clock named for the interface.

Engine partition
----------------

Ports
~~~~~

All ports are synchronous to ``clk``. ``rst_n`` is active low and synchronous.

======================  ====  =====  ==================================================
Port                    Dir   Width  Function
======================  ====  =====  ==================================================
``clk``                 in    1      core clock
``rst_n``               in    1      synchronous reset, active low
``csr_valid``           in    1      register request
``csr_ready``           out   1      request accepted when high with ``csr_valid``
``csr_write``           in    1      1 write, 0 read
``csr_addr``            in    8      byte address, bits 1:0 ignored
``csr_wdata``           in    32     write data
``csr_rvalid``          out   1      read data valid
``csr_rdata``           out   32     read data
``csr_done``            out   1      one-cycle pulse when a command list ends
``xbar_req_valid``      out   1      bank request
``xbar_req_ready``      in    1      request granted and accepted in this cycle
``xbar_req_write``      out   1      1 write of a whole line, 0 read
``xbar_req_addr``       out   10     bank (bits 9:8) and line (bits 7:0)
``xbar_req_wdata``      out   256    line to write
``xbar_rsp_valid``      in    1      read data valid
``xbar_rsp_rdata``      in    256    read data
``test_mode``           in    1      test mode, 0 in functional operation
``scan_en``             in    1      scan shift enable
``scan_in``             in    8      scan chain inputs
``scan_out``            out   8      scan chain outputs, zero in the RTL (stitched
                                     in layout)
======================  ====  =====  ==================================================

Register requests
~~~~~~~~~~~~~~~~~

A request is accepted in a cycle in which ``csr_valid`` and ``csr_ready`` are
both high. ``csr_ready`` is high in every cycle in which ``rst_n`` is high. For
a read, ``csr_rvalid`` is high for exactly one cycle, the cycle after the
acceptance, with the data on ``csr_rdata``. A write has no response and takes
effect at the end of the accepting cycle. Requests may be accepted back to
back.

While ``rst_n`` is low, ``csr_ready``, ``csr_rvalid`` and ``csr_done`` are
low. ``xbar_req_valid`` is low from the first clock edge at which ``rst_n`` is
low, because it leaves a flop. A read response that arrives for a request accepted
before the reset is ignored.

Bank requests
~~~~~~~~~~~~~

The engine holds ``xbar_req_valid`` and the request fields stable until the
request is accepted, which happens in a cycle in which ``xbar_req_ready`` is
high. ``xbar_req_ready`` may depend combinationally on ``xbar_req_valid`` and
``xbar_req_addr`` (the bank's arbiter grants in the same cycle). A write
replaces the whole 256-bit line. A read accepted in cycle *t* returns its line
with ``xbar_rsp_valid`` high in cycle *t* + 4, unconditionally, so responses
come back in request order and the engine gives no backpressure. From the edge
that launches the request at the engine's output register to the edge that
captures the data in the engine's input register is 5 cycles.

Engine registers
~~~~~~~~~~~~~~~~

Addresses are byte offsets within the engine (``csr_addr``). Other addresses
read as zero and ignore writes. Bits outside the named fields, and ``CTRL``,
read as zero.

=======  ================  ======  =====================================================
Offset   Name              Access  Fields
=======  ================  ======  =====================================================
0x00     ``ID``            RO      [7:0] ``LANES``, [15:8] ``P`` (4), [31:16] 0x5C0E
0x04     ``CTRL``          WO      [0] ``START``: write 1 to run the list at
                                   ``LIST_ADDR`` of ``LIST_LEN`` commands
0x08     ``STATUS``        RO/W1C  [0] ``BUSY``; [1] ``DONE``, sticky;
                                   [2] ``ERROR``, sticky; [3] ``START_IGNORED``, sticky;
                                   [15:8] commands completed in the current or last list.
                                   Writing 1 to bits 1 to 3 clears them.
0x0C     ``LIST_ADDR``     RW      [9:0] bank line of the first command
0x10     ``LIST_LEN``      RW      [7:0] number of commands
0x14     ``MATCHES``       RO      matched inner coordinates in the last ``RUN``
0x18     ``MATCH_SPAN``    RO      cycles from the first inner match to the last,
                                   both counted, in the last ``RUN``; 0 when the
                                   ``RUN`` has no match
0x1C     ``OUT_COUNT``     RO      [15:0] result lines written in the last ``RUN``;
                                   [31:16] outer coordinates written in the last ``RUN``
0x20     ``READ_LATENCY``  RO      [7:0] cycles from the edge that launched the last
                                   accepted bank read to the edge that captured its data
=======  ================  ======  =====================================================

``START`` while ``BUSY`` is ignored and sets ``START_IGNORED``; the running list
goes on. A ``START`` while idle clears ``DONE`` and ``ERROR`` and the completed
count, copies ``LIST_ADDR`` and ``LIST_LEN`` and sets ``BUSY``. Writes to
``LIST_ADDR`` and ``LIST_LEN`` are taken at any time and act at the next
``START``. A list of length zero ends at once: ``csr_done`` pulses in the
cycle after the ``START`` is accepted. At the end of a list ``BUSY``
falls, ``DONE`` is set and ``csr_done`` pulses in the same cycle. In that cycle
``STATUS`` already reads ``BUSY`` = 0 and ``DONE`` = 1, so a ``START`` accepted
in it starts a new list.

All registers other than ``ID`` are zero after reset. ``MATCHES``,
``MATCH_SPAN`` and ``OUT_COUNT`` read while ``BUSY`` is high may give the
previous ``RUN``'s value or a partial count of the current one; their values
are defined once the list has ended. The engine's behaviour, the lane
arithmetic and the rate are specified in *Engine operation*.

Command lists
-------------

A command is one 256-bit line in a bank. Command *k* of a list lies at bank
line ``LIST_ADDR`` + *k*, where the line number wraps within its bank (bits 7:0
count, bits 9:8 stay). Commands run strictly one after another: a command
starts only once every read and write of the previous one has been accepted by
the crossbar and every local SRAM write is done. Bits that a command does not
name must be zero and are ignored.

==========  =========  ==============================================================
Bits        Field      Meaning
==========  =========  ==============================================================
[3:0]       ``op``     0 ``NOP``, 1 ``LOAD``, 3 ``RUN``; any other value is an error
==========  =========  ==============================================================

An unknown ``op`` ends the list with ``ERROR`` set; the commands before it are
complete.

``LOAD`` copies ``count`` bank lines into a local SRAM.

==========  ============  ===========================================================
Bits        Field         Meaning
==========  ============  ===========================================================
[6:4]       ``target``    0 to 3 chunk SRAM of scanner 0 to 3, 4 value SRAM A,
                          5 value SRAM B; 6 and 7 are errors
[16:8]      ``count``     lines, 1 to 256 (0 copies nothing and takes as
                          long as a ``NOP``)
[26:17]     ``source``    bank line of the first line; lines wrap within the bank
[34:27]     ``dest``      first local line
==========  ============  ===========================================================

Local line *k* of a chunk SRAM is its 64-bit words 4\ *k* to 4\ *k* + 3; bank
line bits [64\ *w* + 63 : 64\ *w*] go to word 4\ *k* + *w*. Local line *k* of a
value SRAM is its blocks 2\ *k* and 2\ *k* + 1, from bank line bits [127:0] and
[255:128]. Local line numbers wrap at 64 (chunk) and 128 (value).

``RUN`` co-iterates the fibers in the chunk SRAMs and writes results.

==========  ==============  =========================================================
Bits        Field           Meaning
==========  ==============  =========================================================
[4]         ``union``       0 intersect (lanes multiply), 1 union (lanes add)
[6:5]       ``repeat``      0 none; 1 B's inner fiber repeated over A's outer
                            coordinates; 2 A's inner fiber repeated over B's outer
                            coordinates; 3 is an error
[7]         ``drop_empty``  drop outer coordinates that have no inner match
[8]         ``write_each``  0 reduce across each inner fiber; 1 write each match
[19:10]     ``seg_base0``   segment array of scanner 0, in entries
[29:20]     ``crd_base0``   coordinate array of scanner 0, in entries
[39:30]     ``seg_base1``   scanner 1
[49:40]     ``crd_base1``
[59:50]     ``seg_base2``   scanner 2
[69:60]     ``crd_base2``
[79:70]     ``seg_base3``   scanner 3
[89:80]     ``crd_base3``
[99:90]     ``out_seg0``    bank line of the output outer segment array
[109:100]   ``out_crd0``    bank line of the output outer coordinate array
[119:110]   ``out_seg1``    bank line of the output inner segment array (write each)
[129:120]   ``out_crd1``    bank line of the output inner coordinate array (write each)
[139:130]   ``out_val``     bank line of the first result line
==========  ==============  =========================================================

Data formats
------------

Fibers
~~~~~~

A level of a compressed tensor is a segment array and a coordinate array of
16-bit entries in one chunk SRAM, entry *e* at bits [16(*e* mod 4) + 15 :
16(*e* mod 4)] of word *e* / 4. Fiber *p* of a level holds the coordinates at
entries ``crd_base`` + ``seg[seg_base + p]`` up to, not including,
``crd_base`` + ``seg[seg_base + p + 1]``, in increasing order. The root fiber of
an outer level is fiber 0. The position *q* of a coordinate is its index in the
coordinate array (relative to ``crd_base``). At the outer level it is the fiber
number for the inner level; at the inner level its low 8 bits are the value
block.

A (scanners 0 and 1, outer and inner) and B (scanners 2 and 3) are co-iterated:

* ``repeat`` = 0: the root fibers of scanners 0 and 2 are intersected or
  unioned. For each outer result (coordinate *i*, positions *pa*, *pb*, either
  absent in a union) fiber *pa* of scanner 1 and fiber *pb* of scanner 3 (an
  absent position gives an empty fiber) are intersected or unioned.
* ``repeat`` = 1: the outer results are the root fiber of scanner 0. For each,
  fiber *pa* of scanner 1 is co-iterated with the root fiber of scanner 3.
* ``repeat`` = 2: the outer results are the root fiber of scanner 2. For each,
  the root fiber of scanner 1 is co-iterated with fiber *pb* of scanner 3.

Values
~~~~~~

Value block *q* of SRAM A or B holds ``LANES`` BF16 values, lane *l* at bits
[16\ *l* + 15 : 16\ *l*]. A bank line carries two blocks of eight BF16 slots
each; lanes at and above ``LANES`` are not stored. A result line holds lane *l*
as FP32 at bits [32\ *l* + 31 : 32\ *l*], zero above ``LANES``.

Outputs
~~~~~~~

An output array is written from its bank line on, 16 entries to a line, entry
*e* at bits [16(*e* mod 16) + 15 : 16(*e* mod 16)] of line *e* / 16. Every line
is written whole; the entries after the last one in the last line are zero.
An array with no entries writes no line. Result *n* of a ``RUN`` is written to
bank line ``out_val`` + *n*. Bank line numbers wrap within the bank.

* Reduce: one result per emitted outer coordinate. The outer coordinate array
  holds the emitted outer coordinates, the outer segment array is [0, *n*].
* Write each: one result per inner match. The outer arrays are as for reduce.
  The inner coordinate array holds the matched inner coordinates of all emitted
  outer coordinates in order, and the inner segment array the running counts
  [0, *c*\ :sub:`0`, *c*\ :sub:`0` + *c*\ :sub:`1`, ...].

An outer coordinate with no inner match is emitted with a zero result (reduce)
or an empty inner fiber (write each), unless ``drop_empty`` is set.

Top level
---------

Ports
~~~~~

=======================  ====  =====  ===========  ================================
Port                     Dir   Width  Clock        Function
=======================  ====  =====  ===========  ================================
``ref_clk``              in    1                   PLL reference, 100 MHz
``fab_clk``              in    1                   fabric clock, 1 GHz
``ref_rst_n``            in    1      async        reference domain reset
``core_rst_n``           in    1      async        core domain reset
``fab_rst_n``            in    1      async        fabric domain reset
``axi_aclk``             out   1                   forwarded core clock
``axi_aresetn``          out   1      axi_aclk     core domain reset, active low
``axi_awid``             out   4      axi_aclk
``axi_awaddr``           out   48     axi_aclk
``axi_awlen``            out   8      axi_aclk
``axi_awsize``           out   3      axi_aclk     always 5 (32 bytes)
``axi_awburst``          out   2      axi_aclk     always INCR
``axi_awvalid``          out   1      axi_aclk
``axi_awready``          in    1      axi_aclk
``axi_wdata``            out   256    axi_aclk
``axi_wstrb``            out   32     axi_aclk     all ones
``axi_wlast``            out   1      axi_aclk
``axi_wvalid``           out   1      axi_aclk
``axi_wready``           in    1      axi_aclk
``axi_bid``              in    4      axi_aclk
``axi_bresp``            in    2      axi_aclk
``axi_bvalid``           in    1      axi_aclk
``axi_bready``           out   1      axi_aclk
``axi_arid``             out   4      axi_aclk
``axi_araddr``           out   48     axi_aclk
``axi_arlen``            out   8      axi_aclk
``axi_arsize``           out   3      axi_aclk     always 5
``axi_arburst``          out   2      axi_aclk     always INCR
``axi_arvalid``          out   1      axi_aclk
``axi_arready``          in    1      axi_aclk
``axi_rid``              in    4      axi_aclk
``axi_rdata``            in    256    axi_aclk
``axi_rresp``            in    2      axi_aclk
``axi_rlast``            in    1      axi_aclk
``axi_rvalid``           in    1      axi_aclk
``axi_rready``           out   1      axi_aclk
``ahb_hsel``             in    1      fab_clk
``ahb_haddr``            in    16     fab_clk
``ahb_htrans``           in    2      fab_clk
``ahb_hwrite``           in    1      fab_clk
``ahb_hsize``            in    3      fab_clk      only 2 (word) is accepted
``ahb_hwdata``           in    32     fab_clk
``ahb_hready``           in    1      fab_clk
``ahb_hreadyout``        out   1      fab_clk
``ahb_hresp``            out   1      fab_clk      0 OKAY, 1 ERROR
``ahb_hrdata``           out   32     fab_clk
``ring_in_data``         in    512    fab_clk
``ring_in_ctrl``         in    16     fab_clk
``ring_out_data``        out   512    fab_clk      ``ring_in_data`` two cycles earlier
``ring_out_ctrl``        out   16     fab_clk      ``ring_in_ctrl`` two cycles earlier
``irq``                  out   1      fab_clk      level, high while an enabled
                                                   status bit is set
``test_mode``            in    1                   0 in functional operation
``scan_en``              in    1
``scan_in``              in    12
``scan_out``             out   12                  zero in the RTL
=======================  ====  =====  ===========  ================================

Scan chain *i* (0 to 7) enters at ``scan_in[i]``, passes ``u_engine_0`` to
``u_engine_3`` in that order (``scan_in[i]`` and ``scan_out[i]`` of each) and
leaves at ``scan_out[i]``. Chains 8 to 11 hold the top's own flops. Every chain
is stitched in layout, the engines' chains included, so every bit of
``scan_out`` is zero in the RTL.

Register map
~~~~~~~~~~~~

``ahb_haddr`` is a byte address; only word transfers (``ahb_hsize`` = 2) with
bits 1:0 zero are accepted. Any other transfer, an address that the map does
not list (0x000C, 0x0028 to 0x00FC, 0x010C to 0x0FFC and 0x1400 up), a core
register while the core domain is in reset, a write of a refused value and a
PLL register while the reference domain is in reset are answered with a
two-cycle ERROR and have no effect.

=================  ===================  =======  ==========================================
Address            Name                 Domain   Fields
=================  ===================  =======  ==========================================
0x0000             ``SCU_ID``           core     RO, [31:16] 0x5C00, [7:0] ``LANES``
0x0004             ``IRQ_ENABLE``       core     RW, [3:0] engine *n* list done,
                                                 [4] refill done, [5] refill error
0x0008             ``IRQ_STATUS``       core     RW1C, sticky, bits as ``IRQ_ENABLE``
0x0010             ``REFILL_ADDR_LO``   core     RW, [31:5] AXI address bits 31:5
0x0014             ``REFILL_ADDR_HI``   core     RW, [15:0] AXI address bits 47:32
0x0018             ``REFILL_BANK``      core     RW, [9:0] first bank line
0x001C             ``REFILL_COUNT``     core     RW, [8:0] lines; 0 copies nothing
                                                 and sets ``DONE`` at once, 257 to
                                                 511 wrap within the bank
0x0020             ``REFILL_CTRL``      core     WO, [0] ``START``, [1] ``DIR``
                                                 (0 AXI to banks, 1 banks to AXI)
0x0024             ``REFILL_STATUS``    core     RO, [0] ``BUSY``, [1] ``DONE``,
                                                 [2] ``ERROR``, [5:4] first error
                                                 response; 1, 2 and 5:4 cleared by
                                                 ``START``
0x0100             ``PLL_DIV``          ref      RW, [7:0] ``DIV``, reset 47;
                                                 values 1 to 47 accepted,
                                                 1 to 52 in the 1.3 GHz grade;
                                                 bits 31:8 of a write are ignored;
                                                 every accepted write runs the
                                                 planned change, also one of the
                                                 value already held
0x0104             ``PLL_CTRL``         ref      RW, [0] hold the PLL in reset;
                                                 every write runs the planned
                                                 change
0x0108             ``PLL_STATUS``       ref      RO/W1C, [0] ``LOCK``,
                                                 [1] core on ``CLKOUT``, [2] a planned
                                                 change pending or in progress (not a
                                                 recovery from lost lock), 0 while
                                                 ``PLL_CTRL`` holds the PLL in reset,
                                                 [3] lock lost, sticky, set only
                                                 when ``LOCK`` falls outside a
                                                 planned change, between its
                                                 64-cycle wait and the next change
                                                 of ``DIV`` or ``RESET``
0x1000 + 0x100 n   engine *n* window    core     engine *n* register at offset
                                                 ``ahb_haddr[7:0]``
=================  ===================  =======  ==========================================

``CLKOUT`` runs at four times the reference over ``DIV``: 851 ps at 47 and
769 ps (1.3 GHz) at 52. Each speed grade refuses a divider that would run the
core faster than the grade's sign-off period (*Specification*, section
"Speed grades").

All top registers other than ``SCU_ID``, ``PLL_DIV`` and ``PLL_STATUS`` are
zero after reset; ``PLL_STATUS`` reads 0x3 once the PLL has locked and the core
runs on ``CLKOUT``. ``REFILL_CTRL`` and bits outside the named fields read as
zero. A write to a read-only register is answered OKAY and has no effect.

Refill
~~~~~~

``START`` copies ``REFILL_COUNT`` lines between the AXI address and the bank
line, one 32-byte beat per line, in INCR bursts with ID 0. Each burst is as
long as 16 beats, the next 512-byte boundary and the lines left allow. Bank
lines wrap within the bank. A response other than OKAY, or with an ID other
than 0, sets ``ERROR`` and records the first such response (its RRESP or BRESP,
which is OKAY for a wrong ID alone); a read beat with an error response or a
wrong ID is not written to the bank. ``DONE`` is set once every burst has
completed and every line read from AXI has been accepted by its bank. ``START``
while ``BUSY`` is ignored.

The refill moves one line per cycle on R (reads) or W (writes) while the
subordinate keeps ``axi_rvalid`` or ``axi_wready`` high, the bank accepts
each line in turn and the bursts have two or more beats. A new address is
sent on AR or AW only once the previous one has been accepted, and never in
the cycle of that handshake, so addresses follow each other at most every
second cycle. ``axi_rready`` and ``axi_bready`` never depend on
``axi_rvalid`` or ``axi_bvalid`` in the same cycle, and ``axi_rready`` may be
high in cycles that bring no beat.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as follows.
Where the table says the order is free, a testbench must accept either order,
and software must not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Requests of the four engines and the refill engine to one bank in the
       same cycle
     - The bank grants one request per cycle, round robin among the requesters
       that want it. A request is accepted only in the cycle of its grant. A
       request held valid is accepted within five cycles, since at most four
       other grants of that bank come first. Which requester goes first is
       free. Requests to different banks do not wait for each other.
   * - A read and a write of one bank line by different requesters
     - The read returns the line with every write to it that the bank accepted
       earlier, and none accepted later. The order of acceptance is free, so
       software lets a list read a line only after its writer has finished
       (``DONE`` of the writing list, or of the refill).
   * - Two writes to one bank line by different requesters
     - The write accepted last stays. Which one that is is free.
   * - Reads and writes of one engine
     - Accepted in the order issued, and a bank serves its accepted requests in
       order, so an engine always reads back what it wrote before.
   * - Register writes to an engine while its list runs
     - ``LIST_ADDR`` and ``LIST_LEN`` are taken and act at the next
       ``START``. Writes to read-only registers are ignored.
   * - ``START`` while the engine's list runs
     - Ignored; ``START_IGNORED`` is set and the running list goes on.
       Lists of different engines run independently.
   * - A write of 1 to a sticky bit of ``STATUS`` or ``IRQ_STATUS`` in the
       cycle in which the hardware sets that bit
     - The set wins and the bit reads 1. ``DONE`` is set at the edge that
       begins the ``csr_done`` cycle, so a write of 1 accepted in the cycle
       before ``csr_done`` loses, and one accepted in the ``csr_done`` cycle
       clears the bit.
   * - Writes to ``REFILL_ADDR_LO``, ``REFILL_ADDR_HI``, ``REFILL_BANK`` or
       ``REFILL_COUNT`` while the refill is busy
     - Taken; they act at the next ``START``, since the refill engine copies
       them at ``START``.
   * - A refill that writes bank lines which a running list loads
     - The order is free. Start the list after the refill's ``DONE``.
   * - A write to ``PLL_DIV`` or ``PLL_CTRL`` during engine, refill or AHB
       traffic
     - ``pll_control`` first moves the core clock to ``ref_clk`` while
       ``CLKOUT`` is still good, then changes ``DIV`` or ``RESET``, and moves
       the core back to ``CLKOUT`` after ``LOCK`` has stayed high for 64
       reference cycles. The core keeps its state, and every transfer goes on
       at 100 MHz meanwhile, with none lost or repeated. ``axi_aclk`` follows
       the core clock.
   * - A write to ``PLL_DIV`` or ``PLL_CTRL`` while a sequence is busy
       (``PLL_STATUS`` bit 2)
     - Taken. The core returns to ``CLKOUT`` only after ``LOCK`` has stayed
       high for 64 reference cycles after the last change.
   * - An AHB access to a core register while the core domain is in reset
     - Answered with a two-cycle ERROR, with no effect. PLL registers answer
       normally, unless the reference domain is in reset too.
   * - An AHB access in the first cycles after ``core_rst_n`` rises
     - Either answered with ERROR and no effect, while the fabric side still
       sees the core in reset, or completed normally. It never completes with
       stale data or a partial effect.
   * - An AHB transfer whose data phase meets a fabric reset
     - ``ahb_hreadyout`` stays low during the reset, and the transfer ends with
       a two-cycle ERROR after it. A read has no effect. A write that had
       already crossed to the core or reference domain before the reset may
       have taken effect, so software reads the register back after an ERROR.
       ``CTRL`` and ``REFILL_CTRL`` read as zero, so before a ``START``
       software clears the engine's ``DONE``, or the refill's done bit of
       ``IRQ_STATUS``, and after an ERROR reads ``BUSY`` and that bit. The
       ``START`` took effect if either is set. The port does not know whether
       a data phase was open when ``ahb_hready`` was low during the reset, and
       then ends the reset with an ERROR even when none was, which a manager
       with no transfer open ignores. When ``ahb_hready`` is high in the
       ERROR's first cycle, the bus is not waiting on the port, so the second
       cycle is left out and an address phase taken at that edge runs
       normally.
   * - An AHB access in the first cycle after ``fab_rst_n`` rises
     - Accepted; it may take wait states until the bridge's reset handshake
       has finished, then completes normally.
   * - A core reset during an engine list or a refill
     - The list or refill is abandoned. Bank writes accepted before the reset
       stay in the banks, so a ``RUN`` may have written part of its output.
       AXI VALID outputs are low while ``axi_aresetn`` is low.
   * - Ring traffic during any reset
     - Passes unchanged, two ``fab_clk`` cycles late.
