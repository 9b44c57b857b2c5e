# Karlstad-PSCH

Karlstad-PSCH is the congestion-controlled transmit pacing scheduler of a 400 Gb/s RDMA NIC. It keeps pacing state
for 1,024 flows, turns congestion notifications and RTT samples into a per-flow rate in four rate-update lanes, and
releases transmit grants from a 512-slot timer wheel so that no flow is granted before its paced time. It is one
flat ASAP7 block at 800 MHz with ten SRAM macros, and it carries the NIC's 544-bit transmit payload bus across from
west to east through two flop stages.

![Routed layout of release 1.4 (run t22)](runs/t22_routed.png)

Release 1.4 is commit 64936cc. It has release 1.3's function and mends the request rate of a backlogged
wheel: release 1.3 took a request for an idle flow only every 29.7 cycles and one for a queued flow every 17.4,
against the 10 to 18 cycles a request that the interface had stated. A waiting list operation now takes the read
slot of an on-time reinsertion, whose run of late reinsertions ends at the hole of the pop that the operation
skipped, so each list operation still costs one pop. The case is a test in the bench (`test=request_rate`, in
`test=wheel_rules`). The block is laid out anew from this RTL and signed off by `make signoff` in a clean checkout
with an empty build folder (run t22, `runs/t22_release.rst`): every stage to GDS, the timing ECO with its four
passes, the sign-off command on both workloads and the project's scripts, with no step run by hand. The sign-off
command ends with SIGNOFF PASS, 29 checks passed with the lock and the record, and so does `signoff run
signoff/psch.toml --release` on that build from a second clone of the same commit.

Earlier releases: release 1.3 is commit 6797aa0 (`runs/t20_release.rst`), release 1.2 commit 7c31484, release 1.1
with the counters as an ECO on its routed database, which was not signed off (`runs/t19_release.rst`); release 1.1
is commit e7a0785 (`runs/t15_release.rst`) and release 1.0 commit 1ee185a (`runs/t12_release.rst`). The figures
below come from run t22 unless a row names another.

