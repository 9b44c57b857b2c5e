# Karlstad-PSCH

Karlstad-PSCH is the congestion-controlled transmit pacing scheduler of a 400 Gb/s RDMA NIC. It keeps pacing state
for 1,024 flows, turns congestion notifications and RTT samples into a per-flow rate in four rate-update lanes, and
releases transmit grants from a 512-slot timer wheel so that no flow is granted before its paced time. It is one
flat ASAP7 block at 800 MHz with ten SRAM macros, and it carries the NIC's 544-bit transmit payload bus across from
west to east through two flop stages.

![Routed layout of release 1.2, the counters ECO's cells in red (run t19)](runs/t19_counters.png)

Release 1.2 is commit 7c31484: release 1.1 with writable, saturating event counters, made as an ECO on release
1.1's routed database (`flow/eco_counters.tcl`, patches in `eco/counters`). `make signoff` from a clean checkout
(run t19, at commit dab3445, whose flow and scripts 7c31484 keeps but for the two mends below) rebuilds release
1.1's layout byte for byte and signs it off again with SIGNOFF PASS, then makes the ECO and runs its two sign-off
configurations and the project's scripts on it. In that run the SRAM power script stopped on a configuration whose
`include` is a list, and the ECO's `record` check found no rows. Commit ba537c9 mended the script and 7c31484 added
the rows, and both were run again on the same database. Release 1.2 is **not signed off**: both
ECO configurations end with one open item, the goal on rerouted nets (479 against at most 350), which three
attempts did not meet (`runs/t16_counters_eco.rst`). Every other check passes, the lock included, and so do the
project's scripts and `make handoff-check` on the ECO's views (`runs/t19_release.rst`). Release 1.1 is commit
e7a0785 (run t15, `runs/t15_release.rst`), and release 1.0 is commit 1ee185a (run t12, `runs/t12_release.rst`).
The figures below come from the runs in `runs/`, each on the commit that its record names.

### Release 1.2: the counters ECO

| target | required | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS on both ECO configurations with the lock | OPEN on both: 27 checks pass and `goals` is open on `nets_rerouted`. `--release` on `signoff/psch_counters.toml` passes 29 checks, the lock and the record included, and fails on that goal alone | `runs/t19_release.rst` |
| setup | at least +5 ps at SS in `func`, `capture` and `bist` | +8.9 ps, `event_count[0]` to `event_count[31]` through the saturation | `runs/t19_release.rst` |
| hold | at least +10 ps at FF in every mode | +11.2 ps in `func`, `capture` and `bist`, +12.1 ps in `shift`, as release 1.1 | `runs/t19_release.rst` |
| static IR drop | within 3% per rail, both workloads | 1.69% functional, 0.23% shift | `runs/t19_release.rst` |
| frozen layout | no start cell moved, resized or removed; ports, pins, pin order, outline, clock tree and placement kept | 0 of each, every `[frozen]` item passes | `runs/t19_release.rst` |
| cells added | at most 400, from the synthesis estimate (+183 cells) | 167 | `runs/t19_release.rst` |
| nets rerouted | at most 350 (changed and new nets only) | 479: 167 new, 147 changed and about 165 neighbours that the router reworked | `runs/t16_counters_eco.rst` |
| equivalence and RTL match | the ECO's netlist against the patched copy | pass, 5,576 register next states proved | `runs/t19_release.rst` |
| bench, mutants, coverage | the patched bench on the patched RTL and the ECO's netlist, at release 1.1's bars | 10 runs pass on RTL and both netlists; mutants 28 of 30 and 19 of 20 control; coverage 99.45% of lines, 99.50% of branches | `runs/t19_release.rst` |
| project's scripts | scan flush in the released chain order, four-state, SLVT share, floorplan, group skew, SRAM power, hold buffers | all pass: scan flush with 8 patterns, every flop compared; four-state; SLVT 9.0% of 48,186 cells; floorplan; group skew; SRAM power (after the fix of commit ba537c9); 935 hold buffers, none added | `runs/t19_release.rst` |
| power | reported | 33.56 mW functional (33.55 in release 1.1), 6.47 mW shift | `runs/t19_release.rst` |

### Release 1.1

| target | required | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | setup +19.0 ps at SS in `func`, `capture` and `bist`; +268 ps at TT, +368 ps at FF | `runs/t15_release.rst` |
| hold, all modes | met at SS, TT and FF; aim +10 ps for the NIC's top | +11.2 ps worst (`func`, `capture` and `bist` at FF), +12.1 ps in `shift` | `runs/t15_release.rst` |
| hold buffers | at most 2,300 in the final database | 935 (payload 664, ports 83, scan shift 89, functional 99), all HB4xp67, and 668 port buffers as delay cells | `runs/t15_release.rst` |
| size | about 50,000 placed instances | 48,033 placed (43,244 after synthesis), `LANES` = 4 | `runs/t15_release.rst` |
| floorplan | 2:1 at 50% starting utilization; die at most 23,328 um2 | 216 x 108 um (23,328 um2), 52.2% routed | `runs/t15_release.rst` |
| events per lane | at least 0.49 a cycle | 0.50 (2.0 a cycle over four lanes) | bench `test=workload` |
| grants | at least 0.49 a cycle | 0.495 | bench `test=workload` |
| scan | 16 chains within 5%, flushed bit for bit | 347 to 348 flops, 0.3%; `make scan-sim` passes on the final database with eight patterns, every flop compared in at least one | `runs/t15_release.rst` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `runs/t15_release.rst` |
| SLVT share | at most 32% of cells | 9.0% of 48,019 cells on the final database (`make vt-share`) | `runs/t15_release.rst` |
| group trees | under 30 ps apart at SS | 17.3 ps on the final database, sign-off's parasitics (`make group-skew`) | `runs/t15_release.rst` |
| clock slew | at most 60 ps at TT | 24.3 ps | `runs/t15_release.rst` |
| port registers | within 62.5 ps of their clock's mean | 23.8 ps worst (`clk` at SS) | `runs/t15_release.rst` |
| routing | no overflow before detailed routing | 0 on every layer at global route; 0 router violations, 0 DRC in the deck's 49 windows of each run and in the 181 of 242 windows that 17 draws reached on run t8's GDS | `runs/t15_release.rst` |
| coverage | 90% of lines and branches | 99.3% and 99.4% | `runs/t15_release.rst` |
| power, functional workload | reported, SRAMs at no less than the specification's figures | 33.55 mW (12.39 mW in the SRAMs, 0.14 mW added to each 256x64 macro) | `runs/t15_release.rst` |
| power, shift workload | reported | 6.46 mW over 10 us of shift (`signoff/psch_shift.toml`) | `runs/t15_release.rst` |
| static IR drop | within 3% per rail at 1.25 times power (2.4% at power) | 1.69% functional, 0.23% shift | `runs/t15_release.rst` |
| hand-off views | read back as the integrator reads them | Liberty within 5 ps of the netlist with its SPEF at SS and FF; LEF pins, obstructions and straps as planned (`make handoff-check`) | `runs/t15_release.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the self-checking testbench and our simulation models of the two SRAM macros |
| `model/` | bit-exact Python reference model and the generator of the directed cases |
| `tests/cases/` | directed cases, generated by `model/make_cases.py` |
| `tests/fourstate/` | the four-state reset simulation's bench and cell models |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `bist`) and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator and hooks; `flow/dft/` inserts scan |
| `signoff/` | sign-off configuration; `psch.limits.toml` holds the specification's limits |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `eco/` | the patches of release 1.2's counters ECO, built at commit 5856bdc |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed EDA tools of this machine: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which
is the project's sign-off. Python packages are listed in `requirements.txt`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: model self-tests, four-state reset simulation, bench with mutants, flow through global placement, early sign-off of the placed database, floorplan and scan targets, SLVT share. `.ci/run` calls it |
| `make place` | synthesis, floorplan, power grid, scan insertion and global placement under `build/flow/` |
| `make bench` | `signoff run signoff/psch.toml --only lock,design,bench,mutants,coverage` |
| `make route`, `make final` | clock trees, scan order by tree leaf, global route with a bounded timing repair (`flow/grt.tcl`), detailed routing, fill and GDS; hold repair takes the kit's hold-buffer cells (`flow/hold_cells.tcl`) |
| `make eco` | the timing ECO on the routed database (`flow/eco.tcl`): setup, hold to 12 ps and slew on the flow's own extraction, repeaters on a long `test_clk` trunk, a second pass for hold in scan shift at the fast corner, a third for hold on an extraction of the result, then fill, final and GDS in the flow variant `eco`, which is the signed-off layout |
| `make signoff` | every stage from the committed files to GDS and the timing ECO (`FINAL_VARIANT=base` takes the layout without it), `signoff run` on `signoff/psch.toml` and the shift workload (`signoff/psch_shift.toml`, power and IR), then the scan flush, four-state, SLVT share, floorplan, group skew, SRAM power, hold-buffer and hold-cause scripts on the final database |
| `make group-skew` | mean clock arrival of the four group trees at SS, at most 30 ps apart |
| `make macro-power` | each SRAM's access rate and power in both sign-off workloads against the specification's figures; fails where `macro_mw` falls short |
| `make hold-buffers` | the hold buffers of the final database by what they serve, and the modes and corners that need them |
| `make hold-causes` | each hold-buffer chain's worst hold path at FF taken apart: hold time, clock skew, common-path credit, the path's own delay |
| `make handoff` | GDS, LEF, late and early Liberty at SS, TT and FF, netlists, SPEF and SDC of the final layout under `build/handoff/` |
| `make handoff-check` | the Liberty models read back against the netlist with its SPEF at SS and FF, and the LEF held to the pin plan, the pin spacing rules and the power feed points |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make vt-share` | SLVT share of the placed cells, at most 32% |
| `scripts/unit_cells.sh` | cells by unit, as in `runs/cell_count.rst` |
| `scripts/release_compare.py` | two signed-off builds side by side, as in `runs/t15_release.rst` and `runs/t19_release.rst` |
| `scripts/liberty_compare.py` | two timing models side by side, the largest change of any table |
| `scripts/drc_windows.py` | distinct DRC windows that sign-off runs of one GDS reached, as in `runs/t8_rebuild_eco.rst` (run with `$PYTHON_EXE`, which has the `klayout` module) |

Release 1.2's counters ECO is no longer built. Its patches (`eco/counters`), layout scripts (`flow/eco_counters.tcl`,
`flow/eco_marks.tcl`), copy and count scripts (`scripts/eco_copy.py`, `scripts/eco_count.py`) and sign-off
configurations (`signoff/psch_counters.toml`, `signoff/psch_counters_shift.toml`) stay in the tree and run at commit
5856bdc, through `make counters-layout`, `make signoff-counters` and `make counters-image` there.

