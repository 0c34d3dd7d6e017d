# Slice outline from the netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set utilization $::env(MKE_UTILIZATION)
set spare_share $::env(MKE_SPARE_SHARE)
set halo $::env(MKE_MACRO_HALO)
set heap_channel $::env(MKE_HEAP_CHANNEL)
set margin $::env(MKE_CORE_MARGIN)

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Sum the cells, each flop at the area of its scan twin
set cell_area 0.0
set scan_growth 0.0
set flops 0
set macro_area 0.0
set macro_halo_area 0.0
set heap_width 0.0
set heap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]

    # Leave out the halo strip that lies beyond the core edge the macro stands on
    # The heap row stands on the north edge, its first macro in the north-west
    # corner, the value tables on the west edge and the result FIFO on the south.
    switch [$master getName] {
      fakeram7_64x256 {
        set macro_halo_area [expr {$macro_halo_area - $halo * ($width + 2 * $halo)}]
        if {$heap_count == 0} {
          set macro_halo_area [expr {$macro_halo_area - $halo * ($height + $halo)}]
        }
        set heap_width $width
        incr heap_count
      }
      fakeram_256x64 {
        set macro_halo_area [expr {$macro_halo_area - $halo * ($height + 2 * $halo)}]
      }
      fakeregfile_128x64 {
        set macro_halo_area [expr {$macro_halo_area - $halo * ($width + 2 * $halo)}]
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size flavor]} {
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    set growth [expr {[um [$twin getWidth]] * [um [$twin getHeight]] - $width * $height}]
    set scan_growth [expr {$scan_growth + $growth}]
    incr flops
  }
}

# Size the core
set scan_area [expr {$cell_area + $scan_growth}]
set placed_area [expr {$scan_area * (1 + $spare_share)}]
set core_area [expr {$placed_area / $utilization + $macro_halo_area}]

# Take the width from the heap macro row, or a square if that is wider
# The four heap macros stand in two facing pairs, each with a channel
# between its pin edges and a halo gap between the pairs.
set row_width [expr {$heap_count * $heap_width + 2 * $heap_channel + 2 * $halo}]
set core_width [expr {max($row_width, sqrt($core_area))}]
set core_height [expr {$core_area / $core_width}]

# Snap to sites and rows
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the derivation
set lines {}
lappend lines [format "netlist cell area          %10.1f um2" $cell_area]
lappend lines [format "scan flops                 %10d" $flops]
lappend lines [format "scan swap growth           %10.1f um2" $scan_growth]
lappend lines [format "spare cells (%.1f%%)         %10.1f um2" [expr {100 * $spare_share}] [expr {$scan_area * $spare_share}]]
lappend lines [format "placed cell area           %10.1f um2" $placed_area]
lappend lines [format "macro area                 %10.1f um2" $macro_area]
lappend lines [format "macro area with halos      %10.1f um2" $macro_halo_area]
lappend lines [format "core area at %.0f%%          %10.1f um2" [expr {100 * $utilization}] $core_area]
lappend lines [format "heap row width             %10.3f um" $row_width]
lappend lines [format "core                       %10.3f x %.3f um" $core_width $core_height]
lappend lines [format "die                        %10.3f x %.3f um" $die_width $die_height]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report
