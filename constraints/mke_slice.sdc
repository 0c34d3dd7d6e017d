# MKE slice constraints
# Times in ps, loads in fF.

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "mke_slice.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 714
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable
set scan_free [expr {[info exists ::env(MKE_SCAN_FREE)] && $::env(MKE_SCAN_FREE) eq "1"}]

# Hold scan_en at 0 in func and at 1 in shift, so that each mode times the
# paths it uses: the functional data inputs in func, the chains in shift.
# The layout flow sets MKE_SCAN_FREE and leaves scan_en free instead, so that
# repair sees the chains' hold paths beside the functional ones.
if {!$scan_free && $mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros
# The macros have a typical view only, so they take 10% on their delays
# and on their setup checks.
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drivers and loads at the ports
# The timing views are written without the driving cell, because a view
# would otherwise carry the clock port's driver in every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every slice port is registered on both sides, and the top's side of each
# path gets half the period, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set half [expr {$period / 2.0}]

# Reset, registered by the top
set_input_delay {*}$outside -max $half [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Batch load
set_input_delay {*}$outside -max $half [get_ports {load_valid load_kind[*] load_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {load_valid load_kind[*] load_data[*]}]
set_output_delay {*}$outside -max $half [get_ports load_credit]
set_output_delay {*}$outside -min 0 [get_ports load_credit]

# Program fetch
set_input_delay {*}$outside -max $half [get_ports {prog_valid prog_column[*] prog_key[*] prog_length[*] prog_lower[*] prog_upper[*] prog_signed prog_keys[*] prog_invalidate[*]}]
set_input_delay {*}$outside -min 0 [get_ports {prog_valid prog_column[*] prog_key[*] prog_length[*] prog_lower[*] prog_upper[*] prog_signed prog_keys[*] prog_invalidate[*]}]
set_output_delay {*}$outside -max $half [get_ports {prog_request prog_request_half prog_request_pass[*]}]
set_output_delay {*}$outside -min 0 [get_ports {prog_request prog_request_half prog_request_pass[*]}]

# Results
set_output_delay {*}$outside -max $half [get_ports {res_valid res_count res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_count res_data[*]}]
set_input_delay {*}$outside -max $half [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]

# Status
set_output_delay {*}$outside -max $half [get_ports stat_busy]
set_output_delay {*}$outside -min 0 [get_ports stat_busy]

# Scan chains
# With scan_en free in the layout flow it takes no budget from the top: it
# changes only between shift and capture, at the shift clock.
if {$scan_free} {
  set_input_delay {*}$outside 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $half [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
