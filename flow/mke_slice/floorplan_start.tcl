# Slice floorplan start
source $::env(MKE_FLOW)/keep_cells.tcl
source $::env(MKE_FLOW)/mke_slice/outline.tcl
