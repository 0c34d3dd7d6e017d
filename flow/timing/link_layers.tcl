# Routing layers of the link nets

set scripts [file dirname [file normalize [info script]]]
source $scripts/figures.tcl
set ::level top
set ::session "top link layers"
source $::env(TIMING_TARGETS)
set out $::env(TIMING_OUT)
file mkdir $out

# Read the routed top
set database $::env(TIMING_ROUTE_DB)
if {![file exists $database]} {
  fail "missing input $database"
  finish
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $database
puts "timing: read layout $database"

# Collect the nets between the link ports and their stages
# These cross the north margin. The nets between the two stages stay in the
# spine and are left out.
set nets {}
foreach direction {east west} inputs {{link_in_valid link_in_data*} link_out_credit} \
    outputs {{link_out_valid link_out_data*} link_in_credit} {
  set found {}
  foreach port [get_ports $inputs] {
    foreach pin [concat $port [get_fanout -from $port]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        foreach net [get_nets -quiet -of_objects $pin] {
          dict set found [get_full_name $net] $net
        }
      }
    }
  }
  foreach port [get_ports $outputs] {
    foreach pin [concat $port [get_fanin -to $port]] {
      if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
        foreach net [get_nets -quiet -of_objects $pin] {
          dict set found [get_full_name $net] $net
        }
      }
    }
  }
  dict set nets $direction $found
  puts "timing: link $direction: [dict size $found] nets between ports and stages"
}

# Find the layers that run across, east to west
set horizontal {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  }
}

# Measure each net's global route by layer (review item B1)
foreach direction {east west} {
  set table $out/link_${direction}_wires.txt
  report_wire_length -net [dict values [dict get $nets $direction]] -global_route -verbose -file $table
  set file [open $table]
  set lines [split [string trim [read $file]] \n]
  close $file
  set columns [lindex $lines 0]
  set totals {}
  set worst 0.0
  set worst_net ""
  set measured 0
  set over 0
  foreach line [lrange $lines 1 end] {
    set lengths {}
    foreach column $columns value $line {
      if {[regexp {^(\w+)_wl$} $column -> layer] && $layer ne "total"} {
        dict set lengths $layer $value
        dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0.0) + $value}]
      }
    }
    set off 0.0
    foreach layer $horizontal {
      if {$layer ni $target(link_layers) && [dict exists $lengths $layer]} {
        set off [expr {$off + [dict get $lengths $layer]}]
      }
    }
    incr measured
    if {$off > $target(link_off_layers_um)} {
      incr over
    }
    if {$off > $worst} {
      set worst $off
      set worst_net [lindex $line 1]
    }
  }
  if {!$measured} {
    fail "link $direction: no global route on the link nets in $database"
    continue
  }
  set layers {}
  dict for {layer length} $totals {
    if {$length > 0} {
      lappend layers "$layer [format %.0f $length] um"
    }
  }
  puts "timing: B1 link $direction: $measured nets, by layer [join $layers {, }]"
  puts "timing: B1 link $direction: $over nets run more than $target(link_off_layers_um) um across on other layers, most at $worst_net"
  figure "B1 link $direction, most horizontal route off [join $target(link_layers) { and }] of $measured nets" \
    $worst um max $target(link_off_layers_um)
}

finish
