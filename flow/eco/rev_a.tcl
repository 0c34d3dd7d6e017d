# Revision A: last-wins capture
# Each column's capture enable is a kept cell that computes hit AND NOT
# found. Its found input moves to the hit net, so that the cell passes hit
# alone. No spare gate is needed.

set enables {}
foreach net [$eco_block getNets] {
  if {[string match *u_capture_enable.enable [$net getName]]} {
    lappend enables $net
  }
}
if {![llength $enables]} {
  error "eco: no capture enable net"
}
puts "eco: [llength $enables] column capture enables"

# Rewire each enable cell
set word [eco_random]
foreach enable [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $enables] {
  set hit [$eco_block findNet [string map {.enable .hit} [$enable getName]]]
  if {$hit eq "NULL"} {
    error "eco: no hit net beside [$enable getName]"
  }
  set driver [eco_driver $enable]
  if {$driver eq "NULL"} {
    error "eco: [$enable getName] has no driver"
  }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  set expression [eco_expression $master [[$driver getMTerm] getName]]

  # Check that the cell passes hit once every input is on it
  set others {}
  array unset in
  foreach iterm [$cell getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set in([[$iterm getMTerm] getName]) $word
    if {[$iterm getNet] ne $hit} {
      lappend others $iterm
    }
  }
  if {[expr "($expression) & \$::eco_mask"] != $word} {
    error "eco: $master [$cell getName] does not pass hit with every input on it"
  }

  # Move the other inputs to the hit net
  foreach iterm $others {
    eco_connect $iterm $hit
  }
  puts [format "eco: %-48s %s %s, %d input moved to %s" [$enable getName] $master [$cell getName] \
    [llength $others] [$hit getName]]
}
