# vtlb_bank abstract and one corner's Liberty from the placed database, for
# the top's synthesis and placement before the partition is routed

source flow/common/flow.tcl
source flow/bank/abstract_outline.tcl
set out $::env(BANK_OUT)
set corner $::env(VIEW_CORNER)
file mkdir $out/early

read_db $out/4_place.odb

# The slow corner's session alone writes the abstract, since make runs the
# three corners side by side and its rule for the abstract names the slow
# view
if {$corner eq "slow"} {
  write_bank_abstract $out/early/vtlb_bank.lef
}

# The view leaves out the clock port's driving cell, which write_timing_model
# would otherwise add to every arc. The clock is ideal, so these arcs carry
# no insertion delay.
read_kit_liberty $corner
set ::vtlb_timing_view 1
read_constraints constraints/vtlb_bank.func.sdc
set_kit_layers M2 M6
estimate_parasitics -placement
write_timing_model -library_name vtlb_bank_$corner -cell_name vtlb_bank $out/early/vtlb_bank_$corner.lib
