# Netlist queries and edits for the revisions
# A net is found by what it computes: every register, macro output and port
# gets a random word of patterns, and a net's word follows from the cell
# functions of the Liberty. A net matches a target when the words agree.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_width 256
set eco_mask [expr {(1 << $eco_width) - 1}]
array set eco_values {}
array set eco_states {}
array set eco_expressions {}
set eco_edits {}
set eco_nets {}
set eco_spares {}
set eco_spare_flops {}
expr {srand(7)}

# Draw a word whose bits are 1 with the given probability
proc eco_random {{probability 0.5}} {
  set word 0
  for {set bit 0} {$bit < $::eco_width} {incr bit} {
    if {rand() < $probability} {
      set word [expr {$word | (1 << $bit)}]
    }
  }
  return $word
}

# Give a port its own word, drawn with a bias
proc eco_port {name {probability 0.5}} {
  if {![info exists ::eco_port_nets]} {
    foreach bterm [$::eco_block getBTerms] {
      if {[$bterm getNet] ne "NULL"} {
        set ::eco_port_nets([eco_name $bterm]) [$bterm getNet]
      }
    }
  }
  if {![info exists ::eco_port_nets($name)]} {
    error "eco: no port $name"
  }
  set net $::eco_port_nets($name)
  set ::eco_values([$net getName]) [eco_random $probability]
  return $::eco_values([$net getName])
}

# Return bit index of a word
proc eco_bit {word index} {
  return [expr {($word >> $index) & 1}]
}

# Give a register its own state word, drawn with a bias
proc eco_set_state {inst {probability 0.5}} {
  if {[info exists ::eco_states([$inst getName])]} {
    error "eco: [$inst getName] already has a state"
  }
  set ::eco_states([$inst getName]) [eco_random $probability]
}

# Return the state word of a register, drawn at its first use
proc eco_state {inst} {
  set name [$inst getName]
  if {![info exists ::eco_states($name)]} {
    set ::eco_states($name) [eco_random]
  }
  return $::eco_states($name)
}

# Return a name without the escapes that the database keeps before brackets
proc eco_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Find every register whose name matches
# Patterns match names without escapes, so a bracket is written \[.
proc eco_registers {pattern} {
  if {![info exists ::eco_register_list]} {
    set ::eco_register_list {}
    foreach inst [$::eco_block getInsts] {
      if {[[$inst getMaster] isSequential]} {
        lappend ::eco_register_list [eco_name $inst] $inst
      }
    }
  }
  set found {}
  foreach {name inst} $::eco_register_list {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

# Find the one register whose name matches, or fail
proc eco_register {pattern} {
  set found [eco_registers $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# Return the state word of a register named by pattern, 0 if synthesis removed it
proc eco_register_state {pattern} {
  foreach inst [eco_registers $pattern] {
    return [eco_state $inst]
  }
  return 0
}

# Convert a Liberty function to a Tcl expression over in(PIN)
proc eco_expression {master pin} {
  set key $master/$pin
  if {[info exists ::eco_expressions($key)]} {
    return $::eco_expressions($key)
  }
  set libpin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$libpin eq ""} {
    error "eco: no Liberty pin $master/$pin"
  }
  set function [get_property $libpin function]
  if {$function eq ""} {
    error "eco: $master/$pin has no function"
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} expression
  regsub -all {\m1\M} $expression {$::eco_mask} expression
  set expression [string map {! ~ * & + |} $expression]
  set ::eco_expressions($key) $expression
  return $expression
}

# Return the driving pin of a net, or NULL for a port or an undriven net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Return the pattern word of a net
proc eco_value {net} {
  set name [$net getName]
  if {[info exists ::eco_values($name)]} {
    return $::eco_values($name)
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    set value [eco_random]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      set value [eco_random]
    } elseif {[$master isSequential]} {
      set value [eco_state $inst]
      if {[string match QN* $pin]} {
        set value [expr {~$value & $::eco_mask}]
      }
    } else {
      set expression [eco_expression [$master getName] $pin]
      array set in {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        set input [$iterm getNet]
        set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [eco_value $input]}]
      }
      set value [expr "($expression) & \$::eco_mask"]
    }
  }
  set ::eco_values($name) $value
  return $value
}

# Collect the nets that combinational cells drive within depth cells of the given nets
proc eco_cone {nets depth} {
  set seen {}
  set front $nets
  foreach net $nets {
    dict set seen [$net getName] $net
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
            continue
          }
          set out [$output getNet]
          if {![dict exists $seen [$out getName]]} {
            dict set seen [$out getName] $out
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return [dict values $seen]
}

# Collect the nets within depth cells ahead of the given nets
proc eco_fanin {nets depth} {
  set seen {}
  set front $nets
  foreach net $nets {
    dict set seen [$net getName] $net
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      set driver [eco_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set in [$iterm getNet]
        if {![dict exists $seen [$in getName]]} {
          dict set seen [$in getName] $in
          lappend next $in
        }
      }
    }
    set front $next
  }
  return [dict values $seen]
}

