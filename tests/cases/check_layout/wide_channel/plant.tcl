# West channel of 13 um

source [file join [file dirname [info script]] .. read_layout.tcl]

# Move the south-west slice down until the channel above it is 13 um
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mke_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] { lindex $entry 1 }]
if {[llength $slices] != 4} {
  error "plant: found [llength $slices] slices"
}
set north [[lindex $slices 0] getBBox]
set south [lindex $slices 2]
set box [$south getBBox]
set shift [expr {[$box yMax] - ([$north yMin] - round(13.0 * $dbu))}]
lassign [$south getLocation] x y
$south setPlacementStatus PLACED
$south setLocation $x [expr {$y - $shift}]
$south setPlacementStatus FIRM
puts [format "plant: moved [$south getName] down by %.3f um" [expr {double($shift) / $dbu}]]

write_def $::env(MKE_PLANT_OUTPUT)
