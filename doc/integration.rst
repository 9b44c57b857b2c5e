Integration notes
=================

These notes are for the chip team that places Karlstad-PSCH in the NIC and for the test engineers. The block is one
flat ASAP7 macro. The port list and register map are in the interface note.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the final database and the sign-off run's
extraction. Each timing model is written in a session with only its own corner loaded, from the functional SDC
without ``set_driving_cell``, so that a fast view never carries slow clock-to-output delays. The models carry no
derate: the top applies its own 5% to the block. ``MANIFEST`` lists each file with its SHA-256 and the commit.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``psch.gds``
   * - abstract
     - ``psch.lef``
   * - timing at SS, TT and FF
     - ``psch_ss.lib``, ``psch_tt.lib``, ``psch_ff.lib``
   * - netlist, and with supply pins for LVS
     - ``psch.v``, ``psch_pg.v``
   * - parasitics
     - ``psch_ss.spef``, ``psch_tt.spef``, ``psch_ff.spef``
   * - constraints, one per mode
     - ``psch_func.sdc``, ``psch_shift.sdc``, ``psch_capture.sdc``, ``psch_bist.sdc``
   * - scan chain order by group
     - ``scan_chains.txt``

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
     - ``cn_*``, ``rtt_*``, ``txr_*``, ``grant_*``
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
     - see the shift constraints

Budgets count from the mean clock arrival at the block's port registers, which lie within 62.5 ps of that mean at
every corner. ``reg_clk`` is asynchronous to ``clk``. The crossing bus bit i sits at the same height on the west and
east edges, bit 0 at the south end.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Hold ``rst_n`` low for at least 4 ``clk`` cycles
with ``clk`` running, and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles with ``reg_clk`` running. Either can be
applied alone. After ``rst_n`` the block initialises its memories for 256 cycles before its ports become ready.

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

In test mode the reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n`` act directly. The shift clock
generator and the reset synchronizers are the only registers outside the chains.

Scan sequence
-------------

Every group and front-end clock mux switches on ``scan_en``. A mux must only switch while both of its inputs are
low, so the tester stops every clock low before each change of ``scan_en``, ``reg_clk`` included.

1. With ``test_mode`` low, give ``test_clk`` at least four pulses, which resets the shift clock generator to group 0.
   Then set ``test_mode`` high with every clock stopped low.
2. Raise ``scan_en``. Start ``test_clk`` at up to 400 MHz. The block derives ``shift_clk0`` to ``shift_clk3`` at a
   quarter of that rate, each a quarter period after the one before. Chains of group g shift on ``shift_clkg``, so
   apply ``scan_in[4g+c]`` and strobe ``scan_out[4g+c]`` on that group's clock. Each chain inverts data at every
   flop, since the kit's scan flop has only an inverted output. ``scan_chains.txt`` gives each chain's flops in
   order. Shift in multiples of four ``test_clk`` cycles, so that the generator ends each load at group 0.
3. Stop ``test_clk`` low, then lower ``scan_en``.
4. Capture: pulse ``clk`` once for logic captured on ``clk``, and pulse ``reg_clk`` only if the pattern captures
   into the register-port front end. ``reg_clk`` stays low otherwise.
5. Stop every clock low, raise ``scan_en`` and start ``test_clk`` to unload while loading the next pattern.

``reg_clk`` must be stopped as well as ``clk``. The front end's mux selects ``reg_clk`` whenever ``scan_en`` is low,
and a running ``reg_clk`` at that moment gives the front end extra capture edges that overwrite the loaded pattern.

Memory BIST sequence
--------------------

1. Drain traffic, then raise ``mbist_mode`` with ``clk`` running at speed.
2. Wait for ``mbist_done``, about 2,600 cycles. Read ``mbist_fail`` or ``MBIST_RESULT``.
3. Lower ``mbist_mode``. The block initialises its memories again (256 cycles) and is then ready, without a reset.
