# Channel and margin blockages

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plain [plan_plain $block]

# Block placement there
foreach area $plain {
    lassign $area name x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    puts [format "channels.tcl: %s blocked from %.2f %.2f to %.2f %.2f" $name $x0 $y0 $x1 $y1]
}

# Cut the rows under the plain areas
# Without rows there the rails leave M2 to the buses, and no tap or filler
# lands in a channel.
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [$box yMin]
    set row_high [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach area $plain {
        lassign $area name x0 y0 x1 y1
        set y0 [expr {round($y0 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        if {$row_high <= $y0 || $row_low >= $y1} continue
        set x0 [expr {round($x0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set kept {}
        foreach piece $pieces {
            lassign $piece from to
            if {$x0 > $from} { lappend kept [list $from [expr {min($to, $x0)}]] }
            if {$x1 < $to} { lappend kept [list [expr {max($from, $x1)}] $to] }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue

    # Rebuild the row from its pieces on the site grid
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set origin_x [lindex [$row getOrigin] 0]
    set origin_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
        lassign $piece from to
        set first [expr {int(ceil(double($from - $origin_x) / $site_width))}]
        set last [expr {int(floor(double($to - $origin_x) / $site_width))}]
        if {$last - $first < 2} continue
        odb::dbRow_create $block ${name}_$part $site [expr {$origin_x + $first * $site_width}] \
            $origin_y $orientation HORIZONTAL [expr {$last - $first}] $site_width
        incr part
    }
}
