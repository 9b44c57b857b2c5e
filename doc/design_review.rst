Design review
=============

The plan was reviewed twice by readers who had no part in it and who worked concrete cases through it, and the plan
of the counters ECO once more in the same way. Each finding below was shown with a failing case. The table gives the fix that the plan and the specification took and the test or
run that covers it. Bench runs are named by their plusargs, directed cases by their file in ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot width 256 cycles and 100 flows in one slot. The last is granted at cycle 198 with a gap of one slot, and
       ``now`` advances at cycle 256, so it is granted again 58 cycles later instead of 256.
     - serious
     - ``now`` advances only when the slot is empty, no popped grant waits, and a full slot width has passed since
       both the previous advance and the last grant transfer.
     - case ``r1_crowded_slot``; pacing scoreboard in ``test=random`` runs; advance-rule assertion in
       ``psch_wheel``
   * - R2
     - A grant waits 200 cycles on ``grant_ready``. The empty slot lets ``now`` run 40 slots ahead, and the flow is
       granted again 2 cycles after the first transfer instead of 80.
     - serious
     - ``now`` holds while a popped grant waits, and the gap counts from the transfer.
     - case ``r2_backpressure`` with the pacing scoreboard
   * - R3
     - Rate 16,000 at k = 1 with a 64 KB quantum gives a grant of 63,875 bytes and an exact gap of 511 slots; the
       rounded-up reciprocal gives 512, which lands in the current slot. Rates 8,223 at k = 1 and 1,023 at k = 8 do
       the same.
     - serious
     - The computed gap is clamped at 511. The byte cap keeps the exact gap at or below 511, so the clamp never
       shortens it.
     - model self-tests; case ``r3_gap_cap``; gap assertion in ``psch_wheel``
   * - R4
     - Flows A and B are popped 2 cycles apart with the same gap. B reads the slot word before A's write lands, and A
       is left on no list.
     - serious
     - The current slot's word is held in registers, and the list engine forwards in-flight slot and flow words.
     - case ``r4_same_slot``; byte conservation in every random run; ``grant_rate`` in ``test=workload``
   * - R5
     - Under sustained load a rate bank has no free cycle, so a register read never wins it and ``reg_ack`` never
       rises.
     - serious
     - A register access that has waited 8 cycles takes the next read slot. The interface note states the latency.
     - ``test=registers``, which checks the latency bound on every access under load
   * - R6
     - A Johnson counter leaves two shift clocks high when ``test_clk`` stops, so returning to shift gives two groups
       an extra edge.
     - serious
     - Each shift clock is ``test_clk`` gated by a clock gate, so all are low while ``test_clk`` is stopped low or
       ``scan_en`` is low. The tester's order is stated in the integration notes.
     - scan shift simulation through every chain (``make scan-sim``); passes on the final database of run t9
   * - R7
     - After memory BIST the banks hold March data, so flows look queued on no list and rates are 0.
     - serious
     - The initialisation sweep runs again when ``mbist_mode`` falls, and the BIST result survives it.
     - ``test=mbist``: BIST, then traffic without a reset, with the scoreboard
   * - R8
     - In capture the register port on ``clk`` cannot meet its 2 ns budget, and its small tree misses the port skew
       rule.
     - serious
     - The front end stays on ``reg_clk`` in capture and moves to a shift clock only in shift.
     - sign-off timing in the ``capture`` mode, signed off since run t7; in run t15 (release 1.1) setup +19.0 ps at SS
       and hold +11.2 ps at FF, with the register port inputs at their 2 ns budget on ``reg_clk``
   * - R9
     - The macros block M1 to M4, so most bus bits cannot use M4 over the macro rows.
     - minor
     - The bus runs on M6 across the block, and M6 straps keep the stock density over the macro rows.
     - global-route congestion report of the first routed run t4: no overflow, M6 at 45% with the bus
   * - R10
     - The Liberty already charges about 2.3 mW per macro at 800 MHz, so adding the required figures on top would
       double-count, and in shift the macros would still be clocked.
     - minor
     - Macro power comes from the Liberty, ``macro_mw`` adds only a shortfall, and the wrappers stop the macro
       clocks in shift.
     - ``make macro-power`` on both workloads of runs t12 and t15, alike: the gated SRAM clocks leave 0.23 to 1.99 mW per macro in
       the Liberty, the 256x64 banks fall up to 0.132 mW short of 2.5 mW times their access rate, and ``macro_mw``
       adds 0.14 mW to each; in shift no macro is accessed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At k = 1 a flow at 8 Gb/s is granted 1,277 bytes, the cap for 511 slots. A congestion notification halves
       its rate before the reinsertion reads it, the exact gap becomes 1,022 slots, and the clamp releases the flow
       about 1,277 ns early.
     - serious
     - Grant size and gap use one rate read. Rate events of that flow wait in the lane from the read until the
       reinsertion is written.
     - case ``s1_rate_cut``; hold-list wait in the lane
   * - S2
     - At k = 8, 1,000 idle flows each send one request 200 cycles apart. Each enters the current slot and is granted
       at once, each grant restarts the slot timer, and a backlogged flow due in the next slot waits 250 us.
     - serious
     - Requests never insert into the current slot. An overdue idle flow goes to ``now + 1``, so the current slot
       only drains.
     - case ``s2_idle_requests``; assertion that the current slot receives no insertion
   * - S3
     - A flow with 4,000,000 bytes pending accepts a request for 500,000 more, and the saturating sum loses 305,697
       bytes.
     - serious
     - A request that does not fit waits at the head of the request queue until grants make room; ``txr_ready``
       falls when the queue is full, and ``WAIT_COUNT`` counts such requests.
     - case ``s3_pending_room``; byte conservation in every random run
   * - S4
     - At k = 8 a flow is reinserted 400 slots ahead. The host writes k = 1, and the flow is granted 127 us early.
       Idle flows' paced slots have the same fault.
     - serious
     - A slot width change waits until no flow is queued and ``now`` has advanced 511 times since the last grant;
       ``txr_ready`` is low meanwhile.
     - case ``s4_slot_change``
   * - S5
     - The tester stops ``clk`` but not ``reg_clk`` before ``scan_en`` falls, so the front-end mux can pass a
       shortened pulse and the front end captures before the intended capture pulse.
     - serious
     - The tester stops every clock, ``reg_clk`` included, before each change of ``scan_en``, and pulses
       ``reg_clk`` only for intended captures. The integration notes state it.
     - scan sequence in the integration notes, which the scan shift simulation applies
   * - S6
     - With a plain compare, ``now`` = 4,194,300 and a gap of 200 give a paced slot of 196 that looks past, so the
       flow is granted up to 200 slots early. With a half-range compare, a flow idle since ``now`` = 2,400,000 at
       paced slot 0 looks ahead and waits 256 slots.
     - serious
     - A paced slot is ahead only when its distance from ``now`` modulo 2^22 is from 1 to 511.
     - case ``s6_wrap``, which presets ``NOW`` near the wrap and past half range