Stages rerun when the content of their inputs changes, so `build/` may be kept between checkouts. The Makefile pins
the thread counts (8 for the flow, 6 for the timing ECO), since placement, the tree builder and the routers repeat
their results only at the same count.

## Status

Release 1.2, commit 7c31484, is the counters ECO on release 1.1's layout, made by run t19 from a clean checkout
(`runs/t19_release.rst`). It is not signed off: the goal on rerouted nets is missed (479 against 350) and stands in
`signoff/pending`. Release 1.1, commit e7a0785, signed off by run t15 from a clean checkout (`runs/t15_release.rst`).
Release 1.0, commit 1ee185a, run t12 (`runs/t12_release.rst`). RTL freeze: commit b81be0e, the last that changed
`rtl/`. Release 1.2 changes the RTL only through `eco/counters/rtl.patch`, and no release changed a constraint,
budget or limit.

Closed: the RTL with its testbench, mutants, coverage and four-state reset simulation; the constraints of all four
modes; the floorplan within the locked outline, the scan chains and the SLVT share; setup and hold in every mode at
SS, TT and FF, with hold at +10 ps or more for the NIC's top; the clock trees, clock slew and port-register skew;
the routed layout with no overflow, no router violation and no DRC marker in the windows that were checked; LVS,
equivalence and the RTL match of the final netlist, crossings, gate-level simulation; power and static IR drop on
both workloads with the SRAMs at no less than the specification's figures; the scan flush, group skew and SLVT share
on the final database; the hand-off views, read back against the netlist and the floorplan. Release 1.1 closed the
hold buffers at their causes: the cause of each class on release 1.0's database, the fixes and run t13 are in
`runs/t13_hold_causes.rst`, and release 1.0 against 1.1 in `runs/t15_release.rst`.

