# Signal pin on the wrong edge

source [file join [file dirname [info script]] .. read_layout.tcl]

# Move res_valid to the west edge at the same height and layer
set bterm [$block findBTerm res_valid]
set bpin [lindex [$bterm getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set low [$shape yMin]
set high [$shape yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set west [[$block getDieArea] xMin]
odb::dbBox_create $bpin $layer $west $low [expr {$west + $width}] $high
$bpin setPlacementStatus FIRM
puts "plant: moved res_valid to the west edge on [$layer getName]"

write_def $::env(MKE_PLANT_OUTPUT)
