# FLOORPLAN
# flow/floorplan.py sizes the die from the synthesized netlist and writes DIE_AREA, CORE_AREA
# and the M9 straps under the bumps here before the floorplan stage starts.
-include $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/psch_floorplan.mk

# Macros, fences and pins are placed by query once the netlist is loaded. The macro keep-outs are
# the rows that tapcell cuts around each macro.
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PSCH_PAIR_CHANNEL    = 12        # between the mirrored macros of a pair, where their pins face
export PSCH_FENCE_DENSITY   = 0.5       # of the crossing flops in their strips
export PSCH_PORT_COLUMN     = 4.32      # free for the port buffers between each strip and its edge

# SCAN
# Flops become scan flops right after the floorplan is made. Chains are stitched by location
# once global placement has settled where the registers are.
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/dft/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/dft/scan_stitch.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

# ROUTING
# M8 and M9 carry only the power mesh under the bumps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

