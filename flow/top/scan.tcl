# Chain stitching of the top's own flops, across the two clock domains

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set found [$driver_inst findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Position along a serpentine over the die, in horizontal stripes
proc scan_position {inst stripe} {
  lassign [$inst getLocation] x y
  set band [expr {$y / $stripe}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [list $band $x]
}

# Six chains through the top's scan flops and the 64 partition chains, in
# serpentine order over the die. A partition chain weighs as many flops as
# it holds, and each chain is cut where its share of the total is reached, so
# the chains differ by at most one partition chain.
#
# A DLLx1 lockup latch on clk sits ahead of every partition scan input: the
# partition's flops are clocked later than the top's by the partition's
# insertion, and the latch holds the shifted bit for half a cycle more. An
# AND with scan_en follows the latch. The
# pclk flops close the first chain. The clk tree has far more insertion than
# the local pclk tree, so the one step from clk to pclk flops is safe for hold
# and needs no latch, while a step from pclk to clk flops would.
proc scan_stitch {chains bank_chain_length report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stripe [expr {10 * [$block getDbUnitsPerMicron]}]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set clock_net [[$block findBTerm clk] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]

  # Top flops by clock, partition chains by their scan input
  set items {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      for {set index 0} {$index < 8} {incr index} {
        lassign [[$inst findITerm "scan_in\[$index\]"] getAvgXY] found x y
        set band [expr {$y / $stripe}]
        lappend items [list $band [expr {$band % 2 ? -$x : $x}] $bank_chain_length [list $inst $index]]
      }
      continue
    }
    if {![string match SDFH* [$master getName]]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq "pclk"} {
      lappend apb_flops [list {*}[scan_position $inst $stripe] 1 $inst]
    } elseif {$root eq "clk"} {
      lappend items [list {*}[scan_position $inst $stripe] 1 $inst]
    } else {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
  }
  set items [lsort -integer -index 1 $items]
  set items [lsort -integer -index 0 $items]
  set apb_flops [lsort -integer -index 1 $apb_flops]
  set apb_flops [lsort -integer -index 0 $apb_flops]

  # Cut points at equal shares of the weight
  set total [llength $apb_flops]
  foreach item $items {
    incr total [lindex $item 2]
  }
  set order {}
  set chain 0
  set weight [llength $apb_flops]
  set current {}
  foreach item $items {
    set size [lindex $item 2]
    set boundary [expr {double($chain + 1) * $total / $chains}]
    if {$chain < $chains - 1 && $weight + $size / 2.0 > $boundary} {
      if {$chain == 0} {
        set current [concat $current $apb_flops]
      }
      lappend order $current
      set current {}
      incr chain
    }
    lappend current $item
    incr weight $size
  }
  lappend order $current
  if {[llength $order] != $chains} {
    error "the flops fill [llength $order] chains, not $chains"
  }

  set out [open $report w]
  puts $out "chain length partition_chains first last"
  set chain 0
  set lengths {}
  foreach entries $order {
    # No chain ends on a synchronizer's first stage
    set last [lindex $entries end 3]
    if {[llength $last] == 1 && [string match *meta* [$last getName]]} {
      set entries [lreplace $entries end-1 end [lindex $entries end] [lindex $entries end-1]]
    }

    set previous [scan_head "scan_in\[$chain\]" $buffer_master]
    set length 0
    set segments 0
    foreach entry $entries {
      set object [lindex $entry 3]
      if {[llength $object] == 1} {
        [$object findITerm SI] connect $previous
        set previous [pin_net [$object findITerm QN] "[$object getName]_scan"]
        incr length
        continue
      }
      lassign $object inst index
      set name "[$inst getName]_scan_lockup_$index"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm D] connect $previous
      set input [$inst findITerm "scan_in\[$index\]"]
      set tie [$input getNet]
      if {$tie ne "NULL"} {
        $input disconnect
      }
      set latched [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $latched
      lassign [$input getAvgXY] found x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED

      # The partition input is held at 0 outside shift, as the RTL ties it,
      # so that its logic stays quiet and the input compares equal
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_scan_gate_$index"]
      [$gate findITerm A] connect $latched
      [$gate findITerm B] connect $enable_net
      set gated [odb::dbNet_create $block "[$inst getName]_scan_in_$index"]
      [$gate findITerm Y] connect $gated
      $input connect $gated
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set previous [pin_net [$inst findITerm "scan_out\[$index\]"] "[$inst getName]_scan_out_$index"]
      incr length $bank_chain_length
      incr segments
    }
    scan_tail "scan_out\[$chain\]" $previous $buffer_master
    lappend lengths $length
    set first [lindex $entries 0 3]
    set last [lindex $entries end 3]
    puts $out "$chain $length $segments [[lindex $first 0] getName] [[lindex $last 0] getName]"
    incr chain
  }
  close $out

  # Tie cells left without a load once the partition inputs were taken off
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  puts "Scan: $chains chains of $lengths flops"
}