Open: one row in `signoff/pending`, the counters ECO's `nets_rerouted` goal. The detailed router reroutes about 170
start nets whose wires pass over the new cells' pins, beside the 147 changed and 167 new nets. Holding every other
net (run t17) left the router short of a clean route, and room beside the new cells (run t18) did not help
(`runs/t16_counters_eco.rst`). Weaknesses, listed rather than hidden:

- The counters ECO's worst setup path is the event counter's carry chain into its saturation gates, +8.9 ps at SS
  against release 1.1's +19.0 ps. Its 32 write-data inverters stay at the `access_wdata` registers in the middle of
  the die, away from the counters near the north edge (`runs/t19_counters.png`).
- The counters bench sees four events counted in one cycle only where the lanes' latencies line up, and bounds
  `EVENT_COUNT` with the bench's 400-cycle lane latency. Ten extra mutant draws held six mutants of the new logic, all
  caught, and none of `EVENT_COUNT`'s; eight of those draws fell below the bar on survivors outside the register
  file, which were not pursued (`doc/verification.rst`, Counters ECO bench).

- The payload inputs still carry 664 hold buffers, one an input beside its HB4xp67 port buffer. Their need is the
  0 ps minimum outside delay against a register clocked from a tree with no common path to the port: 16.5 ps of the
  clock skew are the 5% derates, which no placement of the register removes. Moving the payload registers' clock
  earlier would spend port-skew budget that the NIC's top sees, and was not done.
