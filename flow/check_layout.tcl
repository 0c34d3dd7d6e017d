# Layout check against the floorplan, scan and routing targets

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MKE_CHECK_TARGETS)

set input $::env(MKE_CHECK_INPUT)
set stage $::env(MKE_CHECK_STAGE)
set out_dir $::env(MKE_CHECK_DIR)
file mkdir $out_dir
set failures {}
set figures {}

proc fail {text} {
  lappend ::failures $text
  puts "check: FAIL $text"
}

proc figure {name value} {
  lappend ::figures $name $value
  puts "check: $name $value"
}

# A row of signoff/pending whose key names this level, stage and figure
# covers a known miss.
proc pending_row {key} {
  if {![info exists ::env(MKE_CHECK_PENDING)] || ![file exists $::env(MKE_CHECK_PENDING)]} {
    return ""
  }
  set file [open $::env(MKE_CHECK_PENDING)]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\S+)} $line -> first] && $first eq $key} {
      return $line
    }
  }
  return ""
}

# Fail unless a pending row lists the miss
proc fail_unless_pending {key text} {
  set row [pending_row $key]
  if {$row ne ""} {
    puts "check: listed as pending: $row"
  } else {
    fail "$text, and signoff/pending has no row $key"
  }
}


proc section {text} {
  puts "check: -- $text"
}

# Write the summary and end with the verdict
proc finish {} {
  set summary [open $::out_dir/$::design_name-$::stage.txt w]
  foreach {name value} $::figures {
    puts $summary "$name $value"
  }
  foreach failure $::failures {
    puts $summary "failure $failure"
  }
  close $summary
  if {[llength $::failures]} {
    set count [llength $::failures]
    puts "check: $::design_name $::stage: $count [expr {$count == 1 ? "check fails" : "checks fail"}]"
    exit 1
  }
  puts "check: $::design_name $::stage: all checks pass"
  exit 0
}

