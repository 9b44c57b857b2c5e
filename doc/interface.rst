Interface
=========

Karlstad-PSCH paces the transmit traffic of 1,024 flows. Congestion notifications and RTT samples set each flow's
rate, transmit requests add bytes to a flow, and the block releases grants so that no flow is granted before its
paced time. This note gives everything that is visible at the ports and registers. The numbers here are the ones
that the testbench and the reference model use.

Ports
-----

Every port is registered inside the block. Inputs reach a register through at most a few gates, and outputs come
straight from a register, except that ``cn_ready``, ``rtt_ready`` and ``txr_ready`` pass one gate that drops them
while a reset is about to reach the intake (see Resets). All valid/ready interfaces are on ``clk`` and transfer in a
cycle where both valid and ready are high. Valid must not depend on ready. ``grant_valid`` and ``grant_data`` hold
until the grant transfers, unless ``rst_n`` or BIST clears it. A source may change or withdraw an input word before it
transfers. The flow ID is always bits [9:0].

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cn_valid``, ``cn_ready``, ``cn_data``
     - in, out, in
     - 1, 1, 32
     - ``clk``
     - congestion notifications
   * - ``rtt_valid``, ``rtt_ready``, ``rtt_data``
     - in, out, in
     - 1, 1, 48
     - ``clk``
     - RTT samples
   * - ``txr_valid``, ``txr_ready``, ``txr_data``
     - in, out, in
     - 1, 1, 32
     - ``clk``
     - transmit requests
   * - ``grant_valid``, ``grant_ready``, ``grant_data``
     - out, in, out
     - 1, 1, 32
     - ``clk``
     - transmit grants
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - register acknowledge and read data
   * - ``tx_payload_in``
     - in
     - 544
     - ``clk``
     - crossing bus from the west neighbour
   * - ``tx_payload_out``
     - out
     - 544
     - ``clk``
     - crossing bus to the east neighbour, two cycles later
   * - ``test_clk``
     - in
     - 1
     -
     - test clock, 400 MHz, used only in scan shift
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - test controls (see the integration notes)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``shift_clkg``
     - scan chains, bit 4g+c is chain c of group g
   * - ``mbist_mode``
     - in
     - 1
     - async
     - memory BIST request, synchronized inside
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - ``clk``
     - memory BIST result

Data formats
------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - ``cn_data``
     - [9:0], [11:10], [31:12]
     - flow, type, ignored
   * - ``rtt_data``
     - [9:0], [33:10], [47:34]
     - flow, RTT in ns, ignored
   * - ``txr_data``
     - [9:0], [31:10]
     - flow, bytes
   * - ``grant_data``
     - [9:0], [31:10]
     - flow, bytes granted

The congestion notification types are 0 (congested), 1 (rate increase), 2 (alpha decay) and 3 (reserved). A
request of zero bytes is accepted and has no effect.

Rates are 14-bit in steps of 25 Mb/s, so 16,000 is 400 Gb/s. A flow sends R/256 bytes per cycle of 1.25 ns at rate R.
The wheel's slot is 2^k cycles, so a flow at rate R sends R x 2^k / 256 bytes a slot.

Rate update
-----------

Each flow has a current rate ``rc``, a target rate ``rt``, a congestion estimate ``alpha`` (12 bits, a fraction of
4,096) and the last RTT sample ``last``. An event is applied as follows, with all arithmetic on unsigned integers and
shifts that drop the low bits. ``g``, ``md`` and ``grad`` are the ``ALPHA_SHIFT``, ``MD_SHIFT`` and ``GRAD_SHIFT``
registers and ``ai`` is ``AI_STEP``.

.. list-table::
   :header-rows: 1

   * - event
     - update
   * - congested (type 0)
     - ``rt = rc``, ``rc = rc - ((rc * alpha) >> 13)``, ``alpha = alpha + ((4096 - alpha) >> g)``
   * - rate increase (type 1)
     - ``alpha = alpha - (alpha >> g)``, ``rt = min(rt + ai, max_rate)``, ``rc = (rc + rt) >> 1`` with the new ``rt``
   * - alpha decay (type 2)
     - ``alpha = alpha - (alpha >> g)``
   * - reserved (type 3)
     - no field changes, and no clamp
   * - RTT sample ``r`` above ``RTT_HIGH``
     - ``rc = rc - (rc >> md)``, ``last = r``
   * - RTT sample ``r`` above ``last``, not above ``RTT_HIGH``
     - ``rc = rc - (rc >> grad)``, ``last = r``
   * - any other RTT sample
     - ``rc = rc + ai``, ``last = r``

