.DEFAULT_GOAL := place
PYTHON     ?= python3
PYTHON_EXE ?= python3

# PHYSICAL FLOW SETTINGS
FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/psch/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
# Placement, the tree builder and the routers give the same result only at the same thread count. The flow runs
# at 8 threads and the timing ECO at 12, since its first pass routes the whole block again.
NUM_CORES    := 8
ECO_CORES    := 12
RTL_FILELIST ?= $(CURDIR)/rtl/files.f
SDC_FILE     ?= $(CURDIR)/constraints/psch_flow.sdc
export RTL_FILELIST SDC_FILE

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on make's command line.
# DFFHQx4 has no scan twin, which leaves yosys the DFFHQN flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

STAGE = $(PYTHON) scripts/flow_stage.py --stamps $(FLOW_STAMPS)

TOOL_VERSIONS = $(shell openroad -version 2>&1) $(shell yosys -V 2>&1)
DFT_SCRIPTS   = $(wildcard flow/dft)

# PHYSICAL FLOW STAGES
.PHONY: synth floorplan place cts route final check-floorplan flow-times layout-image power-sources

synth:
	$(STAGE) --stage synth --result $(FLOW_RESULTS)/1_synth.odb \
		--settings "$(DONT_USE_CELLS) $(TOOL_VERSIONS)" \
		--inputs flow/config.mk flow/synth_memories.tcl $(dir $(RTL_FILELIST)) $(SDC_FILE) -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# flow/floorplan.py sizes the die from the synthesized cells before the stage, whose key covers it.
floorplan: synth
	$(PYTHON) flow/floorplan.py $(FLOW_RESULTS)
	$(STAGE) --stage floorplan --after synth --result $(FLOW_RESULTS)/2_floorplan.odb \
		--inputs flow/layout.mk flow/floorplan.py flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(DFT_SCRIPTS) -- \
		$(ORFS) do-floorplan

place: floorplan
	$(STAGE) --stage place --after floorplan --result $(FLOW_RESULTS)/3_3_place_gp.odb \
		--inputs $(DFT_SCRIPTS) -- \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Legalisation of the global placement opens the clock tree stage.
cts: place
	$(STAGE) --stage cts --after place --result $(FLOW_RESULTS)/4_cts.odb \
		--inputs flow/backend.mk flow/cts.tcl flow/cts_wires.tcl flow/hold_cells.tcl -- \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

# Timing repair at global route runs in flow/grt.tcl with a bound on its setup iterations.
# Global-route parasitics read about 7 ps worse than the routed block's (run t6): a 5 ps margin.
# The stage's key takes the settings without the checkout's path, so a checkout elsewhere finds its results.
ROUTE_SETTINGS = SKIP_INCREMENTAL_REPAIR=1 POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt.tcl \
	PSCH_GRT_SETUP_ITERATIONS=150 PSCH_GRT_SETUP_MARGIN=5

