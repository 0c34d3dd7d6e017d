# Top macro placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set regions [plan_regions $block]
set halo $::plan(halo)

# Place a macro on the site grid, with its M4 pins on track
proc plan_place {inst x y orientation} {
    set x [expr {floor($x / $::plan(site)) * $::plan(site)}]
    set y [expr {floor($y / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "macros.tcl: %s (%s) %s at %.3f %.3f" [$inst getName] \
        [[$inst getMaster] getName] $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

proc plan_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Stack the spine macros
# The slices' pins stand on the 77 um of each pin edge nearest the middle
# channel, so the spine beside them stays clear of macros. The query keys
# stand above the north slices' pins, below the north section of the spine,
# and the bound and reorder SRAMs below the south slices' pins. fakeram pins
# are on the west edge, so a macro is only mirrored (MY) to face east, never
# turned.
lassign [dict get $regions spine] spine_x0 spine_y0 spine_x1 spine_y1
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
set north_section $::env(TOP_NORTH_SECTION)

# Put the query keys on the east side with their pins facing west
set top [expr {$spine_y1 - $north_section}]
foreach inst [plan_instances $block fakeram7_64x256] {
    lassign [plan_size $inst] width height
    set top [expr {$top - $height}]
    plan_place $inst [expr {$spine_x1 - $halo - $width}] $top R0
    set top [expr {$top - 2 * $halo}]
}
puts [format "macros.tcl: query keys down to %.1f um" [expr {$top + $halo}]]

# Put the reorder SRAMs back to back at the south end, pins facing out
set pair {R0 MY}
set row_height 0
foreach inst [plan_instances $block fakeram_256x128] orientation $pair {
    lassign [plan_size $inst] width height
    set x [expr {$orientation eq "R0" ? $spine_middle - $halo / 2 - $width : $spine_middle + $halo / 2}]
    plan_place $inst $x [expr {$spine_y0 + $halo}] $orientation
    set row_height [expr {max($row_height, $height)}]
}
set bottom [expr {$spine_y0 + 3 * $halo + $row_height}]

# Put the bound SRAMs back to back above them
set row_height 0
foreach inst [plan_instances $block fakeram7_128x64] orientation $pair {
    lassign [plan_size $inst] width height
    set x [expr {$orientation eq "R0" ? $spine_middle - $halo / 2 - $width : $spine_middle + $halo / 2}]
    plan_place $inst $x $bottom $orientation
    set row_height [expr {max($row_height, $height)}]
}
puts [format "macros.tcl: south macros up to %.1f um" [expr {$bottom + $row_height + $halo}]]
