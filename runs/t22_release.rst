t22: release 1.4 by make signoff from a clean checkout
======================================================

Run t22 is ``make signoff`` in a clean checkout of commit b972e7d with an empty build folder, at the pinned 8
threads for the flow and 12 for the timing ECO: every stage from the RTL to GDS, the timing ECO with its four
passes, the sign-off command on the functional and the shift workload, and the project's scripts, with no step run
by hand. Commit b972e7d differs from release 1.4's commit 64936cc only in the README, the integration notes and the
verification plan, so the run's inputs are the release's. The checkout stood beside a link to the locked limits, so
that the sign-off command compares them.

Run t21 had laid out the same RTL with the ECO's first three passes from a clean checkout and then run the fourth
pass by hand on its build folder (``runs/t21_release.rst``). Run t22 gives the same layout from the committed flow
alone. Its stage figures below equal those that run t21's record gives, with one exception: the fourth pass's
report counts 57 resized cells where run t21's record says 53, with the same 34 pin swaps, 1 clone and 132 nets
routed again. The flow's final report reads the same +2.0 ps, every sign-off figure is the same, the sign-off
record comes out the same byte for byte, and so does the layout picture drawn from the final database.

A first start of this run, on another machine, was lost in global routing when that machine stopped; this run
started again from an empty build folder.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 177 s
     - 43,026 cells in the flow's count, as in run t21
   * - floorplan, placement
     - 88 s, 414 s
     - 216 x 108 um; worst setup -83.8 ps after detailed placement, as in run t21
   * - clock tree
     - 2,154 s
     - setup repair from -115.3 ps to -3.3 ps; 665 port buffers made delay cells, 679 hold buffers
   * - global and detailed route
     - 3,767 s
     - 0 overflow on every layer; setup -24.0 ps at the end of the bounded repair, 52 hold buffers; router
       violations 15,081, 2,281, 1,515, 55, 3, 2, 2, 0
   * - timing ECO, four passes, fill, final and GDS
     - 5,975 s at 12 threads
     - first pass: setup to +5.1 ps on the flow's extraction (16 cells resized, 1 clone, 13 pin swaps), 346 hold
       buffers, 3 ``test_clk`` repeaters, full route (violations 14,886, 2,150, 1,585, 84, 14, 10, 10, 0); shift
       pass 2 hold buffers; third pass 17 hold buffers; fourth pass at its 15 ps margin: 57 cells resized, 34 pin
       swaps, 1 clone (+15.1 ps with estimates on the changed nets), 132 nets routed again (violations 484, 21, 8,
       0); the flow's final report +2.0 ps, TNS 0

The flow took 12,575 s, 3 h 30 min, from the checkout to the final GDS.

Sign-off
--------

``make signoff`` started at 05:59 UTC and ended at 10:18 UTC with status 0 (4 h 19 min). Its sign-off command,
``signoff run signoff/psch.toml -D variant=eco``, passed every check on the ECO's final database in 21 minutes,
beside the two runs below (excerpt of its summary):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        69 of 69 items passed, 197 s
    PASS  crossings    13 of 13 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 333 s
    PASS  routing      6 of 6 items passed, 665 s
    PASS  gatesim      24 of 24 items passed, 965 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  ir           2 of 2 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1137 s
    PASS  clocks       38 of 38 items passed, 1281 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The shift workload (``signoff/psch_shift.toml --only power,ir``) read 6.43 mW, and its IR drop 0.21% on VDD and
0.22% on VSS.

From a second clone of the same commit, beside the same link to the locked limits and on the same build
folder, ``--record`` (``build/signoff/record``) passed with 28 checks and wrote ``runs/signoff.csv``, which came out
the same, byte for byte, as the record of run t21 committed at 64936cc. The release run, ``--release``
(``build/signoff/release``), started about 3.5 minutes after it and read the written figures in its record check
at the end.

It passed in 46 minutes, with the three runs side by side:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    13 of 13 items passed, 810 s
    PASS  slack        69 of 69 items passed, 1465 s
    PASS  gatesim      24 of 24 items passed, 2186 s
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  mutants      2 of 2 items passed, 2620 s
    PASS  clocks       38 of 38 items passed, 2772 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Since the record is unchanged, release 1.4's commit 64936cc carries this run's record as it stands.

Figures of the sign-off runs, against run t21's:

.. list-table::
   :header-rows: 1

   * - figure
     - run t21
     - run t22
   * - setup at SS, ``func``
     - +3.0 ps
     - +3.0 ps (3.024), ``u_regs.rtt_high[21]`` to lane 3's ``write_word[7]``
   * - hold at FF, worst mode
     - +12.0 ps
     - +12.0 ps (12.022)
   * - cells after synthesis, cell area, wire length
     - 43,016, 6,429.4 um2, 469,690 um
     - 43,016, 6,429.4 um2, 469,690 um
   * - power, functional and shift workloads
     - 34.53, 6.43 mW
     - 34.53, 6.43 mW
   * - IR drop, functional and shift
     - 1.73%, 0.22%
     - 1.73%, 0.22%
   * - port-register skew at SS
     - 29.7 ps
     - 29.7 ps (``u_crossing.stage_west[497]``)
   * - mutants, all and control; coverage, lines and branches
     - 29 of 30, 19 of 20; 99.33%, 99.39%
     - 29 of 30, 19 of 20; 99.33%, 99.39%

Project scripts
---------------

``make signoff-scripts`` on the final database, with the sign-off command's parasitics:

::

    scansim: 5558 scan flops in 16 chains of 347 to 348, 8 flops outside them
    SCANSIM PASS    (each of the 8 seeds, 81 to 102 s a seed)
    scansim: 0 flops compared under none of the 8 seeds
    FOURSTATE PASS
    SLVT share 11.7% of 48378 cells (limit 32%)
    floorplan checks passed   (chains 347 to 348 flops, spread 0.3%; utilization at the floorplan 49.2%)
    spread of group means 18.7 ps, limit 30.0 ps
    MACROPOWER PASS   (256x64 shortfall 0.111 mW against macro_mw 0.140 mW; functional and shift)
    hold buffers: payload 779 in 544 chains, port 123, shift 59, functional 135 (1,096)

Hand-off views
--------------

``scripts/handoff.sh`` wrote the views from the final database and the sign-off command's extraction (264 s), with
the arguments that ``make handoff`` gives it, and ``make handoff-check`` at commit 1d0864c passed on them in 86 s:
the Liberty models read back within 3.64 ps of the netlist with its SPEF at SS and 3.07 ps at FF, both on
``mbist_done``, and CHECKLEF PASS. Its port margins (``build/handoffcheck/margins.txt``):

::

    where                                                             setup at SS ps  port                  hold at FF ps  port
    event inputs (cn_*, rtt_*, txr_*, grant_ready), 500 ps budget             143.31  grant_ready                   56.94  txr_data[31]
    payload inputs, 625 ps budget                                             347.22  tx_payload_in[272]            53.53  tx_payload_in[0]
    register port inputs, 2 ns budget                                        2785.95  reg_wdata[0]                  23.21  reg_req
    outputs on clk (ready, grant and BIST ports), 500 ps budget               300.51  txr_ready                     54.56  cn_ready
    payload outputs, 625 ps budget                                            457.05  tx_payload_out[0]             50.81  tx_payload_out[543]
    register port outputs, 2 ns budget                                       2815.09  reg_ack                       58.00  reg_rdata[31]

    early clock-to-output shorter than late, ps
    SS: ready ports 246.1 to 286.7, other outputs 13.6 to 30.3
    FF: ready ports 112.1 to 154.2, other outputs 6.5 to 16.1; ready ports' hold at FF at the 0 ps minimum budget 54.56

Against run t20's views, the event inputs' worst setup margin fell from +247 to +143 ps, now at ``grant_ready``,
and the ready ports' hold at the 0 ps budget from +59 to +54.6 ps; every row stays above zero. The integration
notes take these rows.

Clock slew
----------

The largest clock slew at TT, 48.3 ps (23.9 ps in release 1.3), is at ``u_crossing.payload_out[15]``, a payload
output register at the die's east edge (x = 208.2 um, y = 13.5 um). In the final database its clock pin hangs on
leaf net ``clknet_leaf_60_gen_group_mux[3].u_group_mux.clock``, driven by a BUFx24 at x = 162.8 um, y = 27.0 um.
The leaf's other sinks are eleven ``u_wheel`` registers (ten ``hold_gap`` bits and ``hold_gap_ready``) within 6 um
of the buffer, and one of the tree builder's dummy loads. The tree builder's clustering puts the register there;
the same leaf stands in the clock-tree stage's database. The flow does not steer that clustering, and the leaf was
not mended: the slew stays within the 60 ps limit.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit 1d0864c with an empty ``HOME`` passed all 7 checks in 20 min
33 s (model 10 s, four-state 2 s, bench with mutants and coverage 253 s, place 683 s, early 276 s, floorplan 4 s,
SLVT share 2 s), beside the flow's placement and clock-tree stages. A second one, on commit fb15e0d with this run's
documents, passed all 7 in 19 min 51 s (model 11 s, four-state 2 s, bench 232 s, place 684 s, early 254 s,
floorplan 5 s, SLVT share 1 s).

Not done
--------

- DRC ran on the deck's 49 windows only.
- Why the event inputs' setup margin at ``grant_ready`` is 104 ps below run t20's event-input row was not looked
  into; the row stays 143 ps above its 500 ps budget.
