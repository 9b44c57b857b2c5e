Specification
=============

Karlstad-PSCH is the transmit pacing scheduler of a 400 Gb/s RDMA NIC. It keeps congestion-control state for 1,024
flows, turns congestion notifications and RTT samples into a per-flow rate, and releases transmit grants from a
512-slot timer wheel so that no flow is granted before its paced time. It is one flat ASAP7 block at 800 MHz with
ten SRAM macros. What is visible at the ports and registers is in the interface note. This note describes how the
block is built: its units and pipelines, the clocking and test structure, and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_intake``
     - ``psch_intake``
     - ``clk``
     - port skid registers, per-lane event queues, request queue
   * - ``gen_lane[l].u_lane``
     - ``psch_lane``
     - ``clk``
     - rate update of the flows of its banks, arbitration of its rate bank ports
   * - ``u_wheel``
     - ``psch_wheel``
     - ``clk``
     - timer wheel, flow lists, grant port
   * - ``u_wheel.u_gap``
     - ``psch_gap``
     - ``clk``
     - grant size and rate-to-gap conversion
   * - ``u_regs``
     - ``psch_regs``
     - ``clk``
     - register file, counters, indirect window, core side of the register handshake
   * - ``u_reg_front``
     - ``psch_reg_front``
     - front clock
     - register port front end on ``reg_clk``
   * - ``u_init``
     - ``psch_init``
     - ``clk``
     - initialisation sweep and the bank slot phase
   * - ``u_mbist``
     - ``psch_mbist``
     - ``clk``
     - March C- controller
   * - ``u_crossing``
     - ``psch_crossing``
     - ``clk``
     - two flop stages of the 544-bit crossing bus
   * - ``gen_rate_bank[b].u_rate_bank``
     - ``psch_sram_256x64``
     - ``clk``
     - rate bank b with its BIST collar
   * - ``gen_bucket_bank[b].u_bucket_bank``, ``gen_flow_bank[b].u_flow_bank``
     - ``psch_sram_256x32``
     - ``clk``
     - bucket and flow banks with their BIST collars
   * - ``u_shift_clocks``
     - ``psch_shift_clocks``
     - ``test_clk``
     - four staggered shift clocks
   * - ``gen_group_mux[g].u_group_mux``, ``u_front_mux``
     - ``psch_clock_mux``
     -
     - group clock and front-end clock selection
   * - ``u_core_reset``, ``u_reg_reset``
     - ``psch_reset_sync``
     -
     - reset synchronizers with test bypass

SRAMs, clock gates, clock muxes and synchronizers are instantiated only inside their wrappers
(``psch_sram_256x64``, ``psch_sram_256x32``, ``psch_clock_gate``, ``psch_clock_mux``, ``psch_sync``,
``psch_reset_sync``). Registers use synchronous resets. Data registers that are qualified by a valid bit have no
reset.

Bank slots and the lane pipeline
--------------------------------

A lane updates a flow with a read-modify-write on its single-port rate bank. The bank's cycles alternate between
read slots, when ``slot_phase`` is high, and write slots. Every access that changes a word is a read in a read slot
followed by a write three cycles later, in a write slot.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - t
     - read
     - the bank samples address and chip enable
   * - t + 1
     - forward
     - the bank's data, or the word being computed two slots earlier if its flow matches, is registered
   * - t + 2
     - compute
     - the rate update is computed and registered
   * - t + 3
     - write
     - the result is written
   
Only the access that read at t - 2 can still be in flight when the access at t reads, so one compare and select in
the forward stage gives every access the newest word. The flow compare is registered one cycle ahead, so the select
is a single mux level behind the SRAM's output.

A read slot goes to a register access that has waited 8 cycles first, then to the wheel, then to the lane's next
event, then to any register access. The lane raises ``read_slot_claim`` for its banks one cycle before such an
access is due, and the wheel registers it and does not start a pop in that read slot if the head flow lies in a
flagged bank. The pop then waits for the next read slot. A lane reads one of its banks per slot, so a lane that owns
two banks flags both. The wheel's rate read returns the forwarded current rate in cycle t + 2. A register read returns
the forwarded word, and a register write is an access whose compute stage replaces the word. During initialisation
every cycle writes the next row.