# Read the layout
# A DEF takes the flow's LEFs first, a database carries its own.
if {[file extension $input] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design_name [$block getName]
puts "check: $design_name at stage $stage from $input"

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# Area of a union of rectangles, clipped to a window
proc union_area {boxes window} {
  lassign $window wx0 wy0 wx1 wy1
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    set x [expr {($x0 + $x1) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set y [expr {($y0 + $y1) / 2}]
      foreach box $clipped {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Sort the instances
# Cells without logic (taps, fill, end caps) count neither as cells nor as
# macros.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set macros {}
set cells {}
set cell_area 0.0
set spare_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in $physical_types} continue
  lappend cells $inst
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [box_um [$block getCoreArea]]
figure cells [llength $cells]
figure macros [llength $macros]
figure cell_area_um2 [format %.1f $cell_area]

# Check the routing layer settings
section "routing layers"
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  $layer getRoutingLevel
}
foreach {variable key} {MIN_ROUTING_LAYER min_routing_layer MAX_ROUTING_LAYER max_routing_layer} {
  set value [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}]
  figure [string tolower $variable] $value
  if {$value ne $target($key)} {
    fail "$variable is $value, not $target($key)"
  }
}
set min_level [routing_level $target(min_routing_layer)]
set max_level [routing_level $target(max_routing_layer)]
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
  set clock_level [routing_level $::env(MIN_CLK_ROUTING_LAYER)]
  if {$clock_level < $min_level || $clock_level > $max_level} {
    fail "MIN_CLK_ROUTING_LAYER $::env(MIN_CLK_ROUTING_LAYER) lies outside $target(min_routing_layer) to $target(max_routing_layer)"
  }
}

# A database keeps the layers that its global route was given
if {[file extension $input] ne ".def"} {
  set db_min [$block getMinRoutingLayer]
  set db_max [$block getMaxRoutingLayer]
  if {$db_min > 0 && ($db_min != $min_level || $db_max != $max_level)} {
    fail "the database routes signals on levels $db_min to $db_max, not $min_level to $max_level"
  }
}

# Overflow of a congestion report in total and by region
# Each marker is one gcell edge, which counts in the region that holds its
# centre. The overflow is the count that the marker states, or its usage
# over its capacity.
proc region_congestion {report regions} {
  set result [dict create tracks 0 edges 0]
  foreach region $regions {
    dict set result [lindex $region 0] {0 0}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set tracks ""
  foreach line [split $text \n] {
    if {[regexp {capacity:\s*([0-9]+)\s+usage:\s*([0-9]+)} $line -> capacity usage]} {
      set tracks [expr {$usage - $capacity}]
      regexp {(?:overflow|congestion):\s*([0-9]+)} $line -> tracks
      continue
    }
    if {$tracks eq "" || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
        $line -> x0 y0 x1 y1]} {
      continue
    }
    set count $tracks
    set tracks ""
    if {$count <= 0} continue
    dict incr result tracks $count
    dict incr result edges
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach region $regions {
      lassign $region name rx0 ry0 rx1 ry1
      if {$x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
        lassign [dict get $result $name] region_tracks region_edges
        dict set result $name [list [expr {$region_tracks + $count}] [expr {$region_edges + 1}]]
        break
      }
    }
  }
  return $result
}

# Route the level again for its congestion
# The flow reports overflow by layer only for its first route, before the
# repair after global routing. The check routes the repaired netlist again
# with the flow's layers and adjustments for a table of the final netlist.
if {$stage eq "grt"} {
  section "global route"
  source $::env(FASTROUTE_TCL)
  set congestion_report $out_dir/${design_name}_congestion.rpt
  set route_log $out_dir/${design_name}_global_route.log
  file delete $congestion_report
  log_begin $route_log
  set status [catch {global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $congestion_report} message]
  log_end
  if {$status} {
    fail "global route ended with an error: $message"
    finish
  }

  # Read the overflow of each layer from the router's summary table
  set file [open $route_log]
  set route_text [read $file]
  close $file
  array set layer_overflow {}
  set layer_pattern {^\s*(M[0-9]+)\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$}
  foreach line [split $route_text \n] {
    if {[regexp $layer_pattern $line -> layer tracks]} {
      set layer_overflow($layer) $tracks
    }
  }
  if {![array size layer_overflow]} {
    fail "the global route log $route_log has no overflow table"
  }
  set total_overflow 0
  foreach layer [lsort -dictionary [array names layer_overflow]] {
    figure fresh_overflow_${layer}_tracks $layer_overflow($layer)
    incr total_overflow $layer_overflow($layer)
  }
  figure fresh_overflow_tracks $total_overflow

  # Judge each channel and margin on both routes
  # The detailed router follows the guides of the flow's last incremental
  # route, which can overflow far more than a fresh route of the same
  # netlist, so a region must be free of overflow in both.
  set regions [target_route_regions $block]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    puts [format "check: region %s from (%.2f, %.2f) to (%.2f, %.2f)" $name $x0 $y0 $x1 $y1]
  }
  set flow_report [expr {[info exists ::env(MKE_CHECK_CONGESTION)] ? $::env(MKE_CHECK_CONGESTION) : ""}]
  set routes {}
  if {$flow_report eq "" || ![file exists $flow_report]} {
    fail "no congestion report of the flow's last global route [expr {$flow_report eq "" ? "given" : $flow_report}]"
  } else {
    lappend routes flow $flow_report
  }
  if {[file exists $congestion_report]} {
    lappend routes fresh $congestion_report
  } elseif {$total_overflow > 0} {
    fail "the router wrote no congestion report $congestion_report"
  }
  foreach {route report} $routes {
    set result [region_congestion $report $regions]
    if {$route eq "flow"} {
      figure flow_overflow_tracks [dict get $result tracks]
    }
    figure ${route}_congested_gcell_edges [dict get $result edges]
    foreach region $regions {
      set name [lindex $region 0]
      lassign [dict get $result $name] tracks edges
      figure ${route}_overflow_${name}_tracks $tracks
      if {$tracks > 0} {
        set which [expr {$route eq "flow" ? "the flow's last route" : "a fresh route"}]
        fail_unless_pending ${design_name}_grt_${name}_overflow \
          "$name overflows by $tracks tracks on $edges gcell edges in $which"
      }
    }
  }
  finish
}

