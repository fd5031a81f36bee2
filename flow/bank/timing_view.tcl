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

# Mean clock insertion
# The top hangs each copy's clock pin so that the partition's registers come
# at the mean of its own. The view's clock tree paths give the earliest
# register at the early derate and the latest at the late one, and their
# middle lay 11 ps above the mean in B8 (flat timing of T23 at SS).
sta::worst_slack_cmd max
set total 0.0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    lappend times {*}[dict values $corners]
  }
  if {[llength $times] != 1} {
    error "[get_full_name $pin] has [llength $times] clock arrivals"
  }
  set total [expr {$total + [sta::time_sta_ui [lindex $times 0]]}]
}
set insertion [open $out/vtlb_bank_$corner.insertion w]
puts $insertion [format "mean %.2f ps over %d clock pins" [expr {$total / [llength $pins]}] [llength $pins]]
close $insertion