An event whose flow is in the wheel's hold list waits at the head of its queue. The wheel enters a flow in the list
in the cycle after its rate read and removes it once the flow's reinsertion or idle word has been written to the
flow bank's write buffer. The flow can then become the current head and be popped in the next read slot, so an
event that has waited for the hold list raises ``read_slot_claim`` as well, from the cycle in which its flow leaves
the list until it is taken. Its read comes before the flow's next rate read, which takes the new rate through the
forward stage.

Timer wheel
-----------

The wheel is built from four parts that run side by side.

- **Pop.** The current slot's head, tail and count are held in registers. In a read slot, if the slot is not empty
  and the pipeline has room, the wheel reads the head's flow word and its rate, enters the flow in the hold list and
  decrements the count. The flow word gives the next head one cycle later, so pops run every two cycles.
- **Size and gap** (``psch_gap``). A pipeline of four stages, one operation a cycle: cap and minimum, leading-one
  detection and table lookup, a 22 x 16 multiply over two stages, then shift, round up and clamp. The grant goes to
  the grant queue as soon as its size is known.
- **List engine.** One list operation every two cycles: a reinsertion, an idle write, or a request. A request first
  reads the flow word. An insertion reads the target slot's word, then the old tail's flow word, then writes the
  old tail's word with the new link, the inserted flow's word and the slot's new word. Reinsertions go before
  requests, with one exception. When the next read slot belongs to a reinsertion that is on time, a waiting list
  operation of a request holds back the pop of that slot and takes the reinsertion's slot. That reinsertion and
  the ones behind it start one read slot late, until the gap that the missing pop leaves six cycles later. A late
  reinsertion is never displaced again, so a reinsertion still starts at most 8 cycles after its pop, and each
  list operation of a request costs one pop while the wheel is backlogged.
- **Advance.** When the advance rule holds, the list engine stops taking new operations, the operations in flight
  finish, the new current slot's word is read into the registers, and the bank word of that slot is cleared.

Each bucket bank reads in even cycles and writes in odd cycles, so an insertion every two cycles never waits on a
bucket bank. When an insertion targets the slot of the operation just before it, it takes that operation's new word
from a register instead of the bank. Flow banks serve the pop first, then list engine reads, then register reads,
except that a register read that has waited 8 cycles goes ahead of the list engine. Writes wait in a four-entry
buffer per flow bank and drain into idle cycles. Every flow-word read compares its address with the buffer and the
list engine's words in flight and takes the newest. A request read shares its cycle with the tail read of the
insertion before it, and takes the same bank only when that tail's word is written in the cycle before, since the
tail read is then served from the buffer.

A request for a flow that is in the hold list waits. The wheel does not pop a flow whose request waits to read its
flow word, so that a flow that is popped again as soon as it is reinserted cannot hold its request back for ever.
The pop decision is registered, so a request also waits when its flow is the current head and its pop was decided
before the request arrived. The list engine checks the hold list again when it writes the request's result, and if
the flow was popped meanwhile, it drops that result and retries the request.

The wheel uses the spare bit 31 of a slot word as an occupied flag. A rate of 0, which only a register write of a
rate word can store, is taken as 1 by the wheel.

The wheel counts queued flows. The wheel keeps taking requests while a slot width or ``NOW``
change is pending. The change is applied when that count is zero, the list engine is idle, the request queue is
empty, and a 9-bit counter of advances since the last grant transfer has reached 511. The intake drops a zero-byte
request at its queue head in one cycle, so the wheel takes the queue as empty once ``request_valid`` has been low for
four cycles, the queue's depth, with the change pending.

Invariants, checked by assertions in the RTL:

- a computed gap is from 1 to 511;
- ``now`` advances only under the advance rule;
- a flow's reinsertion or idle write follows its pop by at most 12 cycles when no flow bank write buffer is full;
- the current slot never receives an insertion.

Throughput
----------

Each lane absorbs one event every two cycles when the events are spread evenly over the banks, so four lanes take
two events a cycle. With uniformly random flows the four lane queues see the offered load equal to the lanes'
capacity and absorb about 0.39 events per lane and cycle. The wheel pops one flow every two cycles while its current
slot holds flows. After the slot empties, ``now`` waits a full slot width after the last transfer, so a slot of n
flows costs 2n + W cycles. The bench measures the wheel's rate with every flow queued in one slot (the grant
rate run), and the lanes' rate with flows taken from each bank in turn.

Resets inside the block
-----------------------

