# Revision B: EMPTY_AS_NULL

set dbu [$eco_block getDbUnitsPerMicron]
set nand2 NAND2x1_ASAP7_75t_R
set nand3 NAND3x1_ASAP7_75t_R
set nor2 NOR2x1_ASAP7_75t_R
set and2 AND2x2_ASAP7_75t_R
set inverter INVx2_ASAP7_75t_R
set buffer BUFx2_ASAP7_75t_R
set oai22 OAI22x1_ASAP7_75t_R
set ao21 AO21x1_ASAP7_75t_R

# Find the header layout from the active column mask
set columns [llength [eco_registers {u_merger.p_active\[*}]]
if {!$columns} {
  error "eco: no active column mask in the merger"
}
set empty_bit [expr {3 * $columns}]
set null_map_bit [expr {3 * $columns + 1}]
puts "eco: $columns columns, empty flag at bit $empty_bit, null-map flag at bit $null_map_bit"

# Return a pin of an instance
proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Draw the APB sources
# The upper address bits are mostly low, so that word decodes come true
# often enough to be told apart.
foreach name {apb_psel apb_penable apb_pwrite apb_pstrb[0] apb_pwdata[0]} {
  set source($name) [eco_port $name]
}
foreach name {scan_mode rst_apb_n} {
  set source($name) [eco_port $name]
}
for {set bit 2} {$bit < 12} {incr bit} {
  set source(apb_paddr[$bit]) [eco_port apb_paddr\[$bit\] [expr {$bit >= 5 ? 0.1 : 0.5}]]
}
# Draw the header stage sources
# The row counter's upper bits are mostly low, so that lanes hold headers
# often.
foreach inst [eco_registers {u_merger.u_header_stage.remaining\[*}] {
  regexp {remaining\[([0-9]+)\]} [eco_name $inst] -> bit
  eco_set_state $inst [expr {$bit >= 2 ? 0.2 : 0.5}]
}
set stage [eco_register {u_apb_reset.stages\[1\]*}]
set source(stage) [eco_state $stage]

# Compute the targets of the APB side
set write_access 0
set reset 0
set load 0
for {set index 0} {$index < $eco_width} {incr index} {
  set psel [eco_bit $source(apb_psel) $index]
  set penable [eco_bit $source(apb_penable) $index]
  set pwrite [eco_bit $source(apb_pwrite) $index]
  set strobe [eco_bit $source(apb_pstrb[0]) $index]
  set test [eco_bit $source(scan_mode) $index]
  set reset_bit [expr {$test ? [eco_bit $source(rst_apb_n) $index] : [eco_bit $source(stage) $index]}]
  set write_access [expr {$write_access | (($psel && $penable && $pwrite && $strobe) << $index)}]
  set reset [expr {$reset | ($reset_bit << $index)}]
  set load [expr {$load | ((($psel && !$penable) || !$reset_bit) << $index)}]
}

# Take the spare flop that the revision's constraints name
set control [eco_register spare_flop_0]
set data [[pin $control D] getNet]
if {$data eq "NULL" || ![string match spare_flop_low [eco_name $data]]} {
  error "eco: spare_flop_0 is not free"
}

# Find the APB nets near the spare flop
lappend eco_spare_flops [$control getName]
set apb_point [eco_centre $control]
puts "eco: control flop [$control getName] at [format {%.1f %.1f} {*}[lmap v $apb_point {expr {double($v) / $dbu}}]] um"
set apb_nets [eco_register_nets {u_apb_reset.stages*}]
foreach name [array names source apb_*] {
  lappend apb_nets $::eco_port_nets($name)
}
foreach name {scan_mode rst_apb_n} {
  lappend apb_nets $::eco_port_nets($name)
}
set apb_nets [eco_cone $apb_nets 8]
puts "eco: [llength $apb_nets] nets in the APB cone"

set net_write [eco_polarity [eco_find "write access of byte 0" $write_access $apb_nets $apb_point] 1 $apb_point eco_b_write_access]
set net_reset_n [eco_polarity [eco_find "APB reset" $reset $apb_nets $apb_point 0] 0 $apb_point eco_b_reset_n]
set net_load [eco_polarity [eco_find "read data load enable" $load $apb_nets $apb_point] 1 $apb_point eco_b_load]
foreach {name label} {apb_psel psel apb_paddr[2] address2 apb_paddr[3] address3 apb_paddr[4] address4 apb_pwrite pwrite apb_pwdata[0] pwdata0} {
  set net_$label [eco_polarity [eco_find $name $source($name) $apb_nets $apb_point] 1 $apb_point eco_b_$label]
}

# Find the upper address bits 11:5 as a few ORed groups
# Synthesis splits the zero test of the upper bits among the word decodes,
# so the groups are taken as it left them and joined by spare gates.
set groups {}
for {set low 5} {$low < 12} {incr low} {
  for {set high 11} {$high >= $low} {incr high -1} {
    set word 0
    for {set bit $low} {$bit <= $high} {incr bit} {
      set word [expr {$word | $source(apb_paddr[$bit])}]
    }
    if {![catch {eco_find "paddr $high:$low ORed" $word $apb_nets $apb_point} found]} {
      lappend groups [eco_polarity $found 1 $apb_point eco_b_upper_$high]
      set low $high
      break
    }
  }
}
set zero_terms {}
foreach {first second} $groups {
  if {$second eq ""} {
    lappend zero_terms [eco_gate $inverter $apb_point [list A $first] eco_b_upper_zero[llength $zero_terms]]
  } else {
    lappend zero_terms [eco_gate $nor2 $apb_point [list A $first B $second] eco_b_upper_zero[llength $zero_terms]]
  }
}
if {[llength $zero_terms] > 2} {
  error "eco: the upper address bits come in [llength $groups] groups, too many for the decode"
}

# Decode word 6 (0x018)
if {[llength $zero_terms] == 2} {
  set net_high_n [eco_gate $nand3 $apb_point [list A [lindex $zero_terms 0] B [lindex $zero_terms 1] C $net_address4] eco_b_high_n]
} else {
  set net_high_n [eco_gate $nand2 $apb_point [list A [lindex $zero_terms 0] B $net_address4] eco_b_high_n]
}
set net_word6_even [eco_gate $nor2 $apb_point [list A $net_high_n B $net_address2] eco_b_word6_even]
set net_word6 [eco_gate $and2 $apb_point [list A $net_word6_even B $net_address3] eco_b_word6]

# Hold the control bit, cleared by the APB reset through its data input
set control_n [odb::dbNet_create $eco_block eco_b_control_n]
eco_connect [pin $control QN] $control_n
set net_control [eco_gate $inverter $apb_point [list A $control_n] eco_b_control]
set net_write6_n [eco_gate $nand2 $apb_point [list A $net_write B $net_word6] eco_b_write_n]
set net_write6 [eco_gate $inverter $apb_point [list A $net_write6_n] eco_b_write]
set net_next_n [eco_gate $oai22 $apb_point [list A1 $net_write6_n A2 $net_pwdata0 B1 $net_write6 B2 $net_control] eco_b_next_n]
set net_next [eco_gate $nor2 $apb_point [list A $net_next_n B $net_reset_n] eco_b_next]
eco_connect [pin $control D] $net_next

# Map word 6, so that it answers without an error
# The read data and the error flag load when their enable is high: in the
# setup phase, and at every edge of the APB reset, where the base loads its
# decode if a transfer is selected and 0 if not. Word 6 is decoded where the
# enable and psel are both high.
set error_flop [eco_register {u_apb_regs.pslverr*}]
set old_error [[pin $error_flop D] getNet]
set error_point [eco_centre $error_flop]
set net_setup6_n [eco_gate $nand3 $error_point [list A $net_load B $net_psel C $net_word6] eco_b_setup6_n]
set net_error [eco_gate $and2 $error_point [list A $old_error B $net_setup6_n] eco_b_pslverr]
eco_connect [pin $error_flop D] $net_error

# Read CONTROL back when the read data loads its decode
# The read takes the flop's value, which the reset clears at its first edge,
# as the RTL's read decode does.
set read_data [eco_register {u_apb_regs.prdata\[0\]*}]
set old_read [[pin $read_data D] getNet]
set read_point [eco_centre $read_data]
set net_read [eco_gate $nor2 $read_point [list A $net_setup6_n B $net_pwrite] eco_b_read]
set net_read_data [eco_gate $ao21 $read_point [list A1 $net_read A2 $net_control B $old_read] eco_b_prdata0]
eco_connect [pin $read_data D] $net_read_data

# Join the APB scan chain
# The flop goes in ahead of the nearest scan flop on its own clock leaf and
# takes that flop's scan input and enable.
set clock [[pin $control CLK] getNet]
set next_flop ""
set best 0
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $control || [string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [eco_centre $inst] x y
  set distance [expr {abs($x - [lindex $apb_point 0]) + abs($y - [lindex $apb_point 1])}]
  if {$next_flop eq "" || $distance < $best} {
    set next_flop $inst
    set best $distance
  }
}
if {$next_flop eq ""} {
  error "eco: no scan flop on the control flop's clock net [$clock getName]"
}
eco_connect [pin $control SI] [[pin $next_flop SI] getNet]
eco_connect [pin $control SE] [[pin $next_flop SE] getNet]
eco_connect [pin $next_flop SI] $control_n
puts "eco: control flop joins the scan chain ahead of [$next_flop getName] on [$clock getName], [format %.1f [expr {double($best) / $dbu}]] um away"

# Compute each lane's header flag as the header stage defines it
# Lane i holds a header when the words before it finish a row.
proc field {states index} {
  set value 0
  set bit 0
  foreach state $states {
    set value [expr {$value | ([eco_bit $state $index] << $bit)}]
    incr bit
  }
  return $value
}
proc header_flags {} {
  set remaining {}
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend remaining [eco_register_state "u_merger.u_header_stage.remaining\\\[$bit\\\]*"]
  }
  set counts {}
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend counts [eco_register_state "u_merger.p_count\\\[$bit\\\]*"]
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set ones_state($lane) {}
    for {set bit 0} {$bit < 5} {incr bit} {
      lappend ones_state($lane) [eco_register_state "u_merger.p_ones\\\[$lane\\\]\\\[$bit\\\]*"]
    }
  }
  set words {0 0 0 0}
  for {set index 0} {$index < $::eco_width} {incr index} {
    set rest [field $remaining $index]
    set count [field $counts $index]
    for {set lane 0} {$lane < 4} {incr lane} {
      set ones($lane) [field $ones_state($lane) $index]
      set valid($lane) [expr {$lane < $count}]
    }
    set h0 [expr {$valid(0) && $rest == 0}]
    set h1 [expr {$valid(1) && (($h0 && $ones(0) == 0) || $rest == 1)}]
    set h2 [expr {$valid(2) && (($h1 && $ones(1) == 0) || ($h0 && $ones(0) == 1) || $rest == 2)}]
    set h3 [expr {$valid(3) && (($h2 && $ones(2) == 0) || ($h1 && $ones(1) == 1) || ($h0 && $ones(0) == 2) || $rest == 3)}]
    set lane 0
    foreach flag [list $h0 $h1 $h2 $h3] {
      lset words $lane [expr {[lindex $words $lane] | ($flag << $index)}]
      incr lane
    }
  }
  return $words
}
set header_word [header_flags]

