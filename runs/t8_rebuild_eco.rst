t8: run t7 rebuilt from an empty build folder, and the timing ECO
===================================================================

Commit 0819cc4, whose flow equals run t7's up to GDS, rebuilt with ``make final NUM_CORES=8`` from an empty build
folder on a fresh machine. Every stage gave run t7's result again, and its sign-off passed. The timing ECO then ran
on its routed database in three attempts. The last one, ``make eco NUM_CORES=6`` on commit ef2582f, is the layout
that sign-off judges from now on (``FINAL_VARIANT = eco``).

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run t7
     - run t8
   * - synthesis
     - 254 s, 43,254 cells
     - 129 s, 43,254 cells
   * - floorplan
     - 147 s
     - 65 s
   * - placement
     - 605 s
     - 253 s
   * - clock tree
     - 46 min, 1,852 hold buffers
     - 18 min, 1,852 hold buffers
   * - global and detailed route
     - 108 min
     - 50 min
   * - detailed route violations after each pass
     - 15,439, 2,145, 1,371, 39, 0
     - 15,439, 2,145, 1,371, 39, 0
   * - final report, setup at SS
     - +2.80 ps
     - +2.80 ps

The global-route log repeats run t7's lines to the digit (-21.5 ps at the start, -4.5 ps after the repairs, hold
+9.8 ps). The machine is about twice as fast, so only the times differ. ``signoff run signoff/psch.toml -D
variant=base -j 8`` passed 29 checks in 16 min. Among them, the record check compared the run's figures with run
t7's in ``runs/signoff.csv``, and setup, hold, area, wire length and power were equal to the last digit.

ECO, first attempt: the router met broken nets
----------------------------------------------

On commit 0819cc4 the ECO repaired to +5.3 ps setup and +5.1 ps hold in its own timer (14 new or resized cells, 24
nets to route), and the detailed router then stopped before its first pass::

    Error: txr_data[8] 2 pin not visited #guides = 8
    Error: checkConnectivity break, net txr_data[8]
    Segmentation fault

