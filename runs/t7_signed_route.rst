t7: register names kept in synthesis, margins in the flow, full run to GDS
=========================================================================

Commit 2dc2223 (flow) from the committed files: ``make final NUM_CORES=8`` through every stage, synthesis
included, since its settings changed. The RTL is unchanged (RTL freeze, commit b81be0e). What changed against
run t6, and why:

.. list-table::
   :header-rows: 1

   * - change
     - reason (run t6)
   * - synthesis maps the RTL's arrays to registers right after elaboration (``flow/synth_memories.tcl``), and
       runs with ``-nofsm``
     - sign-off's RTL match could not pair 1,182 registers: the words of each array came out of the late
       ``memory_map`` as one wide register named after its first word, and recoded state registers had more bits
       than the RTL's
   * - the clock-tree hook buffers ``test_clk``: a ``BUFx12f`` beside the port and one at the centre of its sinks
     - the port drove the shift-clock ring and the group clock gates on one wire: no tree, 101.6 ps of clock slew
       at TT (limit 60)
   * - setup repaired to 40 ps over the placement estimates in the clock-tree hook (at most 600 iterations); the
       repair at global route aims at +5 ps
     - +0.6 ps after the tree read -57 ps at the start of global route and -16.5 ps at sign-off
   * - ``SLEW_MARGIN`` = 20 for every ``repair_design``
     - 26 pins up to 346 ps against the 320 ps limit after routing

Synthesis and the RTL match
---------------------------

43,254 cells in 254 s (43,140 in run t6). Of the 295 RTL registers that had no partner in run t6, 277 now carry
their RTL names (``u_wheel.stage_tail[2][0]`` to ``stage_tail[5][9]``, ``u_flow_store.forward_word[1][*]``), and
``u_regs.state`` and ``u_wheel.request_state`` keep 3 bits. The 18 left are the lanes' ``forward_type`` and
``compute_type`` and two registers that synthesis merged with equal ones. A probe of the RTL match on the
synthesised netlist alone (``signoff run --only rtl`` on a scratch variant whose database was ``1_synth.odb``)
passed every item in 412 s; 16 of 17,990 compare points rest on 20,000 random cycles rather than a proof.

Clock tree
----------

The stage took 46 min (15 min in run t6), 30 of them in the repair. Setup reached +33.7 ps on placement estimates
(two endpoints short of the 40 ps margin). Hold repair, which may not take setup below that margin, inserted
1,852 buffers and left the west payload flops at -38.1 ps; global route mended them. ``test_clk`` was buffered at
(161.95, 2.16) and (106.27, 104.76) um for its 8 sinks, 158 um apart: 257 ps at the second buffer's input at TT on
placement estimates, 18.6 ps at the sinks.

Global route
------------

No overflow on any layer (27.2% of the resources used). From ``5_1_grt.log``, SS, global-route parasitics::

    psch grt start:          worst slack max -21.5   tns max -500.4   worst slack min -41.7
    psch grt repair_design:  worst slack max -18.2   tns max -330.1   worst slack min -40.6
    repair_timing -setup -setup_margin 5 -max_iterations 150    633 s
    psch grt repair_setup:   worst slack max  -4.6   tns max   -7.0   worst slack min -40.6
    repair_timing -hold -hold_margin 10                         1014 s, 2,201 hold buffers
    psch grt repair_hold:    worst slack max  -4.5   tns max   -6.8   worst slack min   9.8

The stage took 48 min.

Detailed route, fill and GDS
----------------------------

.. image:: t7_routed.png
   :alt: Routed layout of run t7, M1 to M4 with the SRAMs; the power mesh above M4 is hidden

Picture from ``make layout-image LAYOUT_STAGE=6_final``.

Detailed routing took 60 min at 8 threads (peak 19.6 GB): 15,439, 2,145, 1,371, 39 and 0 violations after its
passes; 539,593 vias; no antenna violation. Fill, the final report and the GDS merge took 13 min. Design area
11,629 um2, 53% of the core. The flow's final report (one OpenRCX extraction, SS libraries)::

    tns max 0.00
    worst slack max 2.80
    max slew violation count 0

Sign-off
--------