# Measure utilization
# Standard cells, spares included, over the core less the macros and slices
# with their halos and the plain channels and margins. At the floorplan the
# spares are not placed yet, so their planned share is added.
section "utilization"
set excluded {}
foreach inst $macros {
  lappend excluded [grow [box_um [$inst getBBox]] $target(halo)]
}
set plain_areas [target_plain_areas $block]
foreach area $plain_areas {
  lappend excluded [lrange $area 1 4]
}
lassign $core cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set placeable [expr {$core_area - [union_area $excluded $core]}]
figure placeable_um2 [format %.1f $placeable]
if {$stage eq "floorplan"} {
  set planned [expr {$cell_area * (1 + $::env(MKE_SPARE_SHARE))}]
  set utilization [expr {$planned / $placeable}]
  figure floorplan_utilization_pct [format %.2f [expr {100 * $utilization}]]
  if {abs($utilization - $target(utilization)) > $target(utilization_tolerance)} {
    fail_unless_pending ${design_name}_floorplan_utilization [format "utilization at the floorplan is %.1f%%, not %.0f%% (within %.0f points)" \
      [expr {100 * $utilization}] [expr {100 * $target(utilization)}] \
      [expr {100 * $target(utilization_tolerance)}]]
  }
} else {
  set utilization [expr {$cell_area / $placeable}]
  set bound [expr {$target(utilization) * (1 + $target(placement_growth))}]
  set growth [format "%.0f%% plus %.0f%% growth" [expr {100 * $target(utilization)}] \
    [expr {100 * $target(placement_growth)}]]
  set when "after placement"
  if {$stage eq "routed"} {
    set bound [expr {$bound * (1 + $target(route_growth))}]
    append growth [format " and %.0f%% more" [expr {100 * $target(route_growth)}]]
    set when "after routing"
  }
  figure ${stage}_utilization_pct [format %.2f [expr {100 * $utilization}]]
  figure ${stage}_utilization_bound_pct [format %.2f [expr {100 * $bound}]]
  if {$utilization > $bound} {
    fail_unless_pending ${design_name}_${stage}_utilization [format "utilization %s is %.1f%%, over the bound of %.1f%% (%s)" \
      $when [expr {100 * $utilization}] [expr {100 * $bound}] $growth]
  }
}

# Show the routed figure beside the earlier stages
# The floorplan and placed figures come from those stages' summaries in the
# same folder, where they were run.
if {$stage eq "routed"} {
  set line [format "target %.0f%%" [expr {100 * $target(utilization)}]]
  foreach earlier {floorplan placed} {
    set summary $out_dir/$design_name-$earlier.txt
    if {![file exists $summary]} {
      append line ", $earlier not checked"
      continue
    }
    set file [open $summary]
    set text [read $file]
    close $file
    if {[regexp -line "^${earlier}_utilization_pct (\\S+)" $text -> value]} {
      append line ", $earlier $value%"
      set earlier_figure($earlier) $value
    }
  }
  append line [format ", routed %.2f%%" [expr {100 * $utilization}]]
  puts "check: utilization $line"
  if {[info exists earlier_figure(placed)] && $earlier_figure(placed) > 0} {
    figure growth_after_placement_pct [format %.1f [expr {100 * (100 * $utilization / $earlier_figure(placed) - 1)}]]
  }
}

# Check the macros
section "macros"
set grid [$tech getManufacturingGrid]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "macro $name is turned ($orient)"
  }
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
    fail "macro $name reaches outside the core"
  }
  set bbox [$inst getBBox]
  if {$grid > 0} {
    foreach value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {
      if {$value % $grid} {
        fail "macro $name is off the manufacturing grid"
        break
      }
    }
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[overlaps $box $other_box]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}

# Check the plain areas
# Each channel and margin lies under a hard placement blockage.
section "keep-outs"
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [box_um [$blockage getBBox]]
  }
}
foreach area $plain_areas {
  lassign $area name x0 y0 x1 y1
  set covered 0
  foreach box $hard {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    fail [format "%s (%.2f %.2f to %.2f %.2f) has no hard placement blockage" $name $x0 $y0 $x1 $y1]
  }
}
figure plain_areas [llength $plain_areas]

# Check the channels between the slices
# A level with slices measures each channel between the facing slice edges,
# and reports the margins at the die edge.
if {[llength [info procs target_channel_widths]]} {
  section "channels and margins"
  if {[catch {target_channel_widths $block} widths]} {
    fail "channel widths could not be measured: $widths"
  } else {
    foreach {name width} [dict get $widths channels] {
      figure ${name}_um [format %.3f $width]
      if {$width > $target(channel_width) + 1e-6} {
        fail [format "%s is %.3f um between the facing slice edges, over %.1f um" \
          $name $width $target(channel_width)]
      }
    }
    foreach {name width} [dict get $widths margins] {
      figure ${name}_margin_um [format %.3f $width]
    }
  }
}

