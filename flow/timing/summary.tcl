# Timing summary
# Usage: tclsh summary.tcl TITLE OUTPUT SESSION_DIR...

lassign $argv title output
set sessions [lrange $argv 2 end]

# Collect each session's figures, failures and inputs
set rows {}
set problems {}
set inputs {}
set runtimes {}
foreach session $sessions {
  set name [file tail [file dirname $session]]/[file tail $session]
  set figures [file join $session figures.tsv]
  if {![file exists $figures]} {
    lappend problems "$name: the session stopped before its figures"
  } else {
    set file [open $figures]
    foreach line [split [string trimright [read $file] \n] \n] {
      set row [split $line \t]
      if {[lindex $row 1] eq "failure"} {
        lappend problems "$name: [lindex $row 2]"
      } else {
        lappend rows $row
      }
    }
    close $file
  }
  set log [file join $session session.log]
  if {![file exists $log]} continue
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {^timing: read (?:netlist|parasitics|constraints) (\S+)} $line -> path]
        && ![dict exists $inputs $path] && [file exists $path]} {
      dict set inputs $path [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1]
    }
    if {[regexp {^timing: .* took (\d+) s$} $line -> seconds]} {
      dict set runtimes $name $seconds
    }
  }
  close $file
}

# Size the columns
set widths {0 0 0 0 0}
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}

# Write the table
set text "$title\n\nInputs, with their time of change (UTC):\n"
dict for {path time} $inputs {
  append text "  $time  $path\n"
}
append text "\n"
set counts {PASS 0 FAIL 0 INFO 0 PENDING 0}
foreach row $rows {
  lassign $row level name value target verdict
  append text [format "%-*s  %-*s  %*s  %-*s  %s\n" \
    [lindex $widths 0] $level [lindex $widths 1] $name [lindex $widths 2] $value \
    [lindex $widths 3] $target $verdict]
  dict incr counts $verdict
}
if {[llength $problems]} {
  append text "\nFailures besides the figures:\n"
  foreach problem $problems {
    append text "  $problem\n"
  }
}
append text "\nSessions:"
dict for {name seconds} $runtimes {
  append text " $name ${seconds} s,"
}
set text [string trimright $text ,]
append text "\n\n[dict get $counts PASS] passed, [expr {[dict get $counts FAIL] + [llength $problems]}] failed, [dict get $counts PENDING] pending, [dict get $counts INFO] for information\n"

set file [open $output w]
puts -nonewline $file $text
close $file
puts -nonewline $text
puts "timing: wrote $output"
exit [expr {[dict get $counts FAIL] + [llength $problems] ? 1 : 0}]
