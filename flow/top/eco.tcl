# vtlb timing ECO on the routed database: slew and hold buffers, then Vt
# swaps for setup. With nothing violated the database passes through unchanged.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/eco.tcl
set sdc constraints/vtlb.func.sdc

read_db $top_dir/5_2_route.odb
read_top_corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
top_settings
set block [ord::get_db_block]

# Setup by Vt swaps
# The LVT and RVT cells on the failing paths take their SLVT twins, in a
# session that loads only the database, so every wire stands (as in the
# partition's ECO). Setup repair by sizing or buffering waits: with the tree
# built, each of its moves retimes the whole design (run T9).
proc apply_setup_swaps {} {
  set swaps [setup_vt_swaps 3000]
  set list [open $::env(TOP_SCRATCH)/5_3_eco.swaps w]
  puts $list $swaps
  close $list
  puts "Vt swaps for setup: [expr {[llength $swaps] / 2}] cells"
  exec env SWAP_IN=$::top_dir/5_3_eco.odb SWAP_LIST=$::env(TOP_SCRATCH)/5_3_eco.swaps SWAP_OUT=$::top_dir/5_3_eco.odb \
    openroad -no_init -exit flow/common/apply_swaps.tcl >@ stdout 2>@ stderr
}

# Extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SCRATCH)/5_2_route_$corner.spef
}
set report [open $top_dir/reports/5_3_eco.slack w]
puts $report "Routed, extracted:\n[format_slacks [corner_slacks]]"
close $report

# Violations, hold with scan enable free
unset_case_analysis [get_ports scan_en]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "Worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and capacitance misses" $setup $hold $electrical]

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "Setup and hold are met: the routed database is kept as it is"
  write_stage $top_dir 5_3_eco
  exit
}
if {$hold >= 0 && $electrical == 0} {
  write_stage $top_dir 5_3_eco
  apply_setup_swaps
  exit
}

# Slew, capacitance and hold repair
# Placed cells are locked before the repair, which legalizes the whole
# design once it has inserted buffers. Unlocked, that moved 70,707 cells and
# cost 51,134 nets their wires (run T14). Only the nets on new cells lose
# their wires.
set before [instance_snapshot]
set locked [lock_cells]
# M8 in range, with no capacity, as at global routing
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
if {$electrical > 0} {
  repair_design
}
if {$hold < 0} {
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin 2 -max_buffer_percent 5} message]} {
    puts "Hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports scan_en]
}

# Resized cells move with the new ones, since a wider master can overlap a
# locked neighbour (run T20: two overlaps stopped the stage)
foreach inst $locked {
  if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set displacement [expr {[[[ord::get_db] findMaster vtlb_bank] getWidth] / [$block getDbUnitsPerMicron]}]
detailed_placement -max_displacement $displacement
unlock_cells $locked
global_connect
set nets [touched_nets $before]
puts "ECO touches [llength $nets] nets, [unroute_nets $nets] of them routed"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7

# A pass and one round of repair (-droute_end_iter 1) while the top's
# routing does not converge: each took about 40 minutes on 12 threads in
# run T14
eco_detailed_route $top_dir/reports/5_3_eco_drc.rpt 1

set report [open $top_dir/reports/5_3_eco.slack a]
estimate_parasitics -global_routing
puts $report "After the ECO, estimated:\n[format_slacks [corner_slacks]]"
close $report
# Kept for a look when the checks below stop the stage, as in run T14
write_db $top_dir/5_3_eco.unchecked.odb
check_routed
check_placement -verbose
report_stage $top_dir/reports/5_3_eco
write_stage $top_dir 5_3_eco
if {$setup < 0} {
  apply_setup_swaps
}
