# Power grid clean-up

# Remove the M6 obstructions that kept the straps out of the channels
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "grid_finish.tcl: removed $removed steering obstructions"

# Local strengthening at the north edge (trial, off by default)
# The band's copies wait for the cells to be spread (after_global_place.tcl).
set kinds [expr {[info exists ::env(MKE_GRID_LOCAL)] ? $::env(MKE_GRID_LOCAL) : ""}]
set ::grid_local_kinds [lmap kind [string map {1 edge} $kinds] {
    expr {$kind eq "band" ? [continue] : $kind}
}]
if {[llength $::grid_local_kinds]} {
    source [file join [file dirname [info script]] grid_local.tcl]
}
