# vtlb_bank Liberty view of one corner, from the placed database

source flow/common/flow.tcl
set out $::env(BANK_OUT)
set corner $::env(VIEW_CORNER)

read_db $out/4_place.odb
read_kit_liberty $corner

# The view leaves out the clock port's driving cell, which write_timing_model
# would otherwise add to every arc.
set ::vtlb_timing_view 1
read_constraints constraints/vtlb_bank.func.sdc

set_kit_layers M2 M6
estimate_parasitics -placement
write_timing_model -library_name vtlb_bank_$corner -cell_name vtlb_bank $out/vtlb_bank_$corner.lib
