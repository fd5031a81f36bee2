# vtlb Liberty view of one corner, from the final database

source [file dirname [info script]]/../top/setup.tcl
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)

read_db $top_dir/6_final.odb
read_kit_liberty $corner
read_liberty $::env(BANK_FINAL_VIEWS)/vtlb_bank_$corner.lib

# The SDC drives every input through a BUFx4, the clocks included, and
# write_timing_model would add that buffer to every arc. The clock ports are
# left undriven here: set_driving_cell skips them while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  foreach clock [get_ports {clk pclk}] {
    set ports [lsearch -all -inline -not -exact $ports $clock]
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_constraints constraints/vtlb.func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $out/vtlb_$corner.spef

write_timing_model -library_name vtlb_$corner -cell_name vtlb $out/vtlb_$corner.lib
