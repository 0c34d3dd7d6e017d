# Flat timing of the top with its slice copies

set scripts [file dirname [file normalize [info script]]]
source $scripts/figures.tcl
source $scripts/read_design.tcl
set group $::env(TIMING_FIGURES)
set limit $target(slack_ps)

# Find the slice copies
set block $::env(TIMING_BLOCK)
set copies [full_names [get_cells * -filter "ref_name == $block"]]
puts "timing: [llength $copies] copies of $block: [join $copies {, }]"
if {![llength $copies]} {
  fail "no instance of $block in $::env(TIMING_TOP)"
}
foreach copy $copies {
  if {![dict exists $spefs $copy]} {
    fail "$copy: no parasitics are read under it"
  }
}

# Derate the slices' SRAMs as the slice's constraints do
# The top's constraints derate only the SRAM types that the top holds itself,
# and every macro has a typical view alone.
set block_macros {}
foreach copy $copies {
  foreach cell [get_cells -quiet "$copy/*"] {
    if {[is_macro_cell $cell]} {
      lappend block_macros $cell
    }
  }
}
if {[llength $block_macros]} {
  set_timing_derate -early 0.90 -cell_delay $block_macros
  set_timing_derate -late 1.10 -cell_delay $block_macros
  set_timing_derate -late 1.10 -cell_check $block_macros
  puts "timing: derated [llength $block_macros] SRAMs in the copies by 10%"
}

# Name the copy or the top that holds a pin
proc scope_of {name} {
  foreach copy $::copies {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return top
}

# Sort the register clock arrivals by copy
set arrivals [register_arrivals clk_core]
set by_scope {}
dict for {pin time} $arrivals {
  dict set by_scope [scope_of $pin] $pin $time
}
if {![dict exists $by_scope top]} {
  fail "no register of the top on clk_core"
  finish
}
lassign [arrival_spread [dict get $by_scope top]] top_count top_mean top_least top_most
puts [format "timing: clk_core at %d top registers: mean %.1f ps, %.1f to %.1f ps" \
  $top_count $top_mean $top_least $top_most]

# Compare each copy's mean arrival with the top's
set balance {}
foreach copy $copies {
  if {![dict exists $by_scope $copy]} {
    fail "$copy: no register on clk_core"
    continue
  }
  lassign [arrival_spread [dict get $by_scope $copy]] count mean least most
  puts [format "timing: clk_core at %d registers of %s: mean %.1f ps, %.1f to %.1f ps" \
    $count $copy $mean $least $most]
  dict set balance $copy [expr {$mean - $top_mean}]
}

if {$group eq "flat"} {

  # Report slack over the whole design, with the worst paths
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    figure "$mode $corner $check WNS" $worst ps min $limit
    figure "$mode $corner $check TNS" $total ps min $limit
    report_checks -path_delay $side -group_path_count 20 -format end > $out/worst_$check.rpt
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} >> $out/worst_$check.rpt
    foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 0 2] {
      puts [format "timing: %s %.1f ps, %s to %s" $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }

  # Report the worst slack of endpoints in each copy and in the top
  # Setup is judged at the slow corner, hold at the fast one.
  set side [expr {$corner eq "ss" ? "max" : "min"}]
  set check [expr {$corner eq "ss" ? "setup" : "hold"}]
  set worst {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} continue
    set scope [scope_of [get_full_name $pin]]
    if {![dict exists $worst $scope] || $slack < [dict get $worst $scope]} {
      dict set worst $scope $slack
    }
  }
  foreach scope [concat $copies top] {
    if {[dict exists $worst $scope]} {
      figure "$mode $corner $check WNS at endpoints in $scope" [dict get $worst $scope] ps min $limit
    }
  }

  # Report the worst paths across a slice boundary
  set boundary {}
  foreach copy $copies {
    foreach pin [get_pins "$copy/*"] {
      if {![get_property $pin is_clock]} {
        lappend boundary $pin
      }
    }
  }
  foreach side {max min} check {setup hold} {
    report_checks -path_delay $side -through $boundary -group_path_count 20 -format end \
      > $out/crossing_$check.rpt
    report_checks -path_delay $side -through $boundary -group_path_count 3 -fields {slew cap} \
      >> $out/crossing_$check.rpt
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack]
    foreach end $ends {
      puts [format "timing: %s across a boundary %.1f ps, %s to %s" $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    if {[llength $ends]} {
      figure "$mode $corner $check WNS across a slice boundary" [get_property [lindex $ends 0] slack] ps min $limit
    } else {
      fail "no $check path crosses a slice boundary"
    }
  }

  # Report the clock arrival spread between the slices and the top
  foreach copy [dict keys $balance] {
    figure "$mode $corner clk_core mean arrival of $copy against the top" [dict get $balance $copy] ps within $target(balance_ps)
  }
  lassign [arrival_spread $arrivals] count mean least most
  figure "$mode $corner clk_core arrival range over all $count registers" [expr {$most - $least}] ps info
  puts "timing: reports in $out"
}