# Check the supply pins
section "supplies"
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
figure unconnected_supply_pins [llength $open_supplies]
if {[llength $open_supplies]} {
  fail "[llength $open_supplies] supply pins on no supply net, such as [lrange $open_supplies 0 2]"
}

# Count the thresholds
section "thresholds"
set slvt_share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 0.0}]
figure slvt_cells $slvt
figure slvt_pct [format %.2f [expr {100 * $slvt_share}]]
if {$slvt_share > $target(slvt_share)} {
  fail [format "SLVT cells are %.1f%% of all, over %.0f%%" [expr {100 * $slvt_share}] \
    [expr {100 * $target(slvt_share)}]]
}

# Stop here at the floorplan
# Cells, pins and chains take their places later in the flow.
if {$stage eq "floorplan"} {
  finish
}

# Check the placement
section "placement"
set placement_report $out_dir/${design_name}_placement.json
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  set counted 0
  if {[file exists $placement_report]} {
    set file [open $placement_report]
    set text [read $file]
    close $file
    foreach {match category} [regexp -all -inline {"(\w+_failures)"} $text] {
      set start [string first "\"$category\"" $text]
      set next [string first "_failures\"" $text [expr {$start + [string length $category] + 2}]]
      set part [string range $text $start [expr {$next < 0 ? "end" : $next}]]
      set count [llength [regexp -all -inline {"sources"} $part]]
      fail "check_placement: $count $category"
      incr counted
    }
  }
  if {!$counted} {
    fail "check_placement: $message"
  }
}

# Check the macro halos
# No standard cell may reach into the halo of a macro or a slice.
set halo_boxes {}
foreach inst $macros {
  lappend halo_boxes [list [$inst getName] [grow [box_um [$inst getBBox]] $target(halo)]]
}
array set intruders {}
set stray {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_um [$inst getBBox]]
  foreach entry $halo_boxes {
    lassign $entry name halo_box
    if {[overlaps $box $halo_box]} {
      lappend intruders($name) [$inst getName]
    }
  }
  foreach area $plain_areas {
    if {[overlaps $box [lrange $area 1 4]]} {
      lappend stray "[$inst getName] in [lindex $area 0]"
    }
  }
}
set halo_faults 0
foreach name [lsort [array names intruders]] {
  incr halo_faults [llength $intruders($name)]
  fail "[llength $intruders($name)] cells in the $target(halo) um halo of $name, such as [lrange $intruders($name) 0 2]"
}
figure cells_in_halos $halo_faults
figure cells_in_plain_areas [llength $stray]
if {[llength $stray]} {
  fail "[llength $stray] cells in channels or margins, such as [lrange $stray 0 2]"
}

# Check the pin edges and layers
# Bus bits on one edge are reported together.
section "pins"
array set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $target(pin_edges) {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set base [regsub {\[[0-9]+\]$} $name {[*]}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced($base,unplaced,$expected) $name
    continue
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      lappend misplaced($base,unplaced,$expected) $name
      continue
    }
    set box [$bpin getBBox]
    set edge inside
    if {[$box xMin] <= [[$block getDieArea] xMin]} {
      set edge west
    } elseif {[$box xMax] >= [[$block getDieArea] xMax]} {
      set edge east
    } elseif {[$box yMax] >= [[$block getDieArea] yMax]} {
      set edge north
    } elseif {[$box yMin] <= [[$block getDieArea] yMin]} {
      set edge south
    }
    if {$edge ne $expected} {
      lappend misplaced($base,$edge,$expected) $name
    }
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $min_level || $level > $max_level} {
        lappend misplaced($base,[[$shape getTechLayer] getName],layer) $name
        break
      }
    }
  }
}
set pin_faults 0
foreach key [lsort [array names misplaced]] {
  lassign [split $key ,] base where expected
  set count [llength [lsort -unique $misplaced($key)]]
  incr pin_faults $count
  if {$where eq "unplaced"} {
    fail "$count pins of $base are not placed"
  } elseif {$expected eq "layer"} {
    fail "$count pins of $base are on $where, outside the routing layers"
  } else {
    fail "$count pins of $base are on the $where edge, not $expected"
  }
}
figure misplaced_pins $pin_faults

