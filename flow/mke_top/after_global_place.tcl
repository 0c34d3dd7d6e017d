# Scan chains, spares and port paths after global placement

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Port buffers, receivers and drivers
# The pockets stay closed to every other cell.
source [file join [file dirname [info script]] port_paths.tcl]
