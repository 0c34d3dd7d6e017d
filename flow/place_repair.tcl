# Setup repair after placement
# Timing is repaired on placement parasitics before legalizing, so the
# placed figures show what is left for the clock tree stage to meet.
estimate_parasitics -placement
repair_timing_helper -setup
