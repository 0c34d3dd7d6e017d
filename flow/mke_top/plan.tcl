# Top floorplan plan

# Margins, channels and halos
# The north margin carries the 546 link nets each way on M4 and M6 at about
# 27 tracks per um, and the south margin the 70 ingress sideband nets.
# Slices move up to align_window from their nominal places to bring their pins
# onto the routing tracks, so the south margin carries that much slack and the
# channel is never wider than its nominal 17 um.
set ::plan(north_margin) 22.14
set ::plan(south_margin) 5.13
set ::plan(channel) 17.0
set ::plan(align_window) 1.08

# Keep the west channel wide enough for its pin window
# 518 ingress pins on M2, M4 and M6 at about 46 tracks per um fill 11.3 um,
# and their port buffers sit in the pocket beside them. At 12 um the global
# route overflowed there by about 600 tracks, so the channel keeps a third
# more. The north row may come down from it by 2 um to find the alignment
# with every pin on track.
set ::plan(channel_least) 15.0
set ::plan(halo) 1.512
set ::plan(pocket) 15.012
set ::plan(row) 0.27
set ::plan(site) 0.054

# Spine width from the top's cell area
if {[info exists ::env(SPINE_WIDTH)]} {
    set ::plan(spine) $::env(SPINE_WIDTH)
}

proc plan_snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Die from the slice size
proc plan_die {slice_width slice_height} {
    set width [plan_snap [expr {2 * ($slice_width + $::plan(halo)) + $::plan(spine)}] $::plan(site)]
    set height [plan_snap [expr {$::plan(south_margin) + 2 * $slice_height + $::plan(channel) \
        + $::plan(north_margin)}] $::plan(row)]
    list $width $height
}

# Nominal slice places and orientations in microns
# Slice 0 is north-west, 1 north-east, 2 south-west and 3 south-east.
proc plan_slices {die_width die_height slice_width slice_height} {
    set south $::plan(south_margin)
    set upper [expr {$south + $slice_height + $::plan(channel)}]
    set east [expr {$die_width - $slice_width}]
    list [list 0 $upper R0] [list $east $upper MY] [list 0 $south MX] [list $east $south R180]
}

# Instances of a master, in name order
proc plan_instances {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Spine, channels and margins from the placed slices, in microns
proc plan_regions {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set boxes {}
    foreach inst [plan_instances $block mke_slice] {
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $dbu}
        }]
    }
    lassign $boxes slice0 slice1 slice2 slice3
    set west_edge [expr {max([lindex $slice0 2], [lindex $slice2 2])}]
    set east_edge [expr {min([lindex $slice1 0], [lindex $slice3 0])}]

    dict set regions spine [list [expr {$west_edge + $::plan(halo)}] 0 \
        [expr {$east_edge - $::plan(halo)}] $die_height]
    dict set regions west_channel [list 0 [lindex $slice2 3] $west_edge [lindex $slice0 1]]
    dict set regions east_channel [list $east_edge [lindex $slice3 3] $die_width [lindex $slice1 1]]
    dict set regions north_west [list 0 [lindex $slice0 3] $west_edge $die_height]
    dict set regions north_east [list $east_edge [lindex $slice1 3] $die_width $die_height]
    dict set regions south_west [list 0 0 $west_edge [lindex $slice2 1]]
    dict set regions south_east [list $east_edge 0 $die_width [lindex $slice3 1]]
    return $regions
}

# Plain areas: channels and margins less the port buffer pockets
# A pocket at the die edge holds the port buffers of each pin window. The
# plain areas reach into the slice halos up to the spine.
proc plan_plain {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set regions [plan_regions $block]
    set pocket $::plan(pocket)
    lassign [dict get $regions spine] west_end - east_end -
    set plain {}
    foreach name {west_channel north_west south_west} {
        lassign [dict get $regions $name] x0 y0 x1 y1
        lappend plain [list $name $pocket $y0 $west_end $y1]
    }
    foreach name {east_channel north_east} {
        lassign [dict get $regions $name] x0 y0 x1 y1
        lappend plain [list $name $east_end $y0 [expr {$die_width - $pocket}] $y1]
    }
    lassign [dict get $regions south_east] x0 y0 x1 y1
    lappend plain [list south_east $east_end $y0 $die_width $y1]
    return $plain
}

# Port buffer pockets at the pin windows
proc plan_pockets {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set regions [plan_regions $block]
    set pockets {}
    foreach name {west_channel north_west south_west} {
        lassign [dict get $regions $name] x0 y0 x1 y1
        lappend pockets [list $name 0 $y0 $::plan(pocket) $y1]
    }
    foreach name {east_channel north_east} {
        lassign [dict get $regions $name] x0 y0 x1 y1
        lappend pockets [list $name [expr {$die_width - $::plan(pocket)}] $y0 $die_width $y1]
    }
    return $pockets
}

# Upper grid: M7 over the whole die, M8 and M9 for power only
# Each M9 strap pair repeats every 10.8 um, VDD first, VSS half a pitch on.
# The slices draw 114 mW each through this grid to their M6 pins. With 1.6 um
# straps every 21.6 um on M8 and M9 the top's static drop read 8.7% against
# its 2.0% share, so the straps are as wide as the layers allow (2 um) and
# twice as dense.
set ::plan(m7_width) 0.544
set ::plan(m7_pitch) 10.8
set ::plan(m7_offset) 2.0
set ::plan(m8_width) 2.0
set ::plan(m8_pitch) 10.8
set ::plan(m8_offset) 5.0
set ::plan(m9_width) 2.0
set ::plan(m9_pitch) 10.8
set ::plan(m9_offset) 5.0

# Bumps
set ::plan(bump_pitch) 43.2
set ::plan(bump_pad) 16.0
