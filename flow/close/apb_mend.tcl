# APB mend on the routed top
# The top's layout is made from the RTL before the APB mend, whose
# mke_apb_regs cleared its read data and error flag while the APB reset
# held. In the current RTL a selected transfer loads them at every edge of
# the reset (MKE specification, APB registers and interrupt). Both load at
# the same edges, so only the data differs: where the old data gates read
# the APB reset, the mended ones read the reset or apb_psel. This script
# finds the reset's uses in the data cones of the read data and error flag
# flops by what each net computes, and moves them to two new cells: X = not
# (reset released or psel), for uses of the asserted reset, and not X, for
# uses of the released one. It runs inside the closing stage's incremental
# routing, before the new cells are legalized; the equivalence proof holds
# the result to the current RTL.

source [file join [file dirname [info script]] .. eco netlist.tcl]

set mend_nor2 NOR2x1_ASAP7_75t_R
set mend_inverter INVx1_ASAP7_75t_R

# Draw the APB sources, as revision B's script does
foreach name {apb_psel apb_penable apb_pwrite scan_mode rst_apb_n} {
  set source($name) [eco_port $name]
}
set stage [eco_register {u_apb_reset.stages\[1\]*}]
set source(stage) [eco_state $stage]

# The released reset and the load enable, bit by bit
set released 0
set enable 0
for {set index 0} {$index < $eco_width} {incr index} {
  set test [eco_bit $source(scan_mode) $index]
  set bit [expr {$test ? [eco_bit $source(rst_apb_n) $index] : [eco_bit $source(stage) $index]}]
  set psel [eco_bit $source(apb_psel) $index]
  set penable [eco_bit $source(apb_penable) $index]
  set released [expr {$released | ($bit << $index)}]
  set enable [expr {$enable | ((($psel && !$penable) || !$bit) << $index)}]
}
set asserted [expr {~$released & $eco_mask}]
set enable_n [expr {~$enable & $eco_mask}]

# The read data and error flag flops
set flops [concat [eco_registers {u_apb_regs.prdata\[*}] [eco_registers {u_apb_regs.pslverr*}]]
if {[llength $flops] != 33} {
  error "mend: [llength $flops] read data and error flops, not 33"
}
set targets {}
foreach flop $flops {
  dict set targets [$flop getName] 1
}

# Walk each flop's data cone
# The walk stops at registers, ports, the reset and the load enable, so the
# enable's own gates stay out of the cone.
set cone {}
set uses {}
set queue {}
foreach flop $flops {
  lappend queue [[$flop findITerm D] getNet]
}
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set value [eco_value $net]
  if {$value == $released || $value == $asserted || $value == $enable || $value == $enable_n} continue
  set driver [eco_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} continue
    set input_value [eco_value $input]
    if {$input_value == $released || $input_value == $asserted} {
      lappend uses $iterm [expr {$input_value == $released}]
    } else {
      lappend queue $input
    }
  }
}
puts "mend: [dict size $cone] cells in the data cones, [expr {[llength $uses] / 2}] uses of the APB reset"
if {![llength $uses]} {
  error "mend: no use of the APB reset in the data cones"
}

# Every cell that a moved use changes must feed only the cones and the flops
set changed_cells {}
foreach {iterm polarity} $uses {
  dict set changed_cells [[$iterm getInst] getName] [$iterm getInst]
}
set front [dict values $changed_cells]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set name [[$load getInst] getName]
        if {[dict exists $targets $name]} {
          if {[[$load getMTerm] getName] ne "D"} {
            error "mend: [eco_name [$output getNet]] also reaches $name/[[$load getMTerm] getName]"
          }
          continue
        }
        if {![dict exists $cone $name]} {
          error "mend: [eco_name [$output getNet]] also feeds [eco_name [$load getInst]], outside the data cones"
        }
        if {![dict exists $changed_cells $name]} {
          dict set changed_cells $name [$load getInst]
          lappend next [$load getInst]
        }
      }
    }
  }
  set front $next
}
puts "mend: [dict size $changed_cells] cells change function, none outside the data cones"

# Nets for the new cells, nearest the uses
set xs {}
set ys {}
foreach {iterm polarity} $uses {
  lassign [eco_centre [$iterm getInst]] x y
  lappend xs $x
  lappend ys $y
}
set point [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
  [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
set apb_nets [eco_register_nets {u_apb_reset.stages*}]
foreach name {apb_psel rst_apb_n scan_mode} {
  lappend apb_nets $::eco_port_nets($name)
}
# Port nets stay between their buffer and the pin
set apb_nets [lmap net [eco_cone $apb_nets 4] {
  if {[llength [$net getBTerms]]} continue
  set net
}]
set net_reset [eco_find "released APB reset" $released $apb_nets $point]
set net_psel [eco_find apb_psel $source(apb_psel) $apb_nets $point]
if {![lindex $net_psel 1]} {
  error "mend: apb_psel found only inverted"
}

# Make a new cell at a point, inputs to the given nets, output to a new net
# The cell is named after its net with _cell added: the sign-off command
# found no parasitics on the two nets when each cell had its net's name.
proc mend_gate {master point inputs name} {
  set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] ${name}_cell]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    eco_connect [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $::eco_block $name]
  eco_connect [$inst findITerm Y] $output
  puts "mend: new cell ${name}_cell ($master) driving $name"
  return $output
}

if {![lindex $net_reset 1]} {
  error "mend: the released APB reset found only inverted"
}
set net_x [mend_gate $mend_nor2 $point [list A [lindex $net_reset 0] B [lindex $net_psel 0]] mend_apb_x]
set net_x_n ""
foreach {iterm polarity} $uses {
  if {$polarity} {
    if {$net_x_n eq ""} {
      set net_x_n [mend_gate $mend_inverter $point [list A $net_x] mend_apb_x_n]
    }
    set net $net_x_n
  } else {
    set net $net_x
  }
  puts "mend: [eco_name [$iterm getInst]]/[[$iterm getMTerm] getName] from [eco_name [$iterm getNet]] to [eco_name $net]"
  eco_connect $iterm $net
}
