foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# PARASITICS AND CONSTRAINTS
# The SDC places the port budgets at the mean clock arrival, which it reads from the parasitics, so the SPEF comes
# first. It is read again after the SDC because a load set after it is timed wrongly until then.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# MODEL
report_clock_properties
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name psch $::env(HANDOFF_LIB)
