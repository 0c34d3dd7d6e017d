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
# Outputs take slots on the upper layers alone, because their crossing nets
# are held above M2 and could not reach a pin there.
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
    set next 0
    foreach port $ports {
        set slot [expr {max($next, $index + ($spare * $index) / max($count, 1))}]
        set output [expr {[[$block findBTerm $port] getIoType] eq "OUTPUT"}]
        while {$output && $slot < [llength $slots] && [lindex $slots $slot 1] eq "M2"} {
            incr slot
        }
        if {$slot >= [llength $slots]} {
            error "pins.tcl: no slot left for $port on $edge in $low to $high"
        }
        lassign [lindex $slots $slot] at layer
        plan_pin $block $port $edge $at $layer
        set next [expr {$slot + 1}]
        incr index
    }
    puts "pins.tcl: $count ports on the $edge edge from $low to $high um on $layers"
}

# Bits of a bus from one index to another
proc plan_bits {block base first last} {
    lmap port [plan_ports $block [list ${base}*]] {
        regexp {\[([0-9]+)\]$} $port -> index
        if {$index < $first || $index > $last} continue
        set port
    }
}

# Ingress crosses the west channel and the south margin under slice 2
# The handshake, destination and last bits stay in the channel with the low
# half of the data, nearest the loader in the hub. The high half of the data
# crosses the south margin from the south-west corner, where the unread
# ingress_tkeep has its pins too.
lassign [dict get $regions west_channel] x0 y0 x1 y1
set ingress [concat [plan_ports $block {ingress_tvalid ingress_tready ingress_tlast ingress_tdest*}] \
    [plan_bits $block ingress_tdata 0 255]]
plan_window $block $ingress west $y0 $y1 {M2 M4 M6} 1 0.3
lassign [dict get $regions south_west] x0 y0 x1 y1
set sideband [concat [plan_bits $block ingress_tdata 256 511] [plan_ports $block {ingress_tkeep*}]]
plan_window $block $sideband west $y0 $y1 {M2 M4 M6} 1 0.2

# Link in along the north-west margin, on M4 and M6 only
lassign [dict get $regions north_west] x0 y0 x1 y1
plan_window $block [plan_ports $block {link_in_valid link_in_data* link_in_credit}] west $y0 $y1 {M4 M6}

# Egress crosses the south margin under slice 3
# The beat register and its clock gate stand together at the south end of
# the spine beside the reorder SRAMs, so every egress pin, egress_tready
# with them, is at the south-east corner. The outputs take M4 and M6.
lassign [dict get $regions south_east] x0 y0 x1 y1
set egress [concat [plan_ports $block {egress_tvalid egress_tready egress_tlast egress_tkeep*}] \
    [plan_bits $block egress_tdata 0 255]]
plan_window $block $egress east $y0 $y1 {M4 M6} 1 0.2

# Link out along the north-east margin, on M4 and M6 only
lassign [dict get $regions north_east] x0 y0 x1 y1
plan_window $block [plan_ports $block {link_out_valid link_out_data* link_out_credit}] east $y0 $y1 {M4 M6}

# Clocks, resets, APB, interrupt and scan on the north edge over the spine
lassign [dict get $regions spine] x0 y0 x1 y1
set north [plan_ports $block {scan_in* apb_p* irq clk_apb rst_apb_n clk_core rst_core_n scan_en scan_mode scan_out*}]
plan_window $block $north north $x0 $x1 {M5} 2 1.0
