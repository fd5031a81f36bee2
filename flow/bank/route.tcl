# vtlb_bank routing: global route with repair, then detailed route on M1 to M6

source flow/common/flow.tcl
source flow/common/corners.tcl
set out $::env(BANK_OUT)
set sdc constraints/vtlb_bank.func.sdc

read_db $out/5_1_cts.odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_kit_layers M2 M6
set_dont_use $::env(ASAP7_DONT_USE)

# Global route
# M2 and M3 carry most pin access under the cells, so they keep more room
# back than the upper layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_2_congestion.rpt -verbose

estimate_parasitics -global_routing
set report [open $out/reports/5_2_route.slack w]
puts $report "After global route:\n[format_slacks [corner_slacks]]"
close $report

# Repair at global route
# Hold is again repaired with scan enable free, to cover the shift paths.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
global_route -end_incremental -allow_congestion

# Global routing again from scratch. The incremental router runs no extra
# rounds, and after 57 repair buffers it stopped on congestion that the first
# routing had cleared in two (run B8).
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_2_congestion_repair.rpt -verbose

estimate_parasitics -global_routing
set report [open $out/reports/5_2_route.slack a]
puts $report "After repair at global route:\n[format_slacks [corner_slacks]]"
close $report

# Antennas
# The ASAP7 technology LEF has no antenna rules, so the check must find
# nothing and no diode is inserted.
check_antennas -report_file $out/reports/5_2_antenna_global.rpt

# Detailed route
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $out/reports/5_2_antenna.rpt
check_placement -verbose
report_stage $out/reports/5_2_route
write_stage $out 5_2_route