| target | required | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS from a clean checkout, with the lock and the record | `make signoff` from a clean checkout ends with status 0: SIGNOFF PASS, 29 passed with the lock and the record, and every project script passes; `--release` on its build: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | `runs/t22_release.rst` |
| request rate | at most 18 cycles a request on a backlogged wheel, one pop for each list operation; fails on release 1.3 | one request every 8.02 to 8.24 cycles for queued flows and every 15.96 to 16.04 for idle flows, under one grant lost per list operation (`test=request_rate`, seeds 1 to 12); release 1.3's RTL fails at 29.70 cycles | `runs/t21_release.rst` |
| five faults of release 1.2 | each case passes | `test=wheel_rules` (re-popped flow, drain before a slot change, request cost) and `test=reset_rules` (ready at reset, access across `rst_n`) pass on RTL and both netlists | `runs/t21_release.rst` |
| core clock | 800 MHz at SS, 0.63 V, 100 C | setup +3.0 ps at SS in `func`, `capture` and `bist` (`RTT_HIGH` into lane 3's write word); +272 ps at TT, +375 ps at FF | `runs/t22_release.rst` |
| hold, all modes | met at SS, TT and FF; aim +10 ps for the NIC's top | +12.0 ps worst, at FF in every mode | `runs/t22_release.rst` |
| hold buffers | at most 2,300 in the final database | 1,096 (payload 779, ports 123, scan shift 59, functional 135), and 665 port buffers as delay cells | `runs/t22_release.rst` |
| size | about 50,000 placed instances | 48,392 placed (43,016 after synthesis), `LANES` = 4 | `runs/t22_release.rst` |
| floorplan | 2:1 at 50% starting utilization; die at most 23,328 um2 | 216 x 108 um (23,328 um2), 52.2% routed | `runs/t22_release.rst` |
| events per lane | at least 0.49 a cycle | 0.50 (2.0 a cycle over four lanes) | bench `test=workload`, run t22 |
| grants | at least 0.49 a cycle | 0.4956 | bench `test=workload`, run t22 |
| pop to reinsertion | at most 12 cycles without bank contention | the RTL assertions (a reinsertion starts at most 8 cycles after its pop unless a buffer-room stall came within 15 cycles) held in every bench run on the RTL | run t22 |
| scan | 16 chains within 5%, flushed bit for bit | 347 to 348 flops, 0.3%; `make scan-sim` passes on the final database with eight patterns, and every one of the 5,558 chain flops was compared under at least one of them | `runs/t22_release.rst` |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `runs/t22_release.rst` |
| coverage | 90% of lines and branches | 99.33% and 99.39% | `runs/t22_release.rst` |
| SLVT share | at most 32% of cells | 11.7% of 48,378 cells on the final database (`make vt-share`) | `runs/t22_release.rst` |
| group trees | under 30 ps apart at SS | 18.7 ps on the final database, sign-off's parasitics (`make group-skew`) | `runs/t22_release.rst` |
| clock slew | at most 60 ps at TT | 48.3 ps (at `u_crossing.payload_out[15]`) | `runs/t22_release.rst` |
| port registers | within 62.5 ps of their clock's mean | 29.7 ps worst (`clk` at SS) | `runs/t22_release.rst` |
| routing | no overflow before detailed routing | 0 on every layer at global route; 0 router violations, 0 opens and 0 shorts in the final database; 0 DRC in the deck's 49 windows | `runs/t22_release.rst` |
| power, functional workload | reported, SRAMs at no less than the specification's figures | 34.53 mW (34.81 mW in release 1.3); `make macro-power` passes with 0.14 mW added to each 256x64 macro | `runs/t22_release.rst` |
| power, shift workload | reported | 6.43 mW over 10 us of shift (`signoff/psch_shift.toml`) | `runs/t22_release.rst` |
| static IR drop | within 3% per rail at 1.25 times power (2.4% at power) | 1.73% functional, 0.22% shift | `runs/t22_release.rst` |
| hand-off views | read back as the integrator reads them | Liberty within 3.7 ps of the netlist with its SPEF at SS and 3.1 ps at FF; LEF pins, obstructions and straps as planned (`make handoff-check`) | `runs/t22_release.rst` |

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
| `make eco` | the timing ECO on the routed database (`flow/eco.tcl`): setup, hold to 12 ps and slew on the flow's own extraction, repeaters on a long `test_clk` trunk, a detailed route of the whole block again along the global routes, a second pass for hold in scan shift at the fast corner, a third for hold on an extraction of the result, a fourth for setup (to 15 ps, by sizing, pin swaps and clones) and then hold on a new extraction, then fill, final and GDS in the flow variant `eco`, which is the signed-off layout |
| `make signoff` | every stage from the committed files to GDS and the timing ECO (`FINAL_VARIANT=base` takes the layout without it), `signoff run` on `signoff/psch.toml` and the shift workload (`signoff/psch_shift.toml`, power and IR), then the scan flush, four-state, SLVT share, floorplan, group skew, SRAM power, hold-buffer and hold-cause scripts on the final database |
| `make group-skew` | mean clock arrival of the four group trees at SS, at most 30 ps apart |
| `make macro-power` | each SRAM's access rate and power in both sign-off workloads against the specification's figures; fails where `macro_mw` falls short |
| `make hold-buffers` | the hold buffers of the final database by what they serve, and the modes and corners that need them |
| `make hold-causes` | each hold-buffer chain's worst hold path at FF taken apart: hold time, clock skew, common-path credit, the path's own delay |
| `make handoff` | GDS, LEF, late and early Liberty at SS, TT and FF, netlists, SPEF and SDC of the final layout under `build/handoff/` |
| `make handoff-check` | the Liberty models read back against the netlist with its SPEF at SS and FF, and the LEF held to the pin plan, the pin spacing rules and the power feed points; then the port margins for the top and the early clock-to-output (`build/handoffcheck/margins.txt`) |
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
the thread counts (8 for the flow, 12 for the timing ECO), since placement, the tree builder and the routers repeat
their results only at the same count.

## Status

Release 1.4, commit 64936cc, is signed off by run t22: `make signoff` in a clean checkout of commit b972e7d, which
differs from 64936cc only in the README and two documents, with an empty build folder. It laid the block out from
its RTL to GDS with the four ECO passes, gave SIGNOFF PASS, and passed the project's scripts; the release run on its
build passed at the release bars (`runs/t22_release.rst`). RTL freeze for release 1.4: commit 532e5da, the last
that changed `rtl/`.
No release changed a constraint, budget or limit.

After release 1.4 the bench gained two checks, with no change to the RTL (commit 27b6e9a). `gap_table`, at the end
of `test=registers`, walks one flow through all 256 entries of the reciprocal table with the grant sizes that would
show each entry one lower and one higher, and reads `NOW` to judge every gap exactly. `test=workload` now fails below
0.49 grants a cycle, the specification's limit, which it had only printed. A reciprocal entry one lower and a
request skip taken with no request waiting had each passed all twelve runs; each now fails one
(`doc/verification.rst`, Coverage and mutants). The bench's runs take 41 s together, against 40 s that the sign-off
command advises. The new bench passes the gate-level simulation of the synthesised netlist; that of the final
netlist was not run with it, since run t23 was stopped in the timing ECO (`runs/t23_bench.rst`).

Closed: the RTL with its testbench, mutants, coverage and four-state reset simulation; the constraints of all four
modes; the floorplan within the locked outline, the scan chains and the SLVT share; setup and hold in every mode at
SS, TT and FF, with hold at +10 ps or more for the NIC's top; the clock trees, clock slew and port-register skew;
the routed layout with no overflow, no router violation and no DRC marker in the windows that were checked; LVS,
equivalence and the RTL match of the final netlist, crossings, gate-level simulation; power and static IR drop on
both workloads with the SRAMs at no less than the specification's figures; the scan flush, group skew and SLVT share
on the final database; the hand-off views, read back against the netlist and the floorplan. The hold buffers were
closed at their causes in release 1.1 (`runs/t13_hold_causes.rst`).

Open: nothing for release 1.4. `signoff/pending` holds one row, release 1.2's goal on rerouted nets in the counters
ECO's configurations, which run at commit 5856bdc. Weaknesses, listed rather than hidden:

- Setup at SS closes with 3.0 ps, the least of any release, on the lanes' `write_word` paths. This placement
  started the clock-tree stage at -115 ps (run t20: -75 ps), and the fourth ECO pass lost about 13 ps of its
  repaired margin in the route of the nets that it changed (`runs/t22_release.rst`).
- The clock slew at TT is 48.3 ps at `u_crossing.payload_out[15]`, within the 60 ps limit (23.9 ps in release
  1.3). The tree builder hangs that register, at the die's east edge, on a leaf buffer 45 um west and 14 um north
  of it whose other sinks are eleven `u_wheel` hold registers beside the buffer (`runs/t22_release.rst`). The flow
  does not steer the tree builder's clustering, and this leaf was not mended.
- Requests cost the same pop for each list operation as in release 1.3 but are taken about twice as fast, so a
  host that offers a request in every cycle to a backlogged block takes more of its grant rate: 0.37 grants a cycle
  remain with requests for queued flows, against 0.49 without requests and 0.44 in release 1.3 (`test=request_rate`,
  seed 10). The interface states at most 18 cycles a request. Release 1.2's figure of 10 to 18 also had a lower
  end, which requests for queued flows now pass (8.0 to 8.3 cycles on a backlogged wheel, faster on a quiet one).
- A request for the flow at the head of the current slot holds the pops until it has read that flow's word. The
  interface states this without a figure, and its worst case was not measured. The time from an event's transfer to its application is stated as what it waits for, with a
  bound for each, not as one measured worst case.
- The intake decides that the request queue is empty, before a slot change is applied, from `request_valid` low for
  four cycles, the queue's depth. That count is a constant in the wheel and must follow any change of the depth.
- In capture mode (`test_mode` high) the synchronizer bypass resets the intake one or two edges before the ready
  gate acts, so a port can be ready at the edge of its reset there. No functional traffic runs in capture.
- Mutants: the default draw leaves `request_tail_known` (a read of `stage_kind[0]`, outside the array, whose effect
  is timing within the stated request cost) and the BIST `element` case match (equivalent at the ports). The
  `--seed 2` draw leaves three that have no effect at the ports and one that moves a slot change by one cycle, which
  the interface does not fix (`doc/verification.rst`, Coverage and mutants).
- The payload inputs carry 676 hold buffers in 544 chains, one chain an input beside its port buffer, which is a
  delay cell. Their need is the 0 ps minimum outside delay against a register clocked from a tree with no common
  path to the port: 16.5 ps of the clock skew are the 5% derates, which no placement of the register removes
  (`runs/t13_hold_causes.rst`). Moving the payload registers' clock earlier would spend port-skew budget that the
  NIC's top sees, and was not done.
- A tester program written for an earlier release's `scan_chains.txt` does not fit release 1.4: the layout is new,
  and the chains hold their flops in another order.
- The flow's hold repairs at the clock tree and global route read scan shift with both corners loaded, where the
  shift clocks take the slow corner's latency at the fast one. The ECO's shift pass reads shift as sign-off does
  (`runs/t10_hold_margin.rst`).
- DRC ran on the deck's 49 windows in each run, and on 181 of the die's 242 windows in 17 draws on run t8's GDS.
  About 50 of the 61 never drawn lie mostly over the SRAMs. Those were not checked, and the draws were not repeated
  on release 1.4's GDS.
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
