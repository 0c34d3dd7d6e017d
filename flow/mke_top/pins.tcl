# Top pin placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set regions [plan_regions $block]

# Ports matching a pattern, bus bits in index order
proc plan_ports {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set index 0
                regexp {\[([0-9]+)\]$} $name -> index
                set base [regsub {\[[0-9]+\]$} $name ""]
                lappend found [list [lsearch $patterns $pattern] $base $index $name]
                break
            }
        }
    }
    set found [lsort -integer -index 2 $found]
    set found [lsort -index 1 $found]
    set found [lsort -integer -index 0 $found]
    lmap entry $found { lindex $entry 3 }
}

# Free track positions on a layer between two coordinates
# On M2, tracks on the row boundaries are left out, because the rails of the
# port buffer pockets run there.
proc plan_tracks {block layer_name low high step} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set row [expr {round($::plan(row) * $dbu)}]
    set margin [expr {round(0.05 * $dbu)}]
    set tracks {}
    set count 0
    foreach position [lsort -integer -unique $positions] {
        set at [expr {double($position) / $dbu}]
        if {$at < $low || $at > $high} continue
        if {$layer_name eq "M2"} {
            set from_rail [expr {$position % $row}]
            if {$from_rail < $margin || $row - $from_rail < $margin} continue
        }
        if {$count % $step == 0} {
            lappend tracks [list $at $layer_name]
        }
        incr count
    }
    return $tracks
}

# Draw one pin at the die edge, centred on a track
# The pins are drawn directly so that neighbouring tracks can both carry a pin,
# which the channel windows need for their bus widths.
proc plan_pin {block port edge at layer_name} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set length [expr {round(0.3 * $dbu)}]
    set centre [expr {round($at * $dbu)}]
    switch -- $edge {
        west  { set box [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $length}] [expr {$centre + $half}]] }
        east  { set box [list [expr {[$die xMax] - $length}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] }
        north { set box [list [expr {$centre - $half}] [expr {[$die yMax] - $length}] [expr {$centre + $half}] [$die yMax]] }
        south { set box [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $length}]] }
    }
    set bterm [$block findBTerm $port]
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
}

# Spread ports over a window on one edge, layers interleaved by position
proc plan_window {block ports edge low high layers {step 1} {inset 0.5}} {
    set slots {}
    foreach layer $layers {
        lappend slots {*}[plan_tracks $block $layer [expr {$low + $inset}] [expr {$high - $inset}] $step]
    }
    set slots [lsort -real -index 0 $slots]
    if {[llength $ports] > [llength $slots]} {
        error "pins.tcl: [llength $ports] ports on $edge in $low to $high, but [llength $slots] tracks"
    }

    # Spread the ports evenly over the slots
    set count [llength $ports]
    set spare [expr {[llength $slots] - $count}]
    set index 0
    foreach port $ports {
        lassign [lindex $slots [expr {$index + ($spare * $index) / max($count, 1)}]] at layer
        plan_pin $block $port $edge $at $layer
        incr index
    }
    puts "pins.tcl: $count ports on the $edge edge from $low to $high um on $layers"
}

# Ingress data, handshake, destination and last cross the west channel
# The handshake stays with the data: tvalid ends in the loader's write enable
# of 1,024 flops, and tready is gated by the reset from the north edge, so
# neither can take the way round through the south margin. tdest and tlast
# feed the loader's beat decode beside them; from the south-west corner they
# missed by 50 ps over the 330 um up the spine.
lassign [dict get $regions west_channel] x0 y0 x1 y1
set ingress [plan_ports $block {ingress_tvalid ingress_tready ingress_tlast ingress_tdest* ingress_tdata*}]
plan_window $block $ingress west $y0 $y1 {M2 M4 M6}

# Unread ingress sideband at the south-west corner
lassign [dict get $regions south_west] x0 y0 x1 y1
set sideband [plan_ports $block {ingress_tkeep*}]
plan_window $block $sideband west $y0 $y1 {M2 M4 M6} 1 0.2

# Link in along the north-west margin, on M4 and M6 only
lassign [dict get $regions north_west] x0 y0 x1 y1
plan_window $block [plan_ports $block {link_in_valid link_in_data* link_in_credit}] west $y0 $y1 {M4 M6}

# Egress crosses the east channel
lassign [dict get $regions east_channel] x0 y0 x1 y1
set egress [plan_ports $block {egress_tvalid egress_tready egress_tlast egress_tkeep* egress_tdata*}]
plan_window $block $egress east $y0 $y1 {M2 M4 M6}

# Link out along the north-east margin, on M4 and M6 only
lassign [dict get $regions north_east] x0 y0 x1 y1
plan_window $block [plan_ports $block {link_out_valid link_out_data* link_out_credit}] east $y0 $y1 {M4 M6}

# Clocks, resets, APB, interrupt and scan on the north edge over the spine
lassign [dict get $regions spine] x0 y0 x1 y1
set north [plan_ports $block {scan_in* apb_p* irq clk_apb rst_apb_n clk_core rst_core_n scan_en scan_mode scan_out*}]
plan_window $block $north north $x0 $x1 {M5} 2 1.0
