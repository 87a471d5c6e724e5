Engine operation
================

An engine (``scu_engine``) runs a list of commands that it fetches from the
shared banks. ``LOAD`` commands copy bank lines into the engine's local SRAMs,
four 256x64 fiber chunk SRAMs and two 256x128 value SRAMs. A ``RUN`` command
then works on local data only. Four level scanners read two compressed operands,
A (scanners 0 and 1, outer and inner level) and B (scanners 2 and 3), and turn
them into coordinate streams. The co-iteration unit intersects or unions the
streams, the value lanes multiply or add the matched BF16 blocks and reduce them
in FP32, and the level writer packs the results back into the banks.

Port, register and command formats, with their bit positions, are given in
*Interfaces and registers*. This page gives the behaviour behind them, exactly
enough to predict every bank line and register value at the end of a list,
except ``MATCH_SPAN``, which section "Rate" bounds. The
fiber formats and stream primitives follow the Onyx slides, sections "Sparse
Tensor Abstraction" and "Primitives".

Fibers
------

A level of a compressed tensor is a segment array and a coordinate array of
16-bit entries, held in one chunk SRAM with four entries to each 64-bit word.
A chunk SRAM holds 1024 entries, and entry addresses (``seg_base`` + *p*,
``crd_base`` + *q*) wrap at 1024. Fiber *p* holds the coordinates at positions
*q* = ``seg[p]`` up to, not including, ``seg[p + 1]``. The segment array must
not decrease and the coordinates of a fiber must increase strictly; the engine
does not check either, and the results of data that breaks these rules are not
specified.

Each scanner has two readers, one for segments and one for coordinates, which
share the scanner's single-port SRAM. Each reader keeps the last 64-bit word it
read, with its word address, and reads the SRAM only when it needs an entry of
another word. The held words are cleared at the start of every ``RUN``, so a
``LOAD`` between two runs is always seen. A reader asks for entries in this
order:

* segment reader: ``seg[p]`` and then ``seg[p + 1]`` for each fiber *p* that
  the scanner is given, in the order given;
* coordinate reader: the coordinates of each such fiber in increasing
  position, and nothing for an empty fiber.

A reader that moves through consecutive entries therefore reads each word once,
so a run of short fibers packed into the same words costs one read per word. A
root fiber that is scanned again for every outer result (see the repeat modes
below) is read again only where it spans more than one word. The reference
model counts the reads of every reader.

Streams
-------

A scanner turns fibers into a stream of tokens, as in the Onyx slides, section
"Stream and Storage Format".

============  ==========================================  ======================================
Token         Fields                                      Meaning
============  ==========================================  ======================================
coordinate    ``crd`` (16 bits) and ``ref`` (10 bits)     a coordinate and its position *q*
stop          ``level`` (1 bit)                           end of a fiber; level 1 also ends the
                                                          fiber of the level above
done                                                      end of the stream
============  ==========================================  ======================================

The outer scanner sends its root fiber as coordinates, one stop of level 0 and
done. The inner scanner is given one reference (a fiber number) for each outer
result and sends that fiber followed by a stop of level 0, except after the last
fiber, whose stop has level 1. Then it sends done.

In hardware the tokens travel in beats, at most one beat per cycle on each
stream. A stop rides on the beat of the coordinate before it, and done rides on
the beat of the last stop. A stop stands alone on a beat only after an empty
fiber. A stop therefore costs no cycle in steady state.

Co-iteration
------------

The ``union`` bit chooses an intersect or a union, the same at both levels. The
``repeat`` field chooses what is co-iterated:

======  ==========================================  ==========================================
Repeat  Outer results                               Inner fibers of an outer result
======  ==========================================  ==========================================
0       root fibers of scanners 0 and 2,            fiber *pa* of scanner 1 with fiber *pb* of
        intersected or unioned                      scanner 3; an absent position gives an
                                                    empty fiber
1       root fiber of scanner 0                     fiber *pa* of scanner 1 with the root
                                                    fiber of scanner 3
2       root fiber of scanner 2                     root fiber of scanner 1 with fiber *pb* of
                                                    scanner 3
======  ==========================================  ==========================================

The scanner whose root fiber is repeated is given reference 0 once for each
outer result, and it reads that fiber again each time (mostly from its held
words). In repeat modes 1 and 2 the scanner at the other outer level is not
read.

