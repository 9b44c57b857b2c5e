Integration notes
=================

These notes are for the chip team that places Karlstad-PSCH in the NIC and for the test engineers. The block is one
flat ASAP7 macro of 216 x 108 um with ten SRAMs inside. The port list and register map are in the interface note.
The views of release 1.4 come from run t22, ``make signoff`` from a clean checkout (``runs/t22_release.rst``),
and the figures below from that run unless they name another.

Release 1.4
-----------

Release 1.4 changes how the wheel gives a transmit request's list operation a read slot on a backlogged wheel, and
is laid out anew from its RTL. What changes for the integrator:

- A request takes at most 18 cycles again, as the interface stated up to release 1.2. On a backlogged wheel the
  block takes a request for a queued flow every 8.0 to 8.3 cycles and one for an idle flow every 16.0 cycles, where
  release 1.3 took 17.4 and 29.7. Each list operation still costs one pop, so a host that sends requests at the
  full rate to a backlogged block now takes more of its grant rate than before (Interface, Timer wheel).
- A reinsertion whose read slot a request takes starts one read slot later. A popped flow is still reinserted at
  most 12 cycles after its pop without bank contention, so rate events still wait at most that long for it.
- Placement, clock trees and wires are new, and with them the scan chain order, the timing views and the SPEF. A
  tester program must take release 1.4's ``scan_chains.txt``. Pins, outline and supply straps are unchanged.

Release 1.3
-----------

Release 1.3 has release 1.2's function, with its writable and saturating counters, and five faults at the ports
mended. It is laid out anew from its RTL by the project's flow. What changes for the integrator:

- ``cn_ready``, ``rtt_ready`` and ``txr_ready`` pass one gate after their flop, which drops them at the edge at
  which a reset reaches the intake. They are high at no more than two ``clk`` edges after ``rst_n`` falls and three
  after ``mbist_mode`` rises, one more when the synchronizer takes the change an edge later (Interface, Resets and
  Memory BIST).
- A register access that ``rst_n`` meets is answered once. A host that holds ``reg_req`` through the reset gets
  ``reg_ack`` within the register latency after the sweep, and a write of that kind is applied then.
- Requests accepted before a ``SLOT_SHIFT`` or ``NOW`` write is pending are granted at the old width, and the change
  waits for the request queue to drain. Rate events and requests of a flow that the wheel pops at every reinsertion
  are applied, and a request costs one pop for each list operation (Interface, Timer wheel).
- The ready ports' gate takes the core reset and ``bist_active`` from flops, so each ready output has a second,
  shorter path. Their early clock-to-output is 246 to 287 ps shorter than the late one at SS and 112 to 154 ps at
  FF, where other outputs differ by 7 to 30 ps, and their hold at the 0 ps minimum budget is +54.6 ps at FF.
- The pins, outline and supply straps follow the same pin plan and floorplan as before, which ``make
  handoff-check`` holds the LEF to.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the final database (the flow variant ``eco``,
after the timing ECO) and from its sign-off run's own extraction, and ``make handoff-check`` reads them back.
``MANIFEST`` lists each file with its SHA-256 and the commit.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``psch.gds``
     - the final GDS, cells and SRAM abstracts merged
   * - abstract
     - ``psch.lef``
     - ``write_abstract_lef`` on the final database, obstructions opened around every signal pin
   * - timing at SS, TT and FF, late
     - ``psch_ss.lib``, ``psch_tt.lib``, ``psch_ff.lib``
     - ``write_timing_model`` in a session with only that corner loaded
   * - timing at SS, TT and FF, early
     - ``psch_ss_early.lib``, ``psch_tt_early.lib``, ``psch_ff_early.lib``
     - the late model with each clock-to-output table lowered by that output's early-to-late difference
   * - netlist, and with supply pins for LVS
     - ``psch.v``, ``psch_pg.v``
     - the final database
   * - parasitics
     - ``psch_ss.spef``, ``psch_tt.spef``, ``psch_ff.spef``
     - the sign-off extraction, one set of RC rules for every corner
   * - constraints, one per mode
     - ``psch_func.sdc``, ``psch_shift.sdc``, ``psch_capture.sdc``, ``psch_bist.sdc``
     - the block's own SDC files
   * - scan chain order by group
     - ``scan_chains.txt``
     - the flow's scan stitching, ordered again by clock-tree leaf once the tree is built

