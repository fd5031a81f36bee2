# vtlb routing: global route, setup and hold repair on its parasitics, then
# detailed route on M1 to M7
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/weak_drivers.tcl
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
# The tenth of the nets with the least slack are given layers by their
# resistance (-critical_nets_percentage 10 -resistance_aware). On T34's tree
# that took the global route's setup at SS from -187.6 ps (TNS -35,647 ps)
# to -151.4 ps (TNS -29,481 ps) with the same overflow, and after the two
# passes of weak-driver buffers below to -152.8 ps (TNS -8,906 ps), against
# -187.3 ps (TNS -12,844 ps) without it (trials on T34's 5_1_cts.odb). The
# worst paths left are long wires of repeaters across the spine, into
# u_fault_regs' fault registers and u_lane_in's VPN registers.
proc route_globally {report} {
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $report -verbose \
    -critical_nets_percentage 10 -resistance_aware
}
route_globally $top_dir/reports/5_2_congestion.rpt

estimate_parasitics -global_routing
set report [open $top_dir/reports/5_2_route.slack w]
puts $report "After global route:\n[format_slacks [corner_slacks]]"

# Weak drivers on long wires, buffered on the global route's parasitics
# T33 met setup at placement and read -39.6 ps after its tree, but -187.6 ps
# once globally routed and -237.6 ps extracted: a few north-band nets took
# two to three times their placement estimate behind weak drivers with no
# larger size (an OAI222xp33 at 242 ps of slew, a NOR4xp25 at 549 ps). The
# ECO rounds on the routed database size cells only, and T33's first left
# -207.7 ps. repair_timing on global-route parasitics reroutes the whole
# grid's overflow check after every move: on T34 it had not finished its
# first report line after 25 minutes. Here, every logic cell on a failing
# setup path whose output slew at SS is over 100 ps and whose net has over
# 4 fF of wire gets a BUFx4 of its own Vt beside it, which takes the wire
# (flow/top/weak_drivers.tcl). The drivers are
# found first, the buffers inserted together and legalized, and the design
# routed globally again, once a pass (3.4 minutes on T34). Sizing, slew and
# hold repair stay with the ECO rounds, on the extracted wire.
set weak_slew_ps 100.0
set weak_wire_ff 4.0
proc buffer_weak_drivers {pass threshold wire displacement report} {
  set drivers [weak_drivers $threshold $wire]
  puts $report "Pass $pass: [llength $drivers] logic cells on failing paths over $threshold ps of slew and $wire fF of wire at SS"
  if {![llength $drivers]} { return 0 }
  # Each insertion updates the parasitics of the nets it changes; on the
  # global route's, that reroutes them (trial on T34), so the insertions
  # run on placement estimates and the global route follows them.
  detailed_placement -max_displacement $displacement
  estimate_parasitics -placement
  set count [buffer_drivers $drivers route_weak_$pass $report]
  detailed_placement -max_displacement $displacement
  global_connect
  route_globally $::top_dir/reports/5_2_congestion_weak_$pass.rpt
  estimate_parasitics -global_routing
  puts $report "After pass $pass:\n[format_slacks [corner_slacks]]"
  flush $report
  return $count
}
set buffered 0
foreach pass {1 2} {
  incr buffered [buffer_weak_drivers $pass $weak_slew_ps $weak_wire_ff $displacement $report]
}
puts $report "$buffered weak drivers buffered"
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
