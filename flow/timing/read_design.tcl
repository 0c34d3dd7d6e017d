# Design of a timing session

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set ::level $::env(TIMING_LEVEL)
set ::session "$::level $mode $corner"
set out $::env(TIMING_OUT)
file mkdir $out
source $::env(TIMING_TARGETS)
puts "timing: $::session: targets from $::env(TIMING_TARGETS)"

# Check the inputs
set spefs {}
foreach entry $::env(TIMING_SPEFS) {
  set split [string first = $entry]
  lappend spefs [string range $entry 0 $split-1] [string range $entry $split+1 end]
}
set missing 0
foreach file [concat $::env(TIMING_LIBS) $::env(TIMING_NETLISTS) [dict values $spefs] $::env(TIMING_SDC)] {
  if {![file exists $file]} {
    fail "missing input $file"
    set missing 1
  }
}
if {$missing} {
  finish
}

# Read the libraries of the corner
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
puts "timing: read [llength $::env(TIMING_LIBS)] Liberty files at $corner"

# Link the netlists
# A cell that no library or netlist defines would become an empty box and
# hide its paths, so it stops the session.
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
  puts "timing: read netlist $netlist"
}
if {![link_design -no_black_boxes $::env(TIMING_TOP)]} {
  fail "netlist: a cell of $::env(TIMING_TOP) is in no Liberty file or netlist"
  finish
}
puts "timing: linked $::env(TIMING_TOP), [llength [get_cells -hierarchical *]] instances"

# Tell whether a driver's net reaches a pin of another instance or a port
# An arc inside the driver's own cell, such as a full adder's carry to its
# sum, is no load.
proc has_loads {pin} {
  set own ""
  if {![get_property $pin is_port]} {
    set own "[get_full_name [get_cells -of_objects $pin]]/"
  }
  foreach reached [get_fanout -from $pin -pin_levels 1] {
    set name [get_full_name $reached]
    if {$name ne [get_full_name $pin] && ($own eq "" || [string first $own $name] != 0)} {
      return 1
    }
  }
  return 0
}

# List the drivers with loads but without parasitics
# Tie cells and drivers whose net has no load need none. The scope is an
# instance path, or empty for the pins outside every path read.
proc unannotated_drivers {scope paths} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set inside ""
    foreach path $paths {
      if {$path ne "" && [string first "[string map {[ \\[ ] \\]} $path]/" $name] == 0} {
        set inside $path
      }
    }
    if {$inside ne $scope} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} continue
    set full_name [get_full_name $pin]
    if {![get_property $pin is_port]
        && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {![has_loads $pin]} continue
    lappend missing $full_name
  }
  return $missing
}

# Report the drivers of a scope left without parasitics
proc check_annotation {scope path spef paths} {
  set missing [unannotated_drivers $path $paths]
  if {[llength $missing]} {
    fail "$scope: [llength $missing] drivers with loads have no parasitics from $spef, first [lindex $missing 0]"
  } else {
    puts "timing: $scope: every driver with a load has parasitics"
  }
}

# Read the parasitics, each block copy's under its instance
# A copy is checked as soon as its file is read, since the timer fills a
# copy's missing nets from a later copy of the same block. The nets of the
# top that enter a copy are whole only once that copy is read.
dict for {path spef} $spefs {
  set scope [expr {$path eq "" ? $::env(TIMING_TOP) : $path}]
  if {$path eq ""} {
    with_output_to_variable messages {read_spef $spef}
  } else {
    with_output_to_variable messages {read_spef -path $path $spef}
  }
  puts "timing: read parasitics $spef[expr {$path eq "" ? "" : " under $path"}]"
  set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $messages]
  if {$warnings} {
    regexp -line {^\[WARNING STA-\d+\].*$} $messages first
    fail "$scope: $warnings names in $spef match nothing in the netlist, first: $first"
  }
  if {$path ne ""} {
    check_annotation $scope $path $spef [dict keys $spefs]
  }
}
if {[dict exists $spefs ""]} {
  check_annotation $::env(TIMING_TOP) "" [dict get $spefs ""] [dict keys $spefs]
}

# Read the constraints of the mode on the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
puts "timing: read constraints $::env(TIMING_SDC) in mode $mode"

# Check that every endpoint is constrained
# An input that drives nothing shows up as an endpoint, but has no path.
with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained {}
set unused {}
foreach line [split $setup_check \n] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input" && ![has_loads $port]} {
    lappend unused $name
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unused]} {
  puts "timing: [llength $unused] inputs drive nothing: [lrange $unused 0 5] ..."
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] endpoints or clock pins are unconstrained, first [lindex $unconstrained 0]"
} else {
  puts "timing: every endpoint is constrained"
}
