# vtlb last ECO round on a routed database: the electrical misses that the
# timing rounds leave, each mended on its extracted wire.
#
# A timing round's repair_design finds a slew miss on extracted parasitics
# but judges its repair on global-route estimates. T25's second round found
# 7 misses and left six long nets with one load each as they were (a weak
# inverter or NOR4 before 25 to 170 um of wire): under the estimates they
# met their limit, and sign-off read the same 0.329 to 0.352 ns on them as
# the flow's extraction had (limit 0.32 ns). Here the driver of each miss is
# sized up within its family and Vt, judged on the extracted wire, which a
# new size leaves in place; a driver with no larger size gets a buffer
# beside it.
#
# The clock slew limit holds at typical, which no timing round loads; the
# session before this one (clock_slew.tcl) lists the clock pins over it. In
# T25 they were the sinks of two leaf buffers of the response buffer's gated
# slot clocks: each buffer stood beside its pad, 15 to 25 um west of its
# sinks' box, and reached sinks 65 um away (62.8 ps against 60). A leaf
# buffer that drives only sinks is moved to their median, which shortens its
# longest wire and changes its sinks' mean latency little.
#
# With nothing to mend the database passes through unchanged.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/eco.tcl
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
set margin $::env(ECO_SLEW_MARGIN)

read_db $top_dir/$eco_from.odb
read_top_corners
# Extracted parasitics ahead of the constraints, as in the timing rounds
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SCRATCH)/${eco_from}_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/vtlb.func.sdc
set_propagated_clock [all_clocks]
top_settings
set block [ord::get_db_block]
set report [open $top_dir/reports/$eco_stage.fix w]

# Placed cells are locked, as in the timing rounds, so that legalization
# moves only the cells that this round adds, sizes or moves
set snapshot [instance_snapshot]
set locked [lock_cells]
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

proc worst_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
lassign [worst_slacks] setup_before hold_before
puts $report [format "%s, extracted: setup WNS %.1f ps, hold WNS %.1f ps" $eco_from $setup_before $hold_before]

# Data slew
# The limit of the worst pin, less the margin, is set on the design, so
# that the violators below count from the margin. Limits and slews are in
# the libraries' unit, ps.
set limit [sta::max_slew_check_limit]
if {$limit <= 0} {
  error "no slew limit found"
}
set target [expr {$limit * (1.0 - $margin)}]
set_max_transition $target [current_design]

# Pins over the limit, with their slews
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    if {![dict exists $pins $pin]} { dict set pins $pin $slew }
  }
  return $pins
}
# The top's ports carry no slew limit of their own, and the one set above
# would give them one: they are left out, as are the partitions' outputs,
# whose drivers sit inside. A partition's input feeds a cell just behind the
# pin, whose limit the partition's view does not carry, so the pin takes the
# design's limit. Flat timing of T26 read 20 hold buffers behind such pins
# over 0.32 ns at SS (up to 0.493 ns), which neither level's sign-off saw.
proc own_limit {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0 }
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock]} {
    return [expr {[get_property $pin direction] eq "input"}]
  }
  return 1
}
set misses {}
dict for {name slew} [slew_violators] {
  if {[own_limit $name]} { dict set misses $name $slew }
}
puts $report [format "Slew limit %.1f ps, repaired to %.1f ps: %d pins over" $limit $target [dict size $misses]]

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return $pin
  }
  return {}
}

# Pins of the nets that are over the limit
proc over_on {nets} {
  set violators [slew_violators]
  set over {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[dict exists $violators [get_full_name $pin]]} { lappend over [get_full_name $pin] }
    }
  }
  return $over
}

proc dont_use {name} {
  foreach pattern $::env(ASAP7_DONT_USE) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Larger sizes of a cell in its family and Vt, smallest first: the kit's
# names are the function, x and the drive, then the Vt (INVx2_ASAP7_75t_R)
proc larger_sizes {cell} {
  set name [get_name $cell]
  if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $name -> function drive vt]} { return {} }
  set area [get_property $cell area]
  set sizes {}
  foreach other [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set other_name [get_name $other]
    if {![regexp "^${function}x(p?\[0-9\]+f?)_ASAP7_75t_$vt\$" $other_name]} continue
    # The kit's xp cells are kept from the repairs, but a driver that
    # synthesis took from that family grows within it
    if {[dict exists $sizes $other_name]} continue
    if {[dont_use $other_name] && !([string match *xp* $name] && [string match *xp* $other_name])} continue
    set other_area [get_property $other area]
    if {$other_area <= $area} continue
    dict set sizes $other_name $other_area
  }
  set order [lsort -real -stride 2 -index 1 $sizes]
  return [dict keys $order]
}

