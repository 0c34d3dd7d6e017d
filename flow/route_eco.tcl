# Route again the nets of the violations that detailed routing left
# On two band layouts (runs band_10 and band_11) detailed routing stalled for
# many iterations on one or two pairs of nets laid on the same M7 track over
# slice 0, every other net routed. Each net named in a violation of the
# stage's report loses its wires and is routed again around the finished
# ones. A layout without a violation is left as it is; the count that
# remains is printed, and the layout checks and sign-off still judge it.

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "route_eco.tcl: no report of the detailed route at $report"
}
set file [open $report]
set text [read $file]
close $file

set block [ord::get_db_block]
set names {}
foreach line [split $text \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      dict set names $name 1
    }
  }
}
set violations [regexp -all -line {^violation type:} $text]
if {$violations == 0} {
  puts "route_eco.tcl: detailed routing left no violation"
} else {
  set cleared 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    error "route_eco.tcl: $violations violations left, but no signal net of theirs to route again"
  }
  puts "route_eco.tcl: $violations violations left on [dict size $names] nets; $cleared signal nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  file copy -force $::env(REPORTS_DIR)/5_route_eco_drc.rpt $report
  set file [open $report]
  set left [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "route_eco.tcl: $left violations left after routing them again"
}