# Look for the flags among the nets just ahead of the output words, since
# each flag selects between a header and a value word there
set outputs [eco_registers {u_merger.u_header_stage.out_words*}]
set header_nets [eco_fanin [lmap flop $outputs {[pin $flop D] getNet}] 3]
puts "eco: [llength $header_nets] nets ahead of the output words"

# Repeat a net from one point to another by spare buffers at most 100 um
# apart, since one gate cannot keep the slew within limits over the spine
proc repeat_to {net from to name} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set stages [expr {int(ceil(double($distance) / (100.0 * $dbu))) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set point [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
                    [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
    set net [eco_gate $::buffer $point [list A $net] ${name}_$stage]
  }
  puts [format "eco: control bit repeated by %d buffers over %.0f um" $stages [expr {double($distance) / $dbu}]]
  return $net
}

# Sort the loads of a null-map flag net of the given polarity (1 true)
# A load that leads only to the value words' pass of the flag stays; one
# that leads there and elsewhere is followed if it is an inverter or a
# buffer, and is an error otherwise; a load that leads to no output word is
# an error, and every other load moves to the header side. Returns the count
# kept and a list of {iterm polarity} to move.
proc null_loads {net polarity pass_d pass_flop outputs} {
  set kept 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    set scan [eco_scan_path $inst]
    if {$scan eq "mixed"} {
      error "eco: [$inst getName] on [eco_name $net] drives both scan inputs and logic"
    }
    if {$scan eq "scan"} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      error "eco: the null-map flag drives the register [$inst getName] directly"
    }
    set outs {}
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend outs [$output getNet]
      }
    }
    set pass 0
    set other 0
    foreach found [eco_cone $outs 8] {
      foreach load [$found getITerms] {
        if {[$load getIoType] ne "INPUT" || [[$load getMTerm] getName] ne "D" ||
            [lsearch -exact $outputs [$load getInst]] < 0} {
          continue
        }
        if {[$load getInst] eq $pass_flop} {
          set pass 1
        } else {
          set other 1
        }
      }
    }
    if {!$pass && !$other} {
      error "eco: [$inst getName] on [eco_name $net] reaches no output word within 8 cells"
    } elseif {$pass && !$other} {
      incr kept
    } elseif {!$pass} {
      lappend loads [list $iterm $polarity]
    } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && [llength $outs] == 1} {
      set flip [string match INV* [[$inst getMaster] getName]]
      lassign [null_loads [lindex $outs 0] [expr {$flip ? !$polarity : $polarity}] $pass_d $pass_flop $outputs] \
        more more_loads
      incr kept $more
      lappend loads {*}$more_loads
    } else {
      error "eco: [$inst getName] on [eco_name $net] leads to the value words' pass and to other output words"
    }
  }
  return [list $kept $loads]
}

