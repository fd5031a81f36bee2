# Clock tree tidying and balancing after the tree builder, for the top level
#
# The tree builder balances clock-gated branches against ungated ones only
# coarsely, and leaves registers far from its H-tree's leaves late. Arrivals
# are taken at every register clock pin midway between early and late, as
# sign-off's SDC helpers do.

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

# Put count buffers of the cell ahead of the loads, on their net. With
# placement "load" they stack beside the first load, with "driver" they
# start beside the net's driver and share the wire to the first load, each
# driving an equal part of it, and with "even" they split that wire into
# count + 1 equal parts. Paths keep clear of the partitions. Returns the new
# buffers.
proc pad_loads {net loads cell count prefix {placement load}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set made {}
  lassign [net_source $net] from_x from_y
  lassign [inst_center [[lindex $loads 0] getInst]] to_x to_y
  set path [clear_path $from_x $from_y $to_x $to_y]
  switch $placement {
    load { set points [lrepeat $count [list $to_x $to_y]] }
    driver { set points [lrange [linsert [path_points $path [expr {$count - 1}]] 0 [list $from_x $from_y]] 0 [expr {$count - 1}]] }
    even { set points [path_points $path $count] }
  }
  # insert_buffer stops on a location near the die's edge (RSZ-0086, run
  # T11), so pads go at least 5 um inside the core; placement legalizes them
  set core [$block getCoreArea]
  set inset [expr {5 * $units}]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $points $i] x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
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

# Location of a net's driver in dbu, or of its port
proc net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [inst_center [$driver getInst]]
  }
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  return [list $x $y]
}

