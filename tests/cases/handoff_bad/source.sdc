# handoff_case constraints, laid out as a level's mode files are
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 100 [get_ports d]
set_input_delay {*}$outside -min 0 [get_ports d]
set_output_delay {*}$outside -max 100 [get_ports q]
set_output_delay {*}$outside -min 0 [get_ports q]

# Reset
# rst_n is asynchronous, so it gets a bound of one period instead of an input delay.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
