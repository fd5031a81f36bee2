# vtlb_bank abstract for the top, from the final database. Its pins are
# checked against flow/bank/vtlb_bank.pins by pin_table.tcl.

source flow/common/flow.tcl
source flow/bank/abstract_outline.tcl
set out $::env(BANK_OUT)

read_db $out/6_final.odb

# Every layer that the partition uses is blocked over its area, less a hole
# round each signal pin, so the top routes across it only on M7 and above.
write_bank_abstract $out/vtlb_bank.lef
