# Stage report
# Times a saved stage at the slow corner with placement parasitics, writes
# its DEF and a summary of the figures that the run table keeps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MKE_STAGE_DB)
read_sdc $::env(MKE_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS_DIR)
set stage [file rootname $::env(MKE_STAGE_DB)]

# Write the DEF
write_def $::env(MKE_STAGE_DEF)
puts "report: wrote $::env(MKE_STAGE_DEF)"

# Report the worst paths
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
report_checks -path_delay max -corner $slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner $fast -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# Measure cells, thresholds and utilization
set halo [expr {round($::env(MKE_MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set cells 0
array set flavor {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    incr flavor($tag)
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

set summary [open $reports/${stage}_summary.txt w]
foreach {name value} [list \
  stage $stage \
  wns_ps [format %.1f [sta::worst_slack -max -corner $slow]] \
  tns_ps [format %.1f [sta::total_negative_slack -max -corner $slow]] \
  hold_ps [format %.1f [sta::worst_slack -min -corner $fast]] \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  spare_area_um2 [format %.1f $spare_area] \
  spare_pct [format %.2f [expr {100 * $spare_area / $cell_area}]] \
  utilization_pct [format %.1f [expr {100 * $utilization}]] \
  core_um [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  die_area_um2 [format %.1f [expr {double([[$block getDieArea] dx]) * [[$block getDieArea] dy] / $dbu / $dbu}]] \
  rvt $flavor(R) lvt $flavor(L) slvt $flavor(SL) \
  slvt_pct [format %.1f [expr {100.0 * $flavor(SL) / $cells}]]] {
  puts $summary "$name $value"
  puts "report: $name $value"
}
close $summary

# Hold SLVT under its share of cells
set slvt_limit 0.28
if {$flavor(SL) >= $slvt_limit * $cells} {
  error "report: SLVT cells are [format %.1f [expr {100.0 * $flavor(SL) / $cells}]]% of all, over the limit"
}
