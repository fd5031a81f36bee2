# Final netlist of vtlb, without fill and taps

source [file dirname [info script]]/../top/setup.tcl
read_db $top_dir/6_final.odb
read_kit_liberty slow

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/vtlb.v
