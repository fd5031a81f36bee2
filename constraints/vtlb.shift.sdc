# vtlb scan shift mode (ps, fF)

# Shift clocks. The tester drives clk and pclk from one 100 MHz source, so the
# two are timed as one synchronous pair.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10% instead of 5%. The macro
# sits inside vtlb_bank and is seen only when both levels are read flat.
if {[llength [get_lib_cells -quiet */fakeram7_64x256]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
}

# The partition's view gives each output one clock-to-output arc, from its
# latest register at nominal. Its earliest comes 7.4 to 9.4% sooner on B8,
# so the view takes 10% early. Flat timing reads the partition's own cells
# and skips this.
if {[llength [get_lib_cells -quiet */vtlb_bank]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */vtlb_bank]
}

# Shift mode holds scan enable high
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Scan ports
set_input_delay {*}$core_arrival -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# Functional ports are idle during shift. They keep a loose delay so that the
# port registers' D pins stay constrained.
set core_inputs [get_ports -filter "direction == input" {vu_* hart_* l2_*}]
set core_outputs [get_ports -filter "direction == output" {vu_* hart_* l2_*}]
set_input_delay {*}$core_arrival -max 2000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 2000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$apb_arrival -max 2000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_arrival -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_arrival -max 2000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_arrival -min 0 [get_ports -filter "direction == output" apb_*]

# Resets are held inactive during shift, so only their assertion needs a bound.
# The hold check is removed because the synchronizers order the release.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The functional pclk to clk paths end on D pins, which no flop selects while
# scan_en is 1. The clk tree has far more insertion than the local pclk tree,
# so these D pins would miss hold with nothing to repair. Only their hold check
# is removed, and the scan paths into SI pins stay timed.
set crossing_d_pins [get_pins -quiet -of_objects [all_registers -edge_triggered -clock clk] -filter "direction == input && name == D"]
set_false_path -hold -from [get_clocks pclk] -to $crossing_d_pins
