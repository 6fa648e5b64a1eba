# handoff_case constraints that name a port the netlist lacks
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 100 -clock [get_clocks clk] [get_ports d]
set_output_delay 100 -clock [get_clocks clk] [get_ports q]
set_case_analysis 0 [get_ports scan_enable]
