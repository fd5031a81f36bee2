# vtlb clock tree, balanced across gates, branches and partitions
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/clock_balance.tcl
set sdc constraints/vtlb.func.sdc

read_db $top_dir/4_place.odb
read_top_corners
read_constraints $sdc
top_settings
set block [ord::get_db_block]

# Partition obstructions
# The database holds the placed partition's abstract. The routed partition's
# abstract blocks each layer a little further towards its edges, so its
# blockages go in over every copy as the top's own, before anything is routed.
set lef [open $::env(BANK_FINAL_VIEWS)/vtlb_bank.lef]
set obstructions {}
set in_obs 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {[regexp {^M\d$} $layer]} {
      set current $layer
    } else {
      unset -nocomplain current
    }
  } elseif {$in_obs && [info exists current] && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    lappend obstructions [list $current $x1 $y1 $x2 $y2]
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
}
close $lef
if {![llength $obstructions]} {
  error "no routing obstruction in $::env(BANK_FINAL_VIEWS)/vtlb_bank.lef"
}
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  foreach entry $obstructions {
    lassign [lmap value $entry {expr {[string is double $value] ? round($value * $units) : $value}}] layer x1 y1 x2 y2
    switch $orient {
      R0 { set xs [list [expr {[$outline xMin] + $x1}] [expr {[$outline xMin] + $x2}]] }
      MY { set xs [list [expr {[$outline xMax] - $x2}] [expr {[$outline xMax] - $x1}]] }
      default { error "[$inst getName] is placed $orient" }
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [lindex $xs 0] [expr {[$outline yMin] + $y1}] [lindex $xs 1] [expr {[$outline yMin] + $y2}]
  }
}
puts "Partition obstructions: [llength $obstructions] rectangles over each copy"

# M7 over the partitions' M6 pin holes
# Inside a partition's outline M6 is open only in the hole round each M6
# pin, so a top wire that comes down from M7 over the partition lands in a
# hole, and on that pin if it belongs to another net. In run T27 the last
# ECO round's router brought fill_ppn[24] down M7 just inside the west edges
# of u_bank3 and u_bank1 onto the pins of fill_ppn[23] and fill_ppn[25], and
# left both shorts after six iterations and 64 more in a repair stage. M7 is
# now closed over every M6 hole, as M5 already is over every M4 pin, so that
# each pin is reached along its own layer from outside the outline. The
# holes are the abstract's (flow/bank/abstract_outline.tcl). Where a top
# supply strap runs on M7 over a hole, the closure stops at the strap, which
# itself keeps signal wires off M7 there.
source [file dirname [info script]]/../bank/abstract_outline.tcl
proc subtract_box {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$cx1 > $x1} { lappend pieces [list $x1 $y1 $cx1 $y2] }
  if {$cx2 < $x2} { lappend pieces [list $cx2 $y1 $x2 $y2] }
  set mx1 [expr {max($x1, $cx1)}]
  set mx2 [expr {min($x2, $cx2)}]
  if {$cy1 > $y1} { lappend pieces [list $mx1 $y1 $mx2 $cy1] }
  if {$cy2 < $y2} { lappend pieces [list $mx1 $cy2 $mx2 $y2] }
  return $pieces
}
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
if {![llength $straps]} {
  error "no M7 supply strap in the placed database"
}
set guard_holes 0
set guard_boxes 0
set guard_cut 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  set width [expr {min([$master getWidth], [$master getHeight])}]
  set holes 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} continue
        set clearance [pin_clearance $m6 $width [expr {max([$box getDX], [$box getDY])}]]
        set x1 [expr {max(0, [$box xMin] - $clearance)}]
        set x2 [expr {min([$master getWidth], [$box xMax] + $clearance)}]
        set y1 [expr {max(0, [$box yMin] - $clearance)}]
        set y2 [expr {min([$master getHeight], [$box yMax] + $clearance)}]
        switch $orient {
          R0 { set xs [list [expr {[$outline xMin] + $x1}] [expr {[$outline xMin] + $x2}]] }
          MY { set xs [list [expr {[$outline xMax] - $x2}] [expr {[$outline xMax] - $x1}]] }
          default { error "[$inst getName] is placed $orient" }
        }
        set pieces [list [list [lindex $xs 0] [expr {[$outline yMin] + $y1}] [lindex $xs 1] [expr {[$outline yMin] + $y2}]]]
        foreach strap $straps {
          set next {}
          foreach piece $pieces {
            lappend next {*}[subtract_box $piece $strap]
          }
          if {$next ne $pieces} {
            incr guard_cut
          }
          set pieces $next
        }
        foreach piece $pieces {
          odb::dbObstruction_create $block $m7 {*}$piece
          incr guard_boxes
        }
        incr holes
      }
    }
  }
  if {!$holes} {
    error "[$inst getName] has no M6 signal pin"
  }
  incr guard_holes $holes
}
puts "M7 closed over $guard_holes M6 pin holes: $guard_boxes rectangles, $guard_cut cut back at a supply strap"