Two fibers are co-iterated by comparing their head coordinates in steps. A step
is one cycle in which the co-iteration unit pops the head beat of A, of B or of
both:

* while both fibers have coordinates left, the smaller head is popped, or both
  when they are equal;
* once one fiber is exhausted, each remaining coordinate of the other is
  popped in a step of its own, in an intersect as well;
* the lone stop of an empty fiber is popped together with the last beat of the
  other fiber, or in one step of its own when both fibers are empty.

A pair of inner fibers therefore takes as many steps as the union of their
coordinates has members, and one step when both are empty. Each step that pops
an equal pair in an intersect, and each step of a union, passes one matched
coordinate to the lanes with the positions *qa* and *qb* (one of them absent
in a union). ``MATCHES`` counts these matched coordinates. Steps at the outer
level are not counted anywhere.

An outer result is emitted with the result of its inner fibers. With
``drop_empty`` set, an outer result whose inner fibers gave no matched
coordinate is dropped: it gets no outer coordinate, no result and no inner
segment entry.

Value lanes
-----------

Lane *l* of a matched coordinate takes the BF16 value in lane *l* of block *qa*
of value SRAM A and of block *qb* of value SRAM B, where the block number is the
low 8 bits of the position. Lanes at and above ``LANES`` (6 in this design) are
not stored, and their result bits are zero. Each matched coordinate gives, in
every lane, a value *x* in FP32:

* intersect: *x* = *a* × *b*;
* union: *x* = *a* + *b*, with both converted exactly to FP32 and added as
  below. An absent operand is +0.0.

A BF16 input that is subnormal (exponent 0, fraction not 0) is read as a zero
of the same sign, and so is a subnormal FP32 input of an addition. The canonical
NaN is 0x7FC00000. A NaN result never carries the sign or payload of an input.

Products are exact, since the two 8-bit significands give at most 16 bits.

================================  ================================  ====================================
*a*                               *b*                               *a* × *b*
================================  ================================  ====================================
NaN                               anything                          canonical NaN
infinity                          zero                              canonical NaN
infinity                          non-zero, finite or infinite      infinity, sign of *a* XOR sign of *b*
zero                              finite                            zero, sign of *a* XOR sign of *b*
non-zero finite                   non-zero finite                   exact product; a biased exponent
                                                                    above 254 gives a signed infinity
                                                                    and a magnitude below 2\ :sup:`-126`
                                                                    a zero with the product's sign
================================  ================================  ====================================

Every addition in a lane is an IEEE 754 binary32 addition with round to nearest,
ties to even, except for these cases:

==========================================  ==========================================
Operands                                    Sum
==========================================  ==========================================
either is a NaN, or +infinity and           canonical NaN
-infinity
one infinity and anything else              that infinity
two zeros                                   -0 if both are -0, otherwise +0
a zero and a non-zero value                 the non-zero value
two non-zero values whose exact sum is 0    +0
exact sum below 2\ :sup:`-126` in           zero with the sign of the exact sum (flush)
magnitude
rounded sum above the largest finite        infinity with the sign of the sum
value
==========================================  ==========================================

Note that a flushed sum is always exact before the flush, because two normal
FP32 values differ by a multiple of 2\ :sup:`-149`. Rounding therefore decides
only between normal results.

Reduce
~~~~~~

With ``write_each`` clear, each emitted outer result gives one result per lane.
The lane keeps ``P`` = 4 partial sums *s*\ :sub:`0` to *s*\ :sub:`3`, one for
each stage of its adder, which start at +0.0 for every outer result. The *k*-th
matched coordinate of the result (counting from 0) does

   *s*\ :sub:`k mod 4` = *s*\ :sub:`k mod 4` + *x*\ :sub:`k`

and the result is (*s*\ :sub:`0` + *s*\ :sub:`1`) + (*s*\ :sub:`2` +
*s*\ :sub:`3`), with every addition as above. An outer result with no matched
coordinate that is not dropped gives +0.0 (0x00000000). Note that a single
matched coordinate of -0 also gives +0, because +0 + -0 = +0.

Write each
~~~~~~~~~~

With ``write_each`` set, every matched coordinate is a result of its own, equal
to *x* exactly, with no addition. A product of -0 stays -0 here.

