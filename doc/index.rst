Angara-SCU
==========

Angara-SCU is the sparse tensor coordinate subsystem of the tensor-algebra
accelerator: four engine partitions around shared chunk banks, a refill
engine on AXI4, an AHB-Lite register port and its own PLL, in ASAP7 at
1.175 GHz.

.. toctree::
   :maxdepth: 2
   :hidden:

   specification
   interface
   engine
   design_review
   integration

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - Specification
     - structure, clocks, resets, PLL, memories, floorplan, clock tree,
       power, scan, budgets and risks
   * - Interfaces and registers
     - ports, registers, command and data formats, concurrent requests
   * - Engine operation
     - fibers, streams, co-iteration, lane arithmetic and the rate
   * - Design review
     - each finding of the review, its fix and the test or run that covers it
   * - Integration notes
     - hand-over, placement of the block, and the PLL's placement, supply
       and interface timing
