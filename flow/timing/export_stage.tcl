# Netlist and estimated parasitics of an unrouted stage

# Read the libraries first, since they set the units of the estimate
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_STAGE_DB)
puts "timing: read $::env(TIMING_STAGE_DB)"

# Estimate the wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TIMING_STAGE_SPEF)
puts "timing: wrote placement parasitics $::env(TIMING_STAGE_SPEF)"

# Leave out cells that only the layout has
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet [$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TIMING_STAGE_NETLIST)
puts "timing: wrote $::env(TIMING_STAGE_NETLIST) without [llength $physical] physical cells"
