# Closing repair of the routed top
# Runs in the top's flow settings with the slow corner alone, on a copy of
# the routed database and the parasitics that flow/close/extract.tcl wrote
# from its DEF. The port budgets count from the tree's mean arrival at the
# corner loaded, so one corner is loaded, as in each of the sign-off
# command's sessions. A general repair on the routed top changed 149 cells
# and left the router with over a thousand violations in the middle of the
# spine (runs/), so the repair here is narrow: late paths get faster flavors of
# their cells, and each pin over the slew limit gets one repeater.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_close_start.odb 6_close_start.sdc
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints with the built tree on the extracted wires
read_spef $::env(MKE_CLOSE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MKE_SDC)
set_propagated_clock [all_clocks]

proc close_report {when} {
  puts "close: $when"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -violators
}
close_report "before the repair"

# Name the fastest flavor of a cell
# The kit draws a cell alike in each threshold flavor, so a swap keeps the
# wires and the extracted parasitics stay exact.
proc fast_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  expr {$twin eq "NULL" ? "" : $twin}
}

# Swap the cells of late paths to their fastest flavor
set margin $::env(MKE_CLOSE_SETUP_MARGIN)
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  set count 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst isDoNotTouch] || [dict exists $swapped [$inst getName]]} continue
      set twin [fast_twin [$inst getMaster]]
      if {$twin eq "" || [$twin isBlock]} continue
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $twin
      incr count
    }
  }
  puts "close: round $round, [llength $ends] ends under $margin ps, $count cells swapped"
  if {$count == 0} break
}

# Drivers of the scan enable's nets
# The constraints hold scan_en low in this session, so the nets behind it
# carry no transition here and no repair of the flow sees their slew, while
# sign-off's electrical check reads them in both modes: 73 pins of one net,
# 40 scan enables on a BUFx2, read 358 ps against 320 (run band_9). With the
# case lifted for this check alone, each such net whose slowest pin comes
# within a tenth of the limit gets its driver's fastest flavor.
# The limit is the cells' 320 ps, which sign-off reads as well.
set slew_limit 320.0
set scan_port [get_ports $::env(MKE_SCAN_ENABLE)]
unset_case_analysis $scan_port
set scan_nets {}
set queue [list [[[ord::get_db_block] findBTerm $::env(MKE_SCAN_ENABLE)] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $scan_nets [$net getName]]} continue
  dict set scan_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend queue $out
    }
  }
}
set scan_swapped 0
dict for {name net} $scan_nets {
  set worst 0.0
  set limit ""
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || $worst < 0.9 * $slew_limit} continue
  set twin [fast_twin [$driver getMaster]]
  if {$twin eq "" || [dict exists $swapped [$driver getName]]} {
    puts [format "close: scan enable net %s reads %.1f ps at its slowest pin, driver %s left as it is" $name $worst [$driver getName]]
    continue
  }
  dict set swapped [$driver getName] [[$driver getMaster] getName]
  $driver swapMaster $twin
  incr scan_swapped
  puts [format "close: scan enable net %s reads %.1f ps at its slowest pin, driver %s swapped to %s" $name $worst [$driver getName] [$twin getName]]
}
set_case_analysis 0 $scan_port
puts "close: [dict size $scan_nets] scan enable nets checked, $scan_swapped drivers swapped"

# Record where every cell stands
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Find the pins over the slew limit
with_output_to_variable slew_report { report_check_types -max_slew -violators -digits 1 }
set late_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    lappend late_pins $name
  }
}
puts "close: [llength $late_pins] pins over the slew limit"

# Place of a cell pin in microns
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Put a repeater halfway between each such pin and its driver
remove_fillers
global_route -start_incremental
set repeater $::env(MKE_CLOSE_REPEATER)
foreach name $late_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [$driver is_top_level_port]} {
    puts "close: no driver for $name, left as it is"
    continue
  }
  set load [sta::sta_to_db_pin $pin]
  if {[$load isOutputSignal]} {
    puts "close: $name is a driver's pin, left as it is"
    continue
  }
  if {[[$load getInst] isDoNotTouch] || [[$load getNet] isDoNotTouch]} {
    # A held net keeps its wires, so its driver only changes flavor: the
    # kit draws the flavors alike, and the fastest drives the span hardest.
    set source [[sta::sta_to_db_pin $driver] getInst]
    set twin [fast_twin [$source getMaster]]
    if {$twin ne "" && ![$twin isBlock] && ![dict exists $swapped [$source getName]]} {
      dict set swapped [$source getName] [[$source getMaster] getName]
      $source swapMaster $twin
      puts "close: $name is held (dont_touch), its driver [$source getName] swapped to [$twin getName]"
    } else {
      puts "close: $name is held (dont_touch), left as it is"
    }
    continue
  }
  lassign [pin_xy $driver] x0 y0
  lassign [pin_xy $pin] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set buffer [insert_buffer -buffer_cell $repeater -load_pins [list $pin] -location [list $x $y] \
    -buffer_name close_slew -net_name close_slew]
  puts [format "close: repeater %s for %s at (%.2f, %.2f)" [get_full_name $buffer] $name $x $y]
}

# Add the APB mend when the layout is made from the RTL before it
if {[env_var_exists_and_non_empty MKE_CLOSE_MEND]} {
  source $::env(MKE_CLOSE_MEND)
}

# Legalize only the new cells
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the nets of the new cells again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
if {[info exists ::eco_nets]} {
  foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
puts "close: [dict size $swapped] cells swapped to a faster flavor, [llength $changed] cells new, [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/close_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/close_route_drc.rpt -verbose 1

# Lay the fillers again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "close: done in [expr {[clock seconds] - $start}] s"

# Save the stage as the fill stage of the variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
