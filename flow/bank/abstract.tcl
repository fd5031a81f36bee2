# vtlb_bank abstract for the top, from the placed database

source flow/common/flow.tcl
set out $::env(BANK_OUT)

read_db $out/4_place.odb

# Every layer that the partition uses is blocked whole over its area, so the
# top routes across it only on M7 and above.
write_abstract_lef -bloat_occupied_layers $out/vtlb_bank.lef
