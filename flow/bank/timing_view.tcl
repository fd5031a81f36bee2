# vtlb_bank Liberty view of one corner, from the final database

source flow/common/flow.tcl
set out $::env(BANK_OUT)
set corner $::env(VIEW_CORNER)

read_db $out/6_final.odb
read_kit_liberty $corner

# The view leaves out the clock port's driving cell, which write_timing_model
# would otherwise add to every arc. With the tree built, the clock insertion
# is part of every arc.
set ::vtlb_timing_view 1
set ::clock_tree_built 1
read_constraints constraints/vtlb_bank.func.sdc
set_propagated_clock [all_clocks]
read_spef $out/vtlb_bank_$corner.spef

write_timing_model -library_name vtlb_bank_$corner -cell_name vtlb_bank $out/vtlb_bank_$corner.lib