The congested update uses ``alpha`` from before the event, and the result fits in 12 bits because ``g`` is at least
1. After every event but the reserved type, ``rc`` and ``rt`` are clamped: a value below ``MIN_RATE`` becomes
``MIN_RATE``, and then a value above ``MAX_RATE`` becomes ``MAX_RATE``. The clamp uses the registers' values when
the event is computed.

An accepted event waits in its lane for the events ahead of it, for a read slot of its rate bank that no pop and no
register access takes, and, while its flow is between a pop and the reinsertion, for the reinsertion write (at most
12 cycles after the pop without bank contention), after which it is applied before the flow's next rate read. Pops
take a lane's read slots for at most two cycles per flow queued in the current slot, after which the wheel pauses
for at least W cycles, and a register access takes one read slot.

Grant size and gap
------------------

The wheel pops one flow at a time from its current slot and grants it

``bytes = min(pending, QUANTUM, cap)`` with ``cap = (511 * rc * 2^k) >> 8``,

which is what the flow's rate covers in 511 slots. The gap to the flow's next grant, in slots, is computed from a
256-entry reciprocal table rounded up:

1. ``p`` is the position of the leading one of ``rc`` (``rc`` is at least 1).
2. ``n = rc << (13 - p)`` and ``i = n[12:5]``.
3. ``recip[i] = ceil(2^23 / (256 + i))``, a 16-bit value from 16,384 to 32,768.
4. ``gap = ceil(bytes * recip[i] / 2^(7 + k + p))``, then clamped to at most 511.

The exact gap is ``bytes * 2^(8-k) / rc`` slots. Both roundings are upward, so the computed gap before the clamp is
never shorter than the exact gap, and the byte cap keeps the exact gap at or below 511, so the clamp never makes the
gap shorter than the exact one. The gap is at least 1 because ``bytes`` is at least 1.

Grant size and gap use one rate, read once when the flow is popped. From that read until the flow's reinsertion is
written, rate updates of that flow wait in its lane. The reinsertion therefore uses the newest rate, and a rate cut
that arrives meanwhile takes effect at the flow's next grant.

Timer wheel
-----------

The wheel has 512 slots. A 22-bit slot counter ``now`` names the current slot by its low 9 bits, and wraps. The slot
width is W = 2^k cycles, with k from ``SLOT_SHIFT``.

- The wheel pops at most one flow every two cycles from the current slot, in the order that the flows entered it.
- ``now`` advances by one when the current slot is empty, every popped grant has transferred on the grant port, and W
  cycles have passed since both the previous advance and the last grant transfer. ``now`` never catches up after a
  busy slot.
- A granted flow with bytes left is reinserted at slot ``now + gap``, with ``now`` read when the wheel's list
  engine takes the reinsertion, which is never before the pop. A flow with none left becomes idle and records
  its paced slot ``now + gap`` (modulo 2^22).
- A request for an idle flow inserts it at its paced slot if that slot is ahead of ``now``, and otherwise at
  ``now + 1``. A paced slot S is ahead when ``(S - now) mod 2^22`` is from 1 to 511. A request never inserts a flow in
  the current slot, so the current slot only drains.
- A request for a queued flow adds its bytes to the flow's pending bytes. Pending bytes are at most 2^22 - 1. A
  request whose bytes do not fit waits at the head of the request queue until grants make room, and ``txr_ready``
  falls once the queue is full. Every accepted byte is granted eventually.

Pacing rule. A flow granted at cycle t with a computed gap g is next granted no earlier than cycle t + g x W, where
t is the cycle of the grant transfer. Because g is at least the exact gap, the flow never exceeds its rate. The rate
is the one that the wheel read for that grant, which lies between the flow's rate at the pop and its rate at the
reinsertion write, because updates of the flow wait between them.

Request rate. The wheel takes one request at a time, in at most 18 cycles each unless the request waits for its
flow (below) or for room for its bytes. A request for a queued flow takes one list operation, which reads and
updates the flow word, and a request for an idle flow takes a second one, which inserts the flow. With
``txr_valid`` held high and the wheel backlogged, the wheel takes a request for a queued flow every 8.0 to 8.3
cycles and one for an idle flow every 16.0 cycles (bench ``test=request_rate``, seeds 1 to 12). Requests go faster
on a quieter wheel. While the wheel is backlogged, each list operation costs one pop, so a request for a queued
flow costs one pop and a request for an idle flow two. The operation takes the read slot of a reinsertion that is
on time, and that reinsertion and the ones queued behind it start one read slot later, within the bound below. A
request for the flow at the head of the current slot also holds the pops until it has read that flow's word.
Requests are not a throughput path of the block.

