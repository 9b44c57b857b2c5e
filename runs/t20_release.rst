t20: release 1.3 from a clean checkout
======================================

Release 1.3 mends five faults that simulation at the ports found in release 1.2: rate events and requests of a flow
popped at every reinsertion waited for ever, requests queued when a slot change became pending were held past it, a
request on a backlogged wheel cost two or four pops, the event and request ports were ready at the edge at which
their logic was reset, and a register access raised during ``rst_n`` or held across it was never answered. The RTL
changed in the wheel, the lanes, the intake and the register file, so the block was laid out again from its RTL by
the project's flow rather than by an ECO on release 1.2's database.

Run t20 is ``make eco`` in a clean checkout with an empty build folder, at the pinned 8 threads for the flow and,
from commit 0df5903, 12 for the timing ECO, followed by the sign-off runs and scripts on its build folder. The checkout was cloned at commit b624032, whose ``rtl/`` is release
1.3's, and later moved to the commits named below, whose flow inputs up to the routed database are the same, so
those stages stayed up to date.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 150 s
     - 43,660 cells in the flow's count (43,650 in sign-off's)
   * - floorplan, placement
     - 76 s, 228 s
     - 11,132 um2 of cells after placement, 51% of the core
   * - clock tree
     - 1,324 s
     - setup repair from -75.2 ps (release 1.2's RTL in the same flow on this machine: -83.9 ps) to the stage's
       40 ps margin; 667 port buffers made delay cells; group means 264.1 to 271.7 ps, SRAM clocks -19.0 to -13.1
       ps of their group mean
   * - global and detailed route
     - 3,623 s
     - 0 overflow on every layer (M6 46.0%, M2 40.7%); setup -17.1 to +4.7 ps in the bounded repair, 161 hold
       buffers; router violations 11,201, 2,203, 1,476, 99, 30, 3, 0
   * - timing ECO, fill, final and GDS
     - 4,836 s at 12 threads
     - 211 hold buffers, 18 repair buffers and 3 ``test_clk`` repeaters over three passes; the first pass routes
       the whole block again (see below); setup +15.6 ps and hold +12.0 ps on the flow's last extraction

The slowest paths end, as in earlier runs, at the lanes' ``write_word`` registers through the rate update and at
``u_wheel.u_gap.bytes``. Before placement, with no wires, the worst lane path had 135.5 ps of slack in release 1.3's
synthesis against 142.8 ps in release 1.2's.

The first timing ECO
--------------------

The first ``make eco`` at commit b624032 stopped nothing but left a broken database. Its first pass routed 349 nets,
and the router stopped at 60% of its first iteration with DRT-1231 on the scan enable pin of
``u_wheel.u_flow_store.entry_word[1][115]``. ``flow/eco.tcl`` then took the wires off that pin's net and ran the
router again, as it did in earlier runs. The stopped run had already drawn wires with 265 violations, and the new
run took them as fixed: it began with 265 violations, reached 265 at its third iteration and kept them through
iteration 64 (133 shorts, 95 end-of-line keep-outs, 15 spacing). The script checked only for unrouted nets, so it
wrote the database and went on to the shift pass, where the run was stopped.

Commit a621db1 made the script take the wires off every net of the pass again after a stopped router run, the
stopping pin's net with them, and stop the flow on a router run that ends with any violation. The check was tried
on a stand-in router output that ends with 265 violations, where it stops with "detailed routing ended with 265
violations", and on one that ends with 0, where it passes. The ECO stage then ran again. It stopped at the same pin,
took the wires off 350 nets, and the second router run again kept 265 violations from its third iteration on, so
the new check stopped the flow. The stopped run's wires were therefore not the cause, and the incremental route of
these 349 nets beside the wires already there does not converge. We did not find out why.

Commit 0df5903 makes the first pass take the wires off every signal net and route the block again along the global
routes (``PSCH_ECO_FULL_ROUTE=1``, which the script already had), with the clock roots' double-spacing rule kept, as
the flow's own route has it. The ECO runs at 12 threads to shorten that route. The shift and hold passes still route
only their own nets.

The ECO stage took 4,836 s at 12 threads. Its first pass repaired setup from +4.4 to +15.8 ps and hold from +2.1 to
+12.0 ps on the flow's extraction (18 repair buffers, 153 hold buffers, 3 repeaters on the 158.8 um ``test_clk``
trunk) and routed the whole block in 32 minutes (violations 1,591, 54, 9, 9, 0). The shift pass found 10.7 ps in
shift at FF on the new wires and added 5 hold buffers, and the third pass found +9.0 ps on an extraction of the
result and added 53, both routed clean by the incremental route (at most 81 violations at first).

The declaration move
--------------------