# Find each header lane's flags and the output flops that take them: the
# empty flag unchanged, and the null-map flag in value words, where a header
# carries bit 0 of the pass number
set pass0 [eco_register_state {u_merger.p_pass\[0\]*}]
for {set lane 0} {$lane < 4} {incr lane} {
  set empty_flop($lane) [eco_register "u_merger.p_words\\\[$lane\\\]\\\[$empty_bit\\\]*"]
  set null_flop($lane) [eco_register "u_merger.p_words\\\[$lane\\\]\\\[$null_map_bit\\\]*"]
  set header [lindex $header_word $lane]
  set targets [list empty_out [eco_state $empty_flop($lane)] \
    null_out [expr {(([eco_state $null_flop($lane)] & ~$header) | ($pass0 & $header)) & $eco_mask}]]
  foreach {kind target} $targets {
    set ${kind}($lane) ""
    foreach flop $outputs {
      set data [[pin $flop D] getNet]
      if {$data eq "NULL" || [eco_value $data] != $target} {
        continue
      }
      if {[set ${kind}($lane)] ne ""} {
        error "eco: lane $lane: [[set ${kind}($lane)] getName] and [$flop getName] both match $kind"
      }
      set ${kind}($lane) $flop
    }
    if {[set ${kind}($lane)] eq ""} {
      error "eco: lane $lane: no output flop matches $kind"
    }
  }
}

