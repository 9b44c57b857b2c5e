t15: release 1.1 from a clean checkout
======================================

Commit e7a0785, cloned into a new folder with an empty ``build/``, then ``make signoff``, ``make handoff`` and
``make handoff-check`` with no settings on the command line, at the pinned 8 threads for the flow and 6 for the
timing ECO. The flow took 1 h 56 min, with other runs sharing the cores during
placement and the clock tree. ``make handoff`` and ``make handoff-check`` ran beside the shift workload and the
project's scripts, once the sign-off command had passed.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 110 s
     - 43,244 cells after synthesis in sign-off's count
   * - floorplan, placement
     - 88 s, 498 s
     - placed database equal to runs t12 and t13 to the byte
   * - clock tree
     - 1,085 s
     - scan order by leaf; 668 port buffers as delay cells; 807 hold buffers (HB4xp67); database equal to run
       t13's
   * - global and detailed route
     - 2,278 s
     - +5.6 ps setup and +10.0 ps hold after the global-route repairs, 47 hold buffers; router violations 15,203,
       2,168, 1,553, 43, 2, 2, 0, as in run t13
   * - timing ECO, fill, final and GDS
     - 2,889 s
     - first pass 80 hold buffers from +6.7 to +12.0 ps; shift pass 1 buffer; third pass none from +12.0 ps
   * - ``signoff run signoff/psch.toml``
     - 10 min
     - SIGNOFF PASS, 28 passed
   * - shift workload, project scripts
     - 17 min
     - power and IR pass; scan flush, four-state, SLVT share, floorplan, group skew and SRAM power pass; hold
       buffers and hold causes as in run t13
   * - ``make handoff``, ``make handoff-check``
     - 163 s, 55 s
     - views written, read back within 5 ps, LEF as planned

The report lines::

    PASS  slack        69 of 69 items passed, 98 s
    PASS  drc          3 of 3 items passed, 362 s
    PASS  clocks       38 of 38 items passed, 609 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS psch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  power        5 of 5 items passed, 129 s
    PASS  ir           2 of 2 items passed, 231 s
    SCANSIM PASS
    scansim: 0 flops compared under none of the 8 seeds
    FOURSTATE PASS
    SLVT share 9.0% of 48019 cells (limit 32%)
    spread of group means 17.3 ps, limit 30.0 ps
    MACROPOWER PASS
    class       buffers  chains  area_um2  needed  needed_10ps    (make hold-buffers, first six columns)
    payload     664      664     67.79     134     430
    port        83       82      8.47      13      42
    shift       89       89      9.09      2       10
    functional  99       96      10.11     26      83
    all         935      931     95.46     175     565
    HANDOFFREADBACK PASS
    CHECKLEF PASS

The run repeated run t13 exactly. Its placed and clock-tree databases are run t13's to the byte, its final netlist
and DEF too, and every sign-off figure is the same except the RTL simulation time. The hand-off read-back and LEF
reports equal run t13's. The record check compared the figures with the row that run t13 renewed for area and power
in ``runs/signoff.csv``, within its 2%. The lock check reads N/A in the clone, since no locked limits lie beside it.

Run t14 had run the same flow from an empty build folder at commit ec321f3, whose flow inputs are release 1.1's
(e7a0785 added the record and documents). Its final netlist and DEF were run t13's to the byte. It was stopped in
its sign-off run, whose record check could only fail against release 1.0's figures, to give run t15 the cores.

Release sign-off
----------------

``signoff run signoff/psch.toml -D variant=eco --release`` ran from the project's own checkout, where the locked
limits are found, on run t13's build folder, whose final database run t15 repeats byte for byte:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        69 of 69 items passed, 681 s
    PASS  drc          3 of 3 items passed, 1182 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check found none of the five locked files (the limits, and the testbench with its SRAM models) missing or
