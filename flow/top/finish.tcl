# vtlb final database: fill, supplies, DEF for the GDS
source [file dirname [info script]]/setup.tcl
read_db $top_dir/5_6_reroute.odb

# Fill
# Plain fill in each flavour, since the filler beside a cell must match its
# implant. Decap cells are left out, as in the partition.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}

set summary [open $top_dir/reports/6_final.summary w]
puts $summary [format_mix [cell_mix]]
close $summary
write_stage $top_dir 6_final
write_def $top_dir/6_final.def
