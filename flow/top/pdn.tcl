# vtlb power grid: cell rails, M5 to M7 straps, M8 and M9 mesh
source [file dirname [info script]]/setup.tcl
read_db $top_dir/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and bands: rails on M1 and M2, M5 and M6 straps as in the kit's grid,
# M7 over the whole die, then the M8 and M9 mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.608 -pitch 10.752 -offset 2.0
# M8 and M9 at the deck's widest strap (2 um) on a 6 um pitch. The 1.6 um
# straps on a 21.6 um pitch dropped 4.6% (run T14).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0

# Vias. Between M6 and M7, and between M8 and M9, pdngen's default arrays break
# the cut spacing rules, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
# The M3 and M4 pads of the rail stacks go on the routing tracks. Centred
# under the M5 straps they sat off the grid and closed four M3 tracks each
# instead of three, and 196 of T21's 343 M3 violations were against one.
add_pdn_connect -grid top -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply straps meet the top's M7
define_pdn_grid -name bank -macro -cells vtlb_bank -voltage_domains CORE -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Vias outside their straps
# Where an M7 strap stops at the keep-out, pdngen still joins it to the M8
# strap that it overlaps by 20 nm, with a cut that sticks out of both (DRC
# V7.AUX.1, run T23). From M7 up, a via whose box is not inside a wire of
# its net on each of its layers is removed.
proc inside_wire {wires layer box} {
  foreach wire $wires {
    if {[$wire getTechLayer] ne $layer} continue
    if {[$wire xMin] <= [$box xMin] && [$wire yMin] <= [$box yMin] &&
        [$wire xMax] >= [$box xMax] && [$wire yMax] >= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set dropped 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set wires {}
    set vias {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        lappend vias $wire
      } else {
        lappend wires $wire
      }
    }
    foreach via $vias {
      set definition [$via getBlockVia]
      if {$definition eq "NULL"} {
        set definition [$via getTechVia]
      }
      if {[[$definition getBottomLayer] getRoutingLevel] < 7} continue
      if {![inside_wire $wires [$definition getBottomLayer] $via] ||
          ![inside_wire $wires [$definition getTopLayer] $via]} {
        odb::dbSBox_destroy $via
        incr dropped
      }
    }
  }
}
puts "Supply vias outside their straps: $dropped removed"

# No supply wire may enter the monitor keep-out on M1 to M7
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0} {
    set keepout_edge [$box xMax]
  }
}
set intruders 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} continue
      if {[$wire xMin] < $keepout_edge && [$wire yMin] < $keepout_edge} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  error "$intruders supply shapes on M1 to M7 lie in the keep-out"
}

# Every supply pin on a net, and each net in one piece
check_supplies {VDD VSS}

# Bump sites: the feed points of the M9 mesh for static drop. Bumps stand on a
# 50 um array, VDD and VSS alternating, each on a 16 um pad that joins every
# M9 strap of its net beneath it. The sources are points every 2 um along
# those straps, in the form of signoff's power.sources.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch 50.0
set pad_half 8.0
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set width [expr {double([$wire xMax] - [$wire xMin]) / $units}]
      dict lappend straps $name [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] $width]
    }
  }
}
set sources [dict create VDD {} VSS {}]
set columns [expr {int([$die dx] / $units / $bump_pitch)}]
set rows [expr {int([$die dy] / $units / $bump_pitch)}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {($row + 0.5) * [$die dy] / $units / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {($column + 0.5) * [$die dx] / $units / $columns}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach strap [lsort -unique [dict get $straps $net]] {
      lassign $strap center width
      if {abs($center - $x) + $width / 2.0 > $pad_half} continue
      for {set step -4} {$step <= 4} {incr step} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $center [expr {$y + 2.0 * $step}]]
      }
      incr found
    }
    if {!$found} {
      error "no $net strap lies under the bump pad at ($x, $y)"
    }
  }
}
set out [open $::env(TOP_DIR)/bumps.toml w]
puts $out "\[power\]"
dict for {net points} $sources {
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
puts "Bump sources: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS points"

write_stage $top_dir 3_pdn
