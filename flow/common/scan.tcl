# Scan flop swap and chain stitching by location

# Replace every DFFHQNx<n> by SDFHx<n> of the same flavour. With SE low the
# scan flop's QN has the same function. odb cannot swap masters with a
# different pin count, so each flop is destroyed and created again under its
# own name and nets.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    error "scan enable port $enable_port drives no net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net for the pin, created if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The first port buffer on a port's net, if any
# A port bit as a plain word (scan_in[3] becomes scan_in_3). Names that
# start with a bus bit are read back from SPEF as bits of the port bus, which
# leaves their nets unannotated.
proc plain_name {port} {
  return [regsub -all {\[(\d+)\]} $port {_\1}]
}

proc port_buffer {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc place_near_port {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $inst setPlacementStatus PLACED
}

# Chain head: the net that feeds the first SI, behind a buffer at the port
proc scan_head {port buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $port]_pad"]
    $bterm connect $net
  }
  set buffer [port_buffer $net]
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "[plain_name $port]_buffer"]
    [$buffer findITerm A] connect $net
    place_near_port $buffer $bterm
  }
  return [pin_net [$buffer findITerm Y] "[plain_name $port]_buffered"]
}

# Chain tail: the last QN drives the port through a buffer
proc scan_tail {port tail_net buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq ""} {
    $bterm disconnect
    set net [odb::dbNet_create $block "[plain_name $port]_pad"]
    $bterm connect $net
    set driver [odb::dbInst_create $block $buffer_master "[plain_name $port]_buffer"]
    [$driver findITerm Y] connect $net
    place_near_port $driver $bterm
  }
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tail_net
}

# Stitch every scan flop into count chains of equal length. Flops are taken
# clock branch by clock branch (the net on their clock pin before the tree
# is built), branches in order of their mean height and each branch in a
# serpentine of 10 um stripes, and the sequence is cut into equal chains.
# Where a chain passes from one branch to the next, a lockup latch clocked by
# the branch it leaves holds the bit for half a cycle, so that the skew
# between gated and free branches cannot break hold in shift. Returns the
# chain lengths and the number of latches.
proc stitch_scan_chains {count in_port out_port buffer_cell latch_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_cell]
  set latch_master [$db findMaster $latch_cell]
  if {$buffer_master eq "NULL" || $latch_master eq "NULL"} {
    error "no cell $buffer_cell or $latch_cell"
  }
  set stripe [expr {10 * [$block getDbUnitsPerMicron]}]

  # Flops by clock branch
  set branches {}
  foreach inst [scan_flops] {
    set clock [[$inst findITerm CLK] getNet]
    lassign [inst_center $inst] x y
    dict lappend branches $clock [list $inst $x $y]
  }
  set order {}
  dict for {clock flops} $branches {
    set sum 0
    foreach flop $flops { incr sum [lindex $flop 2] }
    lappend order [list $clock [expr {$sum / [llength $flops]}]]
  }
  set sequence {}
  foreach entry [lsort -integer -index 1 $order] {
    set rows {}
    foreach flop [dict get $branches [lindex $entry 0]] {
      dict lappend rows [expr {[lindex $flop 2] / $stripe}] $flop
    }
    set direction -increasing
    foreach row [lsort -integer [dict keys $rows]] {
      lappend sequence {*}[lsort $direction -integer -index 1 [dict get $rows $row]]
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
  }
  set total [llength $sequence]
  if {$total < $count} {
    error "$total scan flops for $count chains"
  }

  # Chains
  set lengths {}
  set latches 0
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set net [scan_head "$in_port\[$chain\]" $buffer_master]
    set previous ""
    foreach entry [lrange $sequence $start [expr {$end - 1}]] {
      set flop [lindex $entry 0]
      if {$previous ne ""} {
        set clock [[$previous findITerm CLK] getNet]
        if {$clock ne [[$flop findITerm CLK] getNet]} {
          set name "[$previous getName]_scan_lockup"
          set latch [odb::dbInst_create $block $latch_master $name]
          [$latch findITerm CLK] connect $clock
          [$latch findITerm D] connect $net
          set net [odb::dbNet_create $block ${name}_q]
          [$latch findITerm Q] connect $net
          lassign [[$previous findITerm QN] getAvgXY] found x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          incr latches
        }
      }
      [$flop findITerm SI] connect $net
      set net [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
      set previous $flop
    }
    scan_tail "$out_port\[$chain\]" $net $buffer_master
    lappend lengths [expr {$end - $start}]
    set start $end
  }
  return [list $lengths $latches]
}

# Loads reached from a net through buffers, inverters and lockup latches:
# scan inputs, partition scan inputs (instance and chain) and port names
proc scan_fanout {net} {
  set inputs {}
  set segments {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend inputs $inst
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend segments [list $inst $chain]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match *_scan_gate_* [$inst getName]] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $inputs $ports $segments]
}

# Walk each chain from its port and return its length in flops, so the
# report shows the chains as stitched, not as planned. A partition's chain
# counts as ::scan_block_chain_length flops. The top's own flops of each
# chain go to ::scan_trace_own, and the partition chains passed to
# ::scan_trace_segments.
proc trace_scan_chains {count in_port out_port} {
  set block [ord::get_db_block]
  set limit [llength [scan_flops]]
  set lengths {}
  set ::scan_trace_own {}
  set ::scan_trace_segments {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    set length 0
    set own 0
    while {1} {
      if {$net eq "NULL"} {
        error "chain $chain is open after $length flops"
      }
      lassign [scan_fanout $net] inputs ports segments
      if {[llength $inputs] + [llength $segments] > 1} {
        error "chain $chain forks after $length flops"
      }
      if {[llength $inputs] == 1} {
        if {[incr own] > $limit} {
          error "chain $chain runs in a loop"
        }
        incr length
        set net [[[lindex $inputs 0] findITerm QN] getNet]
        continue
      }
      if {[llength $segments] == 1} {
        lassign [lindex $segments 0] inst index
        set name "[$inst getName]/scan_out\[$index\]"
        if {$name in $::scan_trace_segments} {
          error "chain $chain runs in a loop through $name"
        }
        lappend ::scan_trace_segments $name
        incr length $::scan_block_chain_length
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        continue
      }
      if {"$out_port\[$chain\]" ni $ports} {
        error "chain $chain does not reach $out_port\[$chain\]"
      }
      break
    }
    lappend lengths $length
    lappend ::scan_trace_own $own
  }
  return $lengths
}
