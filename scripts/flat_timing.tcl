# Flat timing of vtlb and its eight partitions
#   FLAT_MODE=func|shift FLAT_CORNER=slow|fast sta -no_init -exit scripts/flat_timing.tcl
set flat_check FLAT_TIMING
source [file join [file dirname [info script]] flat_setup.tcl]

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set failures 0

# Whole design
set setup [worst_slack max]
set hold [worst_slack min]
with_output_to_variable report { report_tns -max -digits 1 }
if {![regexp {tns\s+\S*\s*(-?[0-9.]+)} $report -> tns]} {
  puts "FLAT_TIMING FAIL: report_tns gave no figure: $report"
  exit 1
}
puts "FLAT_TIMING $flat_mode $flat_corner: WNS $setup ps, TNS $tns ps, worst hold $hold ps"
if {$setup eq "" || $hold eq ""} {
  puts "FLAT_TIMING FAIL: no timed path"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  incr failures
}

# Partition contexts: paths into and out of each copy
puts "FLAT_TIMING partition ports: setup and hold slack in ps"
puts [format "%-8s %10s %10s %10s %10s" instance "in setup" "in hold" "out setup" "out hold"]
foreach bank $flat_banks {
  set inputs [get_pins $bank/* -filter "direction == input"]
  set outputs [get_pins $bank/* -filter "direction == output"]
  set row {}
  foreach pins [list $inputs $outputs] {
    foreach delay {max min} {
      set slack [worst_slack $delay -through $pins]
      if {$slack eq ""} {
        set slack none
        incr failures
      } elseif {$slack < 0} {
        incr failures
      }
      lappend row $slack
    }
  }
  puts [format "%-8s %10s %10s %10s %10s" $bank {*}$row]
}

if {$flat_unannotated > 0} {
  puts "FLAT_TIMING FAIL: $flat_unannotated drivers without parasitics"
  incr failures
}
if {$failures > 0} {
  puts "FLAT_TIMING FAIL: $failures negative or missing slacks, mode $flat_mode, corner $flat_corner"
  exit 1
}
puts "FLAT_TIMING PASS: mode $flat_mode, corner $flat_corner"
