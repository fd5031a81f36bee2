# Final netlist of vtlb_bank, without fill and taps

source flow/common/flow.tcl
set out $::env(BANK_OUT)

read_db $out/6_final.odb
read_kit_liberty slow

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/vtlb_bank.v