route: cts
	$(STAGE) --stage route --after cts --result $(FLOW_RESULTS)/5_route.odb \
		--settings "$(subst $(CURDIR)/,,$(ROUTE_SETTINGS))" --inputs flow/grt.tcl flow/hold_cells.tcl -- \
		$(ORFS) $(ROUTE_SETTINGS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: route
	$(STAGE) --stage final --after route --result $(FLOW_RESULTS)/6_final.gds \
		--inputs flow/final.tcl -- \
		$(ORFS) do-finish do-gds

# TIMING ECO ON THE ROUTED DATABASE
# flow/eco.tcl repairs the routed run's last setup, hold and slew misses on the flow's own extraction of the
# routed wires, adds repeaters to a long test_clk trunk, and routes the block again. Its second pass mends hold
# in scan shift with the fast corner alone and the shift SDC, because with both corners loaded the shift clocks
# take the slow corner's latency at the fast one (run t8). A third pass mends hold again on an extraction of the
# result: the first pass times the nets that it routes again on estimates, and on run t10 an SRAM data input that
# its timer left at 12 ps or more read 9.1 ps at sign-off. A fourth pass mends setup and then hold on an
# extraction of that result: the first pass repairs setup on estimates of the wires that its full route redraws,
# and run t21's routed result read -4.95 ps on the flow's extraction after a first pass that ended at +5.1 ps.
# The later passes route only the nets that they touch.
# Each pass reads an extraction made in a session of its
# own (flow/eco_extract.tcl). The flow's fill, final and GDS steps then run on the result, in a variant of its
# own. It starts from the routed database, so it runs beside the base variant's final step.
ECO_VARIANT  = eco
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/psch/$(ECO_VARIANT)
# Setup is repaired to a 5 ps margin: the repaired nets carry wire-load estimates until sign-off extracts them.
# Hold is repaired to 12 ps in both passes, so that sign-off reads at least 10 ps in every mode: timed flat inside
# a top on this kit, hold inside a block reads 4 to 6 ps worse than the block alone. Run t9's ECO, at 5 ps, left
# sign-off 6.0 ps (func at FF) and 6.5 ps (shift at FF). The hold repair keeps setup at the 5 ps setup margin.
# The clock root nets' double-spacing rule comes off before the incremental route (flow/eco.tcl): with it, the
# route of run t6's ECO kept 35 violations at those nets' pins; without it, none.
ECO_SETTINGS = PSCH_ECO_SETUP_ITERATIONS=100 PSCH_ECO_SETUP_MARGIN=5 PSCH_ECO_HOLD_MARGIN=12 PSCH_ECO_CLEAR_NDR=1
# The fourth pass repairs setup to a 15 ps margin: on run t21, at 5 ps, the 29 nets that it routed again read 7.7 ps
# worse than their estimates (+5.2 ps repaired, -2.5 ps on the routed result).
ECO_SETUP_SETTINGS = PSCH_ECO_SETUP_ITERATIONS=100 PSCH_ECO_SETUP_MARGIN=15 PSCH_ECO_HOLD_MARGIN=12 PSCH_ECO_CLEAR_NDR=1
# The first pass takes the wires off every signal net and routes the block again along the global routes. Run
# t20's incremental route of its 349 changed nets kept 265 violations through 64 iterations, twice.
ECO_FIRST    = PSCH_ECO_FULL_ROUTE=1
ORFS_ECO     = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ECO_CORES),\
	$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS)))

.PHONY: eco eco-steps

eco: route
	$(STAGE) --stage eco --after route --result $(ECO_RESULTS)/6_final.gds \
		--settings "$(ECO_SETTINGS) $(ECO_SETUP_SETTINGS) $(ECO_FIRST) ECO_CORES=$(ECO_CORES)" --inputs flow/eco_extract.tcl flow/eco.tcl flow/hold_cells.tcl constraints/psch_shift.sdc -- \
		$(MAKE) --no-print-directory eco-steps

eco-steps:
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/scan_chains.txt \
		$(FLOW_RESULTS)/psch_floorplan.mk $(ECO_RESULTS)/
	$(ORFS_ECO) PSCH_ECO_SPEF=5_2_eco_input.spef RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_extract run
	$(ORFS_ECO) $(ECO_SETTINGS) $(ECO_FIRST) PSCH_ECO_SPEF=5_2_eco_input.spef RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_2_eco run
	$(ORFS_ECO) PSCH_ECO_SPEF=5_2_eco_shift_input.spef RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_shift_extract run
	$(ORFS_ECO) $(ECO_SETTINGS) CORNERS=fast PSCH_ECO_PASS=shift_hold PSCH_ECO_SPEF=5_2_eco_shift_input.spef \
		PSCH_SHIFT_SDC=$(CURDIR)/constraints/psch_shift.sdc RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_shift run
	$(ORFS_ECO) PSCH_ECO_SPEF=5_2_eco_hold_input.spef RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_hold_extract run
	$(ORFS_ECO) $(ECO_SETTINGS) PSCH_ECO_PASS=hold PSCH_ECO_SPEF=5_2_eco_hold_input.spef \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_hold run
	$(ORFS_ECO) PSCH_ECO_SPEF=5_2_eco_setup_input.spef RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_setup_extract run
	$(ORFS_ECO) $(ECO_SETUP_SETTINGS) PSCH_ECO_PASS=setup_hold PSCH_ECO_SPEF=5_2_eco_setup_input.spef \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_setup run
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# PHYSICAL FLOW CHECKS AND VIEWS
FLOW_SETTINGS = MAX_ROUTING_LAYER MACRO_ROWS_HALO_X
SCAN_CHECK   ?= --scan
POWER_SOURCES ?= flow/power_sources.toml
FLOORPLAN_PLACED ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) > $(FLOW_RESULTS)/flow_settings.txt
	openroad -exit -no_init -no_splash -threads 4 -python scripts/check_floorplan.py \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOORPLAN_PLACED) \
		--limits signoff/psch.limits.toml --sources $(POWER_SOURCES) $(SCAN_CHECK) \
		$$(sed -n 's/^\([A-Z_]*\): /--setting \1=/p' $(FLOW_RESULTS)/flow_settings.txt)

