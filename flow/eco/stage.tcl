# Metal-only revision stage
# Runs in the level's flow settings on a copy of the routed database. The
# edits of MKE_ECO_SCRIPT reconnect existing cells and spares; the router
# then reroutes only the nets whose pins changed, from M2 up, and the stage
# is saved as the flow's fill stage, from which the final report and the GDS
# merge follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

source [file join [file dirname [info script]] netlist.tcl]
set dbu [$eco_block getDbUnitsPerMicron]
set cells_before [llength [$eco_block getInsts]]

# Record where every cell stands
array set placed {}
foreach inst [$eco_block getInsts] {
  set placed([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Apply the revision's edits
global_route -start_incremental
source $::env(MKE_ECO_SCRIPT)
eco_write_edits $::env(REPORTS_DIR)/eco_edits.tsv
eco_write_spares $::env(REPORTS_DIR)/eco_spares.tsv

# Check that no cell was added, moved or resized
set changed 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)] ||
      $placed($name) ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco: cell $name added, moved or resized"
    incr changed
  }
}
if {$changed || [llength [$eco_block getInsts]] != $cells_before} {
  error "eco: $changed cells changed, [llength [$eco_block getInsts]] against $cells_before"
}

# Reroute the touched nets
# Their old wires go, so that the router takes each from scratch on M2 and
# above; every other net keeps its wires.
set touched {}
foreach name $eco_nets {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend touched $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# List the rerouted nets, from which the frozen check's exceptions follow
set out [open $::env(MKE_ECO_NETS) w]
foreach net $touched {
  puts $out [$net getName]
}
close $out
puts "eco: rerouting [llength $touched] nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Report what the router left
set open {}
foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco: [llength $open] touched nets without wires: [lrange $open 0 9]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
puts "eco: routed in [expr {[clock seconds] - $start}] s"

# Save the stage as the fill stage of the revision
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
