# A clock slew limit, read against a database that does not exist
create_clock -name clk -period 1000 [get_ports clk]
set_max_transition 20 -clock_path [get_clocks clk]
