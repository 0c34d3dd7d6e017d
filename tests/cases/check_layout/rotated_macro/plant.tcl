# Macro turned by 90 degrees

source [file join [file dirname [info script]] .. read_layout.tcl]

# Turn the first macro in place
set macro [first_macro $block]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
puts "plant: turned [$macro getName] to [$macro getOrient]"

write_def $::env(MKE_PLANT_OUTPUT)