# Carry the control bit down the spine to the merger
# The header lanes' empty flags and output flops stand at the spine's far
# end from the APB block, and their null-map flags short of them. Spare
# buffers repeat the bit at most 100 um apart, and an inverter beside the
# empty flags gives the inverted bit that their OR2 gates take.
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_centre $inst] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set out_point [centroid [lmap lane {0 1 2 3} {set empty_flop($lane)}]]
set net_out_control [repeat_to $net_control $apb_point $out_point eco_b_control_merger]
set net_out_control_n [eco_gate $inverter $out_point [list A $net_out_control] eco_b_control_n_merger]

# Edit each header lane
# The header stage reads the null-map flag only in a header word, so its
# header-side loads take the flag ORed with the bit and the empty flag.
# Both come from registers early in the cycle: an OR2 beside the empty flag
# gives NOT(bit AND empty), and beside the null-map flag an AND2 gives the
# inverted flag and a NAND2 the true one. Only the value words' pass of the
# same bit keeps the flag as it is. The header flag arrives late, so it
# meets the bit in one gate just ahead of the empty flag's output flop.
set aoi22 AOI22x1_ASAP7_75t_R
set or2 OR2x2_ASAP7_75t_R
for {set lane 0} {$lane < 4} {incr lane} {
  set header [lindex $header_word $lane]
  set point [eco_centre $empty_out($lane)]
  set empty_point [eco_centre $empty_flop($lane)]
  set null_point [eco_centre $null_flop($lane)]
  set net_header [eco_polarity [eco_find "header flag of lane $lane" $header $header_nets $point] \
    1 $point eco_b_header$lane]
  set empty_nets [eco_cone [list [[pin $empty_flop($lane) QN] getNet]] 2]
  set empty_state [eco_state $empty_flop($lane)]
  set net_empty_n [eco_polarity [eco_find "empty flag of lane $lane" $empty_state $empty_nets $empty_point 0] \
    0 $empty_point eco_b_empty_flag_n$lane]

  # Sort the null-map flag's loads and give each side the flag it reads
  set null_n [[pin $null_flop($lane) QN] getNet]
  lassign [null_loads $null_n 0 [[pin $null_out($lane) D] getNet] $null_out($lane) $outputs] kept loads
  set sides [lsort -unique [lmap entry $loads {lindex $entry 1}]]
  if {!$kept || ![llength $loads]} {
    error "eco: lane $lane: $kept null-map loads on the value words' pass, [llength $loads] on the header's"
  }
  set net_keep [eco_gate $or2 $empty_point [list A $net_out_control_n B $net_empty_n] eco_b_empty_null_n$lane]
  set new_null {}
  if {1 in $sides} {
    dict set new_null 1 [eco_gate $nand2 $null_point [list A $null_n B $net_keep] eco_b_null_map$lane]
  }
  if {0 in $sides} {
    dict set new_null 0 [eco_gate $and2 $null_point [list A $null_n B $net_keep] eco_b_null_map_n$lane]
  }
  foreach entry $loads {
    lassign $entry iterm side
    eco_connect $iterm [dict get $new_null $side]
  }

  # Clear the empty flag of a header while the bit is set
  # Where an inverter of the flag's inverted net feeds the output flop alone,
  # an AO21 takes that inverter's input, so that the flag's net keeps the
  # loads it had; otherwise an AOI22 feeds the output flop.
  set data [[pin $empty_out($lane) D] getNet]
  set driver [eco_driver $data]
  set feed ""
  if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]] &&
      [llength [$data getITerms]] == 2} {
    set feed [pin [$driver getInst] A]
  }
  if {$feed ne ""} {
    set net_flag_n [$feed getNet]
    set feed_point [eco_centre [$driver getInst]]
    set net_clear_n [eco_gate $ao21 $feed_point \
      [list A1 $net_out_control A2 $net_header B $net_flag_n] eco_b_empty_n$lane]
    eco_connect $feed $net_clear_n
    set how "through [[$driver getInst] getName]"
  } else {
    set net_empty_out_n [eco_polarity [eco_find "empty flag of lane $lane" $empty_state $empty_nets $point 0] \
      0 $point eco_b_empty_out_n$lane]
    set net_empty_out [eco_gate $aoi22 $point \
      [list A1 $net_out_control A2 $net_header B1 $net_empty_out_n B2 $net_empty_out_n] eco_b_empty$lane]
    eco_connect [pin $empty_out($lane) D] $net_empty_out
    set how "by an AOI22"
  }
  set lane_null($lane) $new_null
  puts "eco: lane $lane: empty flag into [$empty_out($lane) getName] $how, [llength $loads] null-map loads moved ([join $sides {, }]), $kept kept on the pass into [$null_out($lane) getName]"
}

