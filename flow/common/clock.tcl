# Macro clock pins on the register tree, and clock arrivals at the sinks

# Take every macro's clock pin off its net before the tree is built, so the
# tree builder does not give the macros a tree of their own. Returns the pins.
proc detach_macro_clocks {pin_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "[$inst getName] has no clock on $pin_name"
    }
    $pin disconnect
    lappend pins $pin
  }
  return $pins
}

# Clock buffers reached from a net through buffers alone, stopping at clock
# gates, and those of them that drive a register
proc tree_buffers {net} {
  set buffers {}
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend pending $output
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
  }
  set leaf_buffers {}
  foreach buffer $buffers {
    if {[[$buffer findITerm Y] getNet] in $leaves} {
      lappend leaf_buffers $buffer
    }
  }
  return $leaf_buffers
}

# Give each detached macro pin a buffer of its own, driven from the same net
# as the nearest leaf buffer of the ungated tree and of the same size, so the
# macro is clocked with the registers around it. With levels above 0, the new
# buffer hangs that many levels further up, which clocks the macro earlier.
proc hang_macro_clocks {pins clock_port levels} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  set leaf_buffers [tree_buffers $root]
  if {![llength $leaf_buffers]} {
    error "no leaf buffer on the ungated tree of $clock_port"
  }
  set index 0
  foreach pin $pins {
    set inst [$pin getInst]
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
    set parent $nearest
    for {set level 0} {$level < $levels} {incr level} {
      set driver [[[$parent findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set parent [$driver getInst]
    }
    set source [[$parent findITerm A] getNet]
    set name "[string map {\\ {} . _ [ _ ] _} [$inst getName]]_clock"
    set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$pin_x - [[$nearest getMaster] getWidth] - 400}] [expr {$pin_y - [[$nearest getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "[$inst getName]/[[$pin getMTerm] getName] hangs on [$source getName] beside [$nearest getName]"
    incr index
  }
}

# Minimum, mean and maximum clock arrival at register and macro clock pins,
# per corner, in ps. Uses the latencies of the sign-off SDC helpers, which
# the constraints source.
proc clock_arrivals {clock} {
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set all [::clock_arrival::latencies]
  set found {}
  dict for {pin corners} [dict get $all $clock] {
    set kind [expr {[[[$pin instance] cell] name] in $macros ? "macro" : "register"}]
    dict for {corner time} $corners {
      dict lappend found "$corner $kind" [sta::time_sta_ui $time]
    }
  }
  return $found
}

proc format_arrivals {arrivals} {
  set lines {}
  foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-16s %5d pins, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" $key \
      [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  return [join $lines \n]
}

# Largest clock arrival of a scan flop over that of the flop ahead of it in
# its chain, per corner, in ps. A chain link needs a lockup latch only where
# this is too large for hold buffers to cover.
proc scan_link_skew {clock} {
  set all [dict get [::clock_arrival::latencies] $clock]
  set arrival {}
  dict for {pin corners} $all {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] $corners
  }
  set worst {}
  foreach flop [scan_flops] {
    set net [[$flop findITerm SI] getNet]
    # Step back through chain buffers to the flop ahead
    set previous ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set previous $inst
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$previous eq ""} continue
    set from [dict get $arrival [$previous getName]]
    set to [dict get $arrival [$flop getName]]
    dict for {corner time} $to {
      set skew [sta::time_sta_ui [expr {$time - [dict get $from $corner]}]]
      if {![dict exists $worst $corner] || $skew > [lindex [dict get $worst $corner] 0]} {
        dict set worst $corner [list $skew "[$previous getName] -> [$flop getName]"]
      }
    }
  }
  return $worst
}
