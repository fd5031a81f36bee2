# One clock, with port budgets from the mean register arrival
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 [get_ports d]
set_input_delay {*}$outside -min 100 [get_ports d]
set_output_delay {*}$outside -max 600 [get_ports q]
set_output_delay {*}$outside -min 0 [get_ports q]