The views leave out the following:

- The timing models carry no OCV derate. The top applies its own 5% to the block as to any cell.
- The timing models cover the functional mode. The test modes are timed at the top from the netlist, the SPEF and
  their SDC.
- The SRAMs have only a typical timing view, which every corner takes with a 10% derate each way. Paths through an
  SRAM are estimates at SS and FF, and so is the SRAM power.
- ``write_timing_model`` takes each clock-to-output arc from the late analysis alone. The early view holds the early
  clock-to-output, which is 13.6 to 30.3 ps shorter at SS and 6.5 to 16.1 ps at FF, and for ``cn_ready``,
  ``rtt_ready`` and ``txr_ready`` 246 to 287 ps at SS and 112 to 154 ps at FF (see Release 1.4). Read it with
  ``read_liberty -min`` beside the late view, otherwise hold at a neighbour reads too well.
- The models are written without ``set_driving_cell``, because ``write_timing_model`` would count the driving cell
  into every arc, the clock's too.

``make handoff-check`` times chosen ports of every interface from the models and from the netlist with its SPEF, at
SS and FF under ``psch_func.sdc``, and fails where the two differ by more than 5 ps. On release 1.4's views the
largest difference was 3.64 ps at SS and 3.07 ps at FF, both on ``mbist_done``.

Placement and pins
------------------

The LEF pins follow the floorplan of the specification. Event and register port pins lie on the north edge on M5,
with ``clk`` and ``rst_n`` at its middle. Grant pins lie on the south edge on M5, beside the test and BIST pins. The
payload bus enters on the west edge and leaves on the east edge on M4, bit i of ``tx_payload_in`` and
``tx_payload_out`` at the same height, from bit 0 at 14.940 um to bit 543 at 93.132 um (pitch 0.144 um).

The pins lie on the platform's M4 and M5 tracks counted from the block origin. The block must be placed at a
multiple of 0.048 um from the top's track origin and in orientation R0, because off the tracks the router finds no
access point on the pins. The obstructions on M1 to M8 cover the block except for a notch around each M4 and M5
signal pin, 0.024 um beside it and 0.048 um past its inner end. They carry ``DESIGNRULEWIDTH 0.024``, since the kit
sets ``USEMINSPACING OBS OFF`` and a router would otherwise keep 0.072 um from them. M9 is not obstructed. The LEF
carries no antenna figures, so the top's antenna check cannot count the block's gate area.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports timed against it
     - budget outside the block
   * - ``clk``
     - 1.25 ns
     - ``cn_*``, ``rtt_*``, ``txr_*``, ``grant_*``, ``mbist_done``, ``mbist_fail``
     - 500 ps
   * - ``clk``
     - 1.25 ns
     - ``tx_payload_in``, ``tx_payload_out``
     - 625 ps
   * - ``reg_clk``
     - 5 ns
     - ``reg_*``
     - 2 ns
   * - ``test_clk``
     - 2.5 ns
     - none directly
     -
   * - ``shift_clk0`` to ``shift_clk3``
     - 10 ns, generated inside
     - ``scan_in[4g+c]``, ``scan_out[4g+c]`` on ``shift_clkg``
     - 2.5 ns, a quarter of the shift period

Budgets count from the mean clock arrival at the block's port registers, which lie within 62.5 ps of that mean at
every corner. ``reg_clk`` is asynchronous to ``clk``, and the register port crosses through synchronizers.

Hold inside the block assumes a minimum outside delay of 0 ps on every input and output, counted from the same mean
arrival. An input must therefore not change before the clock edge reaches the mean of the block's port registers,
and a neighbour that captures an output may need no hold time beyond that edge. ``rst_n``, ``reg_rst_n`` and
``mbist_mode`` are bounded by a 1.25 ns maximum delay with no hold relation, since each passes a synchronizer or is
held while the block is idle.

