t6: first detailed route and GDS
================================

Commit 4538c7b. ``make route final NUM_CORES=8`` from the clock-tree database of run t5 (same CTS scripts, so
the stage did not rerun). The one change is the timing repair at global route: the flow skips its own repair and
``flow/grt.tcl`` runs the same steps with a bound of 150 setup iterations.

Global route
------------

No overflow on any layer before the repair (27.3% of the resources used). From the stage log
(``5_1_grt.log``), SS, global-route parasitics::

    psch grt start:          worst slack max -57.1   tns max -3862.4   worst slack min -1.7
    psch grt repair_design:  worst slack max -54.5   tns max -3611.8   worst slack min -1.5
    repair_timing -setup ... -max_iterations 150     755 s, 118 violating endpoints -> 17
    psch grt repair_setup:   worst slack max -24.3   tns max -129.0    worst slack min -1.5
    repair_timing -hold -hold_margin 10              150 s, 223 endpoints, 170 hold buffers
    psch grt repair_hold:    worst slack max -24.3   tns max -129.0    worst slack min 10.0

The stage took 34 min, against more than 2.5 h for the unbounded repair of run t5, whose worst slack stood at
-19.2 ps when it was stopped. The 17 endpoints left are the lanes' ``write_word`` registers.

Detailed route, fill and GDS
----------------------------

.. image:: t6_routed.png
   :alt: Routed layout of run t6, M1 to M4 with the SRAMs; the power mesh above M4 is hidden

Picture from ``make layout-image LAYOUT_STAGE=6_final``.

Detailed routing took 61 min at 8 threads (peak 19.8 GB): 15,097 violations after the first pass, 1,917 after the
second, none after the last. 534,684 vias; the router's antenna check found no violation. Fill, the final report and
the GDS merge took 12.5 min. Design area 11,556 um2, 53% of the core.

The flow's final report (one OpenRCX extraction, SS libraries) reads::

    tns max -131.21
    wns max -17.66
    clk period_min = 1267.66 fmax = 788.85
    max slew: 26 pins above the 320 ps limit, worst _45757_/A1 346.02 ps

Routing gained 6.6 ps on the worst path.

Sign-off of the routed database
-------------------------------

``signoff run signoff/psch.toml -D variant=base -j 6`` on the routed database of this run, 43 min. Every check but
the following passed or was not applicable (``build/signoff/psch-base/report.json``)::

    slack       setup/func/SS: -0.016496 ns, u_regs.max_rate[3]$_SDFFE_PP0P_/QN to
                gen_lane[3].u_lane.write_word[17]$_DFFE_PP_/D; 14 of 11698 endpoints miss, by 0.1149 ns in all
                (the same in capture and bist; hold passes everywhere, worst +1.3 ps in shift at FF)
    electrical  slew/func/SS: 26 pins over; worst _45757_/A1 0.346 ns (at most 0.32), in every mode and corner
    electrical  port_buffers: 1 ports meet logic with no buffer or pad between: test_clk
    clocks      tree/shift: test_clk: drives 4 registers with no tree between
    clocks      slew/shift/TT: 101.55 ps (at most 60), u_shift_clocks.ring[1]$_SDFF_PN0_/CLK; 4 of 5575 pins over
    structure   unread_input: 34 unread inputs not listed under [[allow]]
    rtl         registers: 1182 of 5351 registers' next states differ from the RTL
    rtl         macros: 252 of 558 macro inputs differ from the RTL

DRC found no violation in the 49 windows that the deck ran on; LVS, antennas, equivalence of the final and the
synthesised netlists, crossings, gate-level simulation of every bench run on both netlists, and the constraint
checks passed. Power on the functional workload was 33.8 mW and the static drop 1.94% (limit 2.4%).

With the unread inputs listed and ``signoff/pending`` brought up to date, the recorded run
(``signoff run signoff/psch.toml -D variant=base -j 6 --record``, figures in ``runs/signoff.csv``) ends::

    SIGNOFF OPEN psch (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

What each miss called for:

- Setup and slew: the timing ECO stage (``make eco``), on sign-off's own parasitics.
- ``test_clk``: the tree builder leaves the test clock alone, so the port drove the four shift-clock ring
  registers and four clock gates 100 um away on one wire. The ECO stage now puts a buffer beside the port and one
  beside those sinks.
- Unread inputs: ``cn_data[31:12]`` and ``rtt_data[47:34]`` are ignored fields of the input words (Interface, Data
  formats); the configuration now lists them under ``[[allow]]``.
- RTL match: synthesis renamed the registers of arrays whose index does not start at 0. ``stage_tail [2:5]`` of
  ``u_wheel`` (four words of 10 bits) comes out of synthesis as ``stage_tail[1][0..19]`` and
  ``stage_tail[2][0..19]``, so the check pairs ``stage_tail[2][0]`` of the RTL with a register that holds another
  word, finds their next states differ, and leaves 295 RTL and 271 netlist registers without a partner. Of the
  1,182 registers in the failure, the check's list of points (``rtl/points.txt``) marks 9 as differing (the
  ``stage_tail[2]`` bits) and 1,173 as unmatched; all 252 macro inputs are marked unmatched. The gate-level runs of the whole bench pass
  on both netlists, but that is simulation, not the proof that the check asks for. The cure is in synthesis or in
  the RTL's array bounds, and needs the flow to run again from synthesis: left open.