- A tester program written for release 1.0's `scan_chains.txt` does not fit release 1.1: the chains hold the same
  flops in another order.
- The flow's hold repairs at the clock tree and global route read scan shift with both corners loaded, where the
  shift clocks take the slow corner's latency at the fast one. The ECO's shift pass reads shift as sign-off does
  (`runs/t10_hold_margin.rst`); in run t13 it added one buffer.
- DRC ran on the deck's 49 windows in each run, and on 181 of the die's 242 windows in 17 draws on run t8's GDS.
  About 50 of the 61 never drawn lie mostly over the SRAMs. Those were not checked, and the draws were not repeated
  on release 1.1's GDS.
- The scan flush runs eight random patterns, which compare most but not all captured values in each. The rest depend
  on SRAM outputs, which the scan sequence leaves unknown. Of twelve gates changed at random in run t9's final
  netlist, the patterns found eight, and four stayed masked under all eight (`doc/verification.rst`, Scan shift
  simulation). This is no ATPG.
- 18 RTL registers have no namesake in the netlist (the lanes' `forward_type` and `compute_type`, merged by
  synthesis with equal registers); the RTL match proves the registers around them, with 16 compare points left to
  random simulation.
- The early Liberty views lower each clock-to-output table by one value measured at the SDC's 10 fF load, which is
  exact only near that load. The LEF carries no antenna figures. The SRAMs have only a typical timing and power view,
  so figures that rest on them are estimates.
