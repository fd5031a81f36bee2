# vtlb_bank timing ECO on the routed database. With nothing violated the
# database passes through unchanged.

source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl
set out $::env(BANK_OUT)
set scratch $::env(BANK_SCRATCH)
set sdc constraints/vtlb_bank.func.sdc

read_db $out/5_2_route.odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(ASAP7_DONT_USE)

# Extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $scratch/5_2_route_$corner.spef
}
set slacks [corner_slacks]
set report [open $out/reports/5_3_eco.slack w]
puts $report "Routed, extracted:\n[format_slacks $slacks]"
close $report

# Violations
# Hold is judged with scan enable free, as in the repairs before, so a
# shift path also counts.
unset_case_analysis [get_ports scan_en]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

if {$setup >= 0 && $hold >= 0} {
  puts "Nothing violated: the routed database is kept as it is"
  write_stage $out 5_3_eco
  exit
}

# Vt swaps alone
# Where hold is met and setup misses, the cells on the failing paths take
# their SLVT twins. The swap runs in a session of its own with only the
# database loaded: here, with the timing views and parasitics read, a swap
# reaches the global router's callbacks, which crash (addDirtyNet) or
# reroute its nets.
if {$hold >= 0} {
  set swaps [setup_vt_swaps]
  set list [open $scratch/5_3_eco.swaps w]
  puts $list $swaps
  close $list
  puts "Vt swaps for setup: [expr {[llength $swaps] / 2}] cells"
  exec env SWAP_IN=$out/5_2_route.odb SWAP_LIST=$scratch/5_3_eco.swaps SWAP_OUT=$out/5_3_eco.odb \
    openroad -no_init -exit flow/common/apply_swaps.tcl >@ stdout 2>@ stderr
  exit
}

# Repair
# Every placed cell is locked before the repairs, which legalize the whole
# design after inserting buffers (at the top this moved 70,707 cells, run
# T14). Only the nets on new or changed cells lose their wires.
set_kit_layers M2 M6
set before [instance_snapshot]
set locked [lock_cells]
global_route -start_incremental
if {$setup < 0} {
  # Vt swaps first: a cell swapped for another flavour of the same footprint
  # keeps its pins, so its wires need at most a reconnection. Other moves
  # only if swaps leave a miss.
  repair_timing -setup -sequence vt_swap -match_cell_footprint -repair_tns 100
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "After Vt swaps: worst setup slack %.1f ps" $setup]
  if {$setup < 0} {
    repair_timing -setup -repair_tns 100
  }
}
if {$hold < 0} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 2
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
unlock_cells $locked
global_connect
set nets [touched_nets $before]
puts "ECO touches [llength $nets] nets, [unroute_nets $nets] of them routed"
global_route -end_incremental

# A repair that changed nothing leaves every wire as routed. Detailed
# routing from there still routed B9 again from its guides, with 298
# violations after the first of its passes.
if {![llength $nets]} {
  puts "The repair changed nothing: the routed database is kept as it is"
  write_stage $out 5_3_eco
  exit
}

eco_detailed_route $out/reports/5_3_eco_drc.rpt

check_routed
check_placement -verbose
report_stage $out/reports/5_3_eco
write_stage $out 5_3_eco
