# Timing figures and verdicts

set ::figures {}
set ::problems {}
set ::missed 0

# Record a failure that no figure shows
proc fail {text} {
  lappend ::problems $text
  puts "timing: FAIL $text"
}

# Find the row of the pending list that names a figure
# A missed figure with a row counts as pending, not failed. Its key is the
# level, 'timing' and the figure's name in lower case with underscores.
proc pending_key {name} {
  set slug [string tolower $name]
  regsub -all {[^a-z0-9]+} $slug _ slug
  return "${::level}_timing_[string trim $slug _]"
}

proc pending_row {key} {
  if {![info exists ::env(TIMING_PENDING)] || ![file exists $::env(TIMING_PENDING)]} {
    return ""
  }
  set file [open $::env(TIMING_PENDING) r]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] eq $key} {
      return [string trim $row]
    }
  }
  return ""
}

# Record a figure against its target
# The rule is min (at least the limit), max (at most), equal, within (its
# size at most the limit), or info for a figure without a target of its own.
proc figure {name value unit rule {limit ""}} {
  switch $rule {
    min {
      set target ">= $limit $unit"
      set pass [expr {$value >= $limit}]
    }
    max {
      set target "<= $limit $unit"
      set pass [expr {$value <= $limit}]
    }
    equal {
      set target "= $limit $unit"
      set pass [expr {$value == $limit}]
    }
    within {
      set target "within +-$limit $unit"
      set pass [expr {abs($value) <= $limit}]
    }
    info {
      set target "none"
      set pass 1
    }
    default {
      error "figure: unknown rule $rule"
    }
  }
  set target [string trim $target]
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  set verdict [expr {$rule eq "info" ? "INFO" : ($pass ? "PASS" : "FAIL")}]
  set row ""
  if {$verdict eq "FAIL"} {
    set row [pending_row [pending_key $name]]
    if {$row ne ""} {
      set verdict PENDING
    }
  }
  lappend ::figures [list $::level $name "$value $unit" $target $verdict]
  if {$verdict eq "PENDING"} {
    puts "timing: PENDING $::level $name [string trim "$value $unit"] misses $target, listed: $row"
  } elseif {$verdict eq "FAIL"} {
    incr ::missed
    puts "timing: FAIL $::level $name [string trim "$value $unit"] misses $target"
  } else {
    puts "timing: $verdict $::level $name [string trim "$value $unit"] ($target)"
  }
}

# Write the figures and end with the verdict
proc finish {} {
  set results [open $::env(TIMING_OUT)/figures.tsv w]
  foreach row $::figures {
    puts $results [join $row \t]
  }
  foreach problem $::problems {
    puts $results [join [list $::level failure $problem "" FAIL] \t]
  }
  close $results
  set failed [expr {$::missed + [llength $::problems]}]
  if {$failed} {
    puts "timing: $::session: $::missed figures missed, [llength $::problems] other failures"
    exit 1
  }
  puts "timing: $::session: all figures met"
  exit 0
}

# Name a list of objects
proc full_names {objects} {
  lmap object $objects { get_full_name $object }
}

# Tell an SRAM or other macro
# Linked from Liberty alone, an SRAM is known as a memory, not a macro.
proc is_macro_cell {cell} {
  expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

# Measure the clock arrival at each register of a clock
# Returns {pin arrival} pairs for the edge-triggered registers on the rising
# edge, midway between early and late, with macros and clock gates left out
# as the sign-off port budgets do.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro_cell $cell] || [get_property $cell is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# Count the values of a pair list, with their mean, least and greatest
proc arrival_spread {pairs} {
  set values [dict values $pairs]
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Find the worst slack of paths through, from or to some objects
proc path_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# Find the registers on the paths of some ports
# Inputs give the registers that capture them, outputs those that launch
# them, each by its clock pin. Macros are left out.
proc port_registers {ports} {
  set pins {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set cell [get_cells -of_objects $end]
      if {![get_property $cell is_sequential] || [is_macro_cell $cell]} continue
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
  }
  dict keys $pins
}

# Walk forward from some pins, one register stage at a time
# Each step takes the pins reached through logic alone, and goes on from
# the outputs of the registers and macros that capture them. Scan inputs are
# left out, since the scan mux is fixed outside shift. The walk ends after
# the given stages, or once it reaches one of the stop instances. Returns for
# each stage the names of the instances and the ports that it reaches.
proc register_walk {start stages {stop {}}} {
  set walk {}
  set frontier $start
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set cells {}
    set ports {}
    foreach end [get_fanout -from $frontier -endpoints_only] {
      if {[get_property $end is_port]} {
        lappend ports [get_full_name $end]
        continue
      }
      set pin_name [get_property [get_property $end liberty_port] name]
      if {$pin_name in {SI SE}} continue
      set cell [get_cells -of_objects $end]
      if {![get_property $cell is_sequential] && ![is_macro_cell $cell]} continue
      if {[get_property $end is_register_clock]} continue
      dict set cells [get_full_name $cell] $cell
    }
    lappend walk [list [dict keys $cells] $ports]
    foreach name $stop {
      if {[dict exists $cells $name]} {
        return $walk
      }
    }
    set frontier {}
    foreach cell [dict values $cells] {
      lappend frontier {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    if {![llength $frontier]} break
  }
  return $walk
}