The first CI run on the release RTL stopped in the four-state simulation: Icarus does not accept ``pop_ready`` in
the wheel used before its declaration, which Verilator and yosys-slang take. Commit eaad5f4 moves the declaration.
Synthesis of that RTL in a variant of its own gives a ``1_synth.odb`` equal to run t20's byte for byte (sha256
13397d53...), and its netlist differs only in the source-line attributes. Run t20's layout therefore stands for the
release RTL. Its flow stages are keyed by the RTL's content, so ``make signoff`` at the release commit would build
the same layout again, which we did not repeat. The sign-off runs below read the release commit's RTL.

Sign-off
--------

The sign-off command ran from the project's checkout on run t20's build folder, so that the locked limits are found.
The first run wrote ``runs/signoff.csv`` (``--record``) and failed only ``crossings``: the configuration still
named the core-running synchronizer into the register front end, which the mend of the register access removed.
Commit 82829f3 takes that entry out. The release run, ``signoff run signoff/psch.toml -D variant=eco --release``,
then passed in 23 minutes, against the figures that the first run had recorded:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    13 of 13 items passed, 257 s
    PASS  slack        69 of 69 items passed, 438 s
    PASS  gatesim      24 of 24 items passed, 874 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 1169 s
    PASS  clocks       38 of 38 items passed, 1360 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run t15)
     - release 1.3 (run t20)
   * - setup at SS, ``func``
     - +19.0 ps
     - +16.8 ps, ``u_regs.ai_step[5]`` to lane 2's ``write_word[12]``
   * - hold at FF, worst mode
     - +11.2 ps
     - +12.0 ps, ``u_reg_front.wdata_in[22]`` to the scan input of ``front_wdata[3]``
   * - setup at TT, FF
     - +268, +368 ps
     - +347, +420 ps
   * - placed instances, cells after synthesis
     - 48,033, 43,244
     - 48,325, 43,650
   * - cell area
     - 6,416 um2
     - 6,432 um2
   * - wire length
     - 461,409 um
     - 461,504 um
   * - power, functional and shift workloads
     - 33.55, 6.46 mW
     - 34.81, 6.41 mW
   * - IR drop, functional
     - 1.69%
     - 1.75%
   * - clock slew at TT, port-register skew
     - 24.3, 23.8 ps
     - 23.9, 28.7 ps
   * - coverage, lines and branches
     - 99.3%, 99.4%
     - 99.32%, 99.38%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The functional workload's power rose by 3.8%, which the record check would have flagged against release 1.1's row.
Beside the mends, the run has more hold buffers (1,004 against 935) and the lanes' event claims. The
workload's window is 3,000 ns long in both, from 27,422.5 ns of the run against 27,332.5 ns in release 1.1.

Project scripts
---------------

Shift workload (``signoff/psch_shift.toml --only power,ir``): 6.41 mW, IR drop 0.22% on VDD and 0.23% on VSS. Then
``make signoff-scripts`` on the final database:

::

    scansim: 5560 scan flops in 16 chains of 347 to 348, 8 flops outside them
    SCANSIM PASS    (each of the 8 seeds)
    scansim: 1 flops compared under none of the 8 seeds
    FOURSTATE PASS
    SLVT share 8.0% of 48311 cells (limit 32%)
    spread of group means 22.5 ps, limit 30.0 ps
    MACROPOWER PASS
1,004 (payload 676, ports 120, scan shift 82, functional 126), all HB4xp67, and 667 port buffers as delay cellsLINES

The flop that no pattern compared is ``u_wheel.stage5_tail_bytes[7]``, whose capture depends on SRAM outputs in
every pattern. The chains hold the same 5,560 flops as before in another order, and chains 1, 2, 5 and 9 changed
length between 347 and 348, so the shift run of the bench now holds every chain to both lengths.

Hand-off views
--------------

``scripts/handoff.sh`` wrote the views from the final database and the release run's extraction, and
``make handoff-check`` passed: the Liberty models read back within 2.92 ps of the netlist with its SPEF at SS and
2.41 ps at FF, both on ``grant_data[0]``, and CHECKLEF PASS. The early views lower the ready ports' clock-to-output
by about 220 ps at SS and 120 ps at FF, against 6 to 29 ps for the other outputs, since the ready gate takes the core
reset and ``bist_active`` from flops that the clock reaches earlier (Integration notes, Release 1.3).

CI
--

A dry run of ``.ci/run`` on a clean clone of commit eaad5f4 with an empty ``HOME`` passed all 7 checks (model 9 s,
four-state 2 s, bench with mutants and coverage 339 s, place 630 s, early 368 s, floorplan 5 s, SLVT share 1 s),
beside the sign-off runs.

Not done
--------

- ``make signoff`` was not repeated at the release commit after the declaration move (see above).
- The cause of the incremental route's 265 violations was not found.
- DRC ran on the deck's 49 windows only.
