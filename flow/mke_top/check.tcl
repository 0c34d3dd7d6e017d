# Top floorplan check

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MKE_STAGE_DB)
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname $::env(MKE_STAGE_DB)]
set regions [plan_regions $block]
set plain [plan_plain $block]
set failures {}

proc box_area {x0 y0 x1 y1} {
    expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

# Measure utilization as the plan defines it
# Standard cells, spares included, over the core less the macros with their
# halos, the slices, and the plain channels and margins.
set halo $::plan(halo)
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set grow [expr {[$master getName] eq "mke_slice" ? 0.0 : $halo}]
        set macro_area [expr {$macro_area + [box_area \
            [expr {max(double([$box xMin]) / $dbu - $grow, 0)}] \
            [expr {max(double([$box yMin]) / $dbu - $grow, 0)}] \
            [expr {min(double([$box xMax]) / $dbu + $grow, double([$core xMax]) / $dbu)}] \
            [expr {min(double([$box yMax]) / $dbu + $grow, double([$core yMax]) / $dbu)}]]}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set plain_area 0.0
foreach area $plain {
    lassign $area name x0 y0 x1 y1
    set plain_area [expr {$plain_area + [box_area $x0 $y0 $x1 $y1]}]
}
set placeable [expr {$core_area - $macro_area - $plain_area}]
set utilization [expr {100 * $cell_area / $placeable}]

# Check that no cell stands in a plain area
set stray 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    foreach area $plain {
        lassign $area name x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr stray
            break
        }
    }
}
if {$stray} {
    lappend failures "$stray cells in channels or margins"
}

# Check the slice orientations and the pin edges
foreach inst [plan_instances $block mke_slice] expected {R0 MY MX R180} {
    if {[$inst getOrient] ne $expected} {
        lappend failures "[$inst getName] is [$inst getOrient], not $expected"
    }
}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]] && [$inst getOrient] ni {R0 MY}} {
        lappend failures "[$inst getName] is turned ([$inst getOrient])"
    }
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } else {
            set edge south
        }
        if {[string match ingress_* $name] || [string match link_in_* $name]} {
            set expected west
        } elseif {[string match egress_* $name] || [string match link_out_* $name]} {
            set expected east
        } else {
            set expected north
        }
        if {$edge ne $expected} {
            lappend failures "$name is on the $edge edge, not $expected"
        }
    }
}

# Check the routing layers
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend failures "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}

# Trace the top's own chains back from their outputs
# Each must reach its scan input through scan flops of one clock only.
proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set chain_lengths {}
foreach {clock in_port out_port} $::env(MKE_SCAN_CHAINS) {
    set net [[$block findBTerm $out_port] getNet]
    set length 0
    set clocks {}
    set reached 0
    while {$net ne "NULL" && $length < 100000} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $in_port] >= 0} {
            set reached 1
            break
        }
        set driver [chain_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            incr length
            set clock_net [[$inst findITerm CLK] getNet]
            dict set clocks [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}] 1
            set net [[$inst findITerm SI] getNet]
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    dict set chain_lengths $out_port $length
    if {!$reached} {
        lappend failures "$out_port does not lead back to $in_port"
    }
    puts "check: chain $in_port to $out_port, $length flops, clock nets [dict keys $clocks]"
}

# Route globally and count overflow in the channels and margins
# Only the first stage of routing is run: its congestion shows whether the
# buses fit the plain areas. The router lists at most 20,000 crowded gcells,
# so the sums are lower bounds.
# Clock nets are left out, since their trees are built later.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getName] in {clk_core clk_apb}} {
        $net setSpecial
    }
}
source $::env(FASTROUTE_TCL)
set congestion $::env(REPORTS_DIR)/${stage}_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion
set overflow {}
foreach area $plain {
    dict set overflow [lindex $area 0] 0
}
dict set overflow spine 0
dict set overflow slices 0
set slice_boxes {}
foreach inst [plan_instances $block mke_slice] {
    set box [$inst getBBox]
    lappend slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
    }]
}
set report [open $congestion]
set text [read $report]
close $report
foreach {match capacity usage x0 y0 x1 y1} [regexp -all -inline \
    {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set where spine
    foreach area $plain {
        lassign $area name ax0 ay0 ax1 ay1
        if {$x > $ax0 && $x < $ax1 && $y > $ay0 && $y < $ay1} {
            set where $name
            break
        }
    }
    foreach box $slice_boxes {
        lassign $box ax0 ay0 ax1 ay1
        if {$x > $ax0 && $x < $ax1 && $y > $ay0 && $y < $ay1} {
            set where slices
            break
        }
    }
    dict incr overflow $where [expr {$usage - $capacity}]
}

# Write the figures
set summary [open $::env(REPORTS_DIR)/${stage}_check.txt w]
foreach {name value} [list \
    plan_utilization_pct [format %.1f $utilization] \
    cell_area_um2 [format %.1f $cell_area] \
    placeable_um2 [format %.1f $placeable] \
    plain_area_um2 [format %.1f $plain_area] \
    cells_in_plain_areas $stray] {
    puts $summary "$name $value"
    puts "check: $name $value"
}
dict for {name count} $chain_lengths {
    puts $summary "chain_flops_$name $count"
}
dict for {name count} $overflow {
    puts $summary "overflow_tracks_$name $count"
    puts "check: overflow_tracks_$name $count"
}
foreach failure $failures {
    puts $summary "failure $failure"
    puts "check: FAIL $failure"
}
close $summary
if {[llength $failures]} {
    error "check: [llength $failures] floorplan rules broken"
}