if {$group eq "targets"} {

  # Report the top's own clock trees
  set ::level top
  foreach clock {clk_core clk_apb} {
    set own {}
    dict for {pin time} [register_arrivals $clock] {
      if {[scope_of $pin] eq "top"} {
        dict set own $pin $time
      }
    }
    lassign [arrival_spread $own] count mean least most
    figure "$corner $clock insertion delay at the top's $count registers (mean)" $mean ps info
    figure "$corner $clock arrival range at the top's registers" [expr {$most - $least}] ps info
    set top_means($clock) $mean
    set top_arrivals($clock) $own
  }

  # Compare the slices' registers with the top's
  set ::level flat
  foreach copy [dict keys $balance] {
    figure "$corner clk_core mean arrival of $copy against the top" [dict get $balance $copy] ps within $target(balance_ps)
  }
  set ::level top

  # Hold the port registers to the mean arrival at the top's registers (review item O3)
  foreach clock {clk_core clk_apb} patterns {{ingress_* egress_* link_*} {apb_* irq}} {
    set ports [get_ports $patterns]
    set registers [port_registers $ports]
    set worst 0.0
    set worst_pin ""
    set counted 0
    foreach pin $registers {
      if {![dict exists $top_arrivals($clock) $pin]} continue
      set offset [expr {[dict get $top_arrivals($clock) $pin] - $top_means($clock)}]
      incr counted
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    puts "timing: O3 $clock: $counted port registers, worst $worst_pin"
    if {!$counted} {
      fail "O3 $clock: no port register found"
      continue
    }
    figure "O3 $corner $clock port registers against the top's mean, worst of $counted" $worst ps within $target(port_window_ps)
  }

  # Report the slack of the link and egress ports (review item O3)
  set side [expr {$corner eq "ss" ? "max" : "min"}]
  set check [expr {$corner eq "ss" ? "setup" : "hold"}]
  foreach name {link egress} {
    set inputs [get_ports -quiet "${name}_*" -filter "direction == input"]
    set outputs [get_ports -quiet "${name}_*" -filter "direction == output"]
    foreach way {from to} ports [list $inputs $outputs] label {inputs outputs} {
      set slack [path_slack $side -$way $ports]
      if {$slack eq ""} {
        fail "O3 no $check path $way the $name $label"
        continue
      }
      figure "O3 $corner $check slack of the $name $label" $slack ps min $limit
    }
  }

  # Report the link port slack within the 380 ps budget (review item B1)
  if {$corner eq "ss"} {
    set inputs [get_ports {link_in_valid link_in_data* link_out_credit}]
    set outputs [get_ports {link_out_valid link_out_data* link_in_credit}]
    foreach way {from to} ports [list $inputs $outputs] label {inputs outputs} {
      set ends [find_timing_paths -path_delay max -$way $ports -group_path_count 1 -sort_by_slack]
      set end [lindex $ends 0]
      puts "timing: B1 worst link $label path [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      figure "B1 $corner setup slack of the link $label within the 380 ps budget" [get_property $end slack] ps min $limit
    }
  }

  # Count the link's register stages each way, port by port
  # The last flop of a scan chain also drives its scan output, which is no
  # path of the link.
  set pairs {}
  foreach port [get_ports {link_in_valid link_in_data*}] {
    lappend pairs $port [string map {link_in_ link_out_} [get_full_name $port]]
  }
  lappend pairs [get_ports link_out_credit] link_in_credit
  foreach direction {east west} {
    set counts {}
    set wrong {}
    set stage_registers {}
    foreach {port expected} $pairs {
      set is_east [string match link_in_* [get_full_name $port]]
      if {($direction eq "east") != $is_east} continue
      set walk [register_walk $port [expr {$target(link_stages) + 1}]]
      set stages ""
      set index 0
      foreach step $walk {
        lassign $step cells ports
        set ports [lsearch -all -inline -not $ports scan_out*]
        if {[llength $ports]} {
          if {$ports eq [list $expected] && ![llength $cells]} {
            set stages $index
          } else {
            lappend wrong "[get_full_name $port] reaches [join $ports { }] after $index stages"
          }
          break
        }
        if {[llength $cells] != 1} {
          lappend wrong "[get_full_name $port] reaches [llength $cells] registers at stage [expr {$index + 1}]"
          break
        }
        lappend stage_registers [lindex $cells 0]
        incr index
      }
      if {$stages eq ""} {
        lappend wrong "[get_full_name $port] does not reach $expected"
        set stages -1
      }
      dict incr counts $stages
    }
    foreach line [lrange $wrong 0 4] {
      puts "timing: link $direction: $line"
    }
    set bits [tcl::mathop::+ {*}[dict values $counts]]
    puts "timing: link $direction: stages by bits $counts"
    if {[llength $wrong]} {
      fail "link $direction: [llength $wrong] of $bits bits do not pass one register a stage to their port"
    }
    if {$corner eq "ss"} {
      figure "link stages $direction, fewest over $bits bits" [tcl::mathfunc::min {*}[dict keys $counts]] "" \
        equal $target(link_stages)
      figure "link stages $direction, most over $bits bits" [tcl::mathfunc::max {*}[dict keys $counts]] "" \
        equal $target(link_stages)
    }

    # Report the slack of every path into and out of the stage registers
    set cells [get_cells $stage_registers]
    set data [get_pins -of_objects $cells -filter "direction == input && is_register_clock == 0"]
    set clocks [get_pins -of_objects $cells -filter "is_register_clock == 1"]
    set into [path_slack $side -to $data]
    set out_of [path_slack $side -from $clocks]
    figure "$corner $check slack into the link $direction stage registers" $into ps min $limit
    figure "$corner $check slack out of the link $direction stage registers" $out_of ps min $limit
  }
}

finish
