# Top power grid

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M6 straps out of the channels and margins
# The buses cross there on M2, M4 and M6, so the straps stop at the spine.
# The obstructions only steer the grid, and grid_finish.tcl removes them.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set steering {}
foreach area [plan_plain $block] {
    lassign $area name x0 y0 x1 y1
    lappend steering [odb::dbObstruction_create $block $m6 [expr {round($x0 * $dbu)}] \
        [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Rails, spine straps and the upper grid
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $::plan(m7_width) -pitch $::plan(m7_pitch) \
    -offset $::plan(m7_offset) -spacing [expr {$::plan(m7_pitch) / 2 - $::plan(m7_width)}]
add_pdn_stripe -grid top -layer M8 -width $::plan(m8_width) -pitch $::plan(m8_pitch) \
    -offset $::plan(m8_offset) -spacing [expr {$::plan(m8_pitch) / 2 - $::plan(m8_width)}]
add_pdn_stripe -grid top -layer M9 -width $::plan(m9_width) -pitch $::plan(m9_pitch) \
    -offset $::plan(m9_offset) -spacing [expr {$::plan(m9_pitch) / 2 - $::plan(m9_width)}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices at their M6 supply pins
define_pdn_grid -name slices -macro -cells mke_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs at their M4 supply pins
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo $::plan(halo)
add_pdn_connect -grid srams -layers {M4 M5}
