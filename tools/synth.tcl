# gatesyn synthesis script
# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (tools/flow.mk sets them from the design's config.mk).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting DESIGN_NAME]
set platform [setting PLATFORM_DIR]
set netlist [setting SYNTH_OUTPUT]
set report_dir [setting SYNTH_REPORTS [file dirname $netlist]]
set lib_dir $platform/lib/NLDM
set threshold_list [setting SYNTH_VT RVT]
set slvt_limit [setting SYNTH_SLVT_LIMIT 0.28]
file mkdir $report_dir

set_thread_count [setting SYNTH_THREADS 8]

# Read the slow corner, first threshold first
# The first library sets the units and the tie cells.
foreach flavor $threshold_list {
  set tag [string map {VT ""} $flavor]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib] 0]
}
foreach macro [setting SYNTH_MACROS] {
  read_liberty $lib_dir/$macro.lib
}

# Read the hardened blocks' timing views
# A block stays an instance of its Liberty cell when its RTL is left out.
foreach view [setting SYNTH_BLOCK_LIBS] {
  read_liberty $view
}

# Read the layout views
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_list {
  set tag [string map {VT ""} $flavor]
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro [setting SYNTH_MACROS] {
  read_lef -library $platform/lef/$macro.lef
}
foreach abstract [setting SYNTH_BLOCK_LEFS] {
  read_lef -library $abstract
}

# Bar cells
# DFFHQx4 has no scan twin, so every flop is a DFFHQN that the scan swap
# can replace with an SDFH of the same size.
set_dont_use [concat [setting SYNTH_DONT_USE] {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
}]
set tie_tag [string map {VT ""} [lindex $threshold_list 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tie_tag H] -low [list TIELOx1_ASAP7_75t_$tie_tag L]

# Keep registers as written
# Registers stay one to one with the RTL, true in polarity, so that the
# sign-off register match and the equivalence check follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top {*}[setting SYNTH_RTL]
link_design $top

# Read the constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the capture enables
# Each column's capture enable stays a cell of its own, so that a later
# metal-only change can rewire it.
foreach pattern [setting SYNTH_DONT_TOUCH] {
  set instances [get_cells -hierarchical $pattern]
  puts "synth: dont_touch on [llength $instances] instances of $pattern"
  if {![llength $instances]} {
    error "synth: $pattern matches no instance"
  }
  set_dont_touch $instances
}

# Build the netlist
synthesize -effort [setting SYNTH_EFFORT medium]

# Report
report_results
report_checks -path_count 5 -digits 1 > $report_dir/synth_paths.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_design_area
report_wns
report_tns

# Count the cells by threshold
set total 0
array set count {RVT 0 LVT 0 SLVT 0 other 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
    incr count(${tag}VT)
  } else {
    incr count(other)
  }
}
set slvt_share [expr {$total ? double($count(SLVT)) / $total : 0.0}]
set summary [open $report_dir/synth_summary.txt w]
puts $summary "cells $total"
foreach name {RVT LVT SLVT other} {
  puts $summary "cells_$name $count($name)"
}
puts $summary [format "slvt_share %.4f" $slvt_share]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
close $summary
puts [format "synth: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%), other %d" \
  $total $count(RVT) $count(LVT) $count(SLVT) [expr {100 * $slvt_share}] $count(other)]

# Hold SLVT under its limit
if {$slvt_share >= $slvt_limit} {
  error "synth: SLVT share [format %.3f $slvt_share] is over the limit $slvt_limit"
}

write_netlist $netlist
puts "synth: wrote $netlist"
