# vtlb_bank placement: global placement, scan chains, repair, detailed placement

source flow/common/flow.tcl
source flow/common/scan.tcl
set out $::env(BANK_OUT)

read_db $out/3_pdn.odb
read_kit_liberty slow
read_constraints constraints/vtlb_bank.func.sdc
set_kit_layers M2 M6
set_dont_use $::env(ASAP7_DONT_USE)

# Global placement
# The target density sits 10 points above the cells' share of the free
# core, to leave room for repair buffers.
set block [ord::get_db_block]
set cell_area 0.0
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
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

# Port buffers
# Added before the chains, so each chain starts and ends on its own port
# buffer.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Scan chains
# Eight chains, stitched by clock branch and location once the flops have
# their places
lassign [stitch_scan_chains 8 scan_in scan_out BUFx2_ASAP7_75t_L DLLx1_ASAP7_75t_L] lengths latches
puts "Scan chains: $lengths, $latches lockup latches"

# Repair
# Scan enable is released for the electrical repair only, so its tree to
# every SE pin is buffered for slew and capacitance. It is held low again for
# setup repair, as in the functional mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect

# Checks
check_constrained
check_placement -verbose
check_macros
check_supplies {VDD VSS}
set lengths [trace_scan_chains 8 scan_in scan_out]
puts "Scan chains as traced: $lengths"

estimate_parasitics -placement
report_stage $out/reports/4_place
write_stage $out 4_place