# Trace the scan chains
# Each chain runs from scan_in[i] through the scan flops' SI and QN pins,
# and through a slice from its scan_in to its scan_out pin, to scan_out[i].
# Buffers and inverters on the way are passed.
section "scan chains"
array set single_stage {}
proc single_stage {master} {
  set name [$master getName]
  if {![info exists ::single_stage($name)]} {
    set inputs 0
    set outputs 0
    if {![$master isSequential] && ![$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch -- [$mterm getIoType] {
          INPUT { incr inputs }
          OUTPUT { incr outputs }
        }
      }
    }
    set ::single_stage($name) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $::single_stage($name)
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net that continue a chain
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm]
        }
      } elseif {$pin eq "SI" && [$master isSequential]} {
        lappend found [list flop $inst]
      } elseif {[single_stage $master]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Port, macro pin or cell behind a pin, through single-input cells
proc source_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]

    # Pass a clock gate to its clock input, since its branch stays in the
    # clock's own domain
    if {[$master isSequential] && [$inst findITerm GCLK] ne "NULL" && [$driver getMTerm] eq [[$inst findITerm GCLK] getMTerm]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    if {[$master isBlock] || [$master isSequential]} {
      return [list cell $inst]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL" && [single_stage $master]} {
      set next [input_iterm $inst]
    }
    if {$next eq "NULL"} {
      return [list cell $inst]
    }
    set iterm $next
  }
  return [list none ""]
}

proc clock_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set clock $iterm
        break
      }
    }
  }
  if {$clock eq "NULL"} {
    return none
  }
  lassign [source_of $clock] kind what
  switch -- $kind {
    port { return $what }
    cell { return "[$what getName] (not a port)" }
    default { return none }
  }
}

# Flops and other stops within a few logic levels of a pin
# Backward from an input pin to the cells that start its paths, or forward
# from an output pin to the cells that end them. Buffers and inverters do
# not count as levels.
proc logic_cone {iterm direction {levels 3}} {
  set found {}
  set pending [list [list $iterm 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] iterm depth
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {$direction eq "back"} {
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set inst [$candidate getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || $depth >= $levels} {
          lappend found [list cell $inst]
          continue
        }
        set next [expr {[single_stage $master] ? $depth : $depth + 1}]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [list $input $next]
          }
        }
      }
    } else {
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach candidate [$net getITerms] {
        if {![$candidate isInputSignal]} continue
        set inst [$candidate getInst]
        set master [$inst getMaster]
        set pin [[$candidate getMTerm] getName]
        if {[$master isSequential] || [$master isBlock] || $depth >= $levels} {
          if {$pin ni {SI SE}} {
            lappend found [list cell $inst]
          }
          continue
        }
        set output [output_iterm $inst]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {[single_stage $master] ? $depth : $depth + 1}]]
        }
      }
    }
  }
  return $found
}

# A synchronizer's first stage takes data from a flop of another clock
# and feeds one flop of its own clock and nothing else.
proc first_sync_stage {inst clock} {
  set data [$inst findITerm D]
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  if {$data eq "NULL" || $output eq "NULL"} {
    return 0
  }
  set foreign 0
  foreach entry [logic_cone $data back] {
    lassign $entry kind what
    if {$kind eq "cell" && [[$what getMaster] isSequential] && [clock_of $what] ne $clock} {
      set foreign 1
    }
  }
  if {!$foreign} {
    return 0
  }
  set loads [lsort -unique [logic_cone $output forward]]
  if {[llength $loads] != 1} {
    return 0
  }
  lassign [lindex $loads 0] kind what
  expr {$kind eq "cell" && [[$what getMaster] isSequential] && [clock_of $what] eq $clock}
}

