# vtlb routing repair on the last ECO round's database.
#
# Each ECO round stops detailed routing after six iterations, and the next
# round's router clears what one round leaves. The last round has no round
# after it: in T27 its router ended at two M6 shorts. net25063
# (fill_ppn[24]), whose driver the round had sized, ran from u_bank3 to
# u_bank1 on M7 just inside their west edge, over the partitions, and came
# down at each end onto M6 inside the outline. There M6 is open only in the
# cut-outs around the partition's M6 pins, so each via landed on a
# neighbouring pin, fill_ppn[23] at u_bank3 and fill_ppn[25] at u_bank1.
# Routed again with the same layers, and again on M2 to M6 only, the router
# stayed at those two shorts from its fourth iteration on. In the second
# ECO round's database, which routed clean, the same net joined the two
# partitions on M3 and M2 in the spine.
#
# The cause is closed before routing since then: the clock tree stage
# (flow/top/cts_tree.tcl) closes M7 over every M6 pin hole of the
# partitions. Closing M7 here instead did not serve: around each violation
# (7d4a09c) it moved the net's vias 16 um along the edge, to 5 violations;
# along the whole edge (af2eb21) the router's first iteration ended at 193
# violations, where the other versions had 14 to 17, and the run was cut
# off by the end of the working period before its report was read.
#
# Here every net that the last round's report names loses its wires, global
# routing takes them up again, and the detailed router runs until no
# violation is left. The stage fails on a report line it cannot read, on a
# violation without a net or a box, and on any violation left.
#
# With an empty report the database passes through unchanged.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/eco.tcl
set eco_from 5_5_eco
set stage 5_6_reroute
set before $top_dir/reports/${eco_from}_drc.rpt
set after $top_dir/reports/${stage}_drc.rpt

# Violations of a detailed router's report, each with the nets it names
proc read_violations {path} {
  if {![file exists $path]} {
    error "no router report $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set violations {}
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {$current ne ""} { lappend violations $current }
      set current [list $type {} {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {$current eq ""} { error "$path: sources before any violation: $line" }
      set nets [regexp -all -inline {net:(\S+)} $sources]
      set names {}
      foreach {match name} $nets { lappend names $name }
      lset current 1 [concat [lindex $current 1] $names]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                 -> x0 y0 x1 y1 layer]} {
      if {$current eq ""} { error "$path: a box before any violation: $line" }
      lset current 2 [list $layer $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] eq ""} {
      continue
    } else {
      error "$path: unread line: $line"
    }
  }
  if {$current ne ""} { lappend violations $current }
  return $violations
}

read_db $top_dir/$eco_from.odb
read_top_corners
top_settings
set block [ord::get_db_block]

set violations [read_violations $before]
set names {}
foreach violation $violations {
  lassign $violation type nets box
  if {![llength $box]} {
    error "a $type violation in $before has no box"
  }
  if {![llength $nets]} {
    error "a $type violation in $before names no net"
  }
  foreach name $nets { dict set names $name 1 }
}
puts "$eco_from: [llength $violations] router violations on [dict size $names] nets"

if {![llength $violations]} {
  file delete -force $after
  close [open $after w]
  puts "Nothing to repair: the routed database is kept as it is"
  write_stage $top_dir $stage
  exit
}

set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of $before is not in the database" }
  lappend nets $net
}
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
puts "Routing again: [join [dict keys $names] {, }] ([unroute_nets $nets] with wires)"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
file delete -force $after
eco_detailed_route $after
write_db $top_dir/$stage.unchecked.odb
set left [llength [read_violations $after]]
if {$left} {
  error "$left router violations are left, see $after"
}
puts "$stage: 0 router violations"
check_routed
check_placement -verbose
# No cell changes here: the cell mix only, and timing is the sign-off's
set summary [open $top_dir/reports/$stage.summary w]
puts $summary [format_mix [cell_mix]]
close $summary
write_stage $top_dir $stage
