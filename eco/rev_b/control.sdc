# Revision B control bit
# CONTROL.EMPTY_AS_NULL is quasi-static: software writes it only while the
# block is idle, before the first batch, so the core clock reads it no sooner
# than one APB period after a write. Its paths into the merger are bound to
# that period in place of the core period that bounds the synchronized
# crossings. Its own paths in the APB domain keep their clocked checks.
set_max_delay 4000 -ignore_clock_latency -from [get_pins spare_flop_0/CLK] -to [get_clocks clk_core]