set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins [list $index $bterm]
  }
}
set scan_ins [lsort -integer -index 0 $scan_ins]
figure scan_chains [llength $scan_ins]
if {[llength $scan_ins] != $target(scan_chains)} {
  fail "[llength $scan_ins] scan chains, not $target(scan_chains)"
}
set on_chain [dict create]
foreach entry $scan_ins {
  lassign $entry index bterm
  set net [$bterm getNet]
  set flops 0
  set blocks {}
  set clocks {}
  set last ""
  set end ""
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "is open after [expr {$last eq "" ? "scan_in\[$index\]" : $last}]"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      set fault "ends at [expr {$last eq "" ? "scan_in\[$index\]" : $last}] with no scan load"
      break
    }
    if {[llength $loads] > 1} {
      set fault "forks after [expr {$last eq "" ? "scan_in\[$index\]" : $last}] into [llength $loads] loads"
      break
    }
    lassign [lindex $loads 0] kind what
    switch -- $kind {
      port {
        set end [$what getName]
        if {$end ne "scan_out\[$index\]"} {
          set fault "ends at $end, not scan_out\[$index\]"
        }
        break
      }
      block {
        set inst [$what getInst]
        set pin [[$what getMTerm] getName]
        set out_pin [string map {scan_in scan_out} $pin]
        lappend blocks "[$inst getName]/$pin"
        lappend clocks [clock_of $inst]
        set last "[$inst getName]/$out_pin"
        set output [$inst findITerm $out_pin]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      }
      flop {
        set name [$what getName]
        if {[dict exists $on_chain $name]} {
          set fault "meets $name a second time"
          break
        }
        dict set on_chain $name $index
        incr flops
        lappend clocks [clock_of $what]
        set last $name
        set output [$what findITerm QN]
        if {$output eq "NULL"} {
          set output [$what findITerm Q]
        }
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  puts "check: chain $index, $flops flops, [llength $blocks] slice segments, clock [join $clocks {, }], last $last"
  if {$fault ne ""} {
    fail "scan chain $index $fault"
    continue
  }
  if {[llength $clocks] != 1} {
    fail "scan chain $index has [llength $clocks] clocks: [join $clocks {, }]"
  }
  set last_inst [$block findInst $last]
  if {$last_inst ne "NULL" && [first_sync_stage $last_inst [lindex $clocks 0]]} {
    fail "scan chain $index ends on the synchronizer stage $last"
  }
}

# Every scan flop but the spares is on a chain
set off_chain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
figure scan_flops_on_chains [dict size $on_chain]
figure scan_flops_off_chains [llength $off_chain]
if {[llength $off_chain]} {
  fail "[llength $off_chain] scan flops on no chain, such as [lrange $off_chain 0 2]"
}

# Check the spare cells
# A group is the cells of one spare prefix. Its nearest group must lie
# within the spacing target, centre to centre.
section "spare cells"
set spare_share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
figure spare_area_um2 [format %.1f $spare_area]
figure spare_pct [format %.2f [expr {100 * $spare_share}]]
if {$spare_share < $target(spare_share)} {
  fail [format "spare cells are %.2f%% of the cell area, under %.0f%%" [expr {100 * $spare_share}] \
    [expr {100 * $target(spare_share)}]]
}
array set group_box {}
foreach inst $cells {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+_[0-9]+|spare_flop)_} $name -> group]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[info exists group_box($group)]} {
    lassign $group_box($group) gx0 gy0 gx1 gy1
    set group_box($group) [list [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] \
      [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]]
  } else {
    set group_box($group) [list $x0 $y0 $x1 $y1]
  }
}
set centres {}
foreach group [array names group_box] {
  lassign $group_box($group) x0 y0 x1 y1
  lappend centres [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
figure spare_groups [llength $centres]
set widest 0.0
set isolated {}
foreach entry $centres {
  lassign $entry group x y
  set nearest Inf
  foreach other $centres {
    lassign $other other_group ox oy
    if {$other_group eq $group} continue
    set nearest [expr {min($nearest, hypot($x - $ox, $y - $oy))}]
  }
  if {$nearest ne "Inf"} {
    set widest [expr {max($widest, $nearest)}]
  }
  if {$nearest > $target(spare_spacing)} {
    lappend isolated [format "%s (%.1f um)" $group $nearest]
  }
}
figure spare_nearest_group_max_um [format %.1f $widest]
if {[llength $centres] < 2} {
  fail "[llength $centres] spare groups"
} elseif {[llength $isolated]} {
  fail "[llength $isolated] spare groups lie over $target(spare_spacing) um from any other: [lrange $isolated 0 4]"
}

# Check that spare groups reach every logic cell
# Groups at most the spacing apart leave no point farther than the spacing
# over the square root of two from a group, so a missing group shows as
# cells beyond that reach even where its neighbours still meet the spacing.
set reach [expr {$target(spare_spacing) / sqrt(2)}]
set cover_boxes [target_spare_cover $block]
set farthest 0.0
set uncovered {}
foreach inst $cells {
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set judged 0
  foreach box $cover_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      set judged 1
      break
    }
  }
  if {!$judged} continue
  set nearest Inf
  foreach entry $centres {
    lassign $entry group gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  if {$nearest eq "Inf"} continue
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $reach} {
    lappend uncovered [list $name $nearest]
  }
}
figure spare_reach_um [format %.1f $reach]
figure spare_farthest_cell_um [format %.1f $farthest]
figure cells_beyond_spare_reach [llength $uncovered]
if {[llength $uncovered]} {
  set farthest_cells [lmap entry [lrange [lsort -real -decreasing -index 1 $uncovered] 0 2] {
    format "%s (%.1f um)" {*}$entry
  }]
  fail_unless_pending ${design_name}_${stage}_spare_reach [format "%d cells lie over %.1f um from any spare group, such as %s" \
    [llength $uncovered] $reach $farthest_cells]
}

