# Slice macro placement
# Drawn for slice 0: heap on the outer north edge, tables on the outer west
# edge, result FIFO at the south-east corner that faces the hub.

set block [ord::get_db_block]
set halo $::env(MKE_MACRO_HALO)
set heap_channel $::env(MKE_HEAP_CHANNEL)
set table_channel $::env(MKE_TABLE_CHANNEL)
set fifo_channel $::env(MKE_FIFO_CHANNEL)
set fifo_east_gap $::env(MKE_FIFO_EAST_GAP)

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Find the instances of one macro, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Snap to the 48 nm pitch of M4 and M5, inside the core
# The macro pins sit on that pitch from the macro origin, so an origin on
# it puts every pin on a routing track.
proc on_track {value low high} {
  set pitch 0.048
  set value [expr {round($value / $pitch) * $pitch}]
  if {$value < $low - 1e-6} {
    set value [expr {$value + $pitch}]
  }
  if {$value > $high + 1e-6} {
    set value [expr {$value - $pitch}]
  }
  return [format %.3f $value]
}

# Place one macro and fix it
# fakeram pins are on the left edge, so MY turns them to the right.
proc put {inst x y orientation} {
  global core_left core_bottom core_right core_top
  lassign [master_size $inst] width height
  set x [on_track $x $core_left [expr {$core_right - $width}]]
  set y [on_track $y $core_bottom [expr {$core_top - $height}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "macro: [$inst getName] [[$inst getMaster] getName] at $x $y $orientation"
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Place the heap macros on the north edge in facing pairs
# Each pair holds the even and odd bank of one buffer half, with the pins
# of both toward the channel between them.
set heap [macros_of fakeram7_64x256]
lassign [master_size [lindex $heap 0]] heap_width heap_height
set heap_y [expr {$core_top - $heap_height}]
set x $core_left
foreach {left right} $heap {
  put $left $x $heap_y MY
  set x [expr {$x + $heap_width + $heap_channel}]
  put $right $x $heap_y R0
  set x [expr {$x + $heap_width + 2 * $halo}]
}
if {$x - 2 * $halo > $core_right + 1e-6} {
  error "macro: the heap row needs [expr {$x - 2 * $halo - $core_left}] um"
}

# Stack the value tables against the west edge below the heap row
set values [macros_of fakeram_256x64]
lassign [master_size [lindex $values 0]] value_width value_height
set y [expr {$heap_y - 2 * $halo}]
foreach table $values {
  set y [expr {$y - $value_height}]
  put $table $core_left $y MY
  set y [expr {$y - 2 * $halo}]
}

# Stack the entry tables beside them, pins east as well
set entries [macros_of fakeram7_256x32]
lassign [master_size [lindex $entries 0]] entry_width entry_height
set entry_x [expr {$core_left + $value_width + $table_channel}]
set y [expr {$heap_y - 2 * $halo}]
foreach table $entries {
  set y [expr {$y - $entry_height}]
  put $table $entry_x $y MY
  set y [expr {$y - 2 * $halo}]
}
if {$y < $core_bottom} {
  error "macro: the table columns reach below the core"
}

# Place the result FIFO banks at the south-east corner, pins east
# Both banks are mirrored, so that their pins face the result pins. Turned
# R0, a bank's pin edge left the router with spacing and end-of-line
# violations against its supply bars, which start 48 nm from that edge.
set fifo [macros_of fakeregfile_128x64]
lassign [master_size [lindex $fifo 0]] fifo_width fifo_height
set x [expr {$core_right - $fifo_east_gap - [llength $fifo] * ($fifo_width + $fifo_channel) + $fifo_channel}]
foreach bank $fifo {
  put $bank $x $core_bottom MY
  set x [expr {$x + $fifo_width + $fifo_channel}]
}
