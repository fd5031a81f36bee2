# Bad inputs for the stage guards: each session must stop with an error

source flow/common/flow.tcl
set out $::env(BANK_OUT)
set scratch $::env(BANK_SCRATCH)
set guard $::env(GUARD)

switch $guard {
  sdc_object {
    # A constraint on a port that the partition does not have
    read_db $out/4_place.odb
    read_kit_liberty slow
    set sdc [open $scratch/missing_object.sdc w]
    puts $sdc [exec cat constraints/vtlb_bank.func.sdc]
    puts $sdc {set_output_delay -clock clk -max 600 [get_ports rsp_spare]}
    close $sdc
    read_constraints $scratch/missing_object.sdc
  }
  unconstrained {
    # An output left out of the budget list
    read_db $out/4_place.odb
    read_kit_liberty slow
    set sdc [open $scratch/no_budget.sdc w]
    puts $sdc [string map {{set outputs [all_outputs]} {set outputs [get_ports {req_credit rsp_valid rsp_ppn* rsp_fault rsp_cause* rsp_miss rsp_hart* rsp_id* rsp_elem* rsp_lane* rsp_epoch walk_wait* walk_req_* scan_out*}]}} \
      [exec cat constraints/vtlb_bank.func.sdc]]
    close $sdc
    read_constraints $scratch/no_budget.sdc
    check_constrained
  }
  macro {
    # The north SRAM moved onto the south one
    read_db $out/3_pdn.odb
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
      }
    }
    lassign [[lindex $srams 0] getLocation] x y
    [lindex $srams 1] setPlacementStatus PLACED
    [lindex $srams 1] setLocation $x [expr {$y + 1000}]
    check_macros
  }
  supply {
    # One cell's power pin left off the grid
    read_db $out/3_pdn.odb
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supplies {VDD VSS}
  }
  default {
    error "unknown guard $guard"
  }
}
puts "guard $guard found nothing"