flow-times:
	@for stage in synth floorplan place cts route final; do \
		test -f $(FLOW_STAMPS)/$$stage.time && echo "$$stage $$(cat $(FLOW_STAMPS)/$$stage.time) s"; \
	done; true

power-sources:
	$(PYTHON) flow/floorplan.py $(FLOW_RESULTS) --sources $(POWER_SOURCES)

# The picture shows the placed cells and macros without the power mesh above M4.
LAYOUT_STAGE ?= 3_3_place_gp
LAYOUT_IMAGE ?= $(FLOW_WORK)/$(FLOW_VARIANT)_$(LAYOUT_STAGE).png
PLATFORM_LEF  = $(FLOW_HOME)/platforms/asap7/lef

layout-image:
	printf 'read_db %s\nwrite_def %s\n' $(FLOW_RESULTS)/$(LAYOUT_STAGE).odb $(FLOW_RESULTS)/$(LAYOUT_STAGE).def > $(FLOW_RESULTS)/write_def.tcl
	openroad -exit -no_init -no_splash $(FLOW_RESULTS)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_RESULTS)/$(LAYOUT_STAGE).def $(LAYOUT_IMAGE) \
		--hide M5,M6,M7,M8,M9,V4,V5,V6,V7,V8 \
		$(addprefix --lef ,$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
			$(PLATFORM_LEF)/fakeram7_256x32.lef)

# VERIFICATION AND SIGN-OFF
SIGNOFF_CONFIG = signoff/psch.toml
PLACED_DB      = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: model-test bench early four-state ci vt-share scan-sim

model-test:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/make_cases.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff/early

# FOUR-STATE RESET SIMULATION
FOURSTATE_RTL ?= rtl
four-state:
	scripts/four_state_sim.sh --rtl $(FOURSTATE_RTL) --out $(CHECKS_OUT)/fourstate

# The checks that every landing runs: model, bench with mutants, the flow through global placement, the early
# sign-off of the placed database, and the floorplan and scan targets.
ci:
	scripts/ci_checks.sh

# SLVT SHARE
VT_DB ?= $(PLACED_DB)

vt-share:
	openroad -exit -no_init -no_splash -python scripts/vt_share.py $(VT_DB)

# SCAN SHIFT SIMULATION
# Each seed loads another random pattern. A flop whose capture depends on a macro output or another unknown is
# compared only under the patterns that leave it known, so the last line counts the flops that no pattern compared.
SCAN_DB    ?= $(FLOW_RESULTS)/6_final.odb
SCAN_SEEDS ?= 1 2 3 4 5 6 7 8
SCAN_REFERENCE ?= $(FLOW_RESULTS)/1_2_yosys.v

scan-sim:
	rm -rf $(CHECKS_OUT)/scansim
	status=0; \
	for seed in $(SCAN_SEEDS); do \
		$(PYTHON) scripts/scan_sim.py --odb $(SCAN_DB) --chains $(FLOW_RESULTS)/scan_chains.txt \
			--reference $(SCAN_REFERENCE) --seed $$seed --out $(CHECKS_OUT)/scansim/seed$$seed || status=1; \
	done; \
	[ $$status = 0 ] || { echo "SCANSIM FAIL: a seed failed"; exit 1; }; \
	never=$$(cut -f1 $(patsubst %,$(CHECKS_OUT)/scansim/seed%/not_predicted.txt,$(SCAN_SEEDS)) | sort | uniq -c | \
		awk '$$1 == $(words $(SCAN_SEEDS))' | wc -l); \
	echo "scansim: $$never flops compared under none of the $(words $(SCAN_SEEDS)) seeds"

# FULL SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on both workloads, and the project's own checks
# on the final database. Each step runs even when an earlier one fails; the target fails when any of them did.
# The judged layout is FINAL_VARIANT's, the timing ECO's since run t8 (base still judges the routed run without
# it). signoff/psch.base.toml names the same variant by default.
FINAL_VARIANT ?= eco
FINAL_RESULTS  = $(FLOW_WORK)/results/asap7/psch/$(FINAL_VARIANT)
FINAL_DB       = $(FINAL_RESULTS)/6_final.odb
FINAL_STAGE    = $(if $(filter eco,$(FINAL_VARIANT)),eco,final)
# Where the runs and the project's checks write
SHIFT_CONFIG  ?= signoff/psch_shift.toml
SIGNOFF_RUN   ?= build/signoff/psch
SHIFT_RUN     ?= build/signoff/psch-shift
CHECKS_OUT    ?= build

.PHONY: signoff signoff-release signoff-command signoff-shift signoff-scripts

signoff: $(FINAL_STAGE)
	$(MAKE) --no-print-directory signoff-release

