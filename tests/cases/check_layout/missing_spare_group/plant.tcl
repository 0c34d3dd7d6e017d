# Spare cell group removed

source [file join [file dirname [info script]] .. read_layout.tcl]

# Find each gate group's centre
array set group_box {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[info exists group_box($group)]} {
    lassign $group_box($group) x0 y0 x1 y1
    set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set centres {}
foreach group [lsort -dictionary [array names group_box]] {
  lassign $group_box($group) x0 y0 x1 y1
  lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Count the logic cells that one group alone reaches
# The reach is that of groups 25 um apart, 25 um over the square root of two.
set reach [expr {25.0 / sqrt(2) * $dbu}]
array set sole {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near {}
  foreach entry $centres {
    lassign $entry group gx gy
    if {hypot($x - $gx, $y - $gy) <= $reach} {
      lappend near $group
    }
  }
  if {[llength $near] == 1} {
    incr sole([lindex $near 0])
  }
}

# Remove the group that alone reaches the most cells, with its tie net
set chosen ""
set most 0
foreach entry $centres {
  set group [lindex $entry 0]
  if {[info exists sole($group)] && $sole($group) > $most} {
    set chosen $group
    set most $sole($group)
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${chosen}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set tie_net [$block findNet ${chosen}_low]
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}
puts "plant: removed the $removed cells of $chosen, the only spare group within reach of $most cells"

write_def $::env(MKE_PLANT_OUTPUT)