# Tree
# The partitions' clock pins come off the net, so that the tree builder
# gives them no macro tree of their own; they are hung on the finished tree
# below. The tree builder's macro tree then holds only the clock gates, and
# without its insertion delays it is built like the register tree. Long
# wires get a buffer every 50 um.
# The tree, its repeaters and its pads are SLVT f-buffers. At SS they are
# about 12 ps a stage faster than the LVT BUFx12 at the same load, which
# brought T21's placement from 503 to 389 ps at the registers.
set partition_pins [detach_macro_clocks clk]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -dont_use_dummy_load -no_insertion_delay \
  -distance_between_buffers 50
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Tidy
# The H-tree's leaf buffers move to the middle of their clusters, which lie
# to one side of them in the bands, and each gated subtree's root buffer
# halfway to its gate. Loads that span more than 60 um or number 16 or more
# are split in two, each half behind a buffer of its own. Every wire over
# 100 um then gets buffers, the wires from the clk and pclk pins to their
# root buffers (150 and 190 um) included, along a path around the
# partitions, and buffers whose loads lie 200 um from them in all become
# BUFx16f.
foreach port {clk pclk} {
  puts "Tree buffers moved to their loads under $port: [centre_tree_buffers $port 4]"
}
puts "Subtree buffers moved to their gates: [pull_gate_buffers clk]"
foreach port {clk pclk} {
  puts "Wide nets split under $port: [split_wide_nets $port 60.0 16 BUFx12f_ASAP7_75t_SL]"
  puts "Long wires buffered under $port: [llength [repeat_clock_wires $port BUFx16f_ASAP7_75t_SL 100.0]]"
  puts "Wide nets strengthened under $port: [strengthen_wide_nets $port 200.0 BUFx16f_ASAP7_75t_SL]"
}
estimate_parasitics -placement
file mkdir $top_dir/reports
set report [open $top_dir/reports/5_1_cts.clock w]
puts $report "From the tree builder, partitions not yet hung:\n[format_arrivals [clock_arrivals clk]]"

# Balance
# Gated branches to the ungated registers, then leaf nets later than 90% of
# the registers back to them, then every branch to the latest leaf net, then
# the port registers to the mean of every register, all at the slow corner.
# Pads are SLVT BUFx6f, 16 ps a stage at SS with a
# short wire and 0.13 ps more for each um that they drive. A pin that moves
# up the tree gets its pads from its new driver onwards, at least one for
# every 60 um of its wire.
set pad_cell BUFx6f_ASAP7_75t_SL
set step 16.0
set reach 60.0
set wire 0.13
set pads [balance_clock_gates clk slow $pad_cell $step $reach $wire 1]
lappend pads {*}[pull_late_leaves clk slow 0.9 $pad_cell $step $reach $wire]
lappend pads {*}[pad_clock_tree clk slow $pad_cell $step 3]
lappend pads {*}[balance_port_registers [port_register_pins] slow $pad_cell $step 12.0 $reach $wire]

# Partition pins
# Each copy's registers should come at the top registers' mean at both
# corners, so its pin is wanted at that mean less the partition's own mean
# insertion there. T23 hung them for the slow corner alone, from the view's
# extremes, and its partitions' registers came 31 ps early at SS and 37 ps
# at FF. The outer rows' pins hang from the top of the tree, up to 260 um
# away, so their pads are BUFx12f, one for every 100 um, at 20 ps and
# 0.17 ps an um. With the BUFx6f pads and one for every 60 um no net was
# early enough for rows 0 and 3 on the west side.
proc partition_targets {registers} {
  set wants {}
  foreach corner {slow fast} {
    set mean [mean_arrival $registers $corner]
    set insertion [block_insertion $::env(BANK_FINAL_VIEWS) $corner]
    puts [format "Top registers' mean arrival %.1f ps, partition insertion %.1f ps (%s)" $mean $insertion $corner]
    dict set wants $corner [expr {$mean - $insertion}]
  }
  return $wants
}
set registers [dict get [clock_sink_groups clk] free]
set wants [partition_targets $registers]
set hung [hang_partition_clocks $partition_pins clk BUFx12f_ASAP7_75t_SL]
foreach {pin buffer} $hung {
  lappend pads $buffer
}
lappend pads {*}[level_partition_clocks $hung $wants BUFx12f_ASAP7_75t_SL 20.0 100.0 0.17]
puts "Clock balance added [llength $pads] buffers"
puts $report [format "Balanced with %d buffers; partition pins wanted at %.1f ps (slow) and %.1f ps (fast)" \
  [llength $pads] [dict get $wants slow] [dict get $wants fast]]
close $report

global_connect
set displacement [expr {[[[ord::get_db] findMaster vtlb_bank] getWidth] / [$block getDbUnitsPerMicron]}]
detailed_placement -max_displacement $displacement

# Tree buffers left without loads once balancing has moved their sinks
# (14 in T23, each a driver without parasitics in flat timing)
puts "Unloaded tree buffers removed: [remove_unloaded_cells {BUF*f_ASAP7_75t_*}]"

# Partition pins once more, since legalization moves the pads and with them
# the registers' mean (T23: from 402.2 to 409.2 ps at SS)
estimate_parasitics -placement
set wants [partition_targets $registers]
set moved [level_partition_clocks $hung $wants BUFx12f_ASAP7_75t_SL 20.0 100.0 0.17]
puts "Partition pins levelled again with [llength $moved] buffers"

global_connect
detailed_placement -max_displacement $displacement

estimate_parasitics -placement
set report [open $top_dir/reports/5_1_cts.clock a]
puts $report "Balanced and placed:\n[format_arrivals [clock_arrivals clk]]"
puts $report "Before repair:\n[format_slacks [corner_slacks]]"
close $report
puts [exec cat $top_dir/reports/5_1_cts.clock]
write_db $top_dir/5_1_cts_tree.odb
