t13: hold buffers at their causes
=================================

Release 1.0's final database (run t12) carries 4,616 hold buffers, one placed instance in eleven. This record takes
their hold paths apart, names what makes the need in each class, and gives run t13, the rebuild of the layout with
the fixes that the table justifies. The RTL, the constraints, the budgets and the limits did not change.

The cause of each class
-----------------------

``make hold-causes`` (``scripts/hold_causes.py`` of commit ec321f3) was run on run t12's final database with the
sign-off run's FF extraction and run t12's hold-buffer table. For each of the 2,318 chains of hold buffers it takes
the worst hold path through the chain's first buffer at FF, in ``func``, or in ``shift`` for the scan paths and
the ``scan_in`` ports, and reads it apart as the timer reports it. The table gives medians, with the 10th and 90th
percentiles in brackets, in ps:

- hold: the capturing register's (or SRAM pin's) library hold time;
- skew: the capture clock's arrival less the launch clock's, derates included. The launch clock of an input port
  is the reference register of the mean arrival that the port budget counts from (``at_mean_arrival``), taken
  early; of an internal path, the launching register. For port paths it is split into the offset without the
  derates (capture / 1.05 - launch / 0.95) and what the SDC's 5% derates add;
- credit: the common clock path's credit, none for a port;
- need: hold + 8 ps uncertainty + skew + credit, the delay that the path must have to meet hold at 0 ps;
- own: the path's delay without its hold buffers' cells, port buffer and wires included;
- step: the delay of one of its hold buffers; buffers: the hold buffers on the path.

.. list-table::
   :header-rows: 1

   * - class
     - chains
     - hold
     - skew
     - of it offset, derate
     - credit
     - need
     - own
     - step
     - buffers
     - slack
   * - payload inputs
     - 1,088
     - 5.5 (5.2-5.9)
     - 25.4 (20.3-47.2)
     - 9.3, 16.1
     - 0
     - 39.3 (33.6-60.8)
     - 11.0 (10.4-12.0)
     - 10.0
     - 5 (5-7)
     - 22.1
   * - other ports
     - 260
     - 5.5 (4.8-6.1)
     - 18.5 (13.7-47.3)
     - 6.9, 15.7
     - 0
     - 31.9 (26.6-60.9)
     - 22.0 (10.2-26.0)
     - 10.1
     - 3 (3-6)
     - 20.0
   * - SRAM pin
     - 1
     - 50.0
     - 9.9
     -
     - -6.9
     - 61.0
     - 46.2
     - 16.0
     - 2
     - 17.2
   * - scan shift (SI pins)
     - 716
     - 5.9 (5.6-6.5)
     - 36.9 (31.6-44.3)
     -
     - -28.0 (-31.6 to -21.8)
     - 22.9 (19.3-31.0)
     - 31.4 (28.6-34.5)
     - 13.0
     - 1 (1-1)
     - 21.7
   * - functional internal
     - 253
     - 6.0 (5.6-50.0)
     - 44.9 (15.5-61.0)
     -
     - -6.9 (-12.6-0)
     - 61.7 (32.6-68.8)
     - 62.2 (21.8-73.5)
     - 11.3
     - 2 (1-7)
     - 21.2

What makes the need:

- Payload inputs. The input path is the port buffer and a few microns of wire, 11 ps, against a need of 39 ps. Of
  the need, 13.5 ps are the register's hold time and the uncertainty, and 25.4 ps the clock: 16.1 ps of it are the
  5% derates on the 150 to 170 ps of tree that a port path shares with nothing (no common path, so no credit), and
  9.3 ps the register's real lateness against the reference register. The BUFx2 steps of 10 ps then take 3 buffers
  at 0 ps and 4 at the flow's 10 ps margin; the chains carry 5, with 22 ps of slack, since the repairs at the tree,
  at global route and in the ECO each added to a margin on estimated wires. The step, not the register's place,
  sets the count: moving the clock of 1,088 registers 9 ps earlier would remove one buffer of five, and it would
  spend port-skew budget that the NIC's top sees (26.8 of 62.5 ps used).
- Other ports: the same, with a longer own path (22 ps) and a smaller offset.
- Scan shift: the own path (clock-to-output and wire, 31.4 ps) already exceeds the need (22.9 ps); the skew
  between leaves, 36.9 ps less 28.0 ps of common path, leaves 8.5 ps of slack without a buffer, under the flow's
  10 ps margin. The need is the margin against the leaf skew of neighbours on different leaves: the chains were
  stitched in x order before the tree existed.
- Functional: the own path meets the need at 0 ps in the median; the buffers serve the margin and the tail of
  paths that cross between trees (skew up to 61 ps).

The flow's own repairs put them there: at the tree 1,852, at global route 2,201 (from -41.7 ps of hold on
global-route parasitics with both corners loaded), and in the ECO 563.

The fixes
---------

Commit 9a8f919 put these into the flow, each where the table points:

- **Hold-buffer cells in hold repair** (``flow/hold_cells.tcl``). The platform's don't-use list (``*xp*``) bars the
  kit's HB1xp67 to HB4xp67 from every stage. At FF and 1 fF, BUFx2_L delays 12.4 ps for 0.073 um2 and HB4xp67_L
  34.2 ps for 0.102 um2 (HB3xp67 27.2 ps, HB2xp67 20.7 ps, HB1xp67 14.3 ps); at SS 20.7 ps and 60.4 ps. Synthesis
  and the slew and setup repairs keep them out. Each hold repair (tree, global route, ECO) frees the four cells for
  one ``repair_timing -hold``, which picks the buffer of the most delay per area (OpenROAD's ``report_buffers``
  names HB4xp67_ASAP7_75t_L once they are free, BUFx2_ASAP7_75t_L before), bars them again, and runs a second
  repair with BUFx2 for the paths whose setup can't take an HB4xp67. Their leakage at SS is 1.8 nW against BUFx2's
  6.4 nW.
