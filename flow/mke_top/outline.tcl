# Top outline from the slice abstract
#
# tclsh outline.tcl SLICE_LEF die|summary
# The core is the die: the slices stand flush with the west and east edges, and
# the margins and channels lie inside the core under placement blockages.

lassign $argv lef_file what
source [file join [file dirname [info script]] plan.tcl]

# Read the slice size
set lef [open $lef_file]
set size [regexp -inline {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef]]
close $lef
if {[llength $size] != 3} {
    error "outline.tcl: no SIZE in $lef_file"
}
lassign $size -> slice_width slice_height
lassign [plan_die $slice_width $slice_height] width height

switch -- $what {
    die {
        puts [format "0 0 %.3f %.3f" $width $height]
    }
    summary {
        puts [format "slice %.3f x %.3f um, spine %.3f um, die %.3f x %.3f um" \
            $slice_width $slice_height $::plan(spine) $width $height]
    }
    default {
        error "outline.tcl: ask for die or summary"
    }
}
