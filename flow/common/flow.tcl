# ASAP7 views, stage input and output, and the checks that stop a stage

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_macros {fakeram7_64x256}

# Liberty file suffix of each corner
set kit_corners {slow SS fast FF typical TT}

proc kit_flavors {} {
  return $::env(ASAP7_USE_VT)
}

proc read_kit_lefs {} {
  global kit_dir kit_macros
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor [kit_flavors] {
    set tag [string map {VT {}} $flavor]
    read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
}

proc read_kit_liberty {corner} {
  global kit_dir kit_macros kit_corners
  source $kit_dir/liberty_suppressions.tcl
  set suffix [dict get $kit_corners $corner]
  # The releases that the platform names; the kit also ships a later SIMPLE
  # release at FF, which would load a second library of the same name.
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach flavor [kit_flavors] {
    dict for {group release} $releases {
      read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_$release
    }
  }
  foreach macro $kit_macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
}

# Parasitic estimates and layers. The layers are also kept in the database,
# where the floorplan check reads them.
proc set_kit_layers {bottom top} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_routing_layers -signal $bottom-$top -clock M4-$top
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block routing_layers]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block routing_layers "$bottom $top"
  } else {
    $property setValue "$bottom $top"
  }
}

# Read an SDC and stop on any warning. Nearly every warning while reading
# constraints is a name that matches nothing, and the constraint is then lost
# without an error.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [^\]]*\].*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading constraints:\n[join $warnings \n]"
  }
}

# Stop on an endpoint, port or register that no constraint reaches.
# check_setup returns 0 when it finds anything.
proc check_constrained {} {
  utl::teeStringBegin
  set clean [check_setup -verbose]
  report_checks -unconstrained -path_delay max -format end -group_path_count 1
  set log [utl::teeStringEnd]
  if {!$clean || [regexp {Warning|group unconstrained} $log]} {
    error "unconstrained endpoints, ports or registers"
  }
}

# Stop on a macro that is unplaced, outside the core, off the manufacturing
# grid or the site grid, or overlapping another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin_x [lindex [$row getOrigin] 0]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {($x - $origin_x) % [$site getWidth]} {
      lappend faults "$name is off the site grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Stop on a supply pin without a net, or a supply net that is not in one
# piece from its block pins
proc check_supplies {nets} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Loose supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are on no net"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      error "supply $net: $message"
    }
  }
}

# Cells of the given masters whose outputs drive nothing, removed with
# their output nets until none is left. Returns how many went.
proc remove_unloaded_cells {patterns} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $master]} {
          set match 1
        }
      }
      if {!$match} continue
      set outputs {}
      set loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        lappend outputs $net
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
      if {$loaded} continue
      puts "Removed [$inst getName] ($master), whose output drives nothing"
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc write_stage {directory name} {
  file mkdir $directory
  write_db $directory/$name.odb
  puts "Wrote $directory/$name.odb"
}

# Cell count, flops, SLVT cells and areas, taps and fill aside
proc cell_mix {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mix {cells 0 flops 0 slvt 0 area 0.0 macro_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      dict set mix macro_area [expr {[dict get $mix macro_area] + $size}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr mix cells
    dict set mix area [expr {[dict get $mix area] + $size}]
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr mix flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr mix slvt
    }
  }
  return $mix
}

proc format_mix {mix} {
  dict with mix {
    return [format "cells %d, flops %d, SLVT %d (%.1f%%), cell area %.1f um2, SRAM area %.1f um2" \
      $cells $flops $slvt [expr {100.0 * $slvt / max($cells, 1)}] $area $macro_area]
  }
}

# Timing, area and cell mix of a stage
proc report_stage {prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mix [cell_mix]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set used [expr {[dict get $mix area] + [dict get $mix macro_area]}]
  set summary [open $prefix.summary w]
  puts $summary [format_mix $mix]
  puts $summary [format "core %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * $used / $core_area}]]
  puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $summary
  puts [exec cat $prefix.summary]
  utl::redirectFileBegin $prefix.timing
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
}