Latency. Without bank contention, a popped flow is reinserted at most 12 cycles after its pop. A grant appears on
the port at most 8 cycles after its pop while ``grant_ready`` is high. ``now`` is held while a grant waits, so a grant
that waits on ``grant_ready`` delays every later grant and does not shorten any gap.

Slot width change. A write to ``SLOT_SHIFT`` that changes k does not take effect at once, and one that leaves k
unchanged has no effect. A write of the k in use cancels a pending change of k. ``txr_ready`` falls, and the wheel
takes the requests already accepted and drains at the old width. The new value is applied when the request queue is
empty, no flow is queued, no request is held, no popped grant waits, and ``now`` has advanced 511 times since the
last grant transfer. ``STATUS`` bit 1 is high meanwhile. Every paced slot is then in the past, so no flow is
released early by the shorter slot. After a reset the count starts at 511, so the first write takes effect at once.
A write to ``NOW`` is deferred in the same way and then loads the slot counter, which lets a test start near the
counter's wrap. When both are pending they are applied together.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - congestion notification and RTT sample of one flow in one cycle
     - the notification is applied first, then the sample
   * - events of one flow in different cycles
     - applied in arrival order, each on the result of the one before
   * - rate event for a flow between its pop and its reinsertion
     - the event waits in its lane until the reinsertion is written, is applied before the flow's next rate read,
       and applies to the next grant
   * - transmit request for a flow between its pop and its reinsertion
     - the request waits at the head of the request queue until the reinsertion is written, and the flow is not
       popped again before the request has read its flow word. Its bytes are added to what the grant left, or, if
       the flow went idle, the flow is inserted as an idle flow
   * - two requests for one flow
     - applied in arrival order
   * - two reinsertions into one slot
     - both are queued, in the order of their pops
   * - a reinsertion and a request inserting into one slot
     - both are queued; the order between them is free
   * - register write of a flow's rate word against a rate event of the same flow
     - applied atomically in the lane's order; which goes first is free, and the result is that of one order
   * - register read of a flow's rate word against a rate event
     - returns the word before or after the event, never a mix
   * - register write of ``MIN_RATE``, ``MAX_RATE``, ``AI_STEP`` or a shift against events
     - events computed after the write uses the new value; stored rates are not clamped again until their next event
   * - register write of ``QUANTUM``
     - applies from the next pop
   * - register write of a counter against counted events
     - in core cycles, the written value replaces the count and the increment of the write's own cycle is lost
       (see Counters); at the ports, the next read returns a value within the bound given there

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The host holds ``reg_addr``, ``reg_wdata`` and
``reg_write`` while ``reg_req`` is high. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, the host
drops ``reg_req``, and the block drops ``reg_ack``. The host must not raise ``reg_req`` again before ``reg_ack`` is
low. Addresses are word addresses. Unlisted addresses read 0 and ignore writes, and are acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - [31:0]
     - 0x50534348
     - block identifier
   * - 0x01
     - ``STATUS``
     - RO
     - [1], [2], [3]
     - 
     - slot width or ``NOW`` change pending, ``mbist_done``, ``mbist_fail``
   * - 0x02
     - ``SLOT_SHIFT``
     - RW
     - [3:0]
     - 4
     - slot width exponent k, 1 to 8; reads the last value written
   * - 0x03
     - ``QUANTUM``
     - RW
     - [21:0]
     - 16384
     - largest grant in bytes
   * - 0x04
     - ``MIN_RATE``
     - RW
     - [13:0]
     - 40
     - lowest rate
   * - 0x05
     - ``MAX_RATE``
     - RW
     - [13:0]
     - 16000
     - highest rate, and the rate that initialisation writes
   * - 0x06
     - ``AI_STEP``
     - RW
     - [13:0]
     - 40
     - additive increase step
   * - 0x07
     - ``ALPHA_SHIFT``
     - RW
     - [3:0]
     - 4
     - EWMA gain g, 1 to 8
   * - 0x08
     - ``RTT_HIGH``
     - RW
     - [23:0]
     - 20000
     - RTT threshold in ns
   * - 0x09
     - ``MD_SHIFT``
     - RW
     - [3:0]
     - 2
     - decrease above the RTT threshold, 1 to 8
   * - 0x0A
     - ``GRAD_SHIFT``
     - RW
     - [3:0]
     - 4
     - decrease on a rising RTT, 1 to 8
   * - 0x10
     - ``EVENT_COUNT``
     - RW
     - [31:0]
     - 0
     - rate events applied, saturating
   * - 0x11
     - ``GRANT_COUNT``
     - RW
     - [31:0]
     - 0
     - grants transferred, saturating
   * - 0x12
     - ``WAIT_COUNT``
     - RW
     - [31:0]
     - 0
     - requests that waited for room in a flow's pending bytes, saturating
   * - 0x13
     - ``NOW``
     - RW
     - [21:0]
     - 0
     - slot counter; a write is applied like a slot width change
   * - 0x14
     - ``MBIST_RESULT``
     - RO
     - [9:0], [16]
     - 0
     - failing macros (see below), BIST done
   * - 0x18
     - ``WINDOW_FLOW``
     - RW
     - [9:0]
     - 0
     - flow of the indirect window
   * - 0x19
     - ``WINDOW_RATE_LOW``
     - RW
     - [31:0]
     - 
     - read: reads the window flow's rate word, returns bits [31:0] and keeps bits [63:32] for
       ``WINDOW_RATE_HIGH``; write: writes the rate word with the staged high half and this low half
   * - 0x1A
     - ``WINDOW_RATE_HIGH``
     - RW
     - [31:0]
     - 0
     - one register: a write sets it, a ``WINDOW_RATE_LOW`` read loads it with bits [63:32], a read returns it, and a
       ``WINDOW_RATE_LOW`` write uses it as the high half
   * - 0x1B
     - ``WINDOW_FLOW_WORD``
     - RO
     - [31:0]
     - 
     - reads the window flow's flow word

