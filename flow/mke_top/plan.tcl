# Top floorplan plan

# Margins, channels and halos
# The north margin carries the 546 link nets each way on M4 and M6 at 27.3
# adjusted tracks per um. The channels between the slices are held to 12 um.
# The west channel carries half of the ingress and the south margin under
# slice 2 the other half: 256 data nets need 9.4 um of M4 and M6. Egress
# leaves whole through the south margin under slice 3, because its beat
# register hangs on one clock gate whose enable is timed at the gate's clock
# pin: split between the east channel and the margin, the register spread
# over 190 um and its gated branch took 172 ps. 291 nets fill 81% of the
# 13.23 um margin. Slices move up to align_window from their nominal places
# to bring their pins onto the routing tracks. With a 14.31 um margin the
# south row still came to rest at 13.23 um and the north margin took the
# rest, so the margin stays at 13.23 um. A channel is never wider than its
# nominal 12 um.
set ::plan(north_margin) 22.14
set ::plan(south_margin) 13.23
set ::plan(channel) 12.0
set ::plan(align_window) 1.08

# Link band along the north margin's south edge (trial, off by default)
# With MKE_LINK_BAND_ROWS set, the link's stage registers and drivers stand in
# these rows over both columns instead of the spine's north end, whose
# current they crowd into a few rails.
#
# The margin's track count with the band: every x across the margin is
# crossed by one horizontal wire per link bit, 546 in all (a port wire, a
# span or an output wire), on M4 (0.048 um pitch, 20.8 tracks per um) and M6
# (0.064 um, 15.6 per um), 36.5 tracks per um together. In the 16-row band's
# routed layout (run band_5) the 17.55 um above the band held 365 M4 and
# 274 M6 tracks, 639 in all, less 38 M6 tracks under the spine's supply
# straps; the whole margin, band included, held 856. The link needs 546 at
# every x, 85% of the tracks above the band. Yet only 300 to 460 wires used
# them: the router kept most spans at their pins' height, in the band's own
# rows and beside the spine's top rows, and 336 of the 544 spans came out
# longer than their half perimeter (flow/mke_top/margin_tracks.py and
# runs/). The margin's height is not what binds, so it keeps the band's
# 1.08 um (23.22 um). MKE_BAND_MARGIN sets another height: the area goal
# leaves room for two more rows (23.76 um, 19 tracks).
set ::plan(band_rows) 0
if {[info exists ::env(MKE_LINK_BAND_ROWS)] && $::env(MKE_LINK_BAND_ROWS) ne ""} {
    set ::plan(band_rows) $::env(MKE_LINK_BAND_ROWS)
}
set ::plan(band_margin) 23.22
if {[info exists ::env(MKE_BAND_MARGIN)] && $::env(MKE_BAND_MARGIN) ne ""} {
    set ::plan(band_margin) $::env(MKE_BAND_MARGIN)
}
if {$::plan(band_rows) > 0} {
    set ::plan(north_margin) $::plan(band_margin)
}

# Let the north row come down by up to 1 um from the 12 um channel
# The west channel window keeps 262 pins, about 700 tracks on M2, M4 and M6.
set ::plan(channel_least) 11.0
set ::plan(halo) 1.512
set ::plan(pocket) 15.012

# Keep the receivers of the west windows off the spine's edge
# Nets between the west slices' pins run up and down the first microns of
# the spine. With the channel's 262 receivers and port registers at the
# edge, such nets went round the channel mouth, up to 372 um for 78 um.
set ::plan(receiver_inset) 6.0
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

# Link band rows above each north slice's halo, in microns
proc plan_band {block} {
    if {$::plan(band_rows) <= 0} {
        return {}
    }
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set regions [plan_regions $block]
    lassign [dict get $regions spine] west_end - east_end -
    set bands {}
    foreach {name x0 x1} [list north_west $::plan(pocket) $west_end \
        north_east $east_end [expr {$die_width - $::plan(pocket)}]] {
        set y0 [plan_snap [expr {[lindex [dict get $regions $name] 1] + $::plan(halo)}] $::plan(row)]
        lappend bands [list $name $x0 $y0 $x1 [expr {$y0 + $::plan(band_rows) * $::plan(row)}]]
    }
    return $bands
}

# Plain areas: channels and margins less the port buffer pockets and the band
# A pocket at the die edge holds the port buffers of each pin window. The
# plain areas reach into the slice halos up to the spine.
proc plan_plain {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set regions [plan_regions $block]
    set pocket $::plan(pocket)
    lassign [dict get $regions spine] west_end - east_end -
    set bands [plan_band $block]
    set plain {}
    foreach name {west_channel north_west south_west} {
        lassign [dict get $regions $name] x0 y0 x1 y1
        if {$name eq "north_west" && [llength $bands]} {
            lassign [lindex $bands 0] - - band_low - band_high
            lappend plain [list ${name}_halo $pocket $y0 $west_end $band_low]
            set y0 $band_high
        }
        lappend plain [list $name $pocket $y0 $west_end $y1]
    }
    foreach name {north_east south_east} {
        lassign [dict get $regions $name] x0 y0 x1 y1
        if {$name eq "north_east" && [llength $bands]} {
            lassign [lindex $bands 1] - - band_low - band_high
            lappend plain [list ${name}_halo $east_end $y0 [expr {$die_width - $pocket}] $band_low]
            set y0 $band_high
        }
        lappend plain [list $name $east_end $y0 [expr {$die_width - $pocket}] $y1]
    }
    lassign [dict get $regions east_channel] x0 y0 x1 y1
    lappend plain [list east_channel $east_end $y0 $die_width $y1]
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
    foreach name {north_east south_east} {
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