signoff-release:
	status=0; \
	$(MAKE) signoff-command || status=1; \
	$(MAKE) signoff-shift || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

signoff-command:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) --out $(SIGNOFF_RUN)

signoff-shift:
	signoff run $(SHIFT_CONFIG) -D variant=$(FINAL_VARIANT) --only power,ir --out $(SHIFT_RUN)

signoff-scripts:
	status=0; \
	$(MAKE) scan-sim SCAN_DB=$(FINAL_DB) || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) vt-share VT_DB=$(FINAL_DB) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) group-skew || status=1; \
	$(MAKE) macro-power || status=1; \
	$(MAKE) hold-buffers || status=1; \
	$(MAKE) hold-causes || status=1; \
	exit $$status

# SRAM POWER AGAINST THE SPECIFICATION
# Each macro's access rate and power in both workload runs, against the specification's figures; fails where a
# configuration's macro_mw lies below the largest shortfall of a kind.
.PHONY: macro-power hold-buffers

macro-power:
	status=0; \
	$(PYTHON) scripts/macro_power.py --run $(SIGNOFF_RUN) --config $(SIGNOFF_CONFIG) \
		--report $(CHECKS_OUT)/macropower/func.txt || status=1; \
	$(PYTHON) scripts/macro_power.py --run $(SHIFT_RUN) --config $(SHIFT_CONFIG) \
		--report $(CHECKS_OUT)/macropower/shift.txt || status=1; \
	exit $$status

# HOLD BUFFERS BY WHAT THEY SERVE
# Every mode and corner of sign-off, on its extraction, one session each.
HOLD_DB ?= $(FINAL_DB)

hold-buffers:
	$(PYTHON) scripts/hold_buffers.py --odb $(HOLD_DB) --spef-dir $(SIGNOFF_RUN)/parasitics \
		--out $(CHECKS_OUT)/holdbuffers --jobs 4

# HOLD PATHS BEHIND THE HOLD BUFFERS
# Each chain's worst hold path at FF (func, and shift for the scan paths), taken apart into hold time, uncertainty,
# clock skew, common-path credit and the path's own delay. Reads the hold-buffer table of make hold-buffers.
.PHONY: hold-causes

hold-causes:
	$(PYTHON) scripts/hold_causes.py --odb $(HOLD_DB) --spef $(SIGNOFF_RUN)/parasitics/FF.spef \
		--holdbuffers $(CHECKS_OUT)/holdbuffers --out $(CHECKS_OUT)/holdcauses

# GROUP CLOCK SKEW
SKEW_DB   ?= $(FINAL_DB)
SKEW_SPEF ?= $(SIGNOFF_RUN)/parasitics/SS.spef

.PHONY: group-skew handoff

group-skew:
	env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 4 -python scripts/group_skew.py \
		$(SKEW_DB) --corner SS --spef $(SKEW_SPEF) --chains $(FLOW_RESULTS)/scan_chains.txt \
		--report $(CHECKS_OUT)/groupskew/report.txt

# HAND-OFF VIEWS
# Parasitics come from the sign-off run's own extraction.
HANDOFF_OUT     ?= build/handoff
HANDOFF_VARIANT ?= $(FINAL_VARIANT)
HANDOFF_SIGNOFF ?= $(SIGNOFF_RUN)

handoff: $(FINAL_STAGE)
	scripts/handoff.sh --results $(FLOW_WORK)/results/asap7/psch/$(HANDOFF_VARIANT) --stage 6_final \
		--out $(HANDOFF_OUT) --signoff $(HANDOFF_SIGNOFF)

# HAND-OFF VIEWS READ BACK
# The Liberty models against the netlist with its SPEF at SS and FF, and the LEF's pin sides, pin-layer
# obstructions and supply straps under the power feed points; then the port margins for the top from the
# read-back and the early clock-to-output tables (build/handoffcheck/margins.txt).
.PHONY: handoff-check

handoff-check:
	status=0; \
	$(PYTHON) scripts/handoff_readback.py --handoff $(HANDOFF_OUT) --out build/handoffcheck/readback --threads 2 \
		|| status=1; \
	$(PYTHON) scripts/check_lef.py --lef $(HANDOFF_OUT)/psch.lef --sources $(POWER_SOURCES) \
		--report build/handoffcheck/lef.txt || status=1; \
	$(PYTHON) scripts/port_margins.py --readback build/handoffcheck/readback/report.txt \
		--early-dir $(HANDOFF_OUT)/work --report build/handoffcheck/margins.txt || status=1; \
	exit $$status
