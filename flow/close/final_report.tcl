# Final report of the closed top
# The supply layers take the extraction rules' values, and the vias their
# resistance, so that the final parasitics count the vias as the closing
# repair did.
source [file join [file dirname [info script]] .. mke_top final_layers.tcl]
source [file join [file dirname [info script]] .. cut_resistance.tcl]
