t21: release 1.4 from a clean checkout
======================================

Release 1.4 mends the request rate of a backlogged wheel. Release 1.3 had made each list operation of a request
cost one pop, but a waiting request let two reinsertions go, skipped a pop and then waited 6 to 8 cycles for the
hole that the missing reinsertion left. A request for an idle flow went through that round twice, so the block took
such a request only once every 29.7 cycles (17.4 for a queued flow), against the 10 to 18 cycles that the interface
had stated up to release 1.2. In release 1.4 a waiting list operation skips the pop of the next read slot only
when that slot's reinsertion is on time, takes the slot, and the displaced reinsertion and the ones behind it run
one read slot late until the hole (Specification, List engine). The RTL changed in the wheel alone, so the block
was laid out again from its RTL by the project's flow.

Run t21 is ``make eco`` in a clean checkout with an empty build folder, at the pinned 8 threads for the flow and 12
for the timing ECO, followed by a fourth ECO pass (see below) and the sign-off runs and scripts on its build folder.
The checkout was cloned at commit 532e5da, whose ``rtl/`` is release 1.4's. The later commits change the bench,
the documents and the ECO's scripts, not the inputs of the stages up to the ECO.

Function
--------

The bench test ``request_rate`` (in ``test=wheel_rules``) runs the case of the fault at the ports: 500 flows
backlogged with a gap of one slot, then a request offered in every cycle, first for queued flows and then for idle
ones, counted over 3,000 cycles each. Seeds 1 to 12:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (seed 10)
     - release 1.4 (seeds 1 to 12)
   * - request for a queued flow
     - one every 17.44 cycles
     - one every 8.02 to 8.24 cycles
   * - request for an idle flow
     - one every 29.70 cycles (fails the 18.0 limit)
     - one every 15.96 to 16.04 cycles
   * - grants lost per list operation
     - under 1
     - under 1

The first version of the mend (commit a7488be) skipped the pop whenever any reinsertion would take the next read
slot. On seeds 1 and 2 it then locked into a phase in which each skip's hole was used up by the run of late
reinsertions of the operation before, and took a request for an idle flow only every 19.9 and 21.7 cycles. Commit
532e5da skips only ahead of an on-time reinsertion, which gave the figures above on every seed; run t21 is laid out
from it. The mutation run then left one new survivor in this logic, which a window with mixed gaps and spaced
requests now catches, and the ``--seed 2`` draw held an intake order mutant, which ``test=registers`` now catches
(Verification plan, Coverage and mutants).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 145 s
     - 43,026 cells in the flow's count (43,660 in run t20)
   * - floorplan, placement
     - 78 s, 353 s
     - worst setup -83.8 ps after detailed placement, on the lanes' ``write_word`` paths
   * - clock tree
     - 2,014 s
     - setup repair from -115.3 ps (run t20: -75.2 ps) to the stage's margin; 665 port buffers made delay cells,
       679 hold buffers; SRAM clocks -21.1 to +1.4 ps of their group mean
   * - global and detailed route
     - 3,818 s
     - 0 overflow on every layer (M6 45.2%, M2 42.3%); setup -51.7 to -24.0 ps in the bounded repair, 52 hold
       buffers; router violations 15,081, 2,281, 1,515, 55, 3, 2, 2, 0
   * - timing ECO, three passes, fill, final and GDS
     - 4,879 s at 12 threads
     - first pass: setup -8.4 to +5.1 ps and hold -3.0 to +12.0 ps on the flow's extraction (16 cells resized,
       346 hold buffers, 3 ``test_clk`` repeaters), full route (violations 14,886, 2,150, 1,585, 84, 14, 10, 10, 0);
       shift pass 2 hold buffers; third pass 17 hold buffers
   * - fourth ECO pass, fill, final and GDS
     - 1,755 s, by hand
     - at a 15 ps margin: setup -5.0 to +15.1 ps on an extraction of the third pass's result (53 cells resized,
       34 pin swaps, 1 clone), 132 nets routed again (violations 484, 21, 8, 0); +2.0 ps in the flow's final
       report

The slowest paths end, as in earlier runs, at the lanes' ``write_word`` registers through the rate update and at
``u_wheel.u_gap.bytes``. This placement started the tree stage 40 ps further from closure than run t20's, with the
same paths at the top, and the global route's bounded repair stopped at -24.0 ps where run t20's ended at +4.7 ps.

The fourth ECO pass
-------------------

