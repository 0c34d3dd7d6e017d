# Scan chains, spares and pockets after global placement

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Open the port buffer pockets again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pocket_boxes [lmap pocket [plan_pockets $block] {
    lassign $pocket name x0 y0 x1 y1
    list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}]
set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $pocket_boxes} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
puts "after_global_place.tcl: opened $opened port buffer pockets"
