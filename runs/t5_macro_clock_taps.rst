t5: SRAM clocks on the register tree
====================================

Run t4 left the SRAM wrappers' clock gates on a tree of their own, about 280 ps ahead of the registers. Commit
48a4620 takes them off the group nets before the tree is built and hangs them on the register tree afterwards.
``make cts`` then ``make route``, 8 threads, from the placement of run t3.

First attempt
-------------

With each ``ICGx1`` joined to the leaf net of its nearest register, the macros were clocked up to 230 ps after the
group mean. A trial tree (clock tree synthesis alone, 32 s) showed why: an ``ICGx1`` left where the placer put it,
next to its enable logic, drives the macro's 25 fF clock pin from up to 73 um away::

    gen_flow_bank[0] ... icg at 93.96,43.74  macro clk pin at 20.702,43.584
        icgclk clk=254.6  gclk clk=419.6  macro clk=491.9     (ps, SS, placement parasitics)

Hold repair then started at -170 ps on the macro write data inputs and was stopped.

Fix
---

Each gate becomes an ``ICGx4`` placed beside its macro's clock pin before the tree is built. After the tree, it
joins the nearest register's leaf net or one of the nets above it, whichever brings the macro clock pin closest to
20 ps ahead of the group mean at SS. The gate's own delay to the macro fell to 56 to 64 ps::

    cts: gen_flow_bank[0].u_flow_bank.u_clock_gate.u_cell on clknet_0_gen_group_mux[1].u_group_mux.clock,
         gate to macro 63.7 ps, tap 14.7 ps off its target
    cts: gen_flow_bank[0].u_flow_bank.u_macro clock -23.0 ps from its group mean at SS

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics)
     - t4
     - t5
   * - SRAM clock against the group mean
     - about -280 ps
     - -23 to +16 ps
   * - group means (groups 0 to 3)
     - not measured
     - 268.0, 255.7, 255.6, 264.4 ps, 12.4 ps apart
   * - hold buffers after the tree
     - 4,466
     - 3,785
   * - setup WNS after the tree's repair
     - not reached
     - +0.6 ps
   * - design area after the tree
     -
     - 11,257 um2, 51%

Most remaining hold buffers pad the 1,000-odd crossing inputs (``u_crossing.stage_west``), whose port budgets allow
no hold margin, rather than macro pins.

Global route
------------

No overflow on any layer (M6 45.9%, M2 41.9%, total 27.3%). Setup read -46.4 ps at the start of the repair, on the
global-route parasitics, and -19.2 ps after 415 iterations, when the run was stopped to land the work. The worst
endpoints are the lanes' ``write_word`` registers, from the register file's ``rtt_high`` through about 30 levels of
compare and select logic, with the capture clock 50 ps earlier than the launch clock at placement.

Not run: detailed routing, fill, GDS and the full sign-off.