# Partition outlines in dbu, each widened by 1 um
proc partition_boxes {} {
  if {![info exists ::partition_boxes]} {
    set margin [[ord::get_db_block] getDbUnitsPerMicron]
    set ::partition_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::partition_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  return $::partition_boxes
}

proc inside_partition {x y} {
  foreach box [partition_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Whether a horizontal or vertical segment stays out of every partition
proc segment_clear {x0 y0 x1 y1} {
  foreach box [partition_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} { return 0 }
  }
  return 1
}

# Corner points of a rectilinear path clear of the partitions, in dbu: one of
# the two L shapes where either is clear, else a breadth-first search on a
# 4 um grid. An end inside a partition is left as it is.
proc clear_path {x0 y0 x1 y1} {
  if {[segment_clear $x0 $y0 $x1 $y0] && [segment_clear $x1 $y0 $x1 $y1]} {
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  if {[segment_clear $x0 $y0 $x0 $y1] && [segment_clear $x0 $y1 $x1 $y1]} {
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  set block [ord::get_db_block]
  set grid [expr {4 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set columns [expr {[$die xMax] / $grid}]
  set rows [expr {[$die yMax] / $grid}]
  set start [list [expr {$x0 / $grid}] [expr {$y0 / $grid}]]
  set goal [list [expr {$x1 / $grid}] [expr {$y1 / $grid}]]
  set previous [dict create $start {}]
  set frontier [list $start]
  while {[llength $frontier] && ![dict exists $previous $goal]} {
    set next {}
    foreach cell $frontier {
      lassign $cell column row
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set neighbour [list [expr {$column + $dx}] [expr {$row + $dy}]]
        lassign $neighbour c r
        if {$c < 0 || $r < 0 || $c > $columns || $r > $rows || [dict exists $previous $neighbour]} continue
        if {$neighbour ne $goal && [inside_partition [expr {$c * $grid}] [expr {$r * $grid}]]} continue
        dict set previous $neighbour $cell
        lappend next $neighbour
      }
    }
    set frontier $next
  }
  if {![dict exists $previous $goal]} {
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  set cells {}
  for {set cell $goal} {$cell ne ""} {set cell [dict get $previous $cell]} {
    set cells [linsert $cells 0 $cell]
  }
  set path [list [list $x0 $y0]]
  foreach cell [lrange $cells 1 end-1] {
    lassign $cell column row
    lappend path [list [expr {$column * $grid}] [expr {$row * $grid}]]
  }
  lappend path [list $x1 $y1]
  return $path
}

proc path_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# Points spaced evenly along a path, count of them, from its start
proc path_points {path count} {
  set total [path_length $path]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set want [expr {$total * $i / ($count + 1.0)}]
    set walked 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set step [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$walked + $step >= $want} {
        set share [expr {$step ? ($want - $walked) / $step : 0}]
        lappend points [list [expr {round($ax + $share * ($bx - $ax))}] [expr {round($ay + $share * ($by - $ay))}]]
        break
      }
      set walked [expr {$walked + $step}]
    }
  }
  return $points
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

# Length in um of the path clear of the partitions from a net's driver to an
# iterm's instance
proc path_distance {net iterm} {
  lassign [net_source $net] from_x from_y
  lassign [inst_center [$iterm getInst]] to_x to_y
  return [expr {double([path_length [clear_path $from_x $from_y $to_x $to_y]]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The net further up the pin's tree to hang the pin on, so that it arrives
# at want at the corner, and the pads it then needs: {net arrival count},
# with the driver's arrival. The pin stays on its own net if want is not
# earlier than its arrival, or if no net above will do. A pin that moves
# takes the lowest net whose pads, from its driver on, bring the pin to
# want and give the wire a pad every reach um, taking a pad as step ps plus
# wire ps for each um that it drives. A pin more than 20 um from its new
# driver gets one pad at least, so that the net above keeps its own span.
proc net_at_or_before {iterm want corner step reach wire} {
  set own [$iterm getNet]
  set arrival [dict get [iterm_arrival $iterm] $corner]
  if {$arrival <= $want} {
    return [list $own $arrival [expr {int(floor(($want - $arrival) / $step + 0.5))}]]
  }
  set net $own
  while {1} {
    # up onto nets of tree buffers only, since a gate's x1 output has no
    # drive to spare
    set input [[[$net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set arrival [dict get [net_arrival $net] $corner]
    set distance [path_distance $net $iterm]
    set least [expr {$distance > 20 ? int(ceil($distance / $reach)) : 0}]
    set count [expr {max(int(floor(($want - $arrival - $wire * $distance) / $step + 0.5)), $least)}]
    if {$arrival + $count * $step + $wire * $distance <= $want + $step / 2} {
      return [list $net $arrival $count]
    }
  }
  return [list $own [dict get [iterm_arrival $iterm] $corner] 0]
}

# Shift each branch by its amount at the corner, given as pairs of the
# branch's clock input pin and ps: a late branch's pin moves up the tree and
# an early one gets pads, every move judged on the timing before any of
# them. Returns the buffers added.
proc shift_branches {shifts corner cell step reach wire} {
  set plan {}
  foreach {pin shift} $shifts {
    set own [$pin getNet]
    set now [dict get [iterm_arrival $pin] $corner]
    lassign [net_at_or_before $pin [expr {$now + $shift}] $corner $step $reach $wire] net arrival count
    lappend plan $pin $net $count [expr {$net eq $own ? "load" : "driver"}]
  }
  foreach {pin net count placement} $plan {
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
    }
  }
  estimate_parasitics -placement
  set added {}
  foreach {pin net count placement} $plan {
    if {$count > 0} {
      lappend added {*}[pad_loads $net [list $pin] $cell $count clock_pad $placement]
    }
  }
  estimate_parasitics -placement
  return $added
}

# Bring each clock gate's branch to the mean arrival of the ungated
# registers at the corner. Returns the buffers added.
proc balance_clock_gates {clock corner cell step reach wire {passes 3}} {
  set block [ord::get_db_block]
  set added {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set groups [clock_sink_groups $clock]
    set target [mean_arrival [dict get $groups free] $corner]
    set shifts {}
    set worst 0
    dict for {group iterms} $groups {
      if {$group eq "free"} continue
      set shift [expr {$target - [mean_arrival $iterms $corner]}]
      set worst [expr {max($worst, abs($shift))}]
      if {abs($shift) < $step / 2} continue
      lappend shifts [[$block findInst $group] findITerm CLK] $shift
    }
    puts [format "Gate balance pass %d: ungated mean %.1f ps, worst branch off by %.1f ps, %d branches to change" $pass $target $worst [expr {[llength $shifts] / 2}]]
    if {![llength $shifts]} break
    lappend added {*}[shift_branches $shifts $corner $cell $step $reach $wire]
  }
  return $added
}

# Bring every leaf net later than the given share of the registers back to
# that arrival at the corner, by moving its driver up the tree. A leaf that
# its clock gate drives has no driver to move, and is left to the gate.
# Returns the buffers added.
proc pull_late_leaves {clock corner share cell step reach wire} {
  set arrivals [register_arrivals $clock $corner]
  set sorted [lsort -real [dict values $arrivals]]
  set target [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
  set by_net {}
  dict for {pin arrival} $arrivals {
    dict lappend by_net [$pin getNet] $arrival
  }
  set shifts {}
  dict for {net times} $by_net {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean < $target + $step / 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} continue
    lappend shifts $input [expr {$target - $mean}]
  }
  puts [format "Late leaves: %d nets after %.1f ps" [expr {[llength $shifts] / 2}] $target]
  if {![llength $shifts]} { return {} }
  return [shift_branches $shifts $corner $cell $step $reach $wire]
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
  set loads [clock_loads $net]
  set branches 0
  foreach load $loads {
    if {[lindex $load 1] ne ""} { incr branches }
  }
  foreach load $loads {
    lassign $load iterm child
    if {$child ne ""} {
      if {![dict exists $memo $child]} continue
      set room [expr {[dict get $memo $child] - $applied}]
    } elseif {$branches == 0 || ![dict exists $deficits $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
      # registers on a leaf net are padded with their neighbours, from
      # above, and the partitions' pins are hung later
      continue
    } else {
      # A register on a net that also drives tree buffers gets a chain of
      # its own: T24's tree left one register of the response crossbar on
      # an upper net of the H-tree, 104 ps ahead of the registers' mean
      set room [expr {[dict get $deficits $iterm] - $applied}]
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
      if {[lindex $load 1] ne ""} {
        pad_subtree [lindex $load 1] [expr {$applied + $count * $step}] memo $deficits $cell $step added
      }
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

# Mean clock insertion of a block at a corner, in ps, as its view's session
# wrote it beside the Liberty view
proc block_insertion {views corner} {
  set path $views/vtlb_bank_$corner.insertion
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {^mean (-?[0-9.]+) ps} $text -> mean]} {
    error "no mean insertion in $path"
  }
  return $mean
}

# Hang each detached partition clock pin on the register tree, with a buffer
# beside the pin, first driven from the net of the nearest leaf buffer.
# Returns the pins and their buffers, in pairs.
proc hang_partition_clocks {pins port hang_cell} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set leaf_buffers [tree_buffers $root]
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
    set net [[$nearest findITerm A] getNet]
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
    lappend hung $pin $buffer
    puts "[[$pin getInst] getName]/clk hangs beside [$nearest getName]"
  }
  estimate_parasitics -placement
  return $hung
}

# Move each hung partition pin along the tree until it arrives at want ps,
# a dict by corner, as near at the slow and the fast corner at once. A pin
# early by e_slow and e_fast gets shift = -(e_slow + e_fast) / (1 + r) at
# the slow corner, where r is the fast to slow ratio of its own arrival, so
# that it ends as late at one corner as it is early at the other. Returns
# the buffers added.
proc level_partition_clocks {hung wants cell step reach wire} {
  set added {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set shifts {}
    foreach {pin buffer} $hung {
      set now [iterm_arrival $pin]
      set early_slow [expr {[dict get $now slow] - [dict get $wants slow]}]
      set early_fast [expr {[dict get $now fast] - [dict get $wants fast]}]
      set ratio [expr {[dict get $now fast] / [dict get $now slow]}]
      set shift [expr {-($early_slow + $early_fast) / (1.0 + $ratio)}]
      puts [format "%s/clk at %.1f and %.1f ps for %.1f and %.1f (slow, fast): shift %.1f" [[$pin getInst] getName] \
        [dict get $now slow] [dict get $now fast] [dict get $wants slow] [dict get $wants fast] $shift]
      if {abs($shift) > $step / 2} {
        lappend shifts [$buffer findITerm A] $shift
      }
    }
    if {![llength $shifts]} break
    lappend added {*}[shift_branches $shifts slow $cell $step $reach $wire]
  }
  return $added
}

# Buffers of the tree rooted at the port, and of the gated subtrees below
# its clock gates unless gates is 0
proc clock_tree_buffers {port {gates 1}} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [clock_loads $net] {
      lassign $load iterm child
      if {$child eq ""} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        if {!$gates} continue
      } else {
        lappend found $inst
      }
      lappend pending $child
    }
  }
  return $found
}

# Move every tree buffer that drives at least min_loads buffers to the middle
# of its loads, where that brings its loads 10 um closer on average.
# The tree builder leaves its H-tree leaves on the H-tree's grid, and in the
# north and south bands their clusters lie up to 90 um to one side. Returns
# the number moved.
proc centre_tree_buffers {port min_loads} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  foreach buffer [clock_tree_buffers $port] {
    set loads {}
    foreach load [clock_loads [[$buffer findITerm Y] getNet]] {
      lassign $load iterm child
      if {$child eq ""} continue
      lappend loads [inst_center [$iterm getInst]]
    }
    if {[llength $loads] < $min_loads} continue
    set sum_x 0
    set sum_y 0
    foreach point $loads {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    if {[inside_partition $centre_x $centre_y]} continue
    lassign [inst_center $buffer] x0 y0
    set before 0
    set after 0
    foreach point $loads {
      lassign $point x y
      set before [expr {$before + abs($x - $x0) + abs($y - $y0)}]
      set after [expr {$after + abs($x - $centre_x) + abs($y - $centre_y)}]
    }
    if {($before - $after) / [llength $loads] < 10 * $units} continue
    set master [$buffer getMaster]
    $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Move the root buffer of each gated subtree halfway to its clock gate. The
# tree builder puts it at the middle of the subtree, up to 30 um from the
# gate, whose x1 output is too weak for that wire, and the buffer's own
# loads lie up to 50 um from the gate. Returns the number moved.
proc pull_gate_buffers {port} {
  set block [ord::get_db_block]
  set moved 0
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [clock_loads $net] {
      lassign $load iterm child
      if {$child eq ""} continue
      lappend pending $child
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      set loads [clock_loads $child]
      if {[llength $loads] != 1 || [lindex $loads 0 1] eq ""} continue
      set buffer [[lindex $loads 0 0] getInst]
      if {[path_distance $child [lindex $loads 0 0]] < 10.0} continue
      lassign [$gate getLocation] x y
      lassign [$buffer getLocation] buffer_x buffer_y
      $buffer setLocation [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  return $moved
}

# Split the loads of every buffer of the tree rooted at the port whose loads
# span more than span um, or number most or more, into two halves across
# the longer side, each behind a buffer of the cell at its middle. A driver
# in the middle of a wide net is still half the span from its farthest
# loads, and the router's trees for the H-tree leaves with 17 to 23 loads
# came out at twice the slew of the placement estimate (99 ps at TT on
# global-route parasitics). Gated subtrees are left whole, since a stage
# more below a gate moves the gate a stage earlier, and its enable loses
# that much setup slack. Returns the number of nets split.
proc split_wide_nets {port span most cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  foreach buffer [clock_tree_buffers $port 0] {
    set net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach load [clock_loads $net] {
      lassign [inst_center [[lindex $load 0] getInst]] x y
      lappend loads [list [lindex $load 0] $x $y]
    }
    if {[llength $loads] < 4} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) < $span * $units && [llength $loads] < $most} continue
    set axis [expr {$width > $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set name [clock_pad_name clock_split]
      set result [insert_buffer -buffer_cell $cell -net [$net getName] \
        -load_pins [lmap load $group {sta_pin [lindex $load 0]}] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name ${name}_net]
      [[[sta::sta_to_db_inst $result] findITerm Y] getNet] setSigType CLOCK
    }
    incr split
  }
  return $split
}

# Buffer every wire of the tree rooted at the port that runs more than length
# um from its driver, port included, along a path clear of the partitions.
# Returns the buffers added.
proc repeat_clock_wires {port cell length} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lassign [net_source $net] from_x from_y
    foreach load [clock_loads $net] {
      lassign $load iterm child
      if {$child ne ""} { lappend pending $child }
      lassign [inst_center [$iterm getInst]] to_x to_y
      set distance [expr {double([path_length [clear_path $from_x $from_y $to_x $to_y]]) / $units}]
      set count [expr {int(ceil($distance / $length)) - 1}]
      if {$count > 0} {
        lappend added {*}[pad_loads $net [list $iterm] $cell $count clock_repeat even]
      }
    }
  }
  return $added
}

# Swap every buffer of the tree rooted at the port whose distances to its
# loads add up to more than length um to the cell. Returns the number
# swapped.
proc strengthen_wide_nets {port length cell} {
  set master [[ord::get_db] findMaster $cell]
  set changed 0
  foreach buffer [clock_tree_buffers $port] {
    set net [[$buffer findITerm Y] getNet]
    set total 0.0
    foreach load [clock_loads $net] {
      set total [expr {$total + [path_distance $net [lindex $load 0]]}]
    }
    if {$total > $length && [$buffer getMaster] ne $master} {
      $buffer swapMaster $master
      incr changed
    }
  }
  return $changed
}

# Clock arrival at every register of the clock, on its active edge, as
# sign-off measures it: a dict of db iterm -> ps at the corner
proc register_arrivals {clock corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict set found [$inst findITerm [$pin port_name]] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $found
}

# Clock pins of the registers that launch to or capture from a port, as db
# iterms. Clock ports are left out, since their fanout is every register.
proc port_register_pins {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]
  set insts {}
  foreach pin [get_fanout -flat -from $inputs -endpoints_only] {
    dict set insts [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -flat -to [all_outputs] -startpoints_only] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    dict set insts [get_full_name $inst] 1
  }
  set iterms {}
  foreach pin [dict keys [dict get [::clock_arrival::latencies] clk]] {
    if {[dict exists $insts [get_full_name [$pin instance]]]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lappend iterms [$inst findITerm [$pin port_name]]
    }
  }
  return $iterms
}

# Bring the port registers to within tolerance of the mean of every register
# at the slow and the fast corner at once: a leaf net whose port registers
# are off by e_slow and e_fast on average is shifted by
# -(e_slow + e_fast) / (1 + r) at the slow corner, r being their own fast to
# slow ratio. A late net has its driver moved up the tree, and an early one
# gets pads. Balanced at SS alone, T23's port registers came 13.4 ps late at
# FF, and hold repair buffered every input path for it. Lockup latches
# count on their active edge, the falling one. Returns the buffers added.
proc balance_port_registers {pins corner cell step tolerance reach wire {passes 2}} {
  set added {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach side {slow fast} {
      set arrivals($side) [register_arrivals clk $side]
      set target($side) [expr {[tcl::mathop::+ {*}[dict values $arrivals($side)]] / [dict size $arrivals($side)]}]
    }
    set by_net {}
    set worst 0
    foreach pin $pins {
      dict lappend by_net [$pin getNet] $pin
      foreach side {slow fast} {
        set worst [expr {max($worst, abs([dict get $arrivals($side) $pin] - $target($side)))}]
      }
    }
    set shifts {}
    set early {}
    dict for {net loads} $by_net {
      foreach side {slow fast} {
        set mean($side) [expr {[tcl::mathop::+ {*}[lmap load $loads {dict get $arrivals($side) $load}]] / [llength $loads]}]
      }
      set ratio [expr {$mean(fast) / $mean(slow)}]
      set shift [expr {-($mean(slow) - $target(slow) + $mean(fast) - $target(fast)) / (1.0 + $ratio)}]
      if {$shift < -$tolerance} {
        set input [[[$net getFirstOutput] getInst] findITerm A]
        if {$input ne "NULL"} {
          lappend shifts $input $shift
        }
      } elseif {$shift > $tolerance} {
        lappend early $net $loads [expr {int(floor($shift / $step + 0.5))}]
      }
    }
    puts [format "Port register pass %d: register mean %.1f and %.1f ps (slow, fast), worst port register off by %.1f ps, %d nets late, %d early" \
      $pass $target(slow) $target(fast) $worst [expr {[llength $shifts] / 2}] [expr {[llength $early] / 3}]]
    if {![llength $shifts] && ![llength $early]} break
    foreach {net loads count} $early {
      if {$count > 0} {
        lappend added {*}[pad_loads $net $loads $cell $count clock_pad]
      }
    }
    lappend added {*}[shift_branches $shifts $corner $cell $step $reach $wire]
  }
  return $added
}
