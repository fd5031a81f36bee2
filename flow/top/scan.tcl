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

# Stitch the scan flops into balanced chains from scan_in[k] to scan_out[k].
# The pclk flops close the first chain. The clk tree has far more insertion
# than the local pclk tree, so the one step from clk to pclk flops is safe for
# hold and needs no lockup latch, while a step from pclk to clk flops would.
proc scan_stitch {chains report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stripe [expr {10 * [$block getDbUnitsPerMicron]}]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

  set domains [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
    set key [scan_position $inst $stripe]
    dict lappend domains $root [list {*}$key $inst]
  }
  set core_flops {}
  foreach entry [lsort -index 1 -integer [lsort -index 0 -integer [dict get $domains clk]]] {
    lappend core_flops [lindex $entry 2]
  }
  set apb_flops {}
  foreach entry [lsort -index 1 -integer [lsort -index 0 -integer [dict get $domains pclk]]] {
    lappend apb_flops [lindex $entry 2]
  }

  # Share the flops out so that every chain has the same length within one
  set total [expr {[llength $core_flops] + [llength $apb_flops]}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
  }
  set first_core [expr {[lindex $lengths 0] - [llength $apb_flops]}]
  if {$first_core < 0} {
    error "the pclk flops alone overfill the first chain"
  }
  set order [dict create 0 [concat [lrange $core_flops 0 [expr {$first_core - 1}]] $apb_flops]]
  set start $first_core
  for {set chain 1} {$chain < $chains} {incr chain} {
    set stop [expr {$start + [lindex $lengths $chain]}]
    dict set order $chain [lrange $core_flops $start [expr {$stop - 1}]]
    set start $stop
  }

  set out [open $report w]
  puts $out "chain length first last"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [dict get $order $chain]

    # No chain ends on a synchronizer's first stage
    if {[string match *meta* [[lindex $flops end] getName]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set previous [scan_head "scan_in\[$chain\]" $buffer_master]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
    }
    scan_tail "scan_out\[$chain\]" $previous $buffer_master

    puts $out "$chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  }
  close $out
  puts "Scan: $total flops in $chains chains of [lsort -integer -unique $lengths]"
}