The first ECO pass repaired setup to +5.1 ps on the flow's extraction, with estimates on the nets that it changed,
and then routed the whole block again along the global routes. The third pass, which mends hold only, read -5.0 ps
of setup on the extraction of that result, and the flow's final report read -4.95 ps (TNS -18.9 ps). The first
sign-off run read the same -4.95 ps at SS in ``func``, on ``gen_lane[*].u_lane.write_word`` endpoints, and was
stopped. In run t20 the same full route had left setup above the margin (+15.6 ps on the flow's last extraction),
so nothing had mended setup after it.

Commit 327b448 adds a fourth pass to the ECO stage (``PSCH_ECO_PASS=setup_hold``): a new extraction, setup repair
with the first pass's settings, then hold, and an incremental route of the nets that it touched. Its first try
stopped in ``repair_timing`` with RSZ-0074 (a net whose global route reached 1 of its 3 pins), since the earlier
passes' routes left some nets' global routes behind their wires. The pass now sizes, swaps pins and clones only
(``-skip_buffering -skip_buffer_removal``). At the ECO's 5 ps setup margin it mended the 12 endpoints with 12
resized cells and 12 pin swaps (+5.2 ps with estimates on the changed nets), but the route of those 29 nets left
the flow's final report at -2.53 ps (TNS -5.3 ps), 7.7 ps below the estimate. The pass therefore runs at a 15 ps
margin of its own (``ECO_SETUP_SETTINGS``), and ran again from the third pass's database. It resized 53 cells and
routed 132 nets again, and the flow's final report then read +2.0 ps with no violating endpoint, so the route
again took about 13 ps of the repaired margin.

The pass ran by hand on run t21's build, on the third pass's database, with the commands that ``make eco-steps``
gives for it, followed by the stage's fill, final and GDS steps. The ECO stage's key includes ``flow/eco.tcl``, so a
later ``make`` in this build folder runs the whole ECO again, which repeats the first three passes at the pinned
thread count and then this pass. That rerun was not made here.

Sign-off
--------

The sign-off command ran from the project's checkout on run t21's build folder, so that the locked limits are found.
The first run, on the result of the fourth pass at 5 ps, was stopped once its slack check read -4.95 ps (see above).
On the final database, ``--record`` wrote ``runs/signoff.csv`` and passed every check (SIGNOFF PASS, 28 passed, the
record written). The release run, ``signoff run signoff/psch.toml -D variant=eco --release``, started 3.5 minutes
after it and read the written figures in its record check at the end. It passed in 34 minutes:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        69 of 69 items passed, 337 s
    PASS  crossings    13 of 13 items passed, 391 s
    PASS  drc          3 of 3 items passed, 1320 s
    PASS  gatesim      24 of 24 items passed, 1422 s
    PASS  mutants      2 of 2 items passed, 1630 s
    PASS  clocks       38 of 38 items passed, 2052 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run t20)
     - release 1.4 (run t21)
   * - setup at SS, ``func``
     - +16.8 ps
     - +3.0 ps, ``u_regs.rtt_high[21]`` to lane 3's ``write_word[7]``
   * - hold at FF, worst mode
     - +12.0 ps
     - +12.0 ps, within ``u_crossing``'s payload stages
   * - setup at TT, FF
     - +347, +420 ps
     - +272, +375 ps
   * - placed instances, cells after synthesis
     - 48,325, 43,650
     - 48,392, 43,016
   * - cell area
     - 6,432 um2
     - 6,429 um2
   * - wire length
     - 461,504 um
     - 469,690 um
   * - power, functional and shift workloads
     - 34.81, 6.41 mW
     - 34.53, 6.43 mW
   * - IR drop, functional
     - 1.75%
     - 1.73%
   * - clock slew at TT, port-register skew
     - 23.9, 28.7 ps
     - 48.3, 29.7 ps
   * - coverage, lines and branches
     - 99.32%, 99.38%
     - 99.33%, 99.39%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Setup at SS closes with 3.0 ps, the least of any release; the three worst endpoints lie within 0.8 ps of each
other on the lanes' ``write_word`` registers. The clock slew at TT doubled to 48.3 ps at one payload output
register of ``u_crossing``, within the 60 ps limit; we did not look into its cause.

Project scripts
---------------

Shift workload (``signoff/psch_shift.toml --only power,ir``): 6.43 mW, IR drop 0.21% on VDD and 0.22% on VSS.
Then the scripts of ``make signoff-scripts`` on the final database, with the record run's parasitics. The scan
flush ran its eight seeds side by side, with the commands of ``make scan-sim``, to save time:

::

    scansim: 5558 scan flops in 16 chains of 347 to 348, 8 flops outside them
    SCANSIM PASS    (each of the 8 seeds)
    scansim: 0 flops compared under none of the 8 seeds
    FOURSTATE PASS
    SLVT share 11.7% of 48378 cells (limit 32%)
    spread of group means 18.7 ps, limit 30.0 ps
    MACROPOWER PASS   (256x64 shortfall 0.111 mW against macro_mw 0.140 mW)
    hold buffers: payload 779 in 544 chains, port 123, shift 59, functional 135

The chains hold 5,558 flops, two fewer than in run t20; we did not trace which registers synthesis merged. The
SLVT share rose from 8.0% to 11.7% with the repairs of this placement, which started further from closure.

Hand-off views
--------------

``scripts/handoff.sh`` wrote the views from the final database and the record run's extraction, which is the
release run's, and ``make handoff-check`` passed: the Liberty models read back within 3.64 ps of the netlist with
its SPEF at SS and 3.07 ps at FF, both on ``mbist_done``, and CHECKLEF PASS. The ready ports' early clock-to-output
was not measured again on these views.

CI
--

Dry runs of ``.ci/run`` on clean clones with an empty ``HOME`` passed all 7 checks at commit 15c289a (19 min 42 s)
and at commit 773fcf4 (19 min 36 s: model 11 s, four-state 2 s, bench with mutants and coverage 267 s, place 614 s,
early 274 s, floorplan 5 s, SLVT share 1 s).

Not done
--------

- ``make eco`` was not run again from the start with the fourth pass in place (see above).
- DRC ran on the deck's 49 windows only.
