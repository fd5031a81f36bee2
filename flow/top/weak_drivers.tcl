# Weak drivers on long wires, for the top's route stage and ECO rounds

# Logic cells on failing setup paths whose output slew at SS is over
# threshold ps and whose net holds over wire fF of wire, each as a list of
# driver pin, instance, slew and wire capacitance. Partitions' pins, ports,
# clock pins, buffers and inverters are left. A gate's slew from a small
# load is its own, and a buffer there only adds its delay: on T34's tree,
# without the wire rule, one after each gate over 100 ps took the worst
# path from -39.6 to -99.7 ps (placement parasitics, trial).
proc weak_drivers {threshold wire} {
  set drivers {}
  set seen {}
  set scene [sta::find_scene slow]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [sta::is_clock $pin]} continue
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set slew [get_property $pin slew_max]
      if {$slew < $threshold} continue
      set cap [expr {[[get_nets -of_objects $pin] wire_capacitance $scene max] * 1e15}]
      if {$cap < $wire} continue
      lappend drivers [list $pin $inst $slew $cap]
    }
  }
  return $drivers
}

# A BUFx4 of the driver's own Vt beside each driver that weak_drivers
# found, which takes its wire. The placer's grid must be built first (a
# detailed_placement in the session): without it the first insertion's
# legality check stopped on a floating-point exception (T34). Names are the
# prefix and a count, since insert_buffer without names stopped on a
# segmentation fault. Returns the number of buffers.
proc buffer_drivers {drivers prefix report} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach driver $drivers {
    lassign $driver pin inst slew cap
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
      error "no Vt in $master"
    }
    set box [$inst getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -net [get_nets -of_objects $pin] -buffer_name ${prefix}_$count \
      -net_name ${prefix}_net_$count \
      -location [list [expr {[$box xMax] / double($scale)}] [expr {[$box yMin] / double($scale)}]]
    puts $report [format "  %s (%s): %.1f ps, %.1f fF of wire" [get_full_name $pin] $master $slew $cap]
    incr count
  }
  return $count
}