# Keep to the revision's spare budget
if {[llength $eco_spares] > 30 || [llength $eco_spare_flops] > 1} {
  error "eco: [llength $eco_spares] spare gates and [llength $eco_spare_flops] spare flops, over 30 and 1"
}

# Find the output flops of each lane's pass and null fields
# A lane's output word sits at its empty flag's index less the flag's bit.
for {set lane 0} {$lane < 4} {incr lane} {
  regexp {out_words\[([0-9]+)\]} [eco_name $empty_out($lane)] -> index
  set base [expr {$index - $empty_bit}]
  for {set column 0} {$column < $columns} {incr column} {
    foreach {field offset} [list pass $columns null [expr {2 * $columns}]] {
      set bit [expr {$offset + $column}]
      set field_out($lane,$field,$column) [eco_register "u_merger.u_header_stage.out_words\\\[[expr {$base + $bit}]\\\]*"]
      set field_in($lane,$field,$column) [eco_register "u_merger.p_words\\\[$lane\\\]\\\[$bit\\\]*"]
    }
  }
}

# Check the edits against the patched RTL
# Two sets of fresh patterns, one biased toward writes of 0x018 and one
# toward reads of it, both with headers often, must give every edited pin
# and every output bit of the pass and null fields the value that the
# revision defines. Each check must also see its revision-only term true on
# a few patterns, or it proves nothing.
proc check_patterns {write_bias} {
  array unset ::eco_values
  array unset ::eco_states
  foreach name {apb_psel apb_penable apb_pwrite apb_pstrb[0]} {
    set bias [expr {$write_bias ? 0.8 : ($name eq "apb_psel" ? 0.9 : 0.1)}]
    set ::source($name) [eco_port $name $bias]
  }
  set ::source(apb_pwdata[0]) [eco_port apb_pwdata\[0\]]
  set ::source(scan_mode) [eco_port scan_mode 0.2]
  set ::source(rst_apb_n) [eco_port rst_apb_n 0.9]
  for {set bit 2} {$bit < 12} {incr bit} {
    set bias [expr {$bit >= 5 ? 0.03 : ($bit == 2 ? 0.1 : 0.9)}]
    set ::source(apb_paddr[$bit]) [eco_port apb_paddr\[$bit\] $bias]
  }
  eco_set_state $::stage 0.9
  eco_set_state $::control 0.8
  foreach inst [eco_registers {u_merger.u_header_stage.remaining\[*}] {
    regexp {remaining\[([0-9]+)\]} [eco_name $inst] -> bit
    eco_set_state $inst [expr {$bit >= 2 ? 0.1 : 0.5}]
  }
  foreach inst [eco_registers {u_merger.p_active\[*}] {
    eco_set_state $inst 0.8
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    eco_set_state $::empty_flop($lane) 0.8
    eco_set_state $::null_flop($lane) 0.2
    for {set column 0} {$column < $::columns} {incr column} {
      eco_set_state $::field_in($lane,null,$column) 0.2
    }
  }
}
proc ones {word} {
  set count 0
  while {$word} {
    set word [expr {$word & ($word - 1)}]
    incr count
  }
  return $count
}
set counts {}
set failed 0
foreach write_bias {1 0} {
  check_patterns $write_bias
  set mask $eco_mask
  set upper 0
  for {set bit 5} {$bit < 12} {incr bit} {
    set upper [expr {$upper | $source(apb_paddr[$bit])}]
  }
  set word6 [expr {~$upper & $source(apb_paddr[4]) & $source(apb_paddr[3]) & ~$source(apb_paddr[2]) & $mask}]
  set test $source(scan_mode)
  set reset [expr {(($test & $source(rst_apb_n)) | (~$test & [eco_state $stage])) & $mask}]
  set setup [expr {$source(apb_psel) & ~$source(apb_penable) & $mask}]
  set load [expr {($setup | ~$reset) & $source(apb_psel) & $mask}]
  set write [expr {$source(apb_psel) & $source(apb_penable) & $source(apb_pwrite) & $source(apb_pstrb[0]) & $word6}]
  set read [expr {$load & $word6 & ~$source(apb_pwrite) & $mask}]
  set bit_state [eco_state $control]

  # Each check is a label, a net, its target and the term where the
  # revision differs from the base
  set checks [list \
    "control next state" [[pin $control D] getNet] \
      [expr {$reset & (($write & $source(apb_pwdata[0])) | (~$write & $bit_state)) & $mask}] \
      [expr {$reset & $write}] \
    "read data bit 0" [[pin $read_data D] getNet] \
      [expr {[eco_value $old_read] | ($read & $bit_state)}] \
      [expr {$read & $bit_state}] \
    "error response" [[pin $error_flop D] getNet] \
      [expr {[eco_value $old_error] & ~($load & $word6) & $mask}] \
      [expr {$load & $word6}]]
  set header_word [header_flags]
  set active {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend active [eco_register_state "u_merger.p_active\\\[$column\\\]*"]
  }
  set pass0 [eco_register_state {u_merger.p_pass\[0\]*}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set empty [eco_state $empty_flop($lane)]
    set null_map [eco_state $null_flop($lane)]
    set header [lindex $header_word $lane]
    set flag [expr {($null_map | ($bit_state & $empty)) & $mask}]
    set changed [expr {$header & $bit_state & $empty & ~$null_map & $mask}]
    lappend checks "empty flag of lane $lane" [[pin $empty_out($lane) D] getNet] \
      [expr {$empty & ~($bit_state & $header) & $mask}] [expr {$header & $bit_state & $empty}]
    dict for {side net} $lane_null($lane) {
      lappend checks "null-map flag of lane $lane ([expr {$side ? {true} : {inverted}}])" $net \
        [expr {$side ? $flag : ~$flag & $mask}] [expr {$bit_state & $empty & ~$null_map & $mask}]
    }
    lappend checks "null-map pass of lane $lane" [[pin $null_out($lane) D] getNet] \
      [expr {(($null_map & ~$header) | ($pass0 & $header)) & $mask}] \
      [expr {~$header & $bit_state & $empty & ~$null_map & $mask}]
    for {set column 0} {$column < $columns} {incr column} {
      set passed [eco_state $field_in($lane,pass,$column)]
      set nulls [eco_state $field_in($lane,null,$column)]
      set column_active [lindex $active $column]
      lappend checks "pass field $column of lane $lane" [[pin $field_out($lane,pass,$column) D] getNet] \
        [expr {(($header & ~$flag & $passed) | (~$header & $passed)) & $mask}] \
        [expr {$changed & $passed}]
      lappend checks "null field $column of lane $lane" [[pin $field_out($lane,null,$column) D] getNet] \
        [expr {(($header & ($nulls | ($flag & $column_active))) | (~$header & $nulls)) & $mask}] \
        [expr {$changed & $column_active & ~$nulls}]
    }
  }
  foreach {label net target term} $checks {
    set value [eco_value $net]
    dict incr counts $label [ones $term]
    if {$value != $target} {
      puts "eco: check FAIL $label on [eco_name $net]"
      incr failed
    }
  }
}
dict for {label count} $counts {
  if {$count < 3} {
    puts "eco: check FAIL $label: its term is true on $count patterns"
    incr failed
  } else {
    puts "eco: check pass $label, term true on $count patterns"
  }
}
if {$failed} {
  error "eco: $failed checks of the edited pins failed"
}