The intake, lanes, wheel and initialisation unit are held in reset while the core is in reset, while BIST runs and
while the block shifts, and restart from the initialisation sweep afterwards. The register file, the BIST
controller and the SRAM wrappers follow the core reset alone. The RTL connects each unit to one of the four group
clocks by its floorplan region (group 0: west crossing stage, lanes 0 and 1; group 1: intake, registers,
initialisation, BIST; group 2: wheel and its banks; group 3: east crossing stage, lanes 2 and 3), and the flow
regroups the registers by location.

A registered ready sees a reset only at the edge that applies it, so ``cn_ready``, ``rtt_ready`` and ``txr_ready``
each pass one gate after their flop that drops them while the core reset, ``bist_active`` or the shift select is
high. The intake then takes no word at an edge at which it is reset. The gate takes the core reset from the second
flop of its synchronizer (``reset_synced``) rather than from the test bypass, so every input of the gate comes from
a flop or a static test pin, and no port path starts at ``rst_n``. A word taken at an earlier edge is lost with the
rest of the intake.

The register handshake is carried by levels that both ends keep across a core reset. ``psch_reg_front`` keeps its
request level and its acknowledge, so an access is never dropped or answered twice. After the reset ``psch_regs``
waits in ``RESTART`` until the request level falls or the sweep ends. A level that the front end had already
answered falls within a few ``reg_clk`` cycles, long before the sweep ends, and a level that is still high then
belongs to an access held across the reset, which is served as usual. The state is left only through the sweep,
not through ``bist_active``, because BIST lets the core take accesses a cycle after the reset, before an answered
level could fall.

Counters
--------

``EVENT_COUNT``, ``GRANT_COUNT`` and ``WAIT_COUNT`` sit in ``psch_regs`` (Interface, Counters). Each takes the sum
of its count and the cycle's increment, one bit wider than the count. A write of the counter's address in the decode
cycle of the access loads ``access_wdata`` and drops that cycle's increment, a carry out of the sum stores all ones,
and the core reset clears the counter ahead of both. The lanes' applied events are held for a cycle in
``event_increment_held``, so the event counter's adder has no lane logic in front of it.

Internal interfaces
-------------------

All signals are on ``clk`` unless noted. A pulse is high for one cycle.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - protocol
   * - ``u_init`` to all
     - ``init_active``, ``init_row[7:0]``, ``slot_phase``
     - ``init_active`` high for 256 cycles after ``rst_n`` and after BIST, with ``init_row`` counting 0 to 255;
       ``slot_phase`` is 1 in the first cycle after reset and toggles every cycle
   * - ``u_intake`` to lane l
     - ``event_valid``, ``event_ready``, ``event_is_rtt``, ``event_flow[9:0]``, ``event_type[1:0]``,
       ``event_rtt[23:0]``
     - valid/ready; in arrival order; bank ``event_flow[1:0]`` belongs to lane ``event_flow[1:0] mod LANES``
   * - ``u_intake`` to ``u_wheel``
     - ``request_valid``, ``request_ready``, ``request_flow[9:0]``, ``request_bytes[21:0]``
     - valid/ready; zero-byte requests are dropped in the intake
   * - ``u_wheel`` to lanes, per bank b
     - ``rate_read[b]``, ``rate_row[b][7:0]``; back: ``rate_valid[b]``, ``rate_current[b][13:0]``,
       ``read_slot_claim[b]``
     - ``rate_read`` only when ``slot_phase`` is 1, and never in a cycle that follows one with
       ``read_slot_claim[b]`` high, served at once; ``rate_valid`` two cycles later; ``read_slot_claim`` rises
       one cycle before a register access of the lane has waited 8 cycles and falls once the access has its read
       slot, and is high while an event that waited for the hold list waits for its read slot
   * - ``u_wheel`` to lanes
     - ``hold_valid[7:0]``, ``hold_flow[7:0][9:0]``
     - the hold list
   * - ``u_regs`` to lanes, per bank b
     - ``window_rate_request[b]``, ``window_rate_write``, ``window_rate_row[7:0]``, ``window_rate_wdata[63:0]``;
       back: ``window_rate_done[b]``, ``window_rate_rdata[b][63:0]``
     - request held until the done pulse, with read data valid in that cycle
   * - ``u_regs`` to ``u_wheel``
     - ``window_flow_request``, ``window_flow[9:0]``; back: ``window_flow_done``, ``window_flow_rdata[31:0]``
     - request held until the done pulse
   * - ``u_regs`` to units
     - ``slot_shift``, ``slot_shift_written``, ``now_value[21:0]``, ``now_written``, ``quantum``, ``min_rate``,
       ``max_rate``, ``ai_step``, ``alpha_shift``, ``rtt_high``, ``md_shift``, ``grad_shift``
     - register values; ``slot_shift_written`` and ``now_written`` are pulses on each write of ``SLOT_SHIFT`` and
       ``NOW``, which the wheel applies when its deferral ends
   * - units to ``u_regs``
     - ``event_applied[l]``, ``grant_sent``, ``request_waited``, ``now[21:0]``, ``slot_change_pending``
     - pulses and status
   * - ``u_mbist`` to wrappers
     - ``bist_active``, ``bist_enable``, ``bist_write``, ``bist_address[7:0]``, ``bist_data``,
       ``bist_compare``, ``bist_expect``, ``bist_clear``; back: ``bist_fail`` per wrapper
     - the collar drives the macro with the word of all ``bist_data`` bits; a compare checks the read data of the
       access one cycle earlier against all ``bist_expect`` bits and sets the sticky fail bit
   * - ``u_reg_front`` to ``u_regs``
     - ``front_request``, ``front_write``, ``front_address[7:0]``, ``front_wdata[31:0]`` (front clock);
       back: ``core_ack``, ``core_rdata[31:0]`` (``clk``)
     - four-phase levels; data held stable while its level is high; each level passes a ``psch_sync``

