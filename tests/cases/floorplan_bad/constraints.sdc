create_clock -name clk -period 868 [get_ports clk]
set_input_delay -clock clk -max 434 [get_ports no_such_port]
