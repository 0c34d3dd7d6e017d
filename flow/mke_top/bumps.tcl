# Top supply bumps
#
# tclsh bumps.tcl SLICE_LEF OUTPUT
# Writes the bump feed points of VDD and VSS on the M9 straps, in the form of
# sign-off's power.sources, for the die that outline.tcl derives.

lassign $argv lef_file output
source [file join [file dirname [info script]] plan.tcl]

# Read the slice size and derive the die
set lef [open $lef_file]
set size [regexp -inline {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef]]
close $lef
lassign $size -> slice_width slice_height
lassign [plan_die $slice_width $slice_height] width height

# Place the bumps on a square grid, VDD and VSS alternating like a checkerboard
# Each bump stands over the nearest M9 strap of its net, and feeds it at three
# points across its pad, because M9 is too thin to spread a single point.
set pitch $::plan(bump_pitch)
set half_pad [expr {$::plan(bump_pad) / 2}]
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
set margin_x [expr {($width - ($columns - 1) * $pitch) / 2}]
set margin_y [expr {($height - ($rows - 1) * $pitch) / 2}]
set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$margin_x + $column * $pitch}]
        set y [expr {$margin_y + $row * $pitch}]

        # Find the nearest strap of the net
        set first [expr {$::plan(m9_offset) + $::plan(m9_width) / 2}]
        if {$net eq "VSS"} {
            set first [expr {$first + $::plan(m9_pitch) / 2}]
        }
        set index [expr {round(($x - $first) / $::plan(m9_pitch))}]
        set strap [expr {$first + $index * $::plan(m9_pitch)}]
        while {$strap > $width - $::plan(m9_width)} {
            set strap [expr {$strap - $::plan(m9_pitch)}]
        }
        foreach offset [list [expr {-$half_pad}] 0 $half_pad] {
            set point_y [expr {min(max($y + $offset, 1.0), $height - 1.0)}]
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap $point_y]
        }
    }
}

# Write the list
set file [open $output w]
puts $file "# Supply bumps of mke_top, written by flow/mke_top/bumps.tcl"
puts $file [format "# %d x %d bumps, %.1f um apart, on a %.3f x %.3f um die" \
    $columns $rows $pitch $width $height]
puts $file "\[power\]"
dict for {net points} $sources {
    puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file
puts "bumps.tcl: [expr {$columns * $rows}] bumps on a [format %.3f $width] x [format %.3f $height] um die, written to $output"