It listed 5,195 nets with broken connectivity, nearly all of them untouched by the repair. The ECO extracted the
routed wires with ``extract_parasitics`` in the same session, and the extractor reorders every routed net's wires
(``odb::orderWires``) in a way that does not keep their geometry, a known OpenROAD fault (issue "extract_parasitics
corrupts the routing it measures"). The flow's final report extracts only after writing ``6_final.odb``, so the
signed-off layouts were not affected. The extraction now runs in a session of its own (``flow/eco_extract.tcl``),
whose database is thrown away, and the ECO reads its SPEF.

ECO, second attempt: setup mended, shift hold not
-------------------------------------------------

Commit 2efa81e. The ECO's timer read +2.8 ps setup and +4.7 ps hold at the start. ``repair_design`` buffered 8 nets
over the slew limit (10 buffers), the setup repair mended its one endpoint, the hold repair added one buffer, and
three ``BUFx12f`` repeaters went on the 158 um ``test_clk`` trunk. The router took the 24 nets from 183 violations to
0 in 14 min, and the flow's final report read +5.54 ps.

``signoff run -D variant=eco`` passed all 29 checks, with setup at SS up from +4.0 to +6.7 ps but hold in ``shift``
at FF still +2.0 ps, on the first flop of chain 13::

    Startpoint: scan_in[13] (input port clocked by shift_clk3)
    Endpoint: gen_bucket_bank[0].u_bucket_bank.group_mismatch[0]$_SDFF_PP0_
    ...
    0.0020   slack (MET)

The flow's timer, loaded as in the ECO with both corners and the flow's SDC, read the same path on the same
database 12.4 ps clear. The shift clocks are generated at the shift clock generator's
clock gates, and with the slow and fast corners in one session the fast corner took the slow corner's latency up to
the gate: 381.8 ps of capture clock latency with 123.5 ps of reconvergence credit, where sign-off read 274 ps. The
flow's timing of shift hold at FF is therefore not to be trusted, in the ECO and in the repairs of the tree and
global-route stages alike.

ECO, third attempt: a shift hold pass at the fast corner
--------------------------------------------------------

After the routed ECO the wires are extracted again, and a second pass of ``flow/eco.tcl`` (``PSCH_ECO_PASS =
shift_hold``) loads the fast corner alone (``CORNERS = fast``) and ``constraints/psch_shift.sdc``, as sign-off times
shift. It repairs hold only, to the same 5 ps margin, and routes the nets that it touched. On a scratch copy of the
second attempt's routed database this pass read 2.0 ps at the start, as sign-off did, added 2 hold buffers, read
+6.5 ps after them, and routed its 4 nets with no violation in 7 min.

``make eco NUM_CORES=6`` then ran all of it from run t8's routed database on commit ef2582f, in 37 min. The first
pass repeated the second attempt exactly (14 cells, 24 nets, 183 to 0 violations), and the shift pass repeated the
scratch run (2 hold buffers, 4 nets, 0 violations in 6 min). The flow's final report read +5.54 ps of setup.
``signoff run signoff/psch.toml -j 8 --record`` on the result::

    PASS  slack        69 of 69 items passed       PASS  clocks       38 of 38 items passed
    PASS  electrical   25 of 25 items passed       PASS  rtl           7 of 7 items passed
    PASS  drc           3 of 3 items passed        PASS  lvs           7 of 7 items passed
    SIGNOFF PASS psch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.006733 ns  u_regs.rtt_high[22]$_SDFFE_PP0P_/QN to gen_lane[2].u_lane.write_word[8]$_DFFE_PP_/D
    hold/func/FF   0.00596 ns   u_intake.gen_queue[1].u_queue.entry_data[133]$_DFFE_PP_/QN to
                                gen_lane[1].u_lane.forward_rtt[17]$_DFFE_PP_/D
    hold/shift/FF  0.006473 ns  u_regs.rtt_high[13]$_SDFFE_PP0P_/QN to gen_lane[1].u_lane.forward_rtt[2]$_DFFE_PP_/SI

The shift workload (``signoff/psch_shift.toml --only power,ir``) read 6.46 mW and 0.23% of drop, both passing. On
the final database ``make scan-sim`` passed with 5,366 of 5,558 captured values compared, ``make vt-share`` read 9.0%
of 51,126 cells, ``make group-skew`` 18.5 ps between the group means (SRAM clocks 11.3 to 27.4 ps ahead of their
group's mean), and ``make four-state`` and ``make check-floorplan`` passed. ``make handoff`` wrote the views from this
database and sign-off's parasitics.

.. image:: t8_routed.png
   :alt: Routed layout of run t8 after its timing ECO, M1 to M4 with the SRAMs; the power mesh above M4 is hidden

Picture from ``make layout-image FLOW_VARIANT=eco LAYOUT_STAGE=6_final``.

Windows of the DRC deck
-----------------------

On a die of 242 windows of 10 um the deck runs on a draw of 49, and ``--seed`` gives another draw. Besides the full
run's own draw, ``signoff run signoff/psch.toml --only drc --seed N`` ran on the final GDS for N = 2 to 17, about 13
min each at two threads, seven at a time. Every draw passed with no marker outside the rules that stock blocks break
too. ``scripts/drc_windows.py`` tells the windows apart by the outlines of their clipped layouts, and counts 181 of
the 242 windows reached by the 17 draws: 86 after two draws, 156 after seven, 169 after ten, and only 12 more in the
last seven. Placed on a grid of 22 by 11 against the SRAM outlines, about 50 of the 61 left lie mostly over the
SRAMs, which the deck reads as black boxes, and about 5 hold no SRAM at all (two die corners among them). These are
estimates, since a window's grid place is inferred from its layout. The windows that no draw reached were not
checked.

Before and after
----------------

Sign-off figures of run t8's routed database without and with the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - without the ECO (base)
     - with the ECO
   * - setup at SS, ``func``, ``capture`` and ``bist``
     - +4.0 ps
     - +6.7 ps
   * - hold at FF, ``func``, ``capture`` and ``bist``
     - +4.7 ps
     - +6.0 ps
   * - hold at FF, ``shift``
     - +2.0 ps
     - +6.5 ps
   * - placed cells
     - 51,124
     - 51,140
   * - design area (flow report)
     - 11,629 um2
     - 11,632 um2
   * - wire and vias
     - 460,935 um, 539,593
     - 460,946 um, 539,653
   * - power, functional workload
     - 33.80 mW
     - 33.80 mW
   * - port registers to the ``clk`` mean
     - 27.0 ps
     - 26.8 ps
   * - clock slew at TT
     - 28.8 ps
     - 28.8 ps

Not checked
-----------

- The ECO's shift pass times setup at the fast corner only while it adds hold buffers. Sign-off read shift setup
  at SS with 0.66 ns of margin afterwards.
- The flow's own hold repairs at the tree and global route read shift hold with mixed corners, as above. Only the
  ECO's shift pass corrects that, and only below its 5 ps margin in its own timer, which agreed with sign-off on
  the worst path (2.0 ps) before the repair.
- The DRC windows that no draw reached (see above).
