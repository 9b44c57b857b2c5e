t9: make signoff from a clean checkout
======================================

Commit 1c2954d, cloned into a new folder with an empty ``build/``, then ``make signoff`` and ``make handoff`` with no
settings on the command line. The commit pins the thread counts in the Makefile (8 for the flow, 6 for the timing
ECO), which are the counts of run t8. Before it, ``make signoff`` ran the ECO at 8 threads unless told otherwise, and
run t8's ECO layout was made at 6, so a clean rebuild was not bound to give the signed-off layout.

The whole target took 2 h 0 min on 15 cores, and passed:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 88 s
     - 43,244 cells after synthesis in sign-off's count, as in run t8
   * - floorplan, placement
     - 52 s, 190 s
     -
   * - clock tree
     - 803 s
     -
   * - global and detailed route
     - 2,512 s
     - -4.5 ps setup and +9.8 ps hold after the global-route repairs; router violations 15,439, 2,145, 1,371, 39, 0
   * - timing ECO, fill, final and GDS
     - 2,177 s
     - first pass +5.3 ps setup and +5.1 ps hold in its timer, 24 nets routed; shift pass from +2.0 to +6.5 ps
       hold with 2 buffers
   * - ``signoff run signoff/psch.toml``
     - 16 min
     - SIGNOFF PASS, 28 passed
   * - shift workload, project scripts
     - 11 min
     - power and IR pass; scan flush, four-state, SLVT share, floorplan and group skew pass

The report lines::

    PASS  slack        69 of 69 items passed, 140 s
    PASS  drc          3 of 3 items passed, 432 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS psch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SCANSIM PASS
    SLVT share 9.0% of 51126 cells (limit 32%)
    spread of group means 18.5 ps, limit 30.0 ps

The record check compared the run's figures with run t8's row in ``runs/signoff.csv`` and found them equal. Setup
read +6.7 ps at SS, hold +6.0 ps at FF and +6.5 ps in ``shift``, and area, wire length, vias and power repeated run
t8's to the last digit. The final netlist and DEF are byte for byte those of run t8, and KLayout's layout compare
finds the two GDS files equal (their bytes differ only in the time stamp). ``make handoff`` wrote the same LEF,
netlist and Liberty files.

The lock check reads N/A here, because the clone stands where the specification's locked limits are not found. The
checkout's ``signoff/psch.limits.toml`` is the same file as in the project's own checkout, where the check passes.

Scan flush with eight patterns
------------------------------

In ``make signoff`` the scan flush ran one pattern (seed 1) and compared 5,366 of the 5,558 captured values, as in
run t8. The 192 left depend on SRAM outputs under that pattern, and other patterns leave other flops unknown.
``make scan-sim`` now runs seeds 1 to 8. On this run's final database all eight passed in 8 min 19 s, comparing
5,114 to 5,547 values each, and no flop went uncompared under all eight::

    scansim: capture predicted 5547 of 5558 flops: 545 from ports, 714 from flops, 0 from ties, 4164 from logic, ...
    scansim: 11 not predicted: 11 on macro outputs, 11 unknown strobes in that unload
    SCANSIM PASS
    scansim: 0 flops compared under none of the 8 seeds

Twelve NAND2 gates of the final netlist, drawn at random and changed to AND2 one at a time, were run against the
seeds until one failed: six failed under seed 1, one under seed 3, one under seed 7, and four passed all eight
(``doc/verification.rst``, Scan shift simulation). A missing database fails every seed and the target
(``SCANSIM FAIL: a seed failed``).

Not checked: DRC ran on the deck's usual draw of 49 of the 242 windows. The further draws of run t8 were not
repeated, since the GDS is the same.
