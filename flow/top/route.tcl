# vtlb routing: global route, setup and hold repair on its parasitics, then
# detailed route on M1 to M7
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/corners.tcl
set sdc constraints/vtlb.func.sdc

read_db $top_dir/5_1_cts.odb
read_top_corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
top_settings
set block [ord::get_db_block]
set displacement [expr {[[[ord::get_db] findMaster vtlb_bank] getWidth] / [$block getDbUnitsPerMicron]}]

# Clock nets without non-default rules
# With the tree's double-spacing rule kept, global routing gave up the rule
# net by net and had not converged after 17 rounds (run T9). The clock
# nets are routed at the default width and spacing, which gives up the
# rule's extra spacing against coupling on the tree's upper nets.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rule taken off $ndr_nets nets"

# Global route
# M8 joins the range with no capacity. The global router blocks the top
# layer of its range over any macro whose obstructions reach the layer
# below, so with M7 on top it read no capacity over the partitions, and
# every net crossing one counted as overflow (runs T9 and T12). With M8 on
# top, M7 is as free over the partitions as it really is: T14's overflow
# after three rounds fell from 43,583 to 9,190. M2 and M3 carry most pin
# access under the cells, so they keep more room back than the upper layers.
# At 0.5 and 0.3, T20's detailed routing still ended its third pass at 2,521
# violations, two thirds of them end-of-line rules on M2 and M3 in the
# north half of the spine, while global routing left M6 and M7 at 11% and 7%.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M8 1.0
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $top_dir/reports/5_2_congestion.rpt -verbose

estimate_parasitics -global_routing
set report [open $top_dir/reports/5_2_route.slack w]
puts $report "After global route:\n[format_slacks [corner_slacks]]"

# Setup and hold repair on global-route parasitics
# T33 met setup at placement and read -39.6 ps after its tree, but -187.6 ps
# once globally routed and -237.6 ps extracted: a few north-band nets took
# two to three times their placement estimate behind weak drivers that have
# no larger size. The ECO rounds on the routed database size cells only,
# and T33's first left -207.7 ps; its 1,471 hold buffers made detailed
# routing start again twice on DRT-1231. The repair is made here, so that
# detailed routing takes the repaired netlist from its first pass. The
# resizer follows its own changes by incremental global routing; the cells
# that it adds or resizes are legalized after it and their nets routed
# again. Setup is repaired with a margin of 25 ps, since T33's extraction
# read its worst path 50 ps below the global route's estimate: first by
# sizing, as the ECO rounds do, then with buffering and cloning, whose stop
# is caught so that the sizes made so far stay. The repairs leave M8 in the
# range, as at global routing. Slew and capacitance are left to the ECO
# rounds: repair_design with global-route parasitics had not finished its
# first pass over 65,959 nets after 30 minutes (run T12).
proc legalize_repair {displacement report} {
  global_route -start_incremental
  detailed_placement -max_displacement $displacement
  global_route -end_incremental -congestion_report_file $report
  global_connect
  estimate_parasitics -global_routing
}
if {[catch {repair_timing -setup -setup_margin 25 -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100} message]} {
  puts "Setup repair by sizing stopped: $message"
}
legalize_repair $displacement $top_dir/reports/5_2_congestion_sizing.rpt
puts $report "After setup repair by sizing:\n[format_slacks [corner_slacks]]"
flush $report
if {[catch {repair_timing -setup -setup_margin 25 -skip_buffer_removal -repair_tns 100} message]} {
  puts "Setup repair with buffers stopped: $message"
}
legalize_repair $displacement $top_dir/reports/5_2_congestion_buffering.rpt
puts $report "After setup repair with buffers:\n[format_slacks [corner_slacks]]"
flush $report
# Hold with scan enable free, at the margin and cap of the ECO rounds
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 8} message]} {
  puts "Hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
legalize_repair $displacement $top_dir/reports/5_2_congestion_hold.rpt
puts $report "After hold repair:\n[format_slacks [corner_slacks]]"
close $report
check_placement -verbose
set_routing_layers -signal M2-M7 -clock M4-M7

write_stage $top_dir 5_2_groute

# Detailed route
# The first pass and six rounds of repair (-droute_end_iter 6), with the
# violations written after each. T21's first three passes took 33, 40 and
# 12 minutes on 8 threads and left 20,812, 3,198 and 1,828 violations; the
# later rounds work only around what is left, and the ECO stage's one round
# after its repair could not bring T20's 2,521 down.
detailed_route -output_drc $top_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 6 -verbose 1

check_antennas -report_file $top_dir/reports/5_2_antenna.rpt
check_placement -verbose
report_stage $top_dir/reports/5_2_route
write_stage $top_dir 5_2_route
