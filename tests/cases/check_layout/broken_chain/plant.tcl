# Scan chain cut in the middle

source [file join [file dirname [info script]] .. read_layout.tcl]

# Open the scan input of the middle scan flop by name
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect
puts "plant: opened the scan input of [$flop getName]"

write_def $::env(MKE_PLANT_OUTPUT)
