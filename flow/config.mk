# DESIGN
export DESIGN_NAME     = psch
export DESIGN_NICKNAME = psch
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# RTL
# Paths in the file list count from the list's own folder, else from the project root.
RTL_FILELIST ?= $(PROJECT_ROOT)/rtl/files.f
rtl_entries   = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(RTL_FILELIST))
rtl_path      = $(or $(firstword $(wildcard $(dir $(RTL_FILELIST))$(1) $(PROJECT_ROOT)/$(1) $(1))),$(error RTL file $(1) in $(RTL_FILELIST) not found))

export VERILOG_FILES        = $(foreach file,$(filter-out -% +%,$(rtl_entries)),$(call rtl_path,$(file)))
export VERILOG_INCLUDE_DIRS = $(foreach dir,$(patsubst +incdir+%,%,$(filter +incdir+%,$(rtl_entries))),$(call rtl_path,$(dir)))
export SYNTH_HDL_FRONTEND   = slang

# CONSTRAINTS
# The flow's SDC leaves test_mode and scan_en free, so that repair buffers the scan enable and
# mends shift hold. Sign-off holds them by case analysis in each mode.
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/psch_flow.sdc
export PSCH_SDC  = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT and SLVT is left to timing repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The SRAMs have only a typical view, which serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC's generic pass give slow arithmetic at 800 MHz.
# -nofsm keeps each state register as the RTL encodes it: the recoded state machines of run t6
# (u_regs.state 3 to 5 bits, u_wheel.request_state 3 to 6) had no partner in sign-off's RTL match.
# flow/synth_memories.tcl maps the RTL's arrays to registers that keep their words' indices.
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_memories.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# LAYOUT
include $(FLOW_DIR)/layout.mk
include $(FLOW_DIR)/backend.mk
