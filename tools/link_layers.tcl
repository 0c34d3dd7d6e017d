# Link nets on M4 to M7
# The link crosses the die in the north margin, and a bit routed on M2 over
# that distance misses its 380 ps budget, so every net between the link's
# ports and its stage registers runs horizontally on M4 and M6 alone, through
# the port buffers and repeaters (set_net_routing is the router's own
# command). M7 is left open for their vertical runs: with M4 to M6 alone the
# other nets in the spine gave way, and the top's worst slack fell from -11.6
# to -44.7 ps. Holding the channel crossings of every port there as well
# raised the slew misses at the spine's receivers from 32 to 126 pins.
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
