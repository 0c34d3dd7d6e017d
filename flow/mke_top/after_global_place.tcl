# Scan chains, spares and port paths after global placement

source [file join [file dirname [info script]] plan.tcl]

# Copies of the M5 straps over the band's rows (MKE_GRID_LOCAL=band)
# Drawn with the power grid, the copies took routing room from the band's
# rows that global placement counts, and it moved about 400 of the merger's
# cells into the west channel's mouth, whose routing then did not converge
# (runs band_7 and band_8). Drawn now, they leave the spreading as it was.
if {"band" in $::env(MKE_GRID_LOCAL) && [llength [plan_band [ord::get_db_block]]]} {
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

