Cells by unit and the lane count
================================

The requirements plan four lanes and accept two to four after trial synthesis. ``scripts/unit_cells.sh`` maps the
RTL of commit 6db8dc5 with ``LANES`` = 4 to the LVT cells at SS with the hierarchy kept, before the flow's buffering
and timing repair.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - wheel with gap conversion, flow store and grant queue
     - 14,940
   * - four lanes
     - 14,479
   * - intake
     - 5,813
   * - crossing stages
     - 2,176
   * - register file
     - 1,996
   * - rate bank wrappers with collars, four
     - 1,080
   * - flow bank wrappers, four
     - 628
   * - register port front end
     - 376
   * - bucket bank wrappers, two
     - 314
   * - BIST controller
     - 237
   * - initialisation, shift clocks, clock muxes, reset synchronizers
     - 101
   * - total
     - 42,143

The flow's synthesis of the same RTL gave 43,150 cells, and global placement (run t3) 50,105 instances with taps,
buffers and the ten macros. A lane is about 3,600 cells, so two lanes would place about 43,000 instances and three
about 46,500. Four lanes come nearest 50,000, and ``LANES`` stays at 4.
