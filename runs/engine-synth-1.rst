engine-synth-1: first synthesis of the engine at full size
============================================================

The engine RTL of commit 2fa5703 was synthesized with all seven SRAMs and
``LANES`` = 8, the RTL's value then, against the slow corner with registers
kept one for one (``make synth-engine``). It gave 83,488 cells, 15,068 of them
registers, and 10,932 um2 of standard cells. Synthesis estimated the clock
missed by 65 ps, with wires, clock tree and port buffers estimated from the
layout (its log line is among the excerpts in the tool notes).

Cells by unit (``flow/scripts/count_cells.py`` on the flat netlist):

============================  ==============  ==========
Unit                          Cells           Registers
============================  ==============  ==========
u_chunk_loader                7,660           2,252
gen_lane[0] to [7], each      7,285           1,026
u_level_writer                5,197           1,650
u_level_scanner_0 to 3, each  2,012 to 2,162  557 to 571
(top)                         1,931           0
u_engine_csr                  920             220
u_value_fetch                 641             336
u_coiterator                  465             145
total                         83,488          15,068
============================  ==============  ==========

The eight value lanes hold 70% of the cells. The same RTL was synthesized at
other lane counts to find the one nearest the planned 68,000 cells:

=======  ======  =========
LANES    Cells   Registers
=======  ======  =========
8        83,488     15,068
6        67,660     12,896
5        60,766     11,822
4        53,448     10,748
=======  ======  =========

All counts lie under the 110,000 cells that sign-off fits in one level.
``LANES`` = 6 comes nearest 68,000 and was proposed; the RTL has had
``LANES`` = 6 since commit a772156. The value and output SRAMs keep their
8-lane macros at 6 lanes, with the upper bits unused, so the floorplan keeps
all seven macros.

The lane-count trials ran on the RTL of 2fa5703; later RTL changes moved the
count at 6 lanes to 70,513 (``engine-synth-2``).