Results
-------

A result line holds lane *l* as FP32 at bits [32\ *l* + 31 : 32\ *l*]. Result
*n* of a ``RUN`` goes to bank line ``out_val`` + *n*, and each output array is
written from its own first line, 16 entries to a line, with line numbers
wrapping within the bank (*Interfaces and registers*, section "Outputs").

====================  ===============================  ===============================
Array                 Reduce                           Write each
====================  ===============================  ===============================
``out_seg0``          [0, *n*]                         [0, *n*]
``out_crd0``          the *n* emitted outer            as for reduce
                      coordinates
``out_seg1``          not written                      [0, *c*\ :sub:`0`, *c*\ :sub:`0`
                                                       + *c*\ :sub:`1`, ...], *n* + 1
                                                       entries
``out_crd1``          not written                      the matched inner coordinates of
                                                       all emitted outer results, in order
results               *n* lines, one per emitted       one line per matched coordinate
                      outer result
====================  ===============================  ===============================

Here *n* is the number of emitted outer results and *c*\ :sub:`i` the number of
matched coordinates of result *i*. The segment arrays always have entries, so
they always write at least one line (a run with no outer result writes a zero
line at ``out_seg0``). An array with no entries writes no line.

The banks have no write mask, so every writer writes whole 256-bit lines. The
entries after the last one in the last line of an array are written as zero. A
line that no array of the run covers is never written. The arrays and results
of one ``RUN`` must not overlap each other, because the content of a line that
two of them cover is not specified.
``OUT_COUNT`` gives the result lines in bits 15:0 and *n* in bits 31:16.

Command lists
-------------

``START`` runs ``LIST_LEN`` commands from ``LIST_ADDR`` on, one after another
(*Interfaces and registers*, section "Command lists"). A command starts only
when every bank request of the previous one has been accepted and its last
local SRAM write is done. A bank serves its accepted requests in order, so a
``LOAD`` sees every line that an earlier ``RUN`` of the list wrote.

==========  ==========================================================================
Op          Action
==========  ==========================================================================
``NOP``     nothing; counts as completed
``LOAD``    copies ``count`` lines from bank line ``source`` on into the local SRAM
            ``target`` from local line ``dest`` on. Source lines wrap within their
            bank and local lines wrap at 64 (chunk) or 128 (value). A count of 0
            copies nothing. A count above 256 copies that many lines, wrapping as
            usual, so only the last lines written to each local line remain
``RUN``     co-iterates and writes results as above
other       error
==========  ==========================================================================

An unknown ``op``, a ``LOAD`` target of 6 or 7 and a ``RUN`` with ``repeat`` = 3
are errors. The erring command has no effect, the list ends, and ``STATUS``
shows ``DONE`` and ``ERROR`` with the count of commands completed before it.
After a list, ``MATCHES``, ``MATCH_SPAN`` and ``OUT_COUNT`` hold the values of
the last ``RUN`` that completed. All engine registers are zero after reset, so
a list without a ``RUN`` leaves these at zero in a fresh engine.

Local SRAM contents after reset are unknown. A list must load every word that
its runs read.

Rate
----

While a command's data is resident, an engine makes one co-iteration step per
cycle within an inner fiber of a reduce ``RUN``. With every coordinate matching,
that is one matched coordinate and one multiply-accumulate per lane in every
cycle.

``MATCH_SPAN`` counts the cycles from the first matched coordinate of a ``RUN``
to its last, both included, taken where the co-iteration unit issues them, so
that a buffer further down cannot hide a lost step. An ideal engine, which makes
exactly one step per cycle and loses no cycle at a fiber boundary, has a span
equal to the number of inner steps from the first match to the last, both
included. This is ``IDEAL_SPAN`` in the test cases.

With every coordinate matching, a fiber boundary costs no cycle, and
``MATCH_SPAN`` equals ``IDEAL_SPAN``, when every inner fiber of a reduce ``RUN``
has 5 or more coordinates, or 8 or more with ``repeat`` = 1 or 2. The repeated
root fiber is read again for every outer result, and where its two segment
entries lie in different 64-bit words, these reads compete with its coordinate
reads for the SRAM port. Shorter fibers can lose cycles at their boundaries,
depending on where their entries lie in the words. These lengths were found by
simulating the RTL over every segment and coordinate alignment of both inner
scanners. In any other ``RUN``, ``MATCH_SPAN`` is at least ``IDEAL_SPAN`` and
is not further specified.

