# Local grid strengthening at the north edge (trial)
#
# The top's worst drops stand in its top rows: the spine's north end and the
# north-west pocket. Their current reaches M5 through the 0.018 um M1 and M2
# rails, over up to 2.7 um of rail on either side of each M5 strap, and M6
# through two-cut vias under each 0.12 um M5 strap. In these windows alone a
# copy of every M5 strap pair is set half a pitch to the side, with its via
# stacks down to the rails and its vias up to M6, so that each rail reaches
# twice as many straps and each strap carries half the current. Elsewhere the
# grid is unchanged, and the copies use M5 tracks only inside the windows.
#
# Windows, in microns from the die's north edge (MKE_GRID_LOCAL=edge, or 1):
# the spine's full width down to MKE_GRID_LOCAL_DEPTH, and the north-west
# pocket down to the north-west slice's halo. With MKE_GRID_LOCAL=band, the
# link band's rows over both columns instead. The caller names the windows'
# kinds in ::grid_local_kinds: grid_finish.tcl the edge's, after the power
# grid, and after_global_place.tcl the band's, once the cells are spread. Straps closer than 1.5 um to the die edge are not drawn, since
# the port pins stand there, and a copy stops 0.1 um short of any pin on its
# layer (the north edge's M5 pins). The windows' M7 straps get a copy a quarter
# pitch to the side in the same way, with their vias to M6 and M8, so that
# the M6 current there finds twice the way up.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set depth 28.0
if {[info exists ::env(MKE_GRID_LOCAL_DEPTH)] && $::env(MKE_GRID_LOCAL_DEPTH) ne ""} {
    set depth $::env(MKE_GRID_LOCAL_DEPTH)
}
set regions [plan_regions $block]
lassign [dict get $regions spine] spine_x0 - spine_x1 -
lassign [dict get $regions north_west] - north_west_y0 - -
set windows {}
set kinds $::grid_local_kinds
if {"edge" in $kinds} {
    lappend windows [list spine $spine_x0 [expr {$die_height - $depth}] $spine_x1 $die_height] \
        [list pocket 0 [expr {$north_west_y0 + $::plan(halo)}] $::plan(pocket) $die_height]
}

# The link band's rows, when the band is laid out (MKE_GRID_LOCAL=band)
# The band's rows meet M6 only along their south edge, and their current ran
# up to 4 um down M5 to it (run band_5). Copies of the M5 straps over the
# band's rows halve the rail length to a strap and double the vias to M6
# there, and take no M4 or M6 track from the margin above the band.
if {"band" in $kinds} {
    foreach band [plan_band $block] {
        lassign $band name x0 y0 x1 y1
        lappend windows [list band_$name $x0 $y0 $x1 $y1]
    }
}
if {![llength $windows]} {
    error "grid_local.tcl: no window for $kinds"
}

# Copies per layer: the shifts from each strap, and the lowest and highest
# layer of the vias moved with it
set copies {M5 {2.7 -2.7 -5.4} {M1 M2 M3 M4 M5} M7 {2.7} {M6 M7}}
set edge_keep 1.5

# Macro outlines with their halos, which no copy may cross
set ::keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::keep_out [list [expr {double([$box xMin]) / $dbu - $::plan(halo)}] \
        [expr {double([$box yMin]) / $dbu - $::plan(halo)}] \
        [expr {double([$box xMax]) / $dbu + $::plan(halo)}] \
        [expr {double([$box yMax]) / $dbu + $::plan(halo)}]]
}

# Clip a copy's span to the part above any keep-out that it crosses
# Returns the new low end, or -1 when a keep-out reaches the window's top.
proc local_clip {x0 y0 x1 y1} {
    foreach box $::keep_out {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            if {$b1 >= $y1} {
                return -1
            }
            set y0 [expr {ceil($b1 / $::plan(row)) * $::plan(row)}]
        }
    }
    return $y0
}

set tech [[ord::get_db] getTech]

# Port pin shapes by layer, which a copy stops short of
# The APB, clock, reset and scan pins stand on M5 at the spine's north edge.
set pin_gap 0.1
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend ::pin_boxes([[$box getTechLayer] getName]) [lmap value \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $dbu}
                }]
        }
    }
}