changed, no pending row off the locked list, and the locked limits included. Afterwards
``signoff run signoff/psch.toml -D variant=eco --only slack,routing --record`` renewed the slack and wire-length
figures of ``runs/signoff.csv``, whose area and power run t13 had renewed: the file holds release 1.1's figures.

Release 1.0 against release 1.1
-------------------------------

``scripts/release_compare.py`` on run t12's and run t15's build folders (sign-off reports, shift workload, hold-buffer
table). The hold-buffer area counts hold buffers alone; the 668 port buffers that became delay cells (657
HB4xp67, 8 HB3xp67, 2 HB2xp67, 1 HB1xp67) replaced BUFx2 port buffers one for one and are in the cell area.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run t12)
     - release 1.1 (run t15)
     - change
   * - hold buffers, payload
     - 3,060
     - 664
     - -78.3%
   * - hold buffers, port
     - 478
     - 83
     - -82.6%
   * - hold buffers, sram
     - 1
     - 0
     - -100.0%
   * - hold buffers, shift
     - 762
     - 89
     - -88.3%
   * - hold buffers, functional
     - 315
     - 99
     - -68.6%
   * - hold buffers, all
     - 4,616
     - 935
     - -79.7%
   * - hold-buffer area (um2)
     - 336.5
     - 95.5
     - -71.6%
   * - placed instances
     - 51,700
     - 48,033
     - -7.1%
   * - cell area (um2)
     - 6,635.0
     - 6,416.2
     - -3.3%
   * - utilization (%)
     - 53.2
     - 52.2
     - -1.9%
   * - functional power (mW)
     - 34.44
     - 33.55
     - -2.6%
   * -   leakage (mW)
     - 1.398
     - 1.391
     - -0.5%
   * - shift power (mW)
     - 6.47
     - 6.46
     - -0.2%
   * - setup at SS, func (ps)
     - +6.8
     - +19.0
     - +12.2 ps
   * - setup at SS, capture (ps)
     - +6.8
     - +19.0
     - +12.2 ps
   * - setup at SS, bist (ps)
     - +6.8
     - +19.0
     - +12.2 ps
   * - hold at FF, func (ps)
     - +10.4
     - +11.2
     - +0.8 ps
   * - hold at FF, shift (ps)
     - +11.3
     - +12.1
     - +0.7 ps
   * - wire length (um)
     - 461,769
     - 461,409
     - -0.1%
   * - IR drop, functional (%)
     - 1.97
     - 1.69
     - -14.0%
   * - IR drop, shift (%)
     - 0.23
     - 0.23
     - -0.7%
   * - clock slew at TT (ps)
     - 28.8
     - 24.3
     - -4.5 ps

Setup reads +19.0 ps against +6.8 ps. Global route started from -7.1 ps of hold rather than -41.7 ps, so its hold
repair added 47 buffers instead of 2,201, and its setup repair ended at +5.6 ps instead of -4.5 ps. The worst setup
path is now another one, from lane 3's computed word to the wheel's gap calculation (release 1.0's ran from the
register file's ``rtt_high`` to lane 2's write word). The gain was not taken apart further. The die is
unchanged; the utilization counts the cells over the core.

Hand-off views read back
------------------------

``make handoff-check`` timed the sampled ports of every interface from the Liberty models and from the netlist with
its SPEF, at SS and FF under ``psch_func.sdc``. The input checks agree to 0.01 ps, and clock-to-output differs by
2.77 ps at most (``mbist_done`` max at SS; 2.22 ps at FF), within the 5 ps limit. The early views lower each
clock-to-output by 14.6 to 29.9 ps at SS and 7.0 to 15.9 ps at FF. The LEF check passed as in run t12, with the
pins, obstructions and straps unchanged. ``scan_chains.txt`` in the hand-off carries the new chain order.

Not run or not checked: DRC beyond the deck's 49 windows, as in every run; the views against a real top; the
random DRC window draws of run t8 on release 1.1's GDS.
