# Bookkeeping for timing ECOs on a routed database

# Master and location of every instance, to find what a repair changed
proc instance_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Hold every placed cell in place, so that detailed placement moves only
# the cells that a repair added or resized
proc lock_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Nets on the pins of instances that are new, resized, moved or flipped
proc touched_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Destroy the routed wires of the nets, so that global and detailed
# routing take them up again
proc unroute_nets {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Stop if a signal net with a driver and a load has no routed wire: the
# router would leave it open without an error
proc check_routed {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  if {[llength $open]} {
    error "[llength $open] nets have no routed wire: [lrange $open 0 9]"
  }
  puts "Every connected signal net has a routed wire"
}

# Detailed routing after an ECO. It can stop with DRT-1231 (a pin without an
# access point) on a net the ECO did not touch: that net loses its wires too,
# and routing starts again.
proc eco_detailed_route {report {iterations 64}} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { error "no instance for $pin" }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "Routing again without the wires of [$net getName], for $pin"
      unroute_nets [list $net]
    }
  }
  error "detailed routing still stops after $attempt attempts"
}

# Faster flavours for the cells on every failing setup path: each cell of
# LVT or RVT on such a path gets its SLVT twin, which has the same outline
# and pins. Returns a list of instance and master names.
proc setup_vt_swaps {{paths 200}} {
  set swaps {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} continue
      if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
      if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
      lappend swaps [$inst getName] $faster
    }
  }
  return $swaps
}
