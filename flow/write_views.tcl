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
set note "Estimate: placed slice with ideal clocks, placement parasitics and typical-only SRAM views"

# Mark a written view as an estimate
proc mark_estimate {path comment} {
  set file [open $path r]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $comment
  puts -nonewline $file $text
  close $file
}

# Write the timing view
set lib $::env(MKE_VIEWS_DIR)/mke_slice_$name.lib
write_timing_model -library_name mke_slice_$name $lib
mark_estimate $lib "/* $note */"
puts "views: wrote $lib"

# Write the abstract once, from the slow session
if {$name eq "ss"} {
  set lef $::env(MKE_VIEWS_DIR)/mke_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef
  mark_estimate $lef "# $note"
  puts "views: wrote $lef"
}