Clocks and test
---------------

``clk`` reaches every core register and every SRAM through four group clock muxes, each selecting
``shift_clk<g>`` when ``test_mode`` and ``scan_en`` are both high and ``clk`` otherwise. ``reg_clk`` reaches the
register-port front end through its own mux, which selects ``shift_clk0`` in shift. The shift clock generator is a
four-flop ring on ``test_clk`` with one clock gate per group: ``shift_clk<g>`` passes the high phase of
``test_clk`` every fourth cycle, a quarter period after ``shift_clk<g-1>``. Its gates are enabled only while
``test_mode`` and ``scan_en`` are high, and ``test_clk`` stops low, so every shift clock is low whenever ``scan_en``
is low and a group mux only switches between two low inputs. The SRAM wrappers gate their macro's clock off in
shift.

The groups are compact regions of the placement with equal register counts. The flow assigns each register to the
group of its region and connects its clock pin to that group's clock before the clock tree is built, then stitches
four chains per group by location. Once the tree is built, each chain keeps its registers and is ordered by tree
leaf, the latest leaf first, and by place within a leaf, so that neighbours share a leaf or step to an earlier
clock.

Floorplan
---------

The die is a 2:1 rectangle sized for 50% utilization. Rate banks stand along the north edge, next to their lanes,
and flow and bucket banks along the south edge, next to the wheel and the grant pins. Each pair of macros is
mirrored so that both pin edges face one channel of 12 um. The crossing stages are fenced strips along the west and
east edges, with a column of 4.32 um between each strip and its pins for the port buffers.

``flow/floorplan.py`` derives the size from the synthesized netlist, counting every flop as its scan twin and
adding the taps. The trial synthesis gave 5,360 um2 of standard cells, 5,767 um2 once the flops are scan flops,
about 199 um2 of taps and 4,916 um2 of macros (four 16.72 x 42 um and six 8.36 x 42 um). At 50% the core needs
about 21,760 um2. With the core 2.16 um inside the die and its height rounded up to the row grid, the die is
216 x 108 um and the core 211.7 x 103.7 um, at 49.6%. The floorplan stage reports 47% because it counts the flops
before the swap. Each crossing strip holds 544 flops at a density of 0.5. The macro rows take 42 um at the north and
south, which leaves a middle band of about 20 um.

The bumps are a 50 um checkerboard of VDD and VSS, four columns by two rows over the die, and feed an M8/M9 mesh
with M9 straps of 1.6 um at a 10 um pitch. Straps on M5 to M7 and rails on M1 and M2 carry the current down.

Timing budgets
--------------

A register-to-register path at the slow corner has 1,250 ps less 30 ps of setup uncertainty, less 5% of its own
delay for on-chip variation, so logic and wire get about 1,160 ps. The SRAM read costs 218 ps plus its 10% derate,
240 ps, before the forward select. A port path gets 750 ps inside the block for inputs and outputs on ``clk`` at the
500 ps budgets, 625 ps on the crossing bus, and 3,000 ps on the register port, so every port meets a register next
to its pin.
