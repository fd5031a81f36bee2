# vtlb functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# Functional mode holds scan shift off, which also opens every clock gate's
# test input to its enable alone.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set vu_inputs [get_ports -filter "direction == input" vu_*]
set vu_outputs [get_ports -filter "direction == output" vu_*]
set hart_inputs [get_ports -filter "direction == input" hart_*]
set hart_outputs [get_ports -filter "direction == output" hart_*]
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Vector unit link
set_input_delay {*}$core_arrival -max 400 $vu_inputs
set_input_delay {*}$core_arrival -min 0 $vu_inputs
set_output_delay {*}$core_arrival -max 450 $vu_outputs
set_output_delay {*}$core_arrival -min 0 $vu_outputs

# Hart fault and invalidate lines
set_input_delay {*}$core_arrival -max 450 $hart_inputs
set_input_delay {*}$core_arrival -min 0 $hart_inputs
set_output_delay {*}$core_arrival -max 450 $hart_outputs
set_output_delay {*}$core_arrival -min 0 $hart_outputs

# L2 walk port
set_input_delay {*}$core_arrival -max 550 $l2_inputs
set_input_delay {*}$core_arrival -min 0 $l2_inputs
set_output_delay {*}$core_arrival -max 550 $l2_outputs
set_output_delay {*}$core_arrival -min 0 $l2_outputs

# APB, on pclk
set_input_delay {*}$apb_arrival -max 2500 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 2500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan ports only shift in the shift mode, but SI pins stay timed here. Half a
# period in and a quarter out keep them constrained without a budget of their
# own. The shorter output budget leaves room for chain 0, which ends on the
# APB registers and so reaches scan_out through the pclk to clk bound.
set_input_delay {*}$core_arrival -max 500 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 250 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# Resets assert asynchronously and are released through a synchronizer in
# each domain. The bound keeps the assertion within one core cycle, and the
# hold check is removed because the synchronizer takes care of the release.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing. Requests and acknowledges pass through two-flop synchronizers
# and the command and read data are held until the other side has seen them,
# so each path only needs to settle within one core cycle. The hold check is
# removed because the handshake, not the clock phase, orders the capture.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
