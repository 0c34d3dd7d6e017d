# Parasitics of the routed top for the closing repair
# The wires are read from the DEF and extracted in OpenROAD with the kit's
# rules and the vias' resistance. The flow's own extraction, without the
# vias, read the port paths up to 31 ps better than the sign-off command
# (runs/), so a repair on it left them short.
foreach lef $::env(MKE_CLOSE_LEFS) {
  read_lef $lef
}
read_def $::env(MKE_CLOSE_DEF)
source [file join [file dirname [info script]] .. cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(MKE_CLOSE_RULES)
write_spef $::env(MKE_CLOSE_SPEF)
puts "close: wrote $::env(MKE_CLOSE_SPEF)"