The requirement is 990 permille (1000 × ``MATCHES`` / ``MATCH_SPAN``) inside
one resident reduce ``RUN`` whose inner fibers have 16 or more matched
coordinates each and in which every coordinate matches. A case then allows

   ``SPAN_SLACK`` = floor(1000 × ``MATCHES`` / 990) − ``IDEAL_SPAN``

extra cycles. For 768 matches the slack is 7 cycles over 31 fiber boundaries, so
only a pipeline with no loss in steady state meets it.

The bounds below apply when the data is not resident. Each follows from a
single-port SRAM, the bank port or the AXI bus, and no design of the engine can
beat it.

Loads
~~~~~

A value SRAM is single-ported and holds 256 blocks, one block in each 128-bit
word. A ``LOAD`` of *L* lines writes 2\ *L* blocks, one per cycle, and no
matching happens meanwhile because commands do not overlap. Consider 1,000
matches that need 744 blocks of each operand beyond the 256 resident ones. If
both value SRAMs could be refilled at once, that would take at least 1,000 +
744 = 1,744 cycles (573 permille). Since each ``LOAD`` fills one SRAM, it takes
at least 1,000 + 2 × 744 = 2,488 cycles (402 permille). Two runs of 256 matches
with a full reload of both SRAMs between them need at least 512 + 2 × 256 =
1,024 cycles (500 permille). A chunk SRAM takes four cycles per line for the
same reason, since its word is 64 bits wide.

Drain and write each
~~~~~~~~~~~~~~~~~~~~

Results go through the 64-line output SRAM, which is single-ported, on their
way to the bank. Each result costs one write into it and one drain read out of
it. A write-each ``RUN`` gives one result per matched coordinate. The first 64
results fill the SRAM at one per cycle, and from then on each result needs a
write and a drain read, two cycles. *N* results therefore need at least 64 +
2(*N* − 64) cycles, so 256 matches take at least 448 cycles (571 permille) and
the rate tends to 500 permille for long runs. A reduce ``RUN`` with fibers of 16
or more matches gives at most one result every 16 cycles, which needs two of
those 16 cycles, so the output SRAM does not limit it.

Bank port and AXI
~~~~~~~~~~~~~~~~~

An engine issues at most one bank request per cycle, and each bank grants one
request per cycle, round robin among the four engines and the refill engine.
Four engines loading from one bank share its single line per cycle.

The AXI bus moves one 256-bit line per cycle for the whole subsystem. A matched
coordinate uses one block of A and one of B, 256 bits, which is one line. Four
engines at full rate therefore consume four lines of values per cycle, and with
every value fetched fresh from NoC memory the subsystem makes at most one match
per cycle, 250 permille per engine. The banks hold 4 × 256 = 1,024 lines, half
of the 2,048 lines that a full local load of all four engines needs (each engine
4 × 64 chunk lines and 2 × 128 value lines). Refilling all four banks takes at
least 1,024 cycles. The workload therefore runs its refills and loads untimed
and measures the rate inside the resident ``RUN``.

Reference model and test cases
------------------------------

The Python package in ``model/`` follows this page bit for bit, with the
arithmetic done on integers. Run its self-test and write the test cases from the
repository root:

.. code-block:: sh

   python3 model/selftest.py
   python3 model/gen_cases.py

The self-test checks the arithmetic on worked vectors, against numpy on random
operands, and on small command lists, and it prints a closing line ``N passed,
N failed``. The generator writes ``tests/cases/engine/`` and
``tests/cases/top/`` from fixed seeds, so its output does not change from run to
run. It writes the cases for the engine's ``LANES`` of 6, and ``--lanes N``
writes them for another count. ``make model`` and ``make cases`` run the same
two commands, and ``make check-cases`` regenerates the cases under ``build/``
and compares them with ``tests/cases``.

Engine cases
~~~~~~~~~~~~

Each folder ``tests/cases/engine/NAME/`` holds one list for a fresh engine, and
``tests/cases/engine/index.txt`` lists the folder names. Every file starts with
a comment line.

