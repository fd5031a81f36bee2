# vtlb_bank final database: fill, supplies, DEF for the GDS

source flow/common/flow.tcl
set out $::env(BANK_OUT)

read_db $out/5_3_eco.odb

# Tie cells without a load
# Synthesis leaves one TIELO whose net reaches nothing. Its output carries no
# parasitics, which flat timing counts against each of the eight copies.
puts "Unloaded tie cells removed: [remove_unloaded_cells {TIE*}]"

# Fill
# Plain fill in every gap of every row, in each flavour, since the filler
# beside a cell must match its implant. Decap cells are left out, since they
# can break spacing to wires that are already routed.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Cell mix without timing, which the views and sign-off judge from the
# extracted layout
set summary [open $out/reports/6_final.summary w]
puts $summary [format_mix [cell_mix]]
close $summary
write_stage $out 6_final
write_def $out/6_final.def
