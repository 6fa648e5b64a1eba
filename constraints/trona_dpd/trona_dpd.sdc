# trona_dpd constraints (ps, fF), read alone by the flow and through func.sdc, shift.sdc and mbist.sdc at sign-off

if {![info exists trona_dpd_mode]} {
  set trona_dpd_mode flow
}
if {![info exists clk_period]} {
  set clk_period 868
}
set pclk_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views have a typical corner only, so their arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Test pins by mode
# test_mbist reaches only its synchronizer. The BIST muxes are selected by a register that
# follows the synchronized pin, so both legs of every BIST mux are timed in every mode.
set test_pins [get_ports {test_se test_mode test_mbist}]
switch $trona_dpd_mode {
  func {
    # Functional mode holds every test pin low.
    set_case_analysis 0 [get_ports test_se]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_mbist]
  }
  shift {
    # Scan shift holds the enable and scan mode high and MBIST off.
    set_case_analysis 1 [get_ports test_se]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_mbist]
  }
  mbist {
    # An MBIST run keeps scan off and test_mbist high from start to done.
    set_case_analysis 0 [get_ports test_se]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 1 [get_ports test_mbist]
  }
  flow {
    # The flow times every mode at once, so the static test pins get a bound of one core
    # period instead of a value.
    set_max_delay $clk_period -ignore_clock_latency -from $test_pins
    # A mode pin only changes between modes, so it has no hold check.
    set_false_path -hold -from $test_pins
  }
  default {
    error "unknown trona_dpd_mode $trona_dpd_mode"
  }
}

# Drivers and loads
# The hand-off views are written without drivers, since write_timing_model would count the
# driver into every arc.
if {![info exists trona_dpd_port_drivers] || $trona_dpd_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing links the partitions' registers as well, whose mean arrival is not the top's, so
# it names the top's own register nearest the mean in trona_dpd_core_reference.
if {[info exists trona_dpd_core_reference]} {
  set core_clock [list -clock clk -reference_pin [get_pins $trona_dpd_core_reference]]
} else {
  set core_clock [at_mean_arrival clk]
}
set apb_clock [at_mean_arrival pclk]

# Sample stream
set_input_delay {*}$core_clock -max 347 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_clock -max 434 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data[*]}]

# APB
set_input_delay {*}$apb_clock -max 4500 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb_clock -max 4500 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb_clock -min 0 [get_ports apb_* -filter "direction == output"]

# Scan chain ends
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {test_si[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_si[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {test_so[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {test_so[*]}]

# Resets
# rst_n and presetn are asynchronous at the pins. Each clears its own domain's reset
# synchronizer at once, whose output then resets every flop of that domain, and rst_n also
# enters the pclk domain through a plain two-flop synchronizer. In scan mode both pins are
# passed to the flops. A bound of one core period keeps these paths short without a clock.
# Each pin gets an arrival at zero on its own clock, without which the bound times nothing:
# the first stage of the rst_n synchronizer on pclk would have no check at all.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every path between the two clocks is a synchronizer input or a request, acknowledge or held
# data bit of the APB handshake, which is stable for several cycles of the receiving clock. A
# bound of one core period keeps the held bits within one cycle of each other.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The handshake gives held data at least two receiving cycles before use, so hold between
# the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
