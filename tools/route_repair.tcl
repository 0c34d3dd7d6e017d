# Timing repair on the routed layout
# The nets of any violation that detailed routing left are first routed
# again (flow/route_eco.tcl).
# repair_routed_timing is the router's own command: it repairs on extracted
# parasitics, routes the changes and keeps only the rounds that gain.
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before the extracted layout is repaired, and the vias get
# the resistance that the kit's LEF leaves out.
source [file join [file dirname [info script]] .. flow route_eco.tcl]
source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
set ::clock_tree_built 1
read_sdc $::env(MKE_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 5 -hold_margin 5 -all_gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
