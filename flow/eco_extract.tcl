# PARASITICS OF THE ROUTED WIRES
# extract_parasitics reorders every routed net's wires (odb::orderWires) in a way that does not keep the
# geometry, so the detailed router then finds thousands of broken nets. The extraction runs in a session of
# its own, whose database is thrown away, and flow/eco.tcl reads the SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(PSCH_ECO_SPEF)
