# vtlb routing repair on the last ECO round's database.
#
# Each ECO round stops detailed routing after six iterations, and the next
# round's router clears what one round leaves. The last round has no round
# after it: in T27 its router ended at two M6 shorts where net25063
# (fill_ppn[24]), whose driver the round had sized, enters u_bank3 and
# u_bank1 between the pins of fill_ppn[23] and fill_ppn[25]. Here every net
# that the last round's report names loses its wires, global routing takes
# it up again on M2 to M6, and the detailed router runs until no violation
# is left. The stage fails if one is left.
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
      set current [list $type {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {$current eq ""} { error "$path: sources before any violation: $line" }
      set nets [regexp -all -inline {net:(\S+)} $sources]
      set names {}
      foreach {match name} $nets { lappend names $name }
      lset current 1 [concat [lindex $current 1] $names]
    } elseif {[regexp {^\s*bbox = } $line] || [string trim $line] eq ""} {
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
  lassign $violation type nets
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
# The nets are routed again below M7. In T27, net25063's guide came down
# from M7 over u_bank3 and u_bank1, inside the partition's outline, where
# M6 is open only in the cut-out of a neighbouring pin (fill_ppn[23] and
# fill_ppn[25], both on M6): the via could land nowhere else, and the
# router stayed at those two shorts from its fourth iteration on. Below M7 the
# nets reach the partition's pins from the spine, as the pins are drawn to
# be reached.
set_routing_layers -signal M2-M6 -clock M4-M6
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
