# Slice timing view and abstract
# One corner is loaded in the session, so that the view carries that
# corner's delays alone. The figures rest on a placed layout with ideal
# clocks and typical-only SRAM models: they are estimates.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MKE_STAGE_DB)
read_sdc $::env(MKE_VIEWS_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set name $::env(MKE_VIEW_NAME)
file mkdir $::env(MKE_VIEWS_DIR)
write_timing_model -library_name mke_slice_$name $::env(MKE_VIEWS_DIR)/mke_slice_$name.lib
puts "views: wrote mke_slice_$name.lib"

# Write the abstract once, from the slow session
if {$name eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(MKE_VIEWS_DIR)/mke_slice.lef
  puts "views: wrote mke_slice.lef"
}