=================  ==========================================================
File               Content
=================  ==========================================================
``bank_in.hex``    the four banks before the list, 1024 lines of 64 hex
                   digits, most significant digit first, line 256 × bank +
                   line; it holds the list, the lines it loads and data that
                   must survive
``bank_out.hex``   the expected image after the list ends
``regs.hex``       seven words of 8 hex digits: ``LIST_ADDR``, ``LIST_LEN``,
                   the expected ``STATUS``, ``MATCHES`` and ``OUT_COUNT``,
                   then ``IDEAL_SPAN`` and ``SPAN_SLACK``
``reads.hex``      the expected SRAM reads of the segment and coordinate
                   readers of scanners 0 to 3 over all runs of the list,
                   eight words, for a testbench that checks held-word reuse
=================  ==========================================================

A case with ``IDEAL_SPAN`` = 0 does not judge the rate. Otherwise the testbench
checks ``IDEAL_SPAN`` ≤ ``MATCH_SPAN`` ≤ ``IDEAL_SPAN`` + ``SPAN_SLACK``. A span
below the ideal would mean that the count is taken after a buffer, not where the
co-iteration unit makes its steps.

==================  ============================================================
Case                What it exercises
==================  ============================================================
intersect_reduce    intersect at both levels, reduce, empty intersections kept
union_reduce        union at both levels, absent sides, reduce
repeat_b_over_a     ``repeat`` = 1, B's root fiber rescanned for every A fiber
repeat_a_over_b     ``repeat`` = 2 with union and write each
drop_empty          empty inner fibers and empty intersections, dropped
keep_empty          the same data, kept with zero results
write_each          output arrays of lengths not a multiple of 16 between lines
                    that must stay unchanged
held_word           many fibers of one to three coordinates sharing words
interleaved         two fibers whose coordinates interleave so that every other
                    step matches, rate judged with no slack
fp_special          NaN, infinities, subnormals, overflow, flush, -0 and ties,
                    every special pair in every lane in both orders, and
                    cancellation to every depth in each adder
bad_opcode          an unknown ``op`` ends the list with ``ERROR``
bad_target          a ``LOAD`` target of 6 ends the list with ``ERROR``
bad_repeat          ``repeat`` = 3 ends the list with ``ERROR``
empty_list          ``LIST_LEN`` = 0
list_of_four        eleven commands, among them a ``LOAD`` of a zero count, a
                    chunk ``LOAD`` that replaces the words the readers held in
                    the previous ``RUN``, and a ``LOAD`` of lines that this
                    ``RUN`` wrote
load_wrap           source lines wrapping in their bank, local lines wrapping,
                    the list and the results wrapping in their banks
workload            loads, then one resident reduce ``RUN`` with 24 matches
                    in each of 32 inner fibers, every coordinate matching
wide_coordinates    union with write each on full 16-bit coordinates, each bit
                    seen as 0 and 1 in every entry slot of every scanner
empty_sides         fibers with one side empty between fully matching ones,
                    rate judged with no slack
empty_roots         ``RUN`` commands with an empty A or B root fiber, each
                    followed by one with full roots
fp_pair_sums        infinities and NaN reaching each partial sum and the
                    combining adders in every lane
unaligned_root_b    ``repeat`` = 1 over 32 outer coordinates, B's root of 18
                    entries starting at an entry of 3 modulo 4, every
                    coordinate matching, rate judged
unaligned_root_a    the same with ``repeat`` = 2 and union
==================  ============================================================

Top cases
~~~~~~~~~

Each folder ``tests/cases/top/NAME/`` holds ``mem_in.hex``, the AXI memory in
256-bit lines (line *k* at byte address 32\ *k*), whose lines 0 to 1023 are the
bank image that the testbench copies into bank lines 0 to 1023 by refill;
``bank_out.hex``, the expected banks after all four lists end; and
``regs.hex``, the seven words above for engines 0 to 3 in order. No engine reads
a line that another writes and no two engines write one line, so the result
does not depend on the order in which the banks grant the engines.

``workload`` gives each engine its own list of LOADs and one resident reduce
``RUN`` with 16 or more matches in each inner fiber, every coordinate matching.
``mixed`` runs a different mode on each engine, union and write each among
them.
