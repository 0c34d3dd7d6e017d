# Synthesis with hints for eqcheck
# Runs the flow's synthesis script unchanged and writes its inner stages to
# EQUIV_STAGES. Synthesis is deterministic, so the netlist matches the
# flow's own, and the stages guide the proof of the placed netlist.

rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(EQUIV_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
