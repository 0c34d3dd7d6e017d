# Slice pin placement
# Drawn for slice 0: every signal pin on the east edge, which faces the
# spine, in windows that start at the south-east corner, which faces the hub.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Pins per um of edge in a window
# M2 and M4 give about 46 tracks per um together, and about two in three
# are left free for access.
set density 16.0
set corner_gap 2.0
set group_gap 1.0

# Group the ports by interface
proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Windows from the south-east corner northward, results nearest the FIFO
set groups [list \
  results [ports_like res_*] \
  load [ports_like load_*] \
  program [ports_like prog_*] \
  status [ports_like stat_*] \
  scan [concat [ports_like scan_*]] \
  clock_reset [concat [ports_like clk_*] [ports_like rst_*]]]

set y [expr {$die_bottom + $corner_gap}]
foreach {name pins} $groups {
  if {![llength $pins]} {
    continue
  }
  set length [expr {max(2.0, [llength $pins] / $density)}]
  set top [expr {$y + $length}]
  if {$top > $die_top - $corner_gap} {
    error "pins: the $name window ends above the die"
  }
  set region [format "right:%.2f-%.2f" $y $top]
  puts "pins: $name, [llength $pins] pins in $region"
  set_io_pin_constraint -pin_names $pins -region $region
  set y [expr {$top + $group_gap}]
}