- **Port buffers as delay cells** (``psch_port_delay_cells`` in the same file, at the tree stage before hold
  repair). A port path's need is a fixed 30 to 40 ps that a wire does not give. Where a port buffer's path misses
  the hold margin, the buffer becomes the smallest of HB1xp67 to HB4xp67 that clears it, or the largest that keeps
  the setup margin. The buffer stays the port's one buffer; no instance is added.
- **Scan order on the built tree** (``flow/dft/scan_order.tcl``, at the tree stage before hold repair). Each chain
  keeps its registers, ports and group, so the 16 chains keep their lengths (347 to 348). Its registers are ordered
  by leaf net, the leaves latest mean arrival first, so that each step to another leaf goes from a later clock to
  an earlier one (setup in the 10 ns shift period, not hold), and by nearest neighbour within a leaf. A
  synchroniser's two stages stay together, and the register-port run stays at the end of the group 0 chains.
  ``scan_chains.txt`` is written again in the new order, which the hand-off and the scan flush read.
- The payload registers' clock was left to the tree, for the reason above. The minimum outside delays stay 0 ps.

Run t13
-------

Commit 9a8f919 in a clone, in a build folder seeded with run t12's flow results. Synthesis kept its key; the
floorplan and placement ran again (their key covers ``flow/dft``) and gave run t12's placed database to the byte
(sha1 70d114ff). The stages from the clock tree ran with the new scripts.

Clock tree stage: the scan order changed 315 to 348 places in each chain (20 to 32 leaves a chain). 668 port
buffers became delay cells (657 HB4xp67, 8 HB3xp67, 2 HB2xp67, 1 HB1xp67). Hold repair then found 760 endpoints
under 10 ps and inserted 807 hold buffers, all HB4xp67; the second repair with BUFx2 found none. Release 1.0's tree
stage inserted 1,852 BUFx2. (The repair's closing line, ``Inserted 41 hold buffers``, counts its last pass only;
the counts here are of the hold buffers in each stage's database.)

Global route, judged before detailed routing:

.. list-table::
   :header-rows: 1

   * - global route
     - release 1.0 (run t12)
     - run t13
   * - overflow
     - 0 on every layer
     - 0 on every layer
   * - wire length
     - 536,795 um
     - 542,858 um
   * - setup at the start, after the repairs
     - -21.5 ps, -4.5 ps
     - -22.7 ps, +5.6 ps
   * - hold at the start, after the repairs
     - -41.7 ps, +9.8 ps
     - -7.1 ps, +10.0 ps
   * - hold buffers inserted at global route
     - 2,201
     - 47

Detailed routing then ran with router violations 15,203, 2,168, 1,553, 43, 2, 2, 0 (release 1.0: 15,439, 2,145,
1,371, 39, 0) in 2,282 s, against release 1.0's 3,108 s with other runs on the cores. On the routed database the
timing ECO's first pass read +18.1 ps of setup and +6.7 ps of hold, and inserted 80 hold buffers to +12.0 ps; the
shift pass one more; the third pass, on an extraction of the result, read +12.0 ps and inserted none. The routes of
the ECO's nets ended with no violation. Stage times: floorplan 54 s, placement 204 s, clock tree 805 s, route
2,282 s, ECO with fill, final and GDS 2,980 s.

.. list-table::
   :header-rows: 1

   * - hold buffers in the database after
     - release 1.0 (run t12)
     - run t13
   * - the clock tree stage
     - 1,852 BUFx2
     - 807 HB4xp67
   * - global route
     - 4,053
     - 854
   * - the timing ECO (final)
     - 4,616
     - 935

``make signoff`` in the same build then ran the sign-off command with every check passing except ``record``: the
cell area (6,416 um2) and the functional power (33.55 mW) lay more than 2% under release 1.0's row in
``runs/signoff.csv``. ``signoff run signoff/psch.toml -D variant=eco --only placement,power --record`` wrote those
two checks' figures into the record, the commit that followed holds them, and run t15 signs off against it. The
shift workload, the scan flush (every flop compared in at least one of eight patterns with the new chain order),
the four-state simulation, the SLVT share (9.0%), the floorplan, group skew (17.3 ps), SRAM power and hold-buffer
scripts passed.

The hold paths of run t13's remaining chains (``make hold-causes``, same form as above):

.. code-block:: text

    class       chains  hold         skew   of it offset, derate  credit  need   own    step   buffers  slack
    payload     664     -5.1         37.2   20.8, 16.5             0      39.9   33.4   30.0   1        37.0
    port        82      -4.3         37.9    9.4, 15.7             0      37.7   38.2   31.1   1        41.1
    shift       89       5.7         36.9   -                    -27.7    20.6   30.4   37.3   1        47.0
    functional  96       6.2         26.7   -                     -6.8    60.7   67.0   35.1   1        43.1

The payload registers' hold time is now negative: the slower edge out of the HB4xp67 port buffer moves the
register's hold table. The 664 payload chains are those whose registers sit late on the tree (offset 20.8 ps
against 9.3 ps over all 1,088 before), where the port buffer alone leaves them short of the 10 ps margin. One
HB4xp67 a chain (30 ps) then leaves 37 ps of slack in the median, 27 ps over the margin: the step is coarse, and
a smaller cell would do, but the repair takes one buffer cell for all paths.
