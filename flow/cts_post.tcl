# Timing repair after the clock tree
# Port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MKE_SDC)
repair_timing_helper
detailed_placement
