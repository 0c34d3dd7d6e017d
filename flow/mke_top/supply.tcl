# Top supply grid and bump sizes

# M7 over the spine, channels and margins
set ::supply(m7_width) 0.544
set ::supply(m7_pitch) 10.8
set ::supply(m7_offset) 2.0

# M7 over each slice
# A band of straps at the slice centre takes the slice current into its M6
# pins, because the drop analysis draws a block's current at the centre of each
# pin shape. Outside the band the straps keep the usual pitch, so that the pins
# are held along their whole length.
set ::supply(band_straps) 10
set ::supply(band_gap) 0.072

# M8 and M9 carry power only
# Straps are as wide as the layers allow, 2 um, with the 1 um that the deck
# asks between long M8 or M9 edges. M8 repeats at the slice pin pitch so that
# each slice pin pair sits in a gap between a VDD and a VSS strap.
set ::supply(m8_width) 2.0
set ::supply(m9_width) 2.0
set ::supply(m9_pitch) 6.08
set ::supply(m9_offset) 1.0

# Copper-pillar flip-chip bumps
set ::supply(bump_pitch) 40.0
set ::supply(bump_pad) 20.0
set ::supply(source_step) 2.0

# Centre lines of the M9 straps of a net across a die, in microns
proc supply_m9_straps {net die_width} {
    set start $::supply(m9_offset)
    if {$net eq "VSS"} {
        set start [expr {$start + $::supply(m9_pitch) / 2}]
    }
    set straps {}
    for {set x $start} {$x + $::supply(m9_width) / 2 <= $die_width} {set x [expr {$x + $::supply(m9_pitch)}]} {
        lappend straps $x
    }
    return $straps
}
