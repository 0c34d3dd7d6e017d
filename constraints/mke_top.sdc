# MKE top constraints

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mke_top.sdc: unknown mode $mode"
}

# Clock periods
if {$mode eq "shift"} {
    set core_period 10000
    set apb_period 10000
} else {
    set core_period 714
    set apb_period 4000
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# APB clock
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 120 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks clk_apb]

# Hold the test controls
# Functional mode runs with scan_en and scan_mode held low, so the scan muxes
# and the reset synchronizer bypass are fixed. Scan shift holds both high.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further
# The SRAM macros have a typical Liberty view only, so they take 10% on their
# delays and on their setup checks.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drive and load the ports
# The hand-off timing views are written without the driving cell, because a
# view would otherwise carry the clock port's driver in every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival clk_apb]

# Ingress
set ingress_inputs [get_ports {ingress_tvalid ingress_tdata* ingress_tkeep* ingress_tlast ingress_tdest*}]
set_input_delay {*}$core_edge -max 300 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 300 [get_ports ingress_tready]
set_output_delay {*}$core_edge -min 0 [get_ports ingress_tready]

# Egress
set egress_outputs [get_ports {egress_tvalid egress_tdata* egress_tkeep* egress_tlast}]
set_input_delay {*}$core_edge -max 330 [get_ports egress_tready]
set_input_delay {*}$core_edge -min 0 [get_ports egress_tready]
set_output_delay {*}$core_edge -max 330 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

# Link
set link_inputs [get_ports {link_in_valid link_in_data* link_out_credit}]
set link_outputs [get_ports {link_out_valid link_out_data* link_in_credit}]
set_input_delay {*}$core_edge -max 380 $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max 380 $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -max 1600 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 1600 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan chains
# Chains 0 to 17 shift on clk_core and chain 18 on clk_apb. Their ports get a
# fifth of each clock period in either mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {$core_period / 5}]
set apb_scan_budget [expr {$apb_period / 5}]
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[18]}]

# Resets
# Both resets assert asynchronously and release through a two-stage
# synchronizer, and each gates its domain's ready outputs directly. Bound each
# to one period of its own clock from the pin and drop their hold checks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# Clock domain crossings
# clk_core and clk_apb are asynchronous, and every crossing lands in a
# synchronizer. Bound each crossing to one core period so that no synchronizer
# input arrives late in its cycle, and drop the hold checks between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
