# Timing view and abstract of a routed level
# One corner is loaded in the session, so that the view carries that
# corner's delays alone.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MKE_STAGE_DB)
read_sdc $::env(MKE_VIEWS_SDC)

# Time the routed level with its extracted wires and its built tree
read_spef $::env(RESULTS_DIR)/$::env(MKE_STAGE_SPEF)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency

set name $::env(MKE_VIEW_NAME)
file mkdir $::env(MKE_VIEWS_DIR)

# Write the timing view
set design $::env(DESIGN_NAME)
set lib $::env(MKE_VIEWS_DIR)/${design}_$name.lib
write_timing_model -library_name ${design}_$name $lib
puts "views: wrote $lib"

# Write the abstract once, from the slow session
if {$name eq "ss"} {
  set lef $::env(MKE_VIEWS_DIR)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: wrote $lef"
}
