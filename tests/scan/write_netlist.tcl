# Netlist of a layout database

# Read the layout
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
puts "scan netlist: read $::env(SCAN_DB), [llength [$block getInsts]] instances"

# Leave out the cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan netlist: wrote $::env(SCAN_NETLIST)"
