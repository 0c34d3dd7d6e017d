# Slice placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set master [[ord::get_db] findMaster mke_slice]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [$master getHeight]

# Pin centres of the slice on each horizontal layer, in its own frame
set centres {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            if {[$layer getDirection] ne "HORIZONTAL"} continue
            dict lappend centres [$layer getName] [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
    }
}

# Track origins and step of each layer
set patterns {}
dict for {layer_name values} $centres {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lassign [$grid getGridPatternY $index] origin count step
        dict lappend patterns $layer_name [list $origin $step]
    }
}

# Pin counts by offset within the track step, for one orientation
proc plan_residues {mirrored centres patterns height} {
    set residues {}
    dict for {layer_name values} $centres {
        set step [lindex [dict get $patterns $layer_name] 0 1]
        set counts {}
        foreach centre $values {
            set offset [expr {$mirrored ? $height - $centre : $centre}]
            dict incr counts [expr {$offset % $step}]
        }
        dict set residues $layer_name $counts
    }
    return $residues
}

# Count the pins that land on a track for a slice origin
proc plan_on_track {y residues patterns} {
    set count 0
    dict for {layer_name counts} $residues {
        set layer_patterns [dict get $patterns $layer_name]
        dict for {residue pins} $counts {
            foreach pattern $layer_patterns {
                lassign $pattern origin step
                if {($y + $residue - $origin) % $step == 0} {
                    incr count $pins
                    break
                }
            }
        }
    }
    return $count
}

# Best aligned origin between two heights, nearest the preferred end on a tie
proc plan_align {low high prefer mirrored centres patterns height} {
    set residues [plan_residues $mirrored $centres $patterns $height]
    set best_y $prefer
    set best_count -1
    set best_gap 0
    for {set y $low} {$y <= $high} {incr y} {
        set count [plan_on_track $y $residues $patterns]
        set gap [expr {abs($y - $prefer)}]
        if {$count > $best_count || ($count == $best_count && $gap < $best_gap)} {
            set best_y $y
            set best_count $count
            set best_gap $gap
        }
    }
    list $best_y $best_count
}

# Place the slices with their pins toward the hub
# The slice's pins are on its east edge near the south-east corner, so the
# four orientations bring them all to the middle of the spine. The south row
# is aligned first, and the north row then keeps the channel at most its
# nominal height.
set pin_count 0
dict for {layer_name values} $centres { incr pin_count [llength $values] }
set window [expr {round($::plan(align_window) * $dbu)}]
set slices [plan_instances $block mke_slice]
if {[llength $slices] != 4} {
    error "slices.tcl: found [llength $slices] slices"
}
set places [plan_slices $die_width $die_height $slice_width [expr {double($slice_height) / $dbu}]]
set south_top 0
foreach index {2 3 0 1} {
    set inst [lindex $slices $index]
    lassign [lindex $places $index] x y orientation
    set mirrored [expr {$orientation in {MX R180}}]
    set nominal [expr {round($y * $dbu)}]
    if {$index >= 2} {
        lassign [plan_align [expr {$nominal - $window}] [expr {$nominal + $window}] $nominal \
            $mirrored $centres $patterns $slice_height] origin count
        set south_top [expr {max($south_top, $origin + $slice_height)}]
    } else {
        set widest [expr {$south_top + round($::plan(channel) * $dbu)}]
        set least [expr {$south_top + round($::plan(channel_least) * $dbu)}]
        lassign [plan_align $least $widest $widest \
            $mirrored $centres $patterns $slice_height] origin count
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {double($origin) / $dbu}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "slices.tcl: slice %d %s at %.3f %.3f %s, %d of %d pins on track" $index \
        [$inst getName] $x [expr {double($origin) / $dbu}] $orientation $count $pin_count]
}
