# Hold paths of the top's tree stage before repair, for scripts/hold_classes.py
#   TOP_DIR=... HOLD_MODE=func|shift HOLD_PATHS=out.tsv HOLD_CLOCKS=out.tsv openroad -no_init -exit scripts/hold_paths.tcl
source flow/top/setup.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
set mode $::env(HOLD_MODE)
set limit 60.0
set uncertainty 8.0

read_db $top_dir/5_1_cts_tree.odb
read_top_corners
set ::clock_tree_built 1

# The stages read the constraints before any parasitics, so the port delays'
# reference registers are chosen on arrivals without wires. HOLD_LATE_SDC=1
# reads them after the placement estimate instead.
if {[info exists ::env(HOLD_LATE_SDC)] && $::env(HOLD_LATE_SDC)} {
  top_settings
  estimate_parasitics -placement
  read_constraints constraints/vtlb.$mode.sdc
} else {
  read_constraints constraints/vtlb.$mode.sdc
  top_settings
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan enable is left free, as in the repair after the tree
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
puts [format_slacks [corner_slacks]]

# Port delay references against the mean of every register
foreach name [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($name)
  lassign [::clock_arrival::measure [lindex [split $name ,] 0]] clock pins means
  set here [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {corner mean} $means {
    puts [format "Reference %s at %s: %.1f ps, register mean %.1f ps" $name $corner \
      [sta::time_sta_ui [dict get $here $clock $corner]] [sta::time_sta_ui $mean]]
  }
}

proc pin_instance {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} { return NULL }
  return [sta::sta_to_db_inst $inst]
}

proc pin_cell {pin} {
  set inst [pin_instance $pin]
  if {$inst eq "NULL"} { return port }
  return [[$inst getMaster] getName]
}

proc pin_location {pin} {
  set inst [pin_instance $pin]
  if {$inst ne "NULL"} {
    return [join [$inst getLocation] ,]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} { error "no port [get_full_name $pin]" }
  set box [$bterm getBBox]
  return "[$box xMin],[$box yMin]"
}

# Worst hold path of every endpoint below the limit. The tool gives the
# launch clock only inside its skew figure, which also holds the uncertainty
# and the reconvergence credit, so the launch is taken back out of it. A
# port's launch is its reference register.
set out [open $::env(HOLD_PATHS) w]
puts $out [join {mode corner slack launch start_arrival capture credit data hold start start_cell end end_cell start_xy end_xy} \t]
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 -corner $corner]
  puts "$mode $corner: [llength $ends] hold paths below $limit ps"
  foreach end $ends {
    set first [lindex [get_property $end points] 0]
    set start_pin [get_property $first pin]
    set end_pin [get_property $end endpoint]
    set start_arrival [get_property $first arrival]
    set capture [sta::time_sta_ui [sta::PathEnd_target_clk_delay $end]]
    set hold [sta::time_sta_ui [sta::PathEnd_margin $end]]
    set required [sta::time_sta_ui [sta::PathEnd_data_required_time $end]]
    set credit [expr {$required - $capture - $uncertainty - $hold}]
    if {[pin_cell $start_pin] eq "port"} {
      set launch $start_arrival
    } else {
      set launch [expr {$capture + [sta::time_sta_ui [sta::PathEnd_clk_skew $end]] + $uncertainty - $credit}]
    }
    set arrival [sta::time_sta_ui [sta::PathEnd_data_arrival_time $end]]
    puts $out [join [list $mode $corner \
      [format %.2f [sta::time_sta_ui [sta::PathEnd_slack $end]]] \
      [format %.2f $launch] [format %.2f $start_arrival] [format %.2f $capture] [format %.2f $credit] \
      [format %.2f [expr {$arrival - $start_arrival}]] [format %.2f $hold] \
      [get_full_name $start_pin] [pin_cell $start_pin] \
      [get_full_name $end_pin] [pin_cell $end_pin] \
      [pin_location $start_pin] [pin_location $end_pin]] \t]
  }
}
close $out

# Clock branch of every register (its leaf net's driver and the clock gate
# above it), its place and the driver of its scan input
set out [open $::env(HOLD_CLOCKS) w]
puts $out [join {register leaf gate x y scan_source scan_source_cell} \t]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  set gate free
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      set gate [$driver_inst getName]
      break
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set source -
  set source_cell -
  set scan [$inst findITerm SI]
  if {$scan ne "NULL" && [$scan getNet] ne "NULL" && [[$scan getNet] getFirstOutput] ne "NULL"} {
    set driver [[$scan getNet] getFirstOutput]
    set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set source_cell [[[$driver getInst] getMaster] getName]
  }
  puts $out [join [list [$inst getName] $leaf $gate {*}[$inst getLocation] $source $source_cell] \t]
}
close $out

# Example paths
if {[info exists ::env(HOLD_EXAMPLES)]} {
  foreach pin $::env(HOLD_EXAMPLES) {
    report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded -digits 1
  }
}
