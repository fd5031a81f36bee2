# Clock tree balancing after the tree builder, for the top level
#
# The tree builder balances clock-gated branches against ungated ones only
# coarsely, and leaves registers far from its H-tree's leaves late. These
# procedures measure the arrival of every register clock pin (midway between
# early and late, as sign-off's SDC helpers do) and then:
#   balance_clock_gates  move a late gate's clock pin up the tree, pad an
#                        early one, towards the ungated registers' mean;
#   pad_clock_tree       pad every branch from the root down by the smallest
#                        lateness below it, towards the latest leaf net;
#   hang_partition_clocks  hang each partition clock pin where its arrival
#                        plus the partition's own insertion meets the top's
#                        registers.

# The clock gate or partition that each register clock pin sits behind, found
# by stepping back through buffers and inverters. Returns a dict of
# group name -> list of db iterms (register clock pins); the ungated ones are
# in group "free".
proc clock_sink_groups {clock} {
  set groups {}
  foreach pin [dict keys [dict get [::clock_arrival::latencies] $clock]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [$pin port_name]]
    set net [$iterm getNet]
    set group free
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set dinst [$driver getInst]
      set master [[$dinst getMaster] getName]
      if {[string match ICG* $master]} {
        set group [$dinst getName]
        break
      }
      set input [$dinst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict lappend groups $group $iterm
  }
  return $groups
}

# Clock arrival at an iterm, {corner ps}, midway between early and late, on
# the rising edge
proc iterm_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      dict set found $corner [sta::time_sta_ui $time]
    }
  }
  return $found
}

proc mean_arrival {iterms corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [dict get [iterm_arrival $iterm] $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}



proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Put count buffers of the cell ahead of the loads, on their net, beside the
# first load. Returns the new buffers.
proc pad_loads {net loads cell count prefix} {
  set block [ord::get_db_block]
  set made {}
  lassign [inst_center [[lindex $loads 0] getInst]] x y
  set units [$block getDbUnitsPerMicron]
  # insert_buffer stops on a location near the die's edge (RSZ-0086, run
  # T11), so pads go at least 5 um inside the core; placement legalizes them
  set core [$block getCoreArea]
  set inset [expr {5 * $units}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  for {set i 0} {$i < $count} {incr i} {
    set name [clock_pad_name $prefix]
    set result [insert_buffer -buffer_cell $cell -net [$net getName] \
      -load_pins [lmap load $loads {sta_pin $load}] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $result]
    if {$inst eq "NULL" || $inst eq ""} { error "insert_buffer made no buffer for [$net getName]" }
    [[$inst findITerm Y] getNet] setSigType CLOCK
    lappend made $inst
    # the next buffer goes ahead of this one
    set loads [list [$inst findITerm A]]
  }
  return $made
}

proc clock_pad_name {prefix} {
  set block [ord::get_db_block]
  if {![info exists ::clock_pad_count]} { set ::clock_pad_count 0 }
  while {[$block findInst ${prefix}_$::clock_pad_count] ne "NULL"} { incr ::clock_pad_count }
  return ${prefix}_$::clock_pad_count
}


# Arrival at a clock net's driver output, {corner ps}
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  return [iterm_arrival $driver]
}

# The net further up the pin's tree whose driver's arrival at the corner is
# the latest at or before want, and that arrival; the pin's own net and
# arrival if want is not earlier than the pin's arrival
proc net_at_or_before {iterm want corner} {
  set net [$iterm getNet]
  set arrival [dict get [iterm_arrival $iterm] $corner]
  set up $net
  while {$arrival > $want} {
    set driver [$up getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set above [$input getNet]
    if {[$above getFirstOutput] eq "NULL"} break
    set up $above
    set net $up
    set arrival [dict get [net_arrival $up] $corner]
  }
  return [list $net $arrival]
}

# Bring each clock gate's branch to the mean arrival of the ungated
# registers at the corner: its clock pin moves up the tree where the branch
# is late, and gets pad buffers where it is early. Every move in a pass is
# judged on the timing at the start of the pass. Returns the buffers added.
proc balance_clock_gates {clock corner cell step {passes 3}} {
  set block [ord::get_db_block]
  set added {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set groups [clock_sink_groups $clock]
    set target [mean_arrival [dict get $groups free] $corner]
    set plan {}
    set worst 0
    dict for {group iterms} $groups {
      if {$group eq "free"} continue
      set shift [expr {$target - [mean_arrival $iterms $corner]}]
      set worst [expr {max($worst, abs($shift))}]
      if {abs($shift) < $step / 2} continue
      set pin [[$block findInst $group] findITerm CLK]
      set now [dict get [iterm_arrival $pin] $corner]
      set want [expr {$now + $shift}]
      if {$shift < 0} {
        lassign [net_at_or_before $pin $want $corner] net arrival
      } else {
        set net [$pin getNet]
        set arrival $now
      }
      lappend plan $pin $net [expr {int(floor(($want - $arrival) / $step + 0.5))}]
    }
    puts [format "Gate balance pass %d: ungated mean %.1f ps, worst branch off by %.1f ps, %d branches to change" $pass $target $worst [expr {[llength $plan] / 3}]]
    if {![llength $plan]} break
    foreach {pin net count} $plan {
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
    }
    estimate_parasitics -placement
    foreach {pin net count} $plan {
      if {$count > 0} {
        lappend added {*}[pad_loads $net [list $pin] $cell $count clock_pad]
      }
    }
    estimate_parasitics -placement
  }
  return $added
}

# Loads of a clock net: {child net} for a buffer, inverter or clock gate
# that it drives, {sink iterm} for a register or partition clock pin
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} { lappend loads [list $iterm [$output getNet]] }
    } else {
      lappend loads [list $iterm ""]
    }
  }
  return $loads
}

