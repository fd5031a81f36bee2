# vtlb repair at both corners on the balanced tree
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/scan.tcl
set sdc constraints/vtlb.func.sdc

read_db $top_dir/5_1_cts_tree.odb
read_top_corners
top_settings

# Parasitics ahead of the constraints, whose input delays count from a
# register picked by its clock arrival. Picked without wires, T23's sat
# 7.4 ps before the registers' mean at FF, and hold repair then buffered
# every input path for it.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set displacement [expr {[[[ord::get_db] findMaster vtlb_bank] getWidth] / [$block getDbUnitsPerMicron]}]

# Repair
# Hold with scan enable free, so that the shift paths into the lockup
# latches and partitions are fixed in the same pass, capped so that a tree
# gone wrong shows as a miss instead of stopping the run (RSZ-0060). Setup
# is not repaired with the tree built: every move retimed the whole design,
# and the first of 635 endpoints was still open after 50 minutes (run T9).
# Its misses are the clock gates' enables, which the balanced tree clocks
# about 130 ps ahead of their registers.
repair_design
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# T22 stopped at that cap (RSZ-0060) with 3,446 buffers and 4,113 endpoints
# found; its ECO then added 3,956 more on the routed database, and 3,366 of
# all 7,402 stood in the north band, where the ECO's detailed routing ended
# at 9,507 violations. The cap is 12% here, so that hold buffers are placed
# before the route stage, which routes them from its first pass.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 12} message]} {
  puts "Hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $displacement
optimize_mirroring
global_connect

# Checks
check_placement -verbose
check_macros
check_supplies {VDD VSS}
set ::scan_block_chain_length $::env(BANK_CHAIN_LENGTH)
puts "Scan chains as traced: [trace_scan_chains 6 scan_in scan_out]"

estimate_parasitics -placement
set report [open $top_dir/reports/5_1_cts.clock a]
puts $report "After repair:\n[format_slacks [corner_slacks]]"
puts $report [format_arrivals [clock_arrivals clk]]
close $report
report_stage $top_dir/reports/5_1_cts
write_stage $top_dir 5_1_cts
