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
# The top's clk flops go clock branch by clock branch (the net on their
# clock pin before the tree is built), each branch in serpentine order and
# the branches in the order of their centres. Where a chain passes from one
# branch to another, a DLLx1 lockup latch clocked by the branch it leaves
# holds the bit for half a cycle. T23 stitched the whole die in one
# serpentine, and 5,932 of its 9,962 hold buffers sat on links between flops
# a few um apart under different clock gates, whose clocks share little of
# the tree.
#
# A DLLx1 lockup latch on clk sits ahead of every partition scan input and
# after every partition scan output that a top flop follows: the partition's
# flops are clocked on a branch of their own, and the latch holds the
# shifted bit for half a cycle more. An AND with scan_en follows the latch
# ahead of a partition. The pclk flops close the first chain. The clk tree
# has far more insertion than the local pclk tree, so the one step from clk
# to pclk flops is safe for hold and needs no latch, while a step from pclk
# to clk flops would.
proc scan_stitch {chains bank_chain_length report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stripe [expr {10 * [$block getDbUnitsPerMicron]}]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set clock_net [[$block findBTerm clk] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]

  # Top flops by clock branch, partition chains by their scan input
  set groups {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      for {set index 0} {$index < 8} {incr index} {
        lassign [[$inst findITerm "scan_in\[$index\]"] getAvgXY] found x y
        dict set groups [list $inst $index] [list [list $x $y $bank_chain_length [list $inst $index]]]
      }
      continue
    }
    if {![string match SDFH* [$master getName]]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq "pclk"} {
      lappend apb_flops [list {*}[scan_position $inst $stripe] 1 $inst]
    } elseif {$root eq "clk"} {
      lassign [$inst getLocation] x y
      dict lappend groups [[$inst findITerm CLK] getNet] [list $x $y 1 $inst]
    } else {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
  }
  set apb_flops [lsort -integer -index 1 $apb_flops]
  set apb_flops [lsort -integer -index 0 $apb_flops]
  set pclk_flops {}
  foreach flop $apb_flops {
    dict set pclk_flops [lindex $flop 3] 1
  }

  # Branches in serpentine order of their centres, each in serpentine order
  set centres {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set band [expr {$sum_y / [llength $members] / $stripe}]
    set along [expr {$sum_x / [llength $members]}]
    lappend centres [list $band [expr {$band % 2 ? -$along : $along}] $key]
  }
  set centres [lsort -integer -index 1 $centres]
  set items {}
  foreach centre [lsort -integer -index 0 $centres] {
    set members {}
    foreach member [dict get $groups [lindex $centre 2]] {
      lassign $member x y size object
      set band [expr {$y / $stripe}]
      lappend members [list $band [expr {$band % 2 ? -$x : $x}] $size $object]
    }
    set members [lsort -integer -index 1 $members]
    lappend items {*}[lsort -integer -index 0 $members]
  }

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

  set latches 0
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
    set branch ""
    set anchor ""
    foreach entry $entries {
      set object [lindex $entry 3]
      if {[llength $object] == 1} {
        set own [[$object findITerm CLK] getNet]
        if {[dict exists $pclk_flops $object]} {
          set branch ""
        }
        if {$branch ne "" && $branch ne $own} {
          set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
          [$latch findITerm CLK] connect $latch_clock
          [$latch findITerm D] connect $previous
          set previous [odb::dbNet_create $block "scan_lockup_${latches}_q"]
          [$latch findITerm Q] connect $previous
          lassign [$anchor getAvgXY] found x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          incr latches
        }
        [$object findITerm SI] connect $previous
        set previous [pin_net [$object findITerm QN] "[$object getName]_scan"]
        set branch $own
        set latch_clock $own
        set anchor [$object findITerm QN]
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
      set branch partition
      set latch_clock $clock_net
      set anchor [$inst findITerm "scan_out\[$index\]"]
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
  puts "Scan: $chains chains of $lengths flops, $latches lockup latches between clock branches"
}
