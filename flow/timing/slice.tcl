# Timing of the slice alone

set scripts [file dirname [file normalize [info script]]]
source $scripts/figures.tcl
source $scripts/read_design.tcl
set limit $target(slack_ps)

# Report slack over the slice
foreach side {max min} check {setup hold} {
  figure "$mode $corner $check WNS" [sta::worst_slack -$side] ps min $limit
  figure "$mode $corner $check TNS" [sta::total_negative_slack -$side] ps min $limit
}

# Report the slice's clock tree
set arrivals [register_arrivals clk_core]
lassign [arrival_spread $arrivals] count mean least most
figure "$mode $corner clk_core insertion delay at $count registers (mean)" $mean ps info
figure "$mode $corner clk_core arrival range over the registers" [expr {$most - $least}] ps info
with_output_to_variable skew_report {report_clock_skew -setup -clock clk_core}
if {[regexp {(-?[0-9.]+) setup skew} $skew_report -> skew]} {
  figure "$mode $corner clk_core largest setup skew between joined registers and SRAMs, uncertainty included" $skew ps info
}

# Hold the port registers to the mean arrival
set registers [port_registers [get_ports {load_* prog_* res_* stat_*}]]
set worst 0.0
set worst_pin ""
set counted 0
foreach pin $registers {
  if {![dict exists $arrivals $pin]} continue
  set offset [expr {[dict get $arrivals $pin] - $mean}]
  incr counted
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin $pin
  }
}
puts "timing: $counted port registers, worst $worst_pin"
if {$counted} {
  figure "$mode $corner port registers against the mean arrival, worst of $counted" $worst ps within $target(port_window_ps)
} else {
  fail "no port register found"
}

# Count the register stages from the entry-table read to the column hit
# The walk starts at the entry tables' read data. The table read and the
# entry register make the first cycle, and each register or SRAM that the
# data passes after that adds one.
if {$mode eq "func" && $corner eq "ss"} {
  set tables [get_cells {*u_entry_table*u_macro}]
  set hits [get_cells {u_columns.hit[*]*}]
  set hit_names [full_names $hits]
  puts "timing: lookup from [join [full_names $tables] {, }] to [llength $hits] hit registers"
  set start [get_pins -of_objects $tables -filter "direction == output"]
  set walk [register_walk $start [expr {$target(lookup_cycles) + 3}] $hit_names]
  set cycles ""
  set stage 1
  foreach step $walk {
    lassign $step cells ports
    set srams [llength [lmap cell $cells { expr {[is_macro_cell [get_cells $cell]] ? $cell : [continue]} }]]
    puts "timing: lookup cycle $stage: [llength $cells] registers and SRAMs, $srams of them SRAMs"
    set reached {}
    foreach cell $cells {
      if {$cell in $hit_names} {
        lappend reached $cell
      }
    }
    if {[llength $reached]} {
      set cycles $stage
      puts "timing: lookup reaches [llength $reached] of [llength $hits] hit registers in cycle $cycles"
      break
    }
    incr stage
  }
  if {$cycles eq ""} {
    fail "lookup: no hit register within [llength $walk] stages of the entry tables"
  } else {

    # Trace one path back from a hit register, stage by stage
    set chain [list [lindex $reached 0]]
    set current [get_cells [lindex $reached 0]]
    for {set back [expr {$cycles - 2}]} {$back >= -1} {incr back -1} {
      set earlier [expr {$back >= 0 ? [lindex $walk $back 0] : [full_names $tables]}]
      set inputs [get_pins -of_objects $current -filter "direction == input"]
      set found ""
      foreach clock_pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $clock_pin is_port]} continue
        set cell [get_cells -of_objects $clock_pin]
        if {[get_full_name $cell] in $earlier} {
          set found $cell
          break
        }
      }
      if {$found eq ""} break
      set chain [linsert $chain 0 [get_full_name $found]]
      set current $found
    }
    puts "timing: lookup path: [join $chain { -> }]"
    figure "lookup cycles from the entry-table read to the column hit" $cycles "" equal $target(lookup_cycles)
  }
}

finish
