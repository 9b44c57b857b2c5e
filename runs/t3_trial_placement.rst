t3: trial netlist through global placement
==========================================

Run from a clean checkout of commit a636680 with ``make place`` (8 threads), as CI runs it. Synthesis took 222 s,
the floorplan with power grid and scan swap 130 s, and global placement with scan stitching 441 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, ``LANES`` = 4
     - 43,150 (10,176 um2, of which 4,916 um2 macros)
   * - flops, all swapped to SDFHx1
     - 5,575
   * - die, core
     - 216 x 108 um, 211.7 x 103.7 um
   * - utilization at the floorplan, after placement
     - 47%, 50.4%
   * - placed instances
     - 50,105
   * - placement overflow at the end, estimated routing overflow
     - 0.194, 1.55% of tiles
   * - scan chains
     - 16 chains of 347 or 348 flops, 0.3% apart
   * - worst setup slack, slow corner, ideal clocks
     - -52.7 ps (TNS -963 ps)

Worst path
----------

The worst path starts at a parameter register in the register file, in the middle of the north edge, and ends in
lane 0's compute stage at the west end (lines from ``3_global_place.rpt``)::

    Startpoint: u_regs.rtt_high[10]$_SDFFE_PP1P_
    Endpoint: gen_lane[0].u_lane.write_word[0]$_DFFE_PP_
                                   1244.61   data arrival time
                                   1191.89   data required time
                                    -52.72   slack (VIOLATED)

The RTT threshold compare is the first step of the RTT update, and the wire from the register file to the far lane
adds two buffers (about 80 ps) ahead of it. The slack is within this stage's goal of -62 ps, so the RTL stays as it
is for now. The next step is a local copy of the parameter registers in each lane, which takes the wire out of the
compute cycle. A parameter write then reaches the lanes one cycle later, which the interface note allows.

Checks
------

- ``signoff run --early`` on the placed database: sdc 44 of 44, constrained 33 of 33, exceptions 3 of 3 and the tap
  rule, in all four modes at both corners.
- ``make check-floorplan``: utilization, 2:1 outline, macro rows and orientation, pin sides and bus heights,
  routing layers, power mesh layers, 16 chains within 5%.
- ``make vt-share``: 3,871 SLVT cells of 45,907 standard cells, 8.4% (limit 32%). The script failed as intended
  when run with ``--limit 5``.

Not run: clock tree, routing, the global-route congestion map that R9 asks for, and every check that needs a routed
database. The layout picture ``trial_placement.png`` is made by ``make layout-image`` from this run's placed
database, without the layers above M4.