Timing ECO on this database
---------------------------

``make eco NUM_CORES=8``, each attempt from the routed database of this run and sign-off's SPEF (SS and FF):

.. list-table::
   :header-rows: 1

   * - attempt
     - settings
     - ECO's own timer after repair (SPEF, wire-load estimates on changed nets)
     - outcome
   * - 1
     - setup margin 0, no ``test_clk`` buffers
     - setup +0.6 ps after two Vt swaps and a pin swap; repair_design buffered the one net over the slew limit
     - stopped by hand in detailed routing, to raise the margin and add the ``test_clk`` buffers
   * - 2
     - setup margin 5 ps, ``test_clk`` buffers
     - setup +6.6 ps, hold +5.9 ps; 7 new or resized cells, 18 nets to route again
     - detailed routing stopped after 35 min with ``[ERROR DRT-1231] Pin
       u_reg_front.front_wdata\[17\]$_DFFE_PP_/SE does not have access point``, on a scan-enable net that the
       ECO did not touch
   * - 3
     - as 2, with a retry that routes the failing pin's net again
     - as 2
     - the retry's Tcl ran the router in the wrong scope and left the nets unrouted (``eco: the design has
       unrouted nets``); fixed in the script
   * - 4
     - as 3
     - as 2
     - DRT-1231 again on the same pin after 35 min; the retry removed ``net11231``'s wires and routed again. That
       pass ended with 35 violations that its last iterations did not lower (``eco_route_drc.rpt``: 33 metal
       spacing, 2 shorts, nearly all between the clock trees' root nets, which carry a double-spacing rule, and
       VSS, e.g. ``clknet_0_gen_group_mux[3].u_group_mux.clock`` against ``VSS``). Antennas: none. Fill and the
       final step had not finished when this record was written.

The ECO's layout has not been judged by sign-off, so the figures above stay the ECO's own and the misses stay
open. The root nets' spacing violations appeared only in the ECO's routing, where the base run's full detailed
route left none; why the incremental route breaks them is not yet known.

Shift workload
--------------

``signoff run signoff/psch_shift.toml -D variant=base --only power,ir``: the first attempt stopped at once, since
the workload must name the bench run in full (``test=shift,seed=8``, not ``test=shift``). Then power 6.36 mW over
the 10 us of shift (1.30 mW in the SRAMs, 0.72 mW of clock), static drop 0.25%; both checks pass.

Project scripts on the routed database
--------------------------------------

On ``6_final.odb`` of this run:

- ``make scan-sim``: the first attempt failed to compile, since the clock-tree stage's ``ICGx4`` gates had no
  simulation model (``ICGx4_ASAP7_75t_L referenced 10 times``); with ``tests/scan/ICGx4_ASAP7_75t_L.v`` added it
  passes: 5,567 scan flops in 16 chains of 347 to 348, loaded, captured at ``clk`` and unloaded bit for bit in
  108 s. Of the captured values, 1,383 were predicted and compared; 4,184 were not predicted and are only flushed.
- ``make vt-share``: SLVT share 9.3% of 50,568 cells (limit 32%).
- ``make group-skew`` with sign-off's SS parasitics: group means 263.7, 252.5, 242.6 and 254.6 ps, 21.1 ps apart
  (limit 30); the register-port tree's 126 registers within 114.6 to 122.2 ps; the SRAM clocks 38.9 ps early to
  9.3 ps late of their group mean.
- ``make check-floorplan``: passes (outline, fences, layers, 16 chains of 347 to 348 flops).
- ``scripts/handoff.sh --results .../base --signoff build/signoff/psch-base``: GDS, LEF, netlists, Liberty at SS, TT
  and FF (one session a corner), SPEF and the four modes' SDC, in 6 min 45 s. The three SPEF files are one and the
  same, since sign-off's extraction has one set of RC rules for the slow and the fast corner.
