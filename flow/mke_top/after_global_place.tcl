# Scan chains, spares and port paths after global placement

source [file join [file dirname [info script]] plan.tcl]

# Copies of the M5 straps over the band's rows (MKE_GRID_LOCAL=band)
# Drawn with the power grid, the copies took routing room from the band's
# rows that global placement counts, and it moved about 400 of the merger's
# cells into the west channel's mouth, whose routing then did not converge
# (runs band_7 and band_8). Drawn now, they leave the spreading as it was.
if {[info exists ::env(MKE_GRID_LOCAL)] && "band" in $::env(MKE_GRID_LOCAL) &&
    [llength [plan_band [ord::get_db_block]]]} {
    set ::grid_local_kinds band
    source [file join [file dirname [info script]] grid_local.tcl]
}

# Set the link's stages down in the band before the chains follow them
if {[llength [plan_band [ord::get_db_block]]]} {
    source [file join [file dirname [info script]] link_band.tcl]
}

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Buffer the top's own scan outputs
# A chain's last flop may also feed logic, and a port must meet a buffer.
set block [ord::get_db_block]
set scan_buffer [[ord::get_db] findMaster $::env(MKE_SCAN_ENABLE_BUFFER)]
foreach {root in_port out_port} $::env(MKE_SCAN_CHAINS) {
    set bterm [$block findBTerm $out_port]
    set net [$bterm getNet]
    set driver [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    if {[llength [$net getITerms]] == 1 && [string match BUF* [[$driver getMaster] getName]]} continue
    regsub -all {[^A-Za-z0-9]+} $out_port _ name
    set buffer [odb::dbInst_create $block $scan_buffer "${name}_buffer"]
    set port_net [odb::dbNet_create $block "${name}_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: $out_port driven through [$buffer getName]"
}

source [file join [file dirname [info script]] spares.tcl]

# Port buffers, receivers and drivers
# The pockets stay closed to every other cell.
source [file join [file dirname [info script]] port_paths.tcl]


# Set the core gate's last stage and its paths to the two ports it times
# between those ports' drivers (band only)
# Its output reaches ingress_tready at the west channel and egress_tvalid in
# the south margin under slice 3. Without the band, global placement set it
# and its gates near the middle of the spine. With the band it left them at
# the spine's north end: egress_tvalid missed by 101 ps at placement (run
# band_5), and the chain to ingress_tready ran down the spine's west edge
# through the west channel's mouth, where the routing of run band_10 did not
# converge. The stage alone, moved to the middle, missed by 253 ps, its gates
# left behind (run band_9). So the stage goes halfway between the two
# drivers, and the cells of each path from it to a driver are spread evenly
# along the line from there to that driver.
if {[llength [plan_band $block]]} {
    set drivers {}
    foreach port {ingress_tready egress_tvalid} {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] $port
            }
        }
    }
    set stage [lmap inst [$block getInsts] {
        expr {[string match {u_core_gate.stages*1*} [$inst getName]] && [[$inst getMaster] isSequential]
            ? $inst : [continue]}
    }]
    if {[dict size $drivers] != 2 || [llength $stage] != 1} {
        error "after_global_place.tcl: [dict size $drivers] port drivers and [llength $stage] core gate stages found"
    }
    set stage [lindex $stage 0]

    # Paths from the stage to each driver, through gates but no register
    proc gate_paths {net path drivers_name paths_name} {
        upvar $drivers_name drivers $paths_name paths
        if {[incr ::gate_path_calls] > 100000} {
            error "after_global_place.tcl: the core gate stage's cone is too wide to follow"
        }
        if {[llength $path] > 16} return
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $drivers [$inst getName]]} {
                dict lappend paths [$inst getName] $path
                continue
            }
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [lsearch -exact $path $inst] >= 0} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    gate_paths [$out getNet] [concat $path [list $inst]] drivers paths
                }
            }
        }
    }
    set paths {}
    set ::gate_path_calls 0
    foreach iterm [$stage getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            gate_paths [$iterm getNet] {} drivers paths
        }
    }
    if {[dict size $paths] != 2} {
        error "after_global_place.tcl: the core gate stage reaches [dict size $paths] of its two port drivers"
    }
    set points {}
    dict for {name -} $drivers {
        lappend points [[$block findInst $name] getLocation]
    }
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points 1] x1 y1
    set mx [expr {($x0 + $x1) / 2}]
    set my [expr {($y0 + $y1) / 2}]
    $stage setLocation $mx $my
    $stage setPlacementStatus PLACED
    set moved 1
    set done {}
    dict for {name list} $paths {
        lassign [[$block findInst $name] getLocation] dx dy
        foreach path $list {
            set count [llength $path]
            set index 0
            foreach inst $path {
                incr index
                if {[dict exists $done [$inst getName]]} continue
                dict set done [$inst getName] 1
                set share [expr {double($index) / ($count + 1)}]
                $inst setLocation [expr {round($mx + $share * ($dx - $mx))}] [expr {round($my + $share * ($dy - $my))}]
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts [format "after_global_place.tcl: core gate stage %s and %d cells of its paths set between (%.2f, %.2f) and its port drivers" \
        [$stage getName] [expr {$moved - 1}] [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]
}
