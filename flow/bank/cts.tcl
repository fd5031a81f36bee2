# vtlb_bank clock tree, then repair at both corners with the tree built

source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/names.tcl
set out $::env(BANK_OUT)
set sdc constraints/vtlb_bank.func.sdc
file mkdir $out/reports

read_db $out/4_place.odb
puts "Renamed [plain_port_names] nets and instances named after port bits"
read_kit_corners
read_constraints $sdc
set_kit_layers M2 M6
set_dont_use $::env(ASAP7_DONT_USE)

# Clock wires
# The tree is routed on M4 to M6 and estimated as M5, which has about a
# third of the resistance that the platform assumes for clock wires.
set_wire_rc -clock -layer M5

# SRAM clock pins
# Detached while the tree is built, since the tree builder would otherwise
# put both SRAMs on a macro tree of their own, clocked well ahead of the
# registers around them.
set sram_clocks [detach_macro_clocks clk]

# Tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load

# Each SRAM gets its own clock buffer beside a leaf buffer of the ungated
# register tree.
hang_macro_clocks $sram_clocks clk $::env(SRAM_CLOCK_LEVELS)
global_connect
detailed_placement

# Constraints with the tree built
# Sourcing the SDC again moves the port budgets onto the register nearest
# the mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $out/reports/5_1_cts.clock w]
puts $report [format_arrivals [clock_arrivals clk]]
puts $report "Worst rise of clock arrival along a scan chain:"
dict for {corner entry} [scan_link_skew clk] {
  puts $report [format "  %s %.1f ps (%s)" $corner {*}$entry]
}
puts $report "Before repair:\n[format_slacks [corner_slacks]]"
close $report
puts [exec cat $out/reports/5_1_cts.clock]

# Repair
# Setup is repaired in the functional mode. Hold is repaired with scan
# enable free, so the chains' shift paths are fixed in the same pass.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
global_connect

# Checks
check_placement -verbose
check_macros
check_supplies {VDD VSS}
set lengths [trace_scan_chains 8 scan_in scan_out]
puts "Scan chains as traced: $lengths"

estimate_parasitics -placement
set report [open $out/reports/5_1_cts.clock a]
puts $report "After repair:\n[format_slacks [corner_slacks]]"
puts $report [format_arrivals [clock_arrivals clk]]
close $report
report_stage $out/reports/5_1_cts
write_stage $out 5_1_cts
