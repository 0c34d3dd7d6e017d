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
