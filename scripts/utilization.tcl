# Partition utilization and the top's channels between partitions
#   BANK_ODB=... TOP_ODB=... openroad -no_init -exit scripts/utilization.tcl

set utilization_limit 0.54
set channel_limit 12.0
set failures 0

proc database {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file isfile $path]} {
    puts "UTILIZATION FAIL: $path is missing"
    exit 1
  }
  return $path
}
set bank_odb [database BANK_ODB build/vtlb_bank/6_final.odb]
set top_odb [database TOP_ODB build/vtlb/6_final.odb]

# Partition: standard cells without fill or decap, plus macros, over the core
read_db $bank_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0 || $macro_area <= 0} {
  puts "UTILIZATION FAIL: $bank_odb has no core area or no macro"
  exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set scale [expr {double($dbu) * $dbu}]
set verdict [expr {$utilization <= $utilization_limit ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s %s: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%% (target %.0f%%)" \
  $verdict [$block getName] [expr {$cell_area / $scale}] [expr {$macro_area / $scale}] [expr {$core_area / $scale}] \
  [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
if {$verdict eq "FAIL"} {
  incr failures
}

# Top: vertical gaps between partitions that share a column
# A second database object, because the first session cannot be cleared
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $top_odb
set block [[$top_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtlb_bank"} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != 8} {
  puts "UTILIZATION FAIL: $top_odb holds [llength $boxes] vtlb_bank instances, not 8"
  exit 1
}
set channels 0
set boxes [lsort -integer -index 2 $boxes]
foreach lower $boxes {
  lassign $lower lower_name lower_x0 lower_y0 lower_x1 lower_y1
  set nearest {}
  foreach upper $boxes {
    lassign $upper upper_name upper_x0 upper_y0 upper_x1 upper_y1
    if {$upper_y0 < $lower_y1 || $upper_x0 >= $lower_x1 || $upper_x1 <= $lower_x0} {
      continue
    }
    if {$nearest eq "" || $upper_y0 < [lindex $nearest 1]} {
      set nearest [list $upper_name $upper_y0]
    }
  }
  if {$nearest eq ""} {
    continue
  }
  incr channels
  set width [expr {([lindex $nearest 1] - $lower_y1) / double($dbu)}]
  set verdict [expr {$width <= $channel_limit ? "PASS" : "FAIL"}]
  puts [format "UTILIZATION %s channel %s to %s: %.3f um (at most %.0f um)" $verdict $lower_name [lindex $nearest 0] $width $channel_limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {$channels == 0} {
  puts "UTILIZATION FAIL: no channel found between partitions in $top_odb"
  exit 1
}

if {$failures > 0} {
  puts "UTILIZATION FAIL: $failures misses"
  exit 1
}
puts "UTILIZATION PASS"
