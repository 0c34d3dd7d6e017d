# Link nets and port crossings on M4 to M7
# The link crosses the die in the north margin, and a bit routed on M2 over
# that distance misses its 380 ps budget, so every net between the link's
# ports and its stage registers runs horizontally on M4 and M6 alone, through
# the port buffers and repeaters (set_net_routing is the router's own
# command). M7 is left open for their vertical runs: with M4 to M6 alone the
# other nets in the spine gave way, and the top's worst slack fell from -11.6
# to -44.7 ps.
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the next register or port
proc link_follow {net seen_name} {
  upvar $seen_name seen
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set seen([$net getName]) $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] || [$other isOutputSignal]} {
          set next [$other getNet]
          if {$next ne "NULL" && $next ne $net} {
            lappend queue $next
          }
        }
      }
    }
  }
}

# Start from the link ports and the stage registers' data pins
array set seen {}
foreach bterm [$block getBTerms] {
  if {[string match link_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    link_follow [$bterm getNet] seen
  }
}
foreach inst [$block getInsts] {
  if {![string match u_link.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D Q QN} && [$iterm getNet] ne "NULL"} {
      link_follow [$iterm getNet] seen
    }
  }
}
if {[array size seen] == 0} {
  error "link_layers: no link nets found"
}
set link_nets [lmap name [array names seen] {get_nets $name}]
set_net_routing -layers M4-M7 $link_nets
puts "link_layers: [llength $link_nets] nets kept to M4 to M7"

# Hold the channel and margin crossings there as well
# A crossing runs 175 um without a repeater, and on M2 its slew at the
# receiver reached 354 ps against 320. An output's crossing is its port net,
# and an input's is the net from its port buffer in the pocket to the
# receiver at the spine. In a 17 um channel carrying all 518 ingress nets
# the held crossings overflowed M4 and M6 and the slew misses rose from 32 to
# 126 pins; split between a 12 um channel and the south margin they fit.
set crossings {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ingress|egress)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend crossings $net
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set crossing [[$buffer findITerm Y] getNet]
  if {$crossing ne "NULL"} {
    lappend crossings $crossing
  }
}
if {![llength $crossings]} {
  error "link_layers: no port crossings found"
}

# A crossing with a wide rule runs on M6 alone, the faster layer
set wide {}
set plain {}
foreach net $crossings {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend wide [get_nets [$net getName]]
  } else {
    lappend plain [get_nets [$net getName]]
  }
}
set_net_routing -layers M4-M7 $plain
if {[llength $wide]} {
  set_net_routing -layers M6-M7 $wide
}
puts "link_layers: [llength $plain] port crossings kept to M4 to M7, [llength $wide] to M6 and M7"

# The link band (trial, with MKE_LINK_BAND_ROWS set)
if {[info exists ::env(MKE_LINK_BAND_ROWS)] && $::env(MKE_LINK_BAND_ROWS) ne ""} {
  set dbu [$block getDbUnitsPerMicron]

  # The band's clock nets on M4 to M7
  # Along the band's rows the router took the clock on M2: the net feeding
  # the west band's leaves ran 115 of its 163 um there, and the first stages
  # came 75 ps late at both corners after routing, against 20 ps at the
  # tree's estimate on M5 (run band_5). Hold repair then delayed the link's
  # input paths by up to 300 ps, and their setup failed. Every clock net from
  # the link registers back to the root is kept to M4 to M7.
  array set band_clock {}
  foreach inst [$block getInsts] {
    if {![string match u_link.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![info exists band_clock([$net getName])]} {
      set band_clock([$net getName]) 1
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CLK)} [[$driver getMaster] getName]]} break
      set net "NULL"
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          set net [$other getNet]
        }
      }
    }
  }
  if {[array size band_clock] == 0} {
    error "link_layers: no clock net reaches the link registers"
  }
  set_net_routing -layers M4-M7 [lmap name [array names band_clock] {get_nets $name}]
  puts "link_layers: [array size band_clock] clock nets of the link registers kept to M4 to M7"

  # Bound the length of the link's long wires
  # 336 of the 544 spans came out longer than their pins' half perimeter, by
  # 45 um on average and up to 80 um (run band_5), and 26 span pins missed
  # the slew limit. Each link wire over 30 um may run at most a tenth longer
  # than its half perimeter, plus 5 um, and is routed first. A link wire is a
  # link port's net or a held net between the band's cells; the walk above
  # also reaches the spine's nets through other buffers, and those are left
  # free. The router keeps to a bound as far as it can: in run band_9, 347
  # of the 546 spans still came out over a fifth longer than their half
  # perimeter, though no span pin was over the slew limit.
  set bounded 0
  foreach name [array names seen] {
    set net [$block findNet $name]
    set port 0
    foreach bterm [$net getBTerms] {
      if {[string match link_* [$bterm getName]]} {
        set port 1
      }
    }
    if {!$port && ![$net isDoNotTouch]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$hpwl < 30} continue
    set_net_routing -max_length [format %.1f [expr {1.1 * $hpwl + 5}]] [get_nets $name]
    incr bounded
  }
  puts "link_layers: $bounded link nets over 30 um bounded to a tenth over their half perimeter"
}
