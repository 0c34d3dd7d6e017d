# Scan chain stitching and scan enable tree
# Runs after the first global placement, so that chains follow the cells'
# places. Each chain holds the flops of one clock domain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Trace a clock pin back to its port through buffers, inverters and gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Collect the scan flops by domain
array set domain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lappend domain_flops($root) $inst
}
foreach root [array names domain_flops] {
  puts "scan: [llength $domain_flops($root)] scan flops on clock '$root'"
}

# Order flops in bands, each band walked back and forth in rows
proc snake {flops bands} {
  set by_y [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set per_band [expr {int(ceil(double([llength $by_y]) / $bands))}]
  set result {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $by_y [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    set rows [expr {max(1, [llength $members] / 200)}]
    set per_row [expr {int(ceil(double([llength $members]) / $rows))}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
      set part [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
      set part [lsort -integer -index 1 $part]
      if {$row % 2} {
        set part [lreverse $part]
      }
      lappend order {*}[lmap entry $part {lindex $entry 0}]
    }
    lappend result $order
  }
  return $result
}

# Keep a chain from ending on a synchronizer's first stage
proc avoid_end {chain} {
  set patterns $::env(MKE_SCAN_AVOID_END)
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set bad 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set bad 1
      }
    }
    if {!$bad} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of a chain is a synchronizer stage"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# Net of a port, made if it has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Drop a driver cell that is left with nothing to drive
proc drop_if_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[llength [$inst getITerms]] <= 4} {
      odb::dbInst_destroy $inst
    }
  }
}

# Stitch each chain
array set chain_count {}
foreach {root in_port out_port} $::env(MKE_SCAN_CHAINS) {
  incr chain_count($root)
}
array set chains {}
foreach root [array names chain_count] {
  if {![info exists domain_flops($root)]} {
    error "scan: no scan flops on clock $root"
  }
  set chains($root) [snake $domain_flops($root) $chain_count($root)]
}
array set used {}
foreach {root in_port out_port} $::env(MKE_SCAN_CHAINS) {
  set index [expr {[info exists used($root)] ? $used($root) : 0}]
  set used($root) [expr {$index + 1}]
  set chain [avoid_end [lindex $chains($root) $index]]

  set previous [port_net $in_port]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    drop_if_unread $old_net
  }
  $out_bterm connect $previous
  puts "scan: chain $in_port -> $out_port, [llength $chain] flops on $root, last [[lindex $chain end] getName]"
}

# Build the scan enable tree
# Loads are split in halves by place until each group is small enough for
# one buffer; the buffers are grouped the same way, level by level, up to
# the port.
set enable_net [port_net $::env(MKE_SCAN_ENABLE)]
set buffer_master [$db findMaster $::env(MKE_SCAN_ENABLE_BUFFER)]
set leaf_size 32
set branch_size 8

proc split_group {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap entry $members {lindex $entry 1}]
  set ys [lmap entry $members {lindex $entry 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_group [lrange $sorted $half end] $limit]]
}

set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [location [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
}
set level 0
set limit $leaf_size
while {[llength $loads] > $limit} {
  set next_loads {}
  set number 0
  foreach group [split_group $loads $limit] {
    set name "scan_en_tree_${level}_$number"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr number
  }
  puts "scan: scan enable level $level, $number buffers"
  set loads $next_loads
  set limit $branch_size
  incr level
}
