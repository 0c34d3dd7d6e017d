# Taps and row cutting

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]

# Cut rows around the macros and place taps
tapcell \
  -distance $::env(MKE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Add taps where a row piece has a stretch beyond reach
# Short rows beside macros can be left with too few taps, and every cell
# must lie within the kit's distance of one.
set reach [expr {round($::env(MKE_TAP_REACH) * $dbu * 0.9)}]
array set taps_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    lappend taps_at($y) $x
  }
}
set tap_width [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set start [$box xMin]
  set end [$box xMax]
  set site_width [[$row getSite] getWidth]
  set xs {}
  if {[info exists taps_at($y)]} {
    foreach x $taps_at($y) {
      if {$x >= $start && $x < $end} {
        lappend xs $x
      }
    }
  }
  set covered $start
  foreach x [concat [lsort -integer $xs] [list [expr {$end + $reach}]]] {
    while {$covered < min($x - $reach, $end)} {
      set new_x [expr {min($covered + $reach, $end - $tap_width)}]
      set new_x [expr {$start + (($new_x - $start) / $site_width) * $site_width}]
      set tap [odb::dbInst_create $block $tap_master "tap_added_[incr added]"]
      $tap setOrient [$row getOrient]
      $tap setLocation $new_x $y
      $tap setPlacementStatus LOCKED
      set covered [expr {$new_x + $reach}]
    }
    set covered [expr {max($covered, $x + $reach)}]
  }
}
puts "taps: added $added taps where rows had stretches beyond reach"