``signoff run signoff/psch.toml -D variant=base -j 12 --record`` on the routed database of this run, 28 min, with
``signoff/pending`` emptied beforehand (its four rows of run t6 no longer applied)::

    PASS  slack        69 of 69 items passed       PASS  clocks       38 of 38 items passed
    PASS  electrical   25 of 25 items passed       PASS  rtl           7 of 7 items passed
    PASS  drc           3 of 3 items passed        PASS  lvs           7 of 7 items passed
    SIGNOFF PASS psch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (``build/signoff/psch/report.json``; all of them in ``runs/signoff.csv``):

- setup at SS +4.0 ps in ``func``, ``capture`` and ``bist`` (+286 ps at TT, +382 ps at FF), +662 ps in ``shift``;
  hold +2.0 ps worst (``shift`` at FF), +4.7 ps in ``func`` at FF;
- clock slew 28.8 ps worst at TT (limit 60), on 5,566 clock pins in ``shift`` with ``test_clk`` buffered; port
  registers within 27.0 ps of the ``clk`` mean (limit 62.5) and 4.8 ps of the ``reg_clk`` mean; no pin over the
  slew limit, no port without a buffer;
- RTL match: every item proved, with 16 compare points on random cycles, as in the probe above;
- 51,124 placed cells, 5,566 registers, 43,244 cells after synthesis; 53.0% utilisation; 460,935 um of wire and
  539,593 vias;
- power 33.8 mW on the functional workload (11.8 mW in the SRAMs), static drop 1.92% (limit 2.4%); DRC 0 in the
  deck's 49 of 242 windows.

A timing-only run before it (``--only slack,clocks,electrical``, with the rows of run t6 still pending) passed
every item of the three checks and failed only on those rows.

Shift workload: ``signoff run signoff/psch_shift.toml -D variant=base --only power,ir``: 6.45 mW, 0.26% drop, both
pass. Hand-off views (``make handoff``) were written from this database and sign-off's parasitics.

Project scripts on ``6_final.odb``
----------------------------------

- ``make scan-sim``: passes. 5,558 scan flops in 16 chains of 347 to 348, loaded, captured at ``clk`` and unloaded
  bit for bit in 103 s; 1,383 captured values predicted and compared (545 from ports, 714 from flops, 124 holding
  on ``reg_clk``), 4,175 not predicted and only flushed.
- ``make vt-share``: SLVT 9.0% of 51,110 cells (limit 32%).
- ``make group-skew`` with sign-off's SS parasitics: group means 263.3, 245.7, 244.5 and 257.4 ps, 18.8 ps apart
  (limit 30); the register-port tree's 126 registers within 104.3 to 112.2 ps; the SRAM clocks 11.3 to 27.4 ps
  ahead of their group mean.
- ``make check-floorplan``: passes (outline, fences, layers, 16 chains of 347 to 348 flops, spread 0.3%).

Timing ECO
----------

The routed database met timing at sign-off, so the judged layout is this base variant and the ECO stage is not
part of it. Two runs of the ECO stage, for the record:

- On run t6's routed database, with the clock root nets' double-spacing rule taken off before the incremental
  route (``PSCH_ECO_CLEAR_NDR=1``): 49 new or resized cells, 83 nets routed again, no router violation and no
  DRT-1231, in 46 min; fill, final report and GDS in 15 min; the final report read +4.28 ps of setup, against
  -17.66 ps before the ECO. Not judged by sign-off.
- On this run's routed database (commit 36b6c73, own extraction, three repeaters on the 158 um ``test_clk``
  trunk): the extraction read +2.8 ps setup and +4.7 ps hold; ``repair_timing -setup`` then crashed in OpenSTA
  (signal 6, ``sta::RequiredVisitor::visitFromToPath``) after 4 min. The exact cause in OpenSTA was not traced.
- The same, with the repeaters inserted after the repair instead of before it: no crash. The repair read +5.3 ps
  setup and +5.1 ps hold in the ECO's own timer after 14 new or resized cells (the three repeaters among them),
  with 24 nets to route again. Its routing had not finished when this record was written; the ECO's layout is not
  judged by sign-off, and the signed-off layout does not depend on it. Run t8 records how that ECO ended and the
  one that followed it.
