t23: the bench with the reciprocal table walk and the grant rate limit
======================================================================

Run t23 was started as ``make signoff`` in a clean checkout of commit 27b6e9a with an empty build folder, at the pinned 8
threads for the flow and 12 for the timing ECO. Commit 27b6e9a adds two checks to the bench and changes nothing
else: ``gap_table``, which ends ``test=registers``, and the grant rate limit of ``test=workload``
(``doc/verification.rst``, Bench runs). The RTL, the constraints, the flow and the limits are release 1.4's, so
the run lays out the same block as run t22, and its purpose is the new bench on the synthesised and the final
netlist in the sign-off command's gate-level simulation. The checkout stood beside a link to the locked limits.

Bench on the RTL
----------------

At commit 27b6e9a, ``signoff run signoff/psch.toml --only lock,design,bench,mutants,coverage``:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        17 of 17 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 80 s
            pass lines: 99.328 % (at least 90), 1477 of 1487 covered
            pass branches: 99.387 % (at least 90), 811 of 816 covered
    PASS  mutants      2 of 2 items passed, 329 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Alone, the twelve runs took 41.0 s together (``--only design,bench``); ``test=registers`` runs 111,881 cycles, of
which ``gap_table`` takes about 72,600 (``gap_table: 511 sizes at k = 1 and 1 at k = 2, 514 grants``). The
``--seed 2`` draw gave 27 of 30 and 19 of 20, the same as at commit 15317f0 before the change.

The two faults, each in a copy of the RTL, through every run of the bench as the sign-off command builds it:

.. list-table::
   :header-rows: 1

   * - fault
     - bench at 15317f0
     - bench at 27b6e9a
   * - ``psch_gap`` line 215: entry 181 is 19,195 instead of 19,196
     - all 12 runs pass
     - ``test=registers`` fails: ``reciprocal table entry 181 at k = 1, rc 14000: NOW moved from 19349 to 19394
       over grants of 437 to 4479 bytes, expected the sum of their gaps, 46``; the other 11 pass
   * - ``psch_wheel`` line 444: ``||`` for ``&&`` before ``stage_kind[1] != KIND_REQUEST_READ``
     - all 12 runs pass (``grant_rate`` 0.3735 printed)
     - ``test=workload`` fails: ``backlogged wheel grants 0.3735 a cycle, below 0.49: 1530 grants in 4096
       cycles``; the other 11 pass

``+test=gap_table`` alone also fails with entry 0 at 32,767 (at k = 2, ``NOW`` moves by 256 where 257 is due) and
at 32,769, entry 100 at 23,565 and entry 255 at 16,416.

Gate-level simulation of the synthesised netlist
------------------------------------------------

While the flow ran, ``signoff run signoff/psch.toml --only gatesim`` on this build's synthesised netlist passed
every run from three random starts and from all ones in 192 s. The final netlist did not exist yet, so that item
failed as missing:

::

    ERROR gatesim      12 of 13 items passed, 192 s
            error final/build: files.odb: there is no file build/flow/results/asap7/psch/eco/6_final.odb
            pass synth/test=registers,seed=5: passes from seed1, seed2, seed3, ones
            pass synth/test=workload,seed=7: passes from seed1, seed2, seed3, ones
            (and the ten other runs)

Flow
----

The stages repeat run t22's figures where they were compared: 679 hold buffers at the clock tree, and in the
ECO's first pass setup +5.1 ps on the flow's extraction with 346 hold buffers and 3 ``test_clk`` repeaters.
The stages took longer than in run t22 because the bench, mutant and CI runs above shared the machine: synthesis
277 s, floorplan 134 s, placement 783 s, clock tree 3,128 s, route 5,317 s.

Sign-off
--------

Not reached. The run was stopped at 22:48 UTC in the timing ECO's fourth pass, about 4 h 30 min after its start,
since the sign-off command could no longer end in time for these documents. The ECO's first, shift and third passes
had given run t22's figures (2 and 17 hold buffers; -5.0 ps before the fourth pass). The gate-level simulation of
the final netlist with ``gap_table`` and the grant rate limit is therefore not run, and release 1.4's sign-off
(run t22) stands on the bench of commit 15317f0.

CI
--

Dry runs of ``.ci/run`` on clean clones with an empty ``HOME``, beside this run's flow: commit 27b6e9a passed all
7 checks in 27 min 2 s (model 17 s, four-state 3 s, bench with mutants and coverage 374 s, place 837 s, early
379 s, floorplan 6 s, SLVT share 1 s); commit c7a20a6, which adds the documents and a comment in the bench, passed
all 7 in 29 min 13 s (model 13 s, four-state 3 s, bench 332 s, place 982 s, early 413 s, floorplan 6 s, SLVT share
2 s).