# Shorten a copy's span so that it keeps pin_gap from every pin on its layer
# Returns the new span, or an empty list when too little is left.
proc local_pins {layer_name x0 y0 x1 y1 gap} {
    if {![info exists ::pin_boxes($layer_name)]} {
        return [list $y0 $y1]
    }
    foreach box $::pin_boxes($layer_name) {
        lassign $box a0 b0 a1 b1
        if {$x0 - $gap >= $a1 || $x1 + $gap <= $a0} continue
        if {$y0 - $gap >= $b1 || $y1 + $gap <= $b0} continue
        if {($b0 + $b1) / 2 > ($y0 + $y1) / 2} {
            set y1 [expr {floor(($b0 - $gap) * 1000) / 1000.0}]
        } else {
            set y0 [expr {ceil(($b1 + $gap) * 1000) / 1000.0}]
        }
    }
    if {$y1 - $y0 < 1.0} {
        return {}
    }
    list $y0 $y1
}

# A strap is a wire box taller than it is wide
proc local_vertical {sbox} {
    expr {![$sbox isVia] && [$sbox getDY] > [$sbox getDX]}
}

set added 0
set added_vias 0
foreach {layer_name shifts via_layers} $copies {
    set layer [$tech findLayer $layer_name]

    # Existing strap centres of both nets, to keep copies off them
    set centres {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![local_vertical $sbox] || [$sbox getTechLayer] ne $layer} continue
                lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
            }
        }
    }

    foreach window $windows {
        lassign $window name wx0 wy0 wx1 wy1
        set window_straps 0
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                set boxes [$swire getWires]
                # Straps of this net that cross the window
                set straps {}
                foreach sbox $boxes {
                    if {![local_vertical $sbox] || [$sbox getTechLayer] ne $layer} continue
                    set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
                    set y0 [expr {max(double([$sbox yMin]) / $dbu, $wy0)}]
                    set y1 [expr {min(double([$sbox yMax]) / $dbu, $wy1)}]
                    if {$y1 <= $y0} continue
                    lappend straps [list $sbox $centre $y0 $y1]
                }
                foreach strap $straps {
                    lassign $strap sbox centre y0 y1
                    set half [expr {[$sbox getDX] / 2.0 / $dbu}]
                    foreach shift $shifts {
                        set x [expr {$centre + $shift}]
                        if {$x - $half < $wx0 || $x + $half > $wx1} continue
                        if {$x - $half < $edge_keep || $x + $half > $die_width - $edge_keep} continue
                        set taken 0
                        foreach other $centres {
                            if {abs($other - $x) < 2 * $half + 0.05} {
                                set taken 1
                                break
                            }
                        }
                        if {$taken} continue
                        set y0 [local_clip [expr {$x - $half}] [lindex $strap 2] [expr {$x + $half}] [lindex $strap 3]]
                        if {$y0 < 0} continue
                        set span [local_pins $layer_name [expr {$x - $half}] $y0 [expr {$x + $half}] \
                            [lindex $strap 3] $pin_gap]
                        if {![llength $span]} continue
                        lassign $span y0 y1
                        lappend centres $x
                        set dx [expr {round($shift * $dbu)}]
                        set low [expr {round($y0 * $dbu)}]
                        set high [expr {round($y1 * $dbu)}]
                        odb::dbSBox_create $swire $layer [expr {[$sbox xMin] + $dx}] $low \
                            [expr {[$sbox xMax] + $dx}] $high STRIPE
                        incr added
                        incr window_straps
                        # The strap's vias, moved with it
                        foreach via_box $boxes {
                            if {![$via_box isVia]} continue
                            set via [$via_box getBlockVia]
                            if {$via eq "NULL"} continue
                            if {[[$via getBottomLayer] getName] ni $via_layers} continue
                            set vx [expr {([$via_box xMin] + [$via_box xMax]) / 2}]
                            set vy [expr {([$via_box yMin] + [$via_box yMax]) / 2}]
                            if {$vx < [$sbox xMin] || $vx > [$sbox xMax]} continue
                            if {$vy < $low || $vy > $high} continue
                            lassign [$via_box getViaXY] ox oy
                            odb::dbSBox_create $swire $via [expr {$ox + $dx}] $oy STRIPE
                            incr added_vias
                        }
                    }
                }
            }
        }
        puts [format "grid_local.tcl: %s window %.2f %.2f %.2f %.2f, %d %s straps added" \
            $name $wx0 $wy0 $wx1 $wy1 $window_straps $layer_name]
    }
}
puts "grid_local.tcl: $added straps and $added_vias vias added"
if {$added == 0} {
    error "grid_local.tcl: no strap added"
}
