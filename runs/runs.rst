Runs
====

Each run of the flow that decided something, with the stage it reached. Slack is at the slow corner in ``func``,
from the flow's own report (ideal clocks before the tree), or from ``signoff run`` where marked. Area is the placed standard cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - t1
     - before eed2c6b
     - floorplan, stopped in the scan swap
     -
     -
     -
     -
     -
     - 9,724 synthesized
     - ``t1_scan_swap.rst``
   * - t2
     - before eed2c6b
     - global placement, diverged
     -
     -
     -
     - 1.044 in the fences
     -
     -
     - ``t2_fence_divergence.rst``
   * - t3
     - a636680
     - global placement
     - -52.7
     - -963
     - not judged before the tree
     - 0.194 placement, 1.55% of tiles estimated
     - not routed
     - 11,070
     - ``t3_trial_placement.rst``
   * - t4
     - 1f9abc3
     - global route, stopped in repair
     - -26.4 at global route
     -
     - 4,466 hold buffers; skew 300 ps to the macro gates
     - 0 on every layer
     - not routed
     -
     - ``t4_clock_tree_global_route.rst``
   * - t5
     - 48a4620
     - global route, stopped in repair
     - -19.2 at global route
     -
     - 3,785 hold buffers; SRAM clocks -23 to +16 ps of the group mean
     - 0 on every layer
     - not routed
     - 11,257
     - ``t5_macro_clock_taps.rst``
   * - t6
     - 4538c7b
     - GDS, full sign-off run
     - -16.5 at sign-off (-17.7 flow)
     - -114.9
     - +1.3 ps worst (shift, FF); 170 hold buffers at global route
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,556
     - ``t6_first_route.rst``
   * - t7
     - 2dc2223
     - GDS, full sign-off run
     - +4.0 at sign-off (+2.8 flow)
     - 0
     - +2.0 ps worst at sign-off; 1,852 hold buffers after the tree, 2,201 at global route
     - 0 on every layer
     - 0 (router); 0 in the deck's windows
     - 11,629
     - ``t7_signed_route.rst``
   * - t8
     - 0819cc4 (rebuild), ef2582f (ECO)
     - GDS and timing ECO, full sign-off run
     - +6.7 at sign-off (+5.5 flow); +4.0 without the ECO
     - 0
     - +6.0 ps worst at sign-off (+2.0 without the ECO); 1,852 hold buffers after the tree, 2,201 at global route, 3
       in the ECO
     - 0 on every layer
     - 0 (router); 0 in 181 of 242 windows, 17 draws
     - 11,632
     - ``t8_rebuild_eco.rst``
   * - t9
     - 1c2954d
     - ``make signoff`` from a clean checkout, to GDS, ECO and full sign-off
     - +6.7 at sign-off, as run t8
     - 0
     - +6.0 ps worst at sign-off, as run t8
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,632
     - ``t9_clean_signoff.rst``
   * - t10
     - 8ae4825 without the ECO's third pass
     - timing ECO at a 12 ps hold margin on run t9's routed database, full sign-off run
     - +6.8 at sign-off
     - 0
     - +9.1 ps worst at sign-off (one SRAM input), +11.3 ps in ``shift``; 555 hold buffers in the ECO
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,672
     - ``t10_hold_margin.rst``
   * - t11
     - 1ee185a, ECO stage in a copy of the checkout
     - timing ECO with its third pass, full sign-off run and ``--release``
     - +6.8 at sign-off
     - 0
     - +10.4 ps worst at sign-off, +11.3 ps in ``shift``; 8 more hold buffers in the third pass
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,673
     - ``t10_hold_margin.rst``
   * - t12
     - 1ee185a
     - release 1.0: ``make signoff``, ``make handoff`` and ``make handoff-check`` from a clean checkout
     - +6.8 at sign-off, as run t11
     - 0
     - +10.4 ps worst at sign-off, as run t11
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,673
     - ``t12_release.rst``
   * - t13
     - 9a8f919, on run t12's placement
     - hold buffers at their causes: hold-buffer cells in hold repair, port buffers as delay cells, scan order by
       tree leaf; routed, timing ECO, full sign-off run (record renewed for area and power)
     - +5.6 at global route; +19.0 at sign-off
     - 0
     - +11.2 ps worst at sign-off, +12.1 ps in ``shift``; 935 hold buffers (release 1.0: 4,616)
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,454
     - ``t13_hold_causes.rst``
   * - t14
     - ec321f3
     - ``make signoff`` from a clean checkout of the same flow as run t13
     - +19.0 at sign-off, as run t13
     - 0
     - as run t13
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,454
     - ``t15_release.rst``
   * - t15
     - e7a0785
     - release 1.1: ``make signoff``, ``make handoff`` and ``make handoff-check`` from a clean checkout;
       ``--release`` with the lock on run t13's identical database
     - +19.0 at sign-off, as run t13
     - 0
     - +11.2 ps worst at sign-off, +12.1 ps in ``shift``; 935 hold buffers
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,454
     - ``t15_release.rst``
   * - t16
     - 6accdfa, before commit
     - counters ECO on release 1.1's routed database; first recipe, incremental route
     - +0.8 on the cone, flow's extraction
     -
     - +14.0 ps on the cone; no hold buffer needed
     - 0 on every layer
     - 0 (router, from 1,297)
     - 167 cells added
     - ``t16_counters_eco.rst``
   * - t17
     - 6accdfa, before commit
     - counters ECO, changed nets routed with every other net held; stopped in detailed routing
     -
     -
     -
     -
     - 194 after 15 iterations, 444 after 17
     -
     - ``t16_counters_eco.rst``
   * - t18
     - 6accdfa, before commit
     - counters ECO with two free sites beside each new cell; stopped in the check pass (unrouted nets)
     - -2.8 on the cone, +8.1 after three SLVT swaps (flow's extraction)
     -
     - +14.1 ps on the cone
     - 0 on every layer
     - 0 (router, from 1,337)
     - 166 cells added
     - ``t16_counters_eco.rst``
   * - t19
     - dab3445 (sign-off again at 7c31484)
     - release 1.2: ``make signoff`` from a clean checkout, release 1.1 again and the counters ECO with both of its
       configurations; ``make handoff`` and ``make handoff-check`` on the ECO's views
     - +8.9 at sign-off (+19.0 for release 1.1)
     - 0
     - +11.2 ps worst at sign-off, +12.1 ps in ``shift``; 935 hold buffers
     - 0 on every layer
     - 0 (router); 0 in the deck's windows
     - 11,475; 167 cells added
     - ``t19_release.rst``
   * - t20
     - b624032 (ECO at 0df5903, sign-off at 82829f3)
     - release 1.3: the flow and the timing ECO from a clean checkout, the ECO's first pass routing the whole block;
       sign-off with ``--record`` and ``--release`` from the project's checkout on its build folder; hand-off views
     - +16.8 at sign-off
     - 0
     - +12.0 ps worst at sign-off, in every mode; 1,004 hold buffers
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,347
     - ``t20_release.rst``
   * - t21
     - 532e5da (fourth ECO pass at 773fcf4)
     - release 1.4: the flow and the timing ECO from a clean checkout, then a fourth ECO pass for setup on the
       result, run by hand on the build; sign-off with ``--record`` and ``--release`` from the project's checkout
       on its build folder; hand-off views
     - +3.0 at sign-off (-4.95 before the fourth pass)
     - 0
     - +12.0 ps worst at sign-off, in every mode; 1,096 hold buffers
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,345
     - ``t21_release.rst``
   * - t22
     - b972e7d (release 1.4, 64936cc, with its documents)
     - release 1.4: ``make signoff`` from a clean checkout with an empty build folder, the four ECO passes included;
       ``--record`` and ``--release`` from a second clone on its build folder; hand-off views
     - +3.0 at sign-off
     - 0
     - +12.0 ps worst at sign-off, in every mode; 1,096 hold buffers
     - 0 on every layer
     - 0 (router); 0 in the deck's 49 windows
     - 11,345
     - ``t22_release.rst``
   * - t23
     - 27b6e9a (release 1.4's RTL with the bench's reciprocal table walk and grant rate limit)
     - ``make signoff`` from a clean checkout, stopped in the timing ECO's fourth pass before sign-off; gate-level
       simulation of the synthesised netlist with the new bench
     - -5.0 before the fourth pass, as in run t22
     -
     - +12.0 ps at the ECO's third pass
     - 0 on every layer
     -
     -
     - ``t23_bench.rst``
