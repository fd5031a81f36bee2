# vtlb timing ECO round on a routed database: buffers after weak drivers on
# long wires, slew buffers, setup by sizing, hold buffers, then Vt swaps for
# setup. With nothing violated the
# database passes through unchanged.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/weak_drivers.tcl
set sdc constraints/vtlb.func.sdc

# Two modes
# The shift mode's hold paths between pclk and clk registers are crossings
# in the functional mode, so a repair in that mode alone never saw them
# (run T20: -53.7 ps at FF into a root register's clock gate, and -32.3 ps
# at scan_out[0]). The shift constraints are loaded as a second mode with
# scenes of its own at both corners, and the hold repair below works on
# all four scenes. The functional mode gets its name before any scene is
# made, so that the slow and fast scenes belong to it. Every scene must
# exist before the first wire resistance is set: the estimator keeps one
# entry a scene from then on, and a scene made later stopped it with an
# assertion. The command scene decides which mode a constraint goes to.
proc corner_liberty_files {corner} {
  global kit_dir kit_macros kit_corners
  set suffix [dict get $kit_corners $corner]
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  set files {}
  foreach flavor [kit_flavors] {
    dict for {group release} $releases {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_$release
    }
  }
  foreach macro $kit_macros {
    lappend files $kit_dir/lib/NLDM/$macro.lib
  }
  lappend files $::env(BANK_FINAL_VIEWS)/vtlb_bank_$corner.lib
  return $files
}

# Rounds
# Each round times the database before it with parasitics extracted from
# it, at both corners in both modes, as sign-off does. The first round
# works on the routed database and the second on the first's result, whose
# extracted slacks the second's report gives. T23's one round reported its
# result from global-route estimates, -21 ps of hold where sign-off read
# -4.1 ps, and left 9 slew misses on wires that it had routed itself.
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
read_db $top_dir/$eco_from.odb
set_mode func
read_top_corners
set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty [corner_liberty_files $corner]
}

# Extracted parasitics, ahead of the constraints, whose input delays count
# from a register picked by its clock arrival
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SCRATCH)/${eco_from}_$corner.spef
  read_spef -corner shift_$corner $::env(TOP_SCRATCH)/${eco_from}_$corner.spef
}
sta::set_cmd_scene [sta::find_scene slow]
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
# signoff's SDC helper remembers the ports that had an input delay with a
# reference pin, so that none is set twice in one mode. The shift mode
# starts that record empty, and the functional mode's comes back after it.
sta::set_cmd_scene [sta::find_scene shift_slow]
set func_referenced $::clock_arrival::referenced
set ::clock_arrival::referenced {}
read_constraints constraints/vtlb.shift.sdc
set_propagated_clock [all_clocks]
set ::clock_arrival::referenced $func_referenced
sta::set_cmd_scene [sta::find_scene slow]
if {[sta::cmd_mode_name] ne "func"} {
  error "the command mode is [sta::cmd_mode_name] after loading the shift mode"
}
top_settings
set block [ord::get_db_block]

# Setup by Vt swaps
# The LVT and RVT cells on the failing paths take their SLVT twins, in a
# session that loads only the database, so every wire stands (as in the
# partition's ECO). Setup repair by sizing or buffering waits: with the tree
# built, each of its moves retimes the whole design (run T9).
proc apply_setup_swaps {} {
  set swaps [setup_vt_swaps 3000]
  set list [open $::env(TOP_SCRATCH)/$::eco_stage.swaps w]
  puts $list $swaps
  close $list
  puts "Vt swaps for setup: [expr {[llength $swaps] / 2}] cells"
  exec env SWAP_IN=$::top_dir/$::eco_stage.odb SWAP_LIST=$::env(TOP_SCRATCH)/$::eco_stage.swaps SWAP_OUT=$::top_dir/$::eco_stage.odb \
    openroad -no_init -exit flow/common/apply_swaps.tcl >@ stdout 2>@ stderr
}


proc shift_slacks {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene shift_$corner]
    lappend lines [format "shift %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return [join $lines \n]
}

set report [open $top_dir/reports/$eco_stage.slack w]
puts $report "$eco_from, extracted:\n[format_slacks [corner_slacks]]\n[shift_slacks]"
close $report

# Violations, hold with scan enable free in the functional mode, and in the
# shift mode
unset_case_analysis [get_ports scan_en]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "Worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and capacitance misses" $setup $hold $electrical]

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "Setup and hold are met: the routed database is kept as it is"
  write_stage $top_dir $eco_stage
  exit
}
# Slew, capacitance, setup and hold repair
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
set displacement [expr {[[[ord::get_db] findMaster vtlb_bank] getWidth] / [$block getDbUnitsPerMicron]}]
# Weak drivers on long wires, buffered as in the route stage but on the
# extracted wire; sizing cannot mend a driver that has no larger size. The
# placer's grid is built first, with every cell locked. A stop is caught,
# and the buffers made so far stay.
if {$setup < 0} {
  detailed_placement -max_displacement $displacement
  set weak [weak_drivers 100.0 4.0]
  puts "Weak drivers on failing paths: [llength $weak]"
  if {[catch {buffer_drivers $weak eco_weak_$eco_stage stdout} message]} {
    puts "Buffering of weak drivers stopped: $message"
  }
}
if {$electrical > 0} {
  repair_design
}
# Setup by sizing and Vt swaps, without new buffers, ahead of hold repair so
# that hold is repaired on the final sizes. On T22's routed database this
# took setup from -136.1 to -59.8 ps at SS in 19 s (9 cells resized), and
# then stopped with RSZ-0074 on a net of four pins within 1 um, whose global
# route it could not rebuild; the stop is caught and the sizes made so far
# stay. Hold repair after it inserted 71 buffers, and setup ended at
# -61.8 ps (trial on T22's database in the functional mode).
if {$setup < 0} {
  if {[catch {repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100} message]} {
    puts "Setup repair stopped: $message"
  }
  puts "After setup repair by sizing: [format_slacks [corner_slacks]]"
}
# Hold is repaired to a margin of 10 ps: T20's ECO repaired to 2 ps, and
# sign-off then read -5.0 ps at FF on the paths from hart_inv_asid. On T21's
# routed database this took 3,140 buffers over both modes, near the cap of
# 5% of the instances, so the cap is 8%.
if {$hold < 0} {
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 8} message]} {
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
detailed_placement -max_displacement $displacement
unlock_cells $locked
global_connect
set nets [touched_nets $before]
puts "ECO touches [llength $nets] nets, [unroute_nets $nets] of them routed"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7

# A pass and six rounds of repair, as in the route stage, since routing
# starts again from its first pass after DRT-1231. T22's ECO stopped there
# in its third pass, and its four passes after that ended at 9,701
# violations, 9,507 of them in the north band among the hold buffers of
# the north ports.
eco_detailed_route $top_dir/reports/${eco_stage}_drc.rpt 6

set report [open $top_dir/reports/$eco_stage.slack a]
estimate_parasitics -global_routing
puts $report "After the ECO, estimated:\n[format_slacks [corner_slacks]]\n[shift_slacks]"
close $report
# Kept for a look when the checks below stop the stage, as in run T14
write_db $top_dir/$eco_stage.unchecked.odb
check_routed
check_placement -verbose
report_stage $top_dir/reports/$eco_stage
write_stage $top_dir $eco_stage
if {$setup < 0} {
  apply_setup_swaps
}