Counters ECO review
-------------------

One reader took the requirements, the plan, the released register file and interface, and the plan of the counters
ECO (release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The kit has no flop with a synchronous reset, so synthesis folds reset into the logic ahead of each counter's D
       pin. With the write and saturation selects after it, ``GRANT_COUNT`` saturated at 0xFFFFFFFF with
       ``grant_sent`` high in the first cycle of ``rst_n`` reloads 0xFFFFFFFF instead of 0, and a write in its decode
       cycle then loads the write data. A bench reset of 4 cycles hides it.
     - serious
     - Reset keeps priority over the write and over saturation. Both selects are gated by the core reset.
     - equivalence and the RTL check of the final netlist against the RTL (``signoff/psch.toml``);
       ``test=counters``, which asserts ``rst_n`` while ``GRANT_COUNT`` is saturated and counting and while a counter
       write is in its decode cycle
   * - E2
     - A write of 0 to ``GRANT_COUNT`` while grants transfer every other cycle. The request synchronizer resolves in
       cycle W or W + 1, so the next read returns 0 or 1 for the same port waveform, and ``EVENT_COUNT`` also counts
       events accepted before ``reg_req`` rose that still wait in a lane. An exact outcome at the ports is false.
     - serious
     - The rule is exact in core cycles. At the ports it is a bound (Interface, Counters).
     - ``test=counters``: 32 writes in sustained traffic with the request edge moved through ``clk`` in sixteenths of
       its period, each read checked against the bound; the bound scoreboard in every run
   * - E3
     - The final database has every free site filled, so with every start cell locked the detailed placer cannot
       place the first new cell.
     - minor
     - The ECO starts from the timing ECO's routed database before fill and fills again afterwards.
     - the ECO run's placement step (``flow/eco_counters.tcl``) and ``placement`` under ``[frozen]`` in
       ``signoff/psch_counters.toml``, both at commit 5856bdc, where release 1.2 was built as an ECO. Release 1.3 is
       laid out from its RTL, so neither applies to it
   * - E4
     - The timing ECO as it stands upsizes and unlocks start cells on ``access_wdata``, its router retry strips
       untouched nets (run t6 stopped on an untouched scan-enable net beside the register file), and its 12 ps hold
       margin lies above the release's +11.2 ps, so it would buffer paths outside the change.
     - minor
     - Start cells untouched and new buffers only, hold to the release's 10 ps margin, and any net that a router retry
       strips named in the run record and allowed for in the goal.
     - the goals on ``cells_resized``, ``cells_moved`` and ``nets_rerouted`` in ``signoff/psch_counters.toml`` and the
       run record's list of rerouted nets, at commit 5856bdc