Writes keep only the listed bits. A shift register whose written bits [3:0] are 0 stores 1, and one whose bits are 9
to 15 stores 8. A write to ``QUANTUM`` or ``MIN_RATE`` whose listed bits are 0 stores 1. Unlisted bits read 0. A
register access waits while the core is in reset and while the block initialises, so ``STATUS`` bit 0 is not used. An
access that ``rst_n`` meets is answered once (see Resets). Window accesses (``WINDOW_RATE_LOW``,
``WINDOW_FLOW_WORD``) also wait while BIST runs and until the sweep after it ends, and are then performed. Other
registers answer during BIST. ``MBIST_RESULT`` bits [3:0] are the rate banks 0 to 3,
[5:4] the bucket banks 0 and 1, and [9:6] the flow banks 0 to 3.

Rate word: ``rc`` [13:0], ``rt`` [27:14], ``alpha`` [39:28], ``last`` [63:40]. Flow word: link or own flow ID
[9:0], pending bytes or paced slot [31:10]. A flow word whose [9:0] equals the flow's own ID is idle, and then
[31:10] is its paced slot.

Counters. ``EVENT_COUNT``, ``GRANT_COUNT`` and ``WAIT_COUNT`` are 32-bit registers on ``clk``. At every clock
edge each adds its increment: for ``EVENT_COUNT`` the number of events that the lanes applied in the cycle before (0
to 4), for ``GRANT_COUNT`` 1 in the cycle after a grant transfer, and for ``WAIT_COUNT`` 1 in the cycle after a
request started to wait. A counter saturates: a sum above 0xFFFFFFFF stores 0xFFFFFFFF, and the counter stays there
until it is written or reset. A write loads the written 32-bit value V. It is applied in one core cycle W, the cycle
in which the core decodes the access. The counter holds V after the edge that ends cycle W, and the increment of
cycle W is dropped. Increments from cycle W + 1 on add to V. In every cycle in which the core reset is asserted the
counters clear, even when a write is applied or a counter is saturated in that cycle. Counter writes are taken
during memory BIST like those of the parameter registers, and no events are counted then. A grant that transfers
after ``mbist_mode`` rises, before the ports close, is counted.

At the ports the outcome is a bound, because the request synchronizer resolves in either of two cycles and events
accepted before a write may still wait in a lane. Take a counter written with V and read later, with no other write
of it and no ``rst_n`` between. Let A be the counted events between the write's ``reg_ack`` rising and the read's
``reg_req`` rising, B those between the write's ``reg_req`` rising and the read's ``reg_ack`` rising, and Q the
events that were accepted before the write's ``reg_req`` rose and had not yet been applied by a lane (``EVENT_COUNT``
only, otherwise 0). The read returns at least the smaller of V + A and 0xFFFFFFFF, and at most the smaller of
V + B + Q and 0xFFFFFFFF. An event of ``EVENT_COUNT`` counts when a lane applies it, which is later than its
transfer at the port. A grant counts at its transfer, and a request when it starts to wait.

