# Budgets from the mean register arrival
create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 600 [get_ports d]
set_output_delay {*}[at_mean_arrival clk] -max 600 [get_ports q]