Margins for the top
-------------------

Run t22 signs off setup and hold in every mode at SS, TT and FF with the sign-off extraction and 5% OCV. The port
rows give the worst of the ports that ``make handoff-check`` samples, a few on each interface, timed at their
budgets from the netlist with its SPEF (``build/handoffcheck/margins.txt``).

.. list-table::
   :header-rows: 1

   * - where
     - setup at SS
     - hold at FF
   * - inside the block, ``func``, ``capture`` and ``bist``
     - +3.0 ps
     - +12.0 ps
   * - inside the block, ``shift``
     - +653 ps
     - +12.0 ps
   * - event inputs (``cn_*``, ``rtt_*``, ``txr_*``, ``grant_ready``), 500 ps budget
     - +143 ps
     - +57 ps
   * - payload inputs, 625 ps budget
     - +347 ps
     - +54 ps
   * - register port inputs, 2 ns budget
     - +2,786 ps
     - +23 ps
   * - outputs on ``clk`` (ready, grant and BIST ports), 500 ps budget
     - +301 ps
     - +55 ps
   * - payload outputs, 625 ps budget
     - +457 ps
     - +51 ps
   * - register port outputs, 2 ns budget
     - +2,815 ps
     - +58 ps

Timed flat inside a top on this kit, hold inside a block reads 4 to 6 ps worse than the block alone, so the top can
expect about 6 ps of hold margin inside the block. The worst setup path runs from ``RTT_HIGH`` (``u_regs.rtt_high``)
through lane 3's rate update to its write word, and the worst hold path lies between two of the payload crossing's
west stage registers. The ready outputs' worst setup, ``txr_ready``, starts at
``u_mbist.bist_active`` and passes the gate that drops the ready ports in reset.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized inside. ``test_mode`` bypasses the
synchronizers, so in test mode ``rst_n`` and ``reg_rst_n`` act directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it clears
   * - ``rst_n``
     - 4 ``clk`` cycles with ``clk`` running
     - every ``clk`` register, then the initialisation sweep writes all ten SRAMs in 256 cycles. ``cn_ready``,
       ``rtt_ready`` and ``txr_ready`` are low from the third ``clk`` edge after ``rst_n`` falls (the fourth when the
       synchronizer takes it an edge later) until the sweep ends, and words in flight are lost. A register access
       that the reset meets is answered once.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles with ``reg_clk`` running
     - the register port front end only (``reg_ack`` low). An access that the core had already taken completes
       in the core, and nothing on ``clk`` is reset.

Either reset can be applied alone. The interface note gives the exact port behaviour around each reset.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9, twenty straps of each 1.6 um wide at a 10 um pitch, running north to
south. The IR analysis assumed bumps on a 50 um checkerboard over the block, four columns by two rows at x = 33, 83,
133 and 183 um and y = 29 and 79 um (``VDD`` at (33, 29), (133, 29), (83, 79) and (183, 79), ``VSS`` at the other
four), each a 16 um pad. Each bump feeds the two straps of its net that pass under its pad, at five points 4 um
apart along each strap, which gives 40 feed points a net (``flow/power_sources.toml``). Note that each pad also
covers two straps of the other net, so the pad must connect to the straps of its own net alone.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - of it in SRAMs
     - static IR drop
     - share of the 3% limit at 1.25 times power
   * - functional, full event load with the payload bus toggling every cycle
     - 33.6 mW
     - 12.4 mW
     - 1.69%
     - 70%
   * - scan shift with random chain data
     - 6.46 mW
     - 1.31 mW
     - 0.23%
     - 10%

