t20: release 1.3 from a clean checkout
======================================

Release 1.3 mends five faults that simulation at the ports found in release 1.2: rate events and requests of a flow
popped at every reinsertion waited for ever, requests queued when a slot change became pending were held past it, a
request on a backlogged wheel cost two or four pops, the event and request ports were ready at the edge at which
their logic was reset, and a register access raised during ``rst_n`` or held across it was never answered. The RTL
changed in the wheel, the lanes, the intake and the register file, so the block was laid out again from its RTL by
the project's flow rather than by an ECO on release 1.2's database.

Run t20 is ``make eco`` and then ``make signoff`` in a clean checkout with an empty build folder, at the pinned 8
threads for the flow and 6 for the timing ECO. The checkout was cloned at commit b624032, whose ``rtl/`` is release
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
     - @@SYNTH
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
     - @@ECO
     - @@ECOPASSES

The slowest paths are the same as release 1.1's: the lanes' ``write_word`` registers through the rate update, and
``u_wheel.u_gap.bytes``. The mends add no level to them. Before placement, with no wires, the worst lane path had
135.5 ps of slack in release 1.3's synthesis against 142.8 ps in release 1.2's.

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

@@SIGNOFF
