# Standard cell in a macro halo

source [file join [file dirname [info script]] .. read_layout.tcl]

# Move the first inverter by name next to the first macro's south-east corner
set macro [first_macro $block]
set names {}
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set cell [$block findInst [lindex [lsort $names] 0]]
set box [$macro getBBox]
set row [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set x [expr {([$box xMax] + round(0.5 * $dbu)) / $site * $site}]
set y [expr {([$box yMin] / $row + 1) * $row}]
$cell setLocation $x $y
puts "plant: moved [$cell getName] into the halo of [$macro getName]"

write_def $::env(MKE_PLANT_OUTPUT)
