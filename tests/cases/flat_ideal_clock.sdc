# Budgets from the ideal clock edge
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 600 [get_ports d]
set_output_delay -clock clk -max 600 [get_ports q]