# Check the routed wires
# Signal wires stay within the level's routing layers, and M1 carries no
# signal metal, so that a metal-only change can leave it as it is. On M1
# this counts every wire, patch and special wire of a net that is not a
# supply, and every landing of a via from M1 up (VIA12 in this kit, whose
# V0 lies inside the cells), unless its M1 shape lies within the M1 pin
# shapes of the standard cells on the same net.
section "wires"

# M1 pin shapes of the standard cells on a net, in database units
proc m1_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $::m1} {
        lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $pins
}

# Whether a box lies within the union of pin shapes
proc on_pins {box pins} {
  lassign $box x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      return 1
    }
  }
  if {![llength $pins]} {
    return 0
  }
  expr {[union_area $pins $box] >= double($x1 - $x0) * ($y1 - $y0) - 0.5}
}

# Record a wire or patch outside the routing layers, or on M1 off the pins
# of its own net
proc wire_shape {net layer box} {
  if {$layer eq $::m1} {
    if {$::pins eq ""} {
      set ::pins [m1_pins $net]
    }
    if {![on_pins $box $::pins]} {
      lappend ::layer_wires(M1) [$net getName]
      lappend ::stray_m1 [format "%s at (%.3f, %.3f)" [$net getName] [um [lindex $box 0]] [um [lindex $box 1]]]
    }
    return
  }
  set level [$layer getRoutingLevel]
  if {$level < $::min_level || $level > $::max_level} {
    lappend ::layer_wires([$layer getName]) [$net getName]
  }
}

