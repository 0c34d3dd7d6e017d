# Placed netlist for eqcheck
# Run by laypnr in the level's flow settings, with MKE_EQUIV_DEF the placed
# layout and MKE_EQUIV_NETLIST the Verilog to write.

source $::env(SCRIPTS_DIR)/load.tcl

# Read the placed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MKE_EQUIV_DEF)
set block [ord::get_db_block]
puts "equiv: read $::env(MKE_EQUIV_DEF), [llength [$block getInsts]] instances"

# Take the scan outputs off
# The reference drives them as constants, and the chains that the layout
# stitched to them are checked by the scan shift simulation.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equiv: removed $removed scan output ports"

# Leave out the cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(MKE_EQUIV_NETLIST)
puts "equiv: wrote $::env(MKE_EQUIV_NETLIST)"