Power is at TT from the sign-off workload's own activity with extracted parasitics. The SRAM power is the Liberty's
plus 0.14 mW for each 256x64 macro, which brings every macro at least to the specification's 2.5 mW (256x64) and
1.5 mW (256x32) for an access every cycle, scaled by its measured access rate (``make macro-power``). The SRAM clocks
are stopped in shift. The drop is the block's alone. In a hierarchy the top's own drop adds to it, and the block uses
70% of the 3% limit in the functional workload.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - clocks
   * - functional
     - 0
     - 0
     - 0
     - ``clk``, ``reg_clk``
   * - scan shift
     - 1
     - 1
     - 0
     - ``test_clk`` only
   * - scan capture
     - 1
     - 0
     - 0
     - ``clk`` and ``reg_clk``, single pulses
   * - memory BIST
     - 0
     - 0
     - 1
     - ``clk``, ``reg_clk``

The shift clock generator and the reset synchronizers are the only registers outside the chains.

Scan chains
-----------

The block has 16 chains of 347 or 348 flops, 5,558 in all, in four groups of four. ``scan_chains.txt`` gives each
chain as a header line followed by its flops, one instance name a line, from ``scan_in`` to ``scan_out``::

    chain 0 group 0 clock shift_clk0 in scan_in[0] out scan_out[0] length 347

The order is the layout's own: the flow stitches each group's chains by location after placement and, once the
clock tree is built, orders each chain again by tree leaf and place (``flow/dft/scan_order.tcl``). Release 1.1's
order differs from release 1.0's in almost every place, with the same flops in each chain. A tester program must be
generated from the ``scan_chains.txt`` of the release that it tests.

.. list-table::
   :header-rows: 1

   * - group
     - chains
     - shift clock
     - lengths
   * - 0
     - 0 to 3
     - ``shift_clk0``
     - 347, 347, 347, 348
   * - 1
     - 4 to 7
     - ``shift_clk1``
     - 347, 348, 347, 348
   * - 2
     - 8 to 11
     - ``shift_clk2``
     - 347, 347, 347, 348
   * - 3
     - 12 to 15
     - ``shift_clk3``
     - 347, 348, 347, 348

Each flop is the kit's scan flop, which has only an inverted output, so every flop inverts what it shifts. The first
flop holds the inverse of ``scan_in``, and ``scan_out`` gives back ``scan_in`` after as many shifts as the chain has
flops, inverted when that number is odd.

Scan sequence
-------------

Every group and front-end clock mux switches on ``scan_en``. A mux must only switch while both of its inputs are
low, so the tester stops every clock low before each change of ``scan_en``, ``reg_clk`` included.

1. With ``test_mode`` low, give ``test_clk`` at least four pulses, which resets the shift clock generator to group 0.
   Then set ``test_mode`` high with every clock stopped low.
2. Raise ``scan_en``. Start ``test_clk`` at up to 400 MHz. The block derives ``shift_clk0`` to ``shift_clk3`` at a
   quarter of that rate, each a quarter period after the one before. Chains of group g shift on ``shift_clkg``, so
   apply ``scan_in[4g+c]`` and strobe ``scan_out[4g+c]`` on that group's clock. Shift in multiples of four
   ``test_clk`` cycles, so that the generator ends each load at group 0. A full load takes 348 shifts of each group,
   1,392 ``test_clk`` cycles.
3. Stop ``test_clk`` low, then lower ``scan_en``.
4. Capture: pulse ``clk`` once for logic captured on ``clk``, and pulse ``reg_clk`` only if the pattern captures
   into the register-port front end. ``reg_clk`` stays low otherwise.
5. Stop every clock low, raise ``scan_en`` and start ``test_clk`` to unload while loading the next pattern.

``reg_clk`` must be stopped as well as ``clk``. The front end's mux selects ``reg_clk`` whenever ``scan_en`` is low,
and a running ``reg_clk`` at that moment gives the front end extra capture edges that overwrite the loaded pattern.
The SRAM outputs are unknown after a load, so flops that capture them must be masked in the first capture.

Memory BIST sequence
--------------------

1. Drain traffic, then raise ``mbist_mode`` with ``clk`` running at speed.
2. Wait for ``mbist_done``. The March C- test on all ten macros in parallel took 2,564 cycles in the sign-off
   bench. Read ``mbist_fail`` or ``MBIST_RESULT``.
3. Lower ``mbist_mode``. The block initialises its memories again (256 cycles) and is then ready, without a reset.
