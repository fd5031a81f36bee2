# vtlb placement: scan flops, global placement, chains, repair and legalization
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/../common/scan.tcl
read_db $top_dir/3_pdn.odb
read_top_liberty
read_constraints constraints/vtlb.func.sdc
top_settings
set block [ord::get_db_block]

# Clock gates' early clock
# The balanced tree clocks each gate about 150 ps ahead of the registers
# that feed its enable (run T16: 450 against 600 to 730 ps at SS), so the
# gates' clock pins are taken that early while clocks are ideal. Their
# outputs are set back to zero, since an ideal latency passes on downstream.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set_clock_latency -150 [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set_clock_latency 0 [get_pins -of_objects [get_cells [$inst getName]] -filter "name == GCLK"]
}

# Scan flops in, with scan_en on every SE pin
puts "Scan: [swap_scan_flops scan_en] flops swapped for scan flops"

# Global placement. The target density sits 10 points above the cells' share
# of the free core, which leaves room for repair buffers. The pins are placed
# at the floorplan and pull their registers here: with -skip_io the hart
# port registers landed at the south edge, 480 um from their pins (run T19).
set free_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.9, $cell_area / $free_area + 0.10)}]
puts [format "Placement density %.2f" $density]
global_placement -density $density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# APB unit together
# The placer pulls an APB port register towards its pin on the west edge,
# and in T23 one stood there, 135 um from the rest of the unit in the south
# band, clocked over unbuffered wire (96.6 ps of slew at TT). The unit
# spreads about 120 um along the band, so a cell of u_apb_regs more than
# 100 um from the unit's median goes to the median. The pclk tree stays
# compact, and repair buffers the data wire from the pin instead.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set apb_cells {}
foreach inst [$block getInsts] {
  if {[string match u_apb_regs.* [$inst getName]]} {
    lappend apb_cells $inst
  }
}
set apb_x [median [lmap inst $apb_cells {lindex [$inst getLocation] 0}]]
set apb_y [median [lmap inst $apb_cells {lindex [$inst getLocation] 1}]]
set apb_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set apb_moved 0
foreach inst $apb_cells {
  lassign [$inst getLocation] x y
  if {abs($x - $apb_x) + abs($y - $apb_y) > $apb_reach} {
    $inst setLocation $apb_x $apb_y
    incr apb_moved
  }
}
puts [format "APB unit: %d cells, median at (%.1f, %.1f) um, %d moved to it" [llength $apb_cells] \
  [expr {$apb_x / double([$block getDbUnitsPerMicron])}] [expr {$apb_y / double([$block getDbUnitsPerMicron])}] $apb_moved]

# A tie cell beside each load
# Synthesis leaves one tie cell for each constant. One TIEHI drove both reset
# synchronizers and the eight partitions' fill_cause[0] across the die, with
# 1.9 ns of slew at SS (run T20).
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} { dict set ties $master 1 }
}
foreach master [dict keys $ties] {
  set library [get_full_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 2 $library/$master/$port
}

# Port buffers ahead of the chains, so that each chain starts and ends on one
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Chains by location, through the top's flops and the partitions' chains
scan_stitch 6 $::env(BANK_CHAIN_LENGTH) $top_dir/scan_chains.txt

# Electrical repair. scan_en is released here only, so that its tree to every
# SE pin is buffered for slew and capacitance. It is held low again for setup
# repair, as in the functional mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repeaters on nets that cross a partition land over it, far from any row, so
# legalization may move a cell up to a partition's width.
set displacement [expr {[[[ord::get_db] findMaster vtlb_bank] getWidth] / [$block getDbUnitsPerMicron]}]
detailed_placement -max_displacement $displacement

# Setup repair at the slow corner, to a margin of 50 ps. T22 left placement
# at 0.0 ps and lost 136 ps by extraction on the routed database: on its
# worst path (lane_in.held_valid to req_xbar.req_vpn[200]) about 47 ps of
# that is data path that routing added over the placement estimate, and the
# rest clock skew between the tree's branches. The margin is for the first
# part; the tree of dd1400b is for the second.
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement -max_displacement $displacement
optimize_mirroring
global_connect

# Checks. The resets are asynchronous and bounded by set_max_delay alone, so
# the shared check_constrained, which also asks every input for a delay, is
# replaced here by its other parts.
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "check_setup is not clean"
}
tee -variable unconstrained -quiet {report_checks -unconstrained -path_delay max -group_path_count 1}
if {[regexp {unconstrained} $unconstrained]} {
  error "report_checks finds an unconstrained path"
}
check_placement -verbose
check_macros
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
file mkdir $top_dir/reports
report_stage $top_dir/reports/4_place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $top_dir/reports/4_place.endpoints
write_stage $top_dir 4_place