set m1 [$tech findLayer M1]
set routed 0
set landings 0
set stray_landings {}
set stray_m1 {}
array set layer_wires {}
array set via_enclosure {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        wire_shape $net [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      wire_shape $net [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {[[$via getTopLayer] getRoutingLevel] > $max_level} {
      lappend layer_wires([[$via getTopLayer] getName]) [$net getName]
    }
    if {[$via getBottomLayer] ne $m1} continue

    # Hold the via's M1 enclosure to the net's own pin shapes
    incr landings
    set via_name [$via getName]
    if {![info exists via_enclosure($via_name)]} {
      set via_enclosure($via_name) {0 0 0 0}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m1} {
          set via_enclosure($via_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$pins eq ""} {
      set pins [m1_pins $net]
    }
    lassign [$shape getViaXY] x y
    lassign $via_enclosure($via_name) x0 y0 x1 y1
    set enclosure [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    if {![on_pins $enclosure $pins]} {
      lappend stray_landings [format "%s at (%.3f, %.3f)" [$net getName] [um $x] [um $y]]
    }
  }
}
figure routed_nets $routed
figure m1_via_landings $landings
figure m1_via_landings_off_pins [llength $stray_landings]
figure m1_signal_shapes_off_pins [llength $stray_m1]
foreach layer [lsort [array names layer_wires]] {
  set nets [lsort -unique $layer_wires($layer)]
  fail "[llength $nets] signal nets have wires on $layer, such as [lrange $nets 0 2]"
}
if {[llength $stray_m1]} {
  puts "check: M1 signal shapes off the pins, such as [lrange $stray_m1 0 2]"
}
if {[llength $stray_landings]} {
  fail_unless_pending ${design_name}_${stage}_m1_via_landings_off_pins \
    "[llength $stray_landings] signal via landings on M1 reach beyond the pin shapes of their cells, such as [lrange $stray_landings 0 2]"
}

# Count the router's DRC markers
# The detailed router's last report lists one marker per violation.
if {$stage eq "routed"} {
  section "router DRC"
  set drc_report [expr {[info exists ::env(MKE_CHECK_DRC)] ? $::env(MKE_CHECK_DRC) : ""}]
  if {$drc_report eq "" || ![file exists $drc_report]} {
    fail "no router DRC report [expr {$drc_report eq "" ? "given" : $drc_report}]"
  } else {
    set file [open $drc_report]
    set text [read $file]
    close $file
    array set drc_types {}
    set violations 0
    foreach {match type} [regexp -all -inline -line {^\s*violation type:\s*(.*\S)} $text] {
      incr violations
      incr drc_types($type)
    }
    figure router_violations $violations
    if {$violations > 0} {
      set types [lmap type [lsort [array names drc_types]] { format "%s %d" $type $drc_types($type) }]
      fail_unless_pending ${design_name}_routed_drc "$violations router DRC violations ([join $types {, }])"
    }
  }
}

# Read the parasitics of a routed level
# A routed level is timed with its clock tree and the flow's extracted
# parasitics, and a placed one on ideal clocks and estimates. The port
# budgets count from the mean clock arrival, which the constraints take
# from the built tree, so the parasitics come first.
section "constraints"
if {$stage eq "routed"} {
  set ::clock_tree_built 1
  set spef [expr {[info exists ::env(MKE_CHECK_SPEF)] ? $::env(MKE_CHECK_SPEF) : ""}]
  if {$spef eq "" || ![file exists $spef]} {
    fail "no parasitics [expr {$spef eq "" ? "given" : $spef}] for the routed timing"
  } else {
    read_spef $spef
  }
}

# Read the constraints
set sdc_log $out_dir/${design_name}_sdc.log
log_begin $sdc_log
read_sdc $::env(MKE_SDC)
log_end
set unmatched {}
set pattern {^\[WARNING STA-[0-9]+\].*(not found|does nothing|names nothing|matches nothing)}
set file [open $sdc_log]
foreach line [split [read $file] \n] {
  if {[regexp $pattern $line]} {
    lappend unmatched $line
  }
}
close $file

# Read the flow's stage logs up to this stage for the same warnings
set last_step [expr {$stage eq "routed" ? 6 : 3}]
if {[info exists ::env(MKE_CHECK_LOGS)]} {
  foreach log [lsort [glob -nocomplain $::env(MKE_CHECK_LOGS)/\[1-$last_step\]_*.log]] {
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[regexp $pattern $line]} {
        lappend unmatched "[file tail $log]: $line"
      }
    }
    close $file
  }
}
figure unmatched_constraints [llength $unmatched]
foreach line $unmatched {
  fail "constraint matches nothing: $line"
}

# Check that every endpoint is timed
# Spare cells have their inputs tied off until a change takes them, so
# their pins are left out.
if {$stage ne "routed"} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
set setup_log $out_dir/${design_name}_setup.log
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock
log_end

# Sort out the listed endpoints
# Input ports that drive nothing carry no path. With the port budgets taken
# from the built clock tree they are listed as unconstrained endpoints, so
# they are counted apart.
set untimed {}
set unloaded {}
set listing 0
set file [open $setup_log]
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (are|is) [0-9]+ (unconstrained endpoints|unclocked register)} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      lappend unloaded $name
    } elseif {![string match spare_* $name]} {
      lappend untimed $name
    }
    continue
  }
  set listing 0
}
close $file
figure unloaded_inputs [llength $unloaded]
figure untimed_endpoints [llength $untimed]
if {[llength $untimed]} {
  fail "[llength $untimed] endpoints are unconstrained or unclocked, such as [lrange $untimed 0 4]"
}

# Check setup and hold against the pending list
section "timing"
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set setup_slack [sta::worst_slack -max -corner $slow]
set hold_slack [sta::worst_slack -min -corner $fast]
foreach {kind slack corner} [list wns $setup_slack $slow hold $hold_slack $fast] {
  figure ${kind}_ps [format %.1f $slack]

  # Judge hold only on a built clock tree
  # Before the tree the clocks are ideal, and hold is repaired after it.
  if {$kind eq "hold" && $stage in {floorplan placed}} {
    puts [format "check: hold slack %.1f ps on ideal clocks is not judged before the clock tree" $slack]
    continue
  }
  if {$slack >= 0} continue
  set key ${design_name}_${stage}_$kind
  set row [pending_row $key]
  if {$row ne ""} {
    puts [format "check: %s slack %.1f ps at the %s corner is listed as pending: %s" $kind $slack $corner $row]
  } else {
    fail [format "%s slack %.1f ps at the %s corner, and signoff/pending has no row %s" \
      [expr {$kind eq "wns" ? "setup" : "hold"}] $slack $corner $key]
  }
}

finish
