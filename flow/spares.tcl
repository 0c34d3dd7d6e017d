# Spare cell groups
# Placed after global placement on a grid over the core, beside the macros,
# with every input tied low and dont_touch on cells and tie nets, so that a
# metal-only change can take them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set pitch [expr {round($::env(MKE_SPARE_PITCH) * $dbu)}]
set share $::env(MKE_SPARE_SHARE)

# Measure the cells that are placed now
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *TAP* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Find the grid points clear of macros and their halos
set halo [expr {round($::env(MKE_MACRO_HALO) * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
# Check that a point lies in the core and clear of every keep-out
proc spare_point_clear {x y keep_out core} {
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Move each point that falls on a macro to the nearest clear place just
# outside it, so that no logic between the macros is left without a group
set margin [expr {round(2.0 * $dbu)}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
    set y [expr {[$core yMin] + $step_y / 2 + $row * $step_y}]
    if {![spare_point_clear $x $y $keep_out $core]} {
      set best {}
      foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                               [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
          lassign $candidate cx cy
          if {![spare_point_clear $cx $cy $keep_out $core]} continue
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $cx $cy $distance]
          }
        }
      }
      if {$best eq ""} continue
      lassign $best x y
    }
    lappend points [list $column $row $x $y]
  }
}

# Size the groups to reach the share
set masters [lmap name $::env(MKE_SPARE_CELLS) {$db findMaster $name}]
set set_area 0
foreach master $masters {
  set set_area [expr {$set_area + double([$master getWidth]) * [$master getHeight]}]
}
set target [expr {$cell_area * $share}]
set copies [expr {int(ceil($target / ([llength $points] * $set_area)))}]
set tie_master [$db findMaster $::env(MKE_SPARE_TIE)]

# Place each group with its tie cell
set spare_count 0
set spare_area 0
foreach point $points {
  lassign $point column row x y
  set prefix "spare_${column}_${row}"
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set offset 0
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach master $masters {
      set name "${prefix}_[incr spare_count]"
      set inst [odb::dbInst_create $block $master $name]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      set offset [expr {$offset + [$master getWidth]}]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  $tie_net setDoNotTouch 1
}

puts [format "spares: %d groups of %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  [llength $points] [expr {$copies * [llength $masters]}] \
  [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / $cell_area}] \
  [expr {$cell_area / $dbu / $dbu}]]
puts [format "spares: grid %d x %d, %.1f x %.1f um apart" $columns $rows \
  [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}]]

# Join the spare cells to the supplies
global_connect
