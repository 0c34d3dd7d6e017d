# Signal wire on M1

source [file join [file dirname [info script]] .. read_layout.tcl]

# Find the first inverter by name whose output net is routed
set names {}
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set m1 [[ord::get_db_tech] findLayer M1]
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getWire] eq "NULL"} continue
  break
}
set net [$output getNet]

# Run the wire 2 um east from the middle of the output pin
foreach geometry [$output getGeometries] {
  lassign $geometry layer rect
  if {$layer eq $m1} break
}
set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m1 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2 * $dbu}] $y
$encoder end
puts [format "plant: ran %s on M1 from (%.3f, %.3f) 2 um east" [$net getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

write_def $::env(MKE_PLANT_OUTPUT)