# Nets on the driver's inputs, whose load a larger size raises
proc input_nets {inst} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets $net }
  }
  return $nets
}

set done {}
set sized 0
set buffered 0
dict for {name slew} $misses {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [sta::is_clock $pin]} {
    puts $report "  $name: not a data net, left"
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $done [get_full_name $net]]} continue
  dict set done [get_full_name $net] 1
  set inst [get_cells -of_objects $driver]
  set cell [get_lib_cells -of_objects $inst]
  set nets [concat [list $net] [input_nets $inst]]
  set chosen {}
  foreach size [larger_sizes $cell] {
    replace_cell $inst $size
    set ok [expr {[llength [over_on $nets]] == 0}]
    lassign [worst_slacks] setup hold
    if {$setup < min(0.0, $setup_before) || $hold < min(0.0, $hold_before)} { set ok 0 }
    if {$ok} { set chosen $size; break }
  }
  if {$chosen ne ""} {
    incr sized
    puts $report [format "  %s: %.1f ps, %s sized %s to %s" $name $slew [get_full_name $inst] [get_name $cell] $chosen]
    continue
  }
  replace_cell $inst [get_name $cell]
  # No larger size meets the margin. A pin within the limit itself is left,
  # since a buffer would add its delay to timed paths unseen; over the
  # limit, a buffer beside the driver takes the wire, judged after routing.
  if {$slew <= $limit} {
    puts $report [format "  %s: %.1f ps, no larger %s meets %.1f ps, within the limit: left" $name $slew [get_name $cell] $target]
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set box [$db_inst getBBox]
  set scale [$block getDbUnitsPerMicron]
  regexp {_ASAP7_75t_([A-Z]+)$} [get_name $cell] -> vt
  # Named here: without a name the command stopped on a segmentation fault
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -net $net -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered \
    -location [list [expr {[$box xMax] / double($scale)}] [expr {[$box yMin] / double($scale)}]]
  incr buffered
  puts $report [format "  %s: %.1f ps, no larger %s meets %.1f ps: BUFx4 after %s" $name $slew [get_name $cell] $target [get_full_name $inst]]
}
set_max_transition $limit [current_design]

# Clock slew at typical
set moved 0
set clock_list $::env(TOP_SCRATCH)/$eco_stage.clock_slew
if {![file exists $clock_list]} {
  error "no list of clock slew misses: $clock_list"
}
set stream [open $clock_list]
set drivers {}
while {[gets $stream line] >= 0} {
  lassign $line pin slew driver
  dict lappend drivers $driver "$pin $slew"
}
close $stream
set scale [$block getDbUnitsPerMicron]
dict for {driver pins} $drivers {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[string map {\\ {}} [$candidate getName]] eq $driver} { set inst $candidate; break }
    }
  }
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    puts $report "  clock: $driver ([llength $pins] pins over) is not a buffer, left"
    continue
  }
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  set xs {}
  set ys {}
  set sinks_only 1
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} { set sinks_only 0 }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {!$sinks_only || [llength $xs] == 0} {
    puts $report "  clock: $driver drives more buffers than sinks, left"
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  set master [$inst getMaster]
  set x [expr {[lindex $xs $middle] - [$master getWidth] / 2}]
  set y [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($scale)}]
  if {$distance < 5.0} {
    puts $report [format "  clock: %s is %.1f um from its sinks' median, left" $driver $distance]
    continue
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  incr moved
  puts $report [format "  clock: %s (%d pins over, worst %s ps) moved %.1f um to its sinks' median" \
    $driver [llength $pins] [lindex [lsort -real -decreasing [lmap p $pins { lindex $p 1 }]] 0] $distance]
}
puts $report "Sized $sized drivers, buffered $buffered nets, moved $moved clock buffers"
puts "Sized $sized drivers, buffered $buffered nets, moved $moved clock buffers"

if {$sized + $buffered + $moved == 0} {
  close $report
  unlock_cells $locked
  puts "Nothing to mend: the routed database is kept as it is"
  write_stage $top_dir $eco_stage
  exit
}

# Legalize what changed, then route the nets on it again
foreach inst $locked {
  set name [$inst getName]
  if {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set displacement 20
detailed_placement -max_displacement $displacement
unlock_cells $locked
global_connect
set nets [touched_nets $snapshot]
puts "ECO touches [llength $nets] nets, [unroute_nets $nets] of them routed"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
eco_detailed_route $top_dir/reports/${eco_stage}_drc.rpt 6
write_db $top_dir/$eco_stage.unchecked.odb
check_routed
check_placement -verbose
report_stage $top_dir/reports/$eco_stage
close $report
write_stage $top_dir $eco_stage
