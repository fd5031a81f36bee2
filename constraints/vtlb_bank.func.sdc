# vtlb_bank, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single typical view for every corner, so they take
# 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan enable is low in functional mode. The shift mode holds it high.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Every port faces a spine register or repeater a few microns away, so a
# BUFx4 drives each input and each port carries about 20 um of M4 or M5.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 4 [all_inputs]
set_load 4 $outputs

# The timing views are written without the clock port's driver, because
# write_timing_model would add its delay to every arc.
if {![info exists ::vtlb_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Port budgets
# Both sides of every partition port are registered, so each path is one
# register in the spine, wire, and one register in the bank. Of the 970 ps
# left after setup uncertainty, an input gives the spine 770 ps and the bank
# 200 ps; an output gives the spine 600 ps and the bank 370 ps. The split
# was set again from flat timing of the routed top in all eight contexts
# (specification, Port budgets): the bank side of an input took at most
# 161 ps, while the spine side of the fill_ broadcast took up to 877 ps.
# An output keeps its first split, with at least 70 ps to spare on each side.
# The minimum delays are 0, so each level fixes its own hold as if the other
# added no delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 770 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
