# Constraints of one mode for the hand-off
# Reads the level's constraints in the mode that MKE_SDC_MODE names, with
# scan_en held as sign-off holds it, and writes them out flat.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints as sign-off does
# The layout flow leaves scan_en free, which a mode's constraints must not.
unset -nocomplain ::env(MKE_SCAN_FREE)
set ::env(SIGNOFF_MODE) $::env(MKE_SDC_MODE)
read_sdc $::env(MKE_SDC)
write_sdc $::env(MKE_SDC_OUT)
puts "sdc: wrote $::env(MKE_SDC_OUT) for mode $::env(MKE_SDC_MODE)"