# Smallest deficit below each net, from the deficits of its sinks
proc subtree_deficits {net deficits memo_name} {
  upvar $memo_name memo
  set least inf
  foreach load [clock_loads $net] {
    lassign $load iterm child
    if {$child ne ""} {
      set value [subtree_deficits $child $deficits memo]
    } elseif {[dict exists $deficits $iterm]} {
      set value [dict get $deficits $iterm]
    } else {
      continue
    }
    set least [expr {min($least, $value)}]
  }
  dict set memo $net $least
  return $least
}

# Pad the tree from the top down: each branch gets as many buffers as the
# smallest deficit below it allows, less what is already ahead of it
proc pad_subtree {net applied memo_name deficits cell step added_name} {
  upvar $memo_name memo
  upvar $added_name added
  set by_count {}
  foreach load [clock_loads $net] {
    lassign $load iterm child
    if {$child ne ""} {
      if {![dict exists $memo $child]} continue
      set room [expr {[dict get $memo $child] - $applied}]
    } else {
      # registers on this net are padded with their neighbours only
      continue
    }
    if {$room == inf} continue
    set count [expr {int(floor($room / $step))}]
    dict lappend by_count [expr {max($count, 0)}] [list $iterm $child]
  }
  # Each branch gets its own chain, beside its load, so that no pad drives
  # a long wire
  dict for {count loads} $by_count {
    foreach load $loads {
      if {$count > 0} {
        lappend added {*}[pad_loads $net [list [lindex $load 0]] $cell $count clock_pad]
      }
      pad_subtree [lindex $load 1] [expr {$applied + $count * $step}] memo $deficits $cell $step added
    }
  }
}

# Balance every sink of the clock tree rooted at the port to the latest
# leaf net's mean arrival at the corner. Returns the buffers added.
proc pad_clock_tree {port corner cell step {passes 2}} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set added {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    sta::worst_slack_cmd max
    set arrivals {}
    set by_net {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $port] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [$pin port_name]]
      set time [sta::time_sta_ui [dict get $corners $corner]]
      dict set arrivals $iterm $time
      dict lappend by_net [$iterm getNet] $time
    }
    set target -inf
    dict for {net times} $by_net {
      set target [expr {max($target, [tcl::mathop::+ {*}$times] / [llength $times])}]
    }
    set deficits [dict map {iterm time} $arrivals {expr {$target - $time}}]
    set memo {}
    subtree_deficits $root $deficits memo
    set before [llength $added]
    pad_subtree $root 0.0 memo $deficits $cell $step added
    puts [format "Tree pad pass %d: target %.1f ps, %d buffers added" $pass $target [expr {[llength $added] - $before}]]
    estimate_parasitics -placement
  }
  return $added
}

# Mean of a block's clock insertion at a corner, from the min and max clock
# tree paths (rising) of its Liberty view, in ps
proc block_insertion {lib_file} {
  set text [read [set f [open $lib_file]]]
  close $f
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "no $kind rise in $lib_file"
    }
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Hang each detached partition clock pin on the register tree so that its
# arrival at the corner is want ps: a buffer beside the pin, driven from the
# tree net whose driver's arrival is the latest that leaves room for it, and
# pad buffers ahead of it for the rest. Returns the buffers added.
proc hang_partition_clocks {pins port want corner cell hang_cell step} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set leaf_buffers [tree_buffers $root]
  set added {}
  set hung {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach buffer $leaf_buffers {
      lassign [inst_center $buffer] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }
    # Up the tree from the nearest leaf until there is room for the buffer
    set net [[$nearest findITerm A] getNet]
    while {1} {
      set arrival [dict get [net_arrival $net] $corner]
      if {$arrival + $step <= $want} break
      set driver [$net getFirstOutput]
      set above [[[$driver getInst] findITerm A] getNet]
      if {[$above getFirstOutput] eq "NULL"} break
      set net $above
    }
    set name "[string map {\\ {} . _ [ _ ] _} [[$pin getInst] getName]]_clock"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hang_cell] "${name}_buffer"]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    # beside the partition's spine edge, outside it
    set box [[$pin getInst] getBBox]
    set gap [expr {2 * [$block getDbUnitsPerMicron]}]
    set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    if {[$box xMin] > $die_centre} {
      set x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend hung $pin $buffer
    puts "[[$pin getInst] getName]/clk hangs on [$net getName] (driver arrival [format %.1f $arrival] ps)"
  }
  estimate_parasitics -placement

  # Up the tree while late, then pads for what is left, every pin judged on
  # the timing at the start of a pass
  for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    set plan {}
    foreach {pin buffer} $hung {
      set now [dict get [iterm_arrival $pin] $corner]
      set input [$buffer findITerm A]
      set net [$input getNet]
      if {$now > $want + $step / 2} {
        set driver [$net getFirstOutput]
        set above [[[$driver getInst] findITerm A] getNet]
        if {[$above getFirstOutput] ne "NULL"} {
          lappend plan $input $above 0
          continue
        }
      }
      set count [expr {int(floor(($want - $now) / $step + 0.3))}]
      if {$count > 0} {
        lappend plan $input $net $count
      }
      puts [format "%s/clk at %.1f ps for %.1f" [[$pin getInst] getName] $now $want]
    }
    if {![llength $plan]} break
    foreach {input net count} $plan {
      if {$count == 0} {
        $input disconnect
        $input connect $net
      }
    }
    estimate_parasitics -placement
    foreach {input net count} $plan {
      if {$count > 0} {
        lappend added {*}[pad_loads $net [list $input] $cell $count clock_pad]
      }
    }
    estimate_parasitics -placement
  }
  return $added
}