A write that ``reg_rst_n`` cuts off is applied whole or not at all, as any write is. A write that ``rst_n`` meets
(see Resets) and whose ``reg_ack`` rises after the sweep is applied after the sweep, and the counter counts on from
V within the bound above. One whose ``reg_ack`` rises before the sweep ends was applied before the reset, and the
counter counts on from 0 after the reset. A read in the first access after a write of V returns V plus the events
counted since, within the bound above.

Releases 1.0 and 1.1 have read-only counters that wrap at 2^32, and ignore writes to them. Releases 1.2 and 1.3 have
the counters described here.

Register latency. A register access takes two synchronizer delays each way plus the core access. A window access
waits for a slot of the bank. A rate bank gives the access a slot after at most 8 cycles of waiting, at the cost of
one lane event or of one wheel pop when the wheel is reading that bank, and the flow banks do the same. The worst
case from ``reg_req`` rising to ``reg_ack`` rising is 6 ``reg_clk`` cycles plus 24 ``clk`` cycles (60 ns) at any
traffic load, outside reset and initialisation, and for a window access also outside BIST.

Resets
------

Each reset is active low, asynchronous at the pin, and passes a two-flop synchronizer of its domain, which
``test_mode`` bypasses. Registers are reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears every ``clk`` register: queues, lanes, the wheel, ``now``, counters, ``MBIST_RESULT`` and the
       parameter registers. In-flight events, requests and grants are lost. After release the initialisation sweep
       writes every word of the ten macros (rates ``rc = rt = MAX_RATE``, ``alpha`` 4095, ``last`` 0; flows idle
       with paced slot 0; slots empty), which takes 256 cycles. ``cn_ready``, ``rtt_ready`` and ``txr_ready`` can
       still be high at the first two ``clk`` edges after ``rst_n`` falls, or the first three when ``rst_n`` falls
       so close to an edge that the synchronizer takes it an edge later. From the next edge, at which the reset
       reaches the intake, they are low until the sweep ends, and they rise when it ends. A word taken at those edges is
       lost in flight.
       ``grant_valid`` is low. A register access that the reset meets is answered once, as described below.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Clears the register port front end: ``reg_ack`` low. An access that the core had already started completes
       in the core. After release the front end accepts a new request only once the core has dropped its
       acknowledge. Nothing on ``clk`` is reset.

A register access waits while the core is in reset or initialising. An access that ``rst_n`` meets (``reg_req``
raised before ``rst_n`` rises, and ``reg_ack`` still low when ``rst_n`` falls) is answered once, in one of two ways:

- If the core had completed the access before the reset reached it, ``reg_ack`` rises before the sweep ends and
  stays high until ``reg_req`` falls. A write of this kind is cleared by the reset.
- Otherwise the access waits through the reset and the sweep, and ``reg_ack`` rises no later than the register
  latency after the sweep ends. A write of this kind is applied after the sweep.

While ``mbist_mode`` is high the sweep waits for the BIST to end, and so does an access of the second kind. When
``mbist_mode`` falls, the sweep runs again with the same port behaviour, and ``MBIST_RESULT`` keeps the BIST's
result.

Memory BIST
-----------

While ``mbist_mode`` is high, a March C- test runs on all ten macros in parallel at core speed: write 0 up; read 0
and write 1 up; read 1 and write 0 up; read 0 and write 1 down; read 1 and write 0 down; read 0. ``mbist_done`` rises
when it ends, about 2,530 cycles after ``mbist_mode`` rises, and ``mbist_fail`` is then high if any macro failed.
Both stay until ``mbist_mode`` falls, after which ``mbist_done`` and ``mbist_fail`` are low and ``MBIST_RESULT``
keeps the result until the next BIST or ``rst_n``. Traffic before the BIST is lost, so the host should drain the
block first. ``mbist_mode`` is a level. BIST runs whenever it is high outside ``rst_n``, ``rst_n`` restarts a BIST in
progress, and a sweep that BIST interrupts runs again after it.

``cn_ready``, ``rtt_ready`` and ``txr_ready`` can still be high at the first three ``clk`` edges after
``mbist_mode`` rises, or the first four when the synchronizer takes it an edge later. From the next edge, at which
the BIST holds the intake in reset, they are low while ``mbist_mode`` is high and until the sweep after it ends. A
word taken at those edges is lost in flight.

Crossing bus
------------

``tx_payload_out`` is ``tx_payload_in`` delayed by exactly two ``clk`` cycles, bit for bit, in every functional mode.
It is not reset.
