# Pin access of the vtlb_bank abstract in one orientation (PIN_ACCESS_ORIENT)

source flow/common/flow.tcl
set abstract $::env(PIN_ACCESS_LEF)
set orient $::env(PIN_ACCESS_ORIENT)
set out $::env(PIN_ACCESS_DIR)/$orient
file mkdir $out

read_kit_lefs
read_lef $abstract

# Findings
# Each is a FAIL line. The last line of the log says PASS or FAIL for the
# orientation, and the summary file holds its row of the table.
set findings 0
proc fail {message} {
  puts "FAIL $::orient: $message"
  incr ::findings
}

proc finish {} {
  global findings orient abstract out
  set summary [open $out/summary w]
  puts $summary [format "%-6s %5s %9s %10s %7s %s" $orient $::pin_count $::blind $::violations $::unrouted \
    [expr {$findings ? "FAIL" : "PASS"}]]
  close $summary
  if {$findings} {
    puts "FAIL $orient: $findings findings on $abstract"
    exit 1
  }
  puts "PASS $orient: every pin of $abstract reached, no violation"
  exit 0
}
set pin_count 0
set blind -
set violations -
set unrouted -

# Test block
# One copy of the abstract, and a buffer outside each signal pin that drives
# or loads it over a net of a few microns
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip pin_access]
set units [$block getDbUnitsPerMicron]
set bank [$db findMaster vtlb_bank]
if {$bank eq "NULL"} {
  fail "$abstract holds no vtlb_bank"
  finish
}

# Outline and rows
# The copy sits in the middle of a square block with 15 um round it. Both
# are on the 0.192 um grid that the top places its copies on.
set grid [expr {round(0.192 * $units)}]
set side [expr {max([$bank getWidth], [$bank getHeight]) + round(30 * $units)}]
set side [expr {($side + $grid - 1) / $grid * $grid}]
$block setDieArea [odb::new_Rect 0 0 $side $side]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set margin [expr {round(1.08 * $units)}]
set sites [expr {($side - 2 * $margin) / [$site getWidth]}]
set rows [expr {($side - 2 * $margin) / [$site getHeight]}]
for {set row 0} {$row < $rows} {incr row} {
  odb::dbRow_create $block row_$row $site $margin [expr {$margin + $row * [$site getHeight]}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $sites [$site getWidth]
}
$block setCoreArea [odb::new_Rect $margin $margin [expr {$margin + $sites * [$site getWidth]}] \
  [expr {$margin + $rows * [$site getHeight]}]]
source $kit_dir/openRoad/make_tracks.tcl

# Copy
set inst [odb::dbInst_create $block $bank bank_$orient]
$inst setOrient $orient
set outline [$inst getBBox]
$inst setLocation [expr {($side - [$outline getDX]) / 2 / $grid * $grid}] [expr {($side - [$outline getDY]) / 2 / $grid * $grid}]
$inst setPlacementStatus FIRM
set outline [$inst getBBox]

# Buffers
# 1.5 um out from each pin, legalized afterwards
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set offset [expr {round(1.5 * $units)}]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] == [$outline xMin]} {
    set x [expr {[$outline xMin] - $offset - [$buffer getWidth]}]
  } elseif {[$pin xMax] == [$outline xMax]} {
    set x [expr {[$outline xMax] + $offset}]
  } elseif {[$pin yMin] == [$outline yMin]} {
    set y [expr {[$outline yMin] - $offset - [$buffer getHeight]}]
  } elseif {[$pin yMax] == [$outline yMax]} {
    set y [expr {[$outline yMax] + $offset}]
  } else {
    fail "[$mterm getName] is not on the outline"
    continue
  }
  set name [string map {[ _ ] _} [$mterm getName]]
  set driver [odb::dbInst_create $block $buffer buffer_$name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block net_$name]
  $iterm connect $net
  [$driver findITerm [expr {[$mterm getIoType] eq "OUTPUT" ? "A" : "Y"}]] connect $net
  incr pin_count
}
puts "Test block: vtlb_bank in $orient, $pin_count pin nets"
detailed_placement
check_placement

# Pin access
# The router stops at the first pin of the copy without an access point
# (DRT-0073), so a count above zero is a lower bound.
set_routing_layers -signal M2-M7
utl::teeFileBegin $out/pin_access.log
set stopped [catch {pin_access -verbose 1} message]
utl::teeFileEnd
set file [open $out/pin_access.log]
set log [read $file]
close $file
set blind 0
foreach {line pin} [regexp -all -inline -line {DRT-0073\]\s+No access point for (\S+)} $log] {
  incr blind
  fail "no access point for $pin"
}
if {$stopped} {
  if {!$blind} {
    fail "pin_access stopped: $message"
  }
  finish
}

# Routing
# Global routing as in the top, with M8 in range at no capacity, then ten
# passes of the detailed router on M2 to M7.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0
global_route
set_routing_layers -signal M2-M7
set drc $out/route_drc.rpt
file delete $drc
utl::teeFileBegin $out/route.log
set stopped [catch {detailed_route -output_drc $drc -droute_end_iter 10 -verbose 1} message]
utl::teeFileEnd
if {$stopped} {
  fail "detailed_route stopped: $message"
  finish
}
write_db $out/pin_access.odb

# Violations
# The router writes the report only when violations are left, and ends its
# log with the count either way.
set file [open $out/route.log]
set log [read $file]
close $file
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  fail "no violation count in the router's log"
  finish
}
set violations [lindex $counts end]
if {$violations > 0} {
  fail "$violations violations after routing"
  if {[file exists $drc]} {
    set file [open $drc]
    set records [split [string map {"violation type:" \x01} [read $file]] \x01]
    close $file
    foreach record [lrange $records 1 end] {
      if {[regexp {^ ([^\n]+).*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $record -> type x1 y1 x2 y2 layer]} {
        fail "$type on $layer at ($x1, $y1) - ($x2, $y2)"
      } else {
        fail "unparsed violation: [string range $record 0 80]"
      }
    }
  }
}

# Every net routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    fail "[$net getName] has no route"
  }
}
finish
