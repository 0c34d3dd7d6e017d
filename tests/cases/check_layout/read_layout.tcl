# Layout for a planted fault

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MKE_PLANT_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First macro in name order
proc first_macro {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  $block findInst [lindex [lsort $names] 0]
}
