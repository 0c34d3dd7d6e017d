# Via resistance for extraction
# The kit's technology LEF gives every cut layer a resistance of zero, and
# the extractor takes via resistance from there, so extracted wires missed
# their vias (17.2 ohm a cut on V1 to V3). The platform's own estimates give
# each cut layer its value in kilohm; the same values are set here in ohm on
# the technology, ahead of any extraction.
set tech [[ord::get_db] getTech]
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "cut_resistance.tcl: no cut layer $via"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "cut_resistance.tcl: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "cut_resistance.tcl: $cuts cut layers given their resistance"