# Return the output nets of the registers named by pattern
proc eco_register_nets {pattern} {
  set nets {}
  foreach inst [eco_registers $pattern] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Find a net that computes the target word, or its complement
# Returns {net polarity}, with polarity 1 for the target itself and 0 for
# its complement. Of several, the one whose driver lies nearest the point wins,
# and a true net wins over a complement.
proc eco_find {label target candidates {point {}} {prefer 1}} {
  if {$target == 0 || $target == $::eco_mask} {
    error "eco: the patterns leave $label constant"
  }
  set complement [expr {~$target & $::eco_mask}]
  set best {}
  foreach net $candidates {
    if {[eco_driver $net] eq "NULL"} {
      continue
    }
    set value [eco_value $net]
    if {$value == $target} {
      set polarity 1
    } elseif {$value == $complement} {
      set polarity 0
    } else {
      continue
    }
    set distance 0
    set driver [eco_driver $net]
    if {$point ne "" && $driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    set score [expr {$distance + ($polarity != $prefer) * 1000000000}]
    if {$best eq "" || $score < [lindex $best 2]} {
      set best [list $net $polarity $score]
    }
  }
  if {$best eq ""} {
    error "eco: no net computes $label"
  }
  puts [format "eco: %-28s %s%s" $label [expr {[lindex $best 1] ? "" : "not "}] [[lindex $best 0] getName]]
  return [lrange $best 0 1]
}

# Return a net of the wanted polarity, through a spare inverter if needed
proc eco_polarity {found polarity point name} {
  lassign $found net has
  if {$has == $polarity} {
    return $net
  }
  return [eco_gate INVx2_ASAP7_75t_R $point [list A $net] $name]
}

# Return the centre of an instance
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the free spare gate of a master nearest a point
# A spare is free while its output is open. Its inputs leave the tie net,
# and it loses dont_touch so that the router and the edits may use it.
proc eco_spare {master point} {
  set best {}
  foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]} {
      continue
    }
    if {[lsearch -exact $::eco_spares [$inst getName]] >= 0} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    lassign [eco_centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master"
  }
  set inst [lindex $best 0]
  lappend ::eco_spares [$inst getName]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      eco_disconnect $iterm
    }
  }
  puts [format "eco: spare %-24s %s, %.1f um from the edit" [$inst getName] $master \
    [expr {double([lindex $best 1]) / [$::eco_block getDbUnitsPerMicron]}]]
  return $inst
}

# Note a net whose pins change, for the router
proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets [$net getName]] < 0} {
    lappend ::eco_nets [$net getName]
  }
}

# Disconnect a pin, clearing dont_touch on its net for the edit
proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  eco_touch $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  lappend ::eco_edits [list disconnect [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]]
}

# Connect a pin to a net, moving it from the one it had
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  eco_disconnect $iterm
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  eco_touch $net
  lappend ::eco_edits [list connect [$inst getName]/[[$iterm getMTerm] getName] [$net getName]]
}

# Use a spare gate: inputs to the given nets, output to a new net
# inputs is a list of pin and net pairs.
proc eco_gate {master point inputs name} {
  set inst [eco_spare $master $point]
  foreach {pin net} $inputs {
    eco_connect [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $::eco_block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      eco_connect $iterm $output
    }
  }
  return $output
}

# Move every functional load of a net to another net
# Scan inputs stay, so that the chains keep their order, and so does the
# gate that drives the new net.
proc eco_move_loads {from to} {
  set moved 0
  set driver [[eco_driver $to] getInst]
  foreach iterm [$from getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[$iterm getInst] eq $driver} {
      continue
    }
    # A hold buffer on the scan path stays on it: the next flop's scan
    # input must read the flop's own state, not the changed function.
    set scan [eco_scan_path [$iterm getInst]]
    if {$scan eq "scan"} {
      puts "eco: [[$iterm getInst] getName] leads only to scan inputs and stays on [eco_name $from]"
      continue
    }
    if {$scan eq "mixed"} {
      error "eco: [[$iterm getInst] getName] on [eco_name $from] drives both scan inputs and logic"
    }
    eco_connect $iterm $to
    incr moved
  }
  return $moved
}

# Tell whether a load cell leads only to scan inputs (scan), to scan inputs
# and logic (mixed) or to logic alone (logic), following buffers and
# inverters of one input.
proc eco_scan_path {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return logic
  }
  set kinds {}
  foreach out [$inst getITerms] {
    if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend kinds scan
      } else {
        lappend kinds [eco_scan_path [$load getInst]]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if {$kinds eq "scan"} {
    return scan
  }
  if {"scan" in $kinds || "mixed" in $kinds} {
    return mixed
  }
  return logic
}

# Write the list of edits and touched nets
proc eco_write_edits {file} {
  set out [open $file w]
  foreach edit $::eco_edits {
    puts $out [join $edit "\t"]
  }
  close $out
  puts "eco: [llength $::eco_edits] pin edits, [llength $::eco_nets] nets touched, [llength $::eco_spares] spare gates and [llength $::eco_spare_flops] spare flops used"
}

# Write the spare cells that the revision takes
proc eco_write_spares {file} {
  set out [open $file w]
  puts $out "spare_gates\t[llength $::eco_spares]"
  puts $out "spare_flops\t[llength $::eco_spare_flops]"
  foreach name $::eco_spares {
    set inst [$::eco_block findInst $name]
    puts $out "gate\t$name\t[[$inst getMaster] getName]"
  }
  foreach name $::eco_spare_flops {
    set inst [$::eco_block findInst $name]
    puts $out "flop\t$name\t[[$inst getMaster] getName]"
  }
  close $out
}
