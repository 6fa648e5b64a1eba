# dpd_phase constraints shared by every mode, in ps and fF. A mode file sets dpd_mode first.
if {![info exists dpd_mode] || $dpd_mode ni {func shift mbist flow}} {
  error "dpd_phase.sdc: set dpd_mode to func, shift, mbist or flow before sourcing it"
}
if {![info exists dpd_port_drivers]} {
  set dpd_port_drivers 1
}

# clk
if {$dpd_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 868 [get_ports clk]
}
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The table macros have a single typical Liberty view, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Mode pins
# The BIST muxes are selected by the registered mbist_select, so both legs of every BIST mux
# are timed in every mode.
switch $dpd_mode {
  func {
    # Functional mode: no shift.
    set_case_analysis 0 [get_ports test_se]
  }
  shift {
    # Scan shift at 10 ns: every flop takes its scan input and the clock gates stay open.
    set_case_analysis 1 [get_ports test_se]
  }
  mbist {
    # Scan is off during MBIST.
    set_case_analysis 0 [get_ports test_se]
  }
  flow {
    # The implementation flow leaves the scan enable free, so that shift paths are repaired
    # together with the functional ones (hold on the scan paths above all).
  }
}

# Port environment
if {$dpd_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets: every port except clk has 434 ps of the cycle outside the partition,
# counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tap bus
set_input_delay {*}$outside -max 434 [get_ports {tap_valid tap_set tap_loaded tap_sample_* tap_index_*}]
set_input_delay {*}$outside -min 0 [get_ports {tap_valid tap_set tap_loaded tap_sample_* tap_index_*}]

# Coefficient broadcast
set_input_delay {*}$outside -max 434 [get_ports coef_*]
set_input_delay {*}$outside -min 0 [get_ports coef_*]

# MBIST stream and fail flags
set_input_delay {*}$outside -max 434 [get_ports {mbist_select mbist_clear mbist_write mbist_read mbist_addr* mbist_data}]
set_input_delay {*}$outside -min 0 [get_ports {mbist_select mbist_clear mbist_write mbist_read mbist_addr* mbist_data}]
set_output_delay {*}$outside -max 434 [get_ports mbist_fail*]
set_output_delay {*}$outside -min 0 [get_ports mbist_fail*]

# Output sample
set_output_delay {*}$outside -max 434 [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data*}]

# Reset and lane strap
set_input_delay {*}$outside -max 434 [get_ports {rst_n phase_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n phase_id*}]

# Test pins
set_input_delay {*}$outside -max 434 [get_ports {test_se test_si*}]
set_input_delay {*}$outside -min 0 [get_ports {test_se test_si*}]
set_output_delay {*}$outside -max 434 [get_ports test_so*]
set_output_delay {*}$outside -min 0 [get_ports test_so*]
