# Flat timing of vtlb and its eight partitions
#   FLAT_MODE=func|shift FLAT_CORNER=slow|fast [FLAT_PORTS=table.tsv] sta -no_init -exit scripts/flat_timing.tcl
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

# A port group without a path is a miss, unless case analysis holds it
# (scan_en in the functional mode) or the top leaves the output open
# (walk_req_hart, which the walk sharer does not read)
proc untimed {pins direction} {
  set leaves 0
  set constant 1
  set open 1
  foreach pin $pins {
    foreach leaf [get_pins -quiet -of_objects [[$pin term] net]] {
      if {[get_property $leaf is_hierarchical]} {
        continue
      }
      incr leaves
      if {[sta::pin_sim_logic_value $leaf] ni {0 1}} {
        set constant 0
      }
    }
    set outside [get_nets -quiet -of_objects $pin]
    if {$direction ne "output" || $outside eq "" || [llength [get_pins -quiet -of_objects $outside]] > 1 ||
        [llength [get_ports -quiet -of_objects $outside]] > 0} {
      set open 0
    }
  }
  if {$leaves > 0 && $constant} {
    return constant
  }
  if {$open} {
    return open
  }
  return ""
}

# A reported path, split where it crosses the edge of a partition. The
# wire across the edge is counted in the top, because the top routes it and
# the partition's pin cell sits at its pin. The launching side runs from the
# clock at its register (or at the reference of a port's external delay),
# the capturing side up to the clock at its register and takes the setup or
# hold time and the uncertainty. For setup top + bank + slack, and for hold
# top + bank - slack, then give the capture clock's arrival, with the
# reconvergence credit, less the launch clock's.
proc edge_split {report bank direction delay} {
  set section arrival
  set start ""
  set launch ""
  set capture ""
  set last ""
  set frozen 0
  set pins {}
  foreach line [split $report "\n"] {
    regexp {^Startpoint: (\S+)} $line -> start
    if {$section eq "arrival" && [regexp {data arrival time} $line]} {
      set section required
      set last ""
      continue
    }
    if {$section eq "required" && [regexp {data required time} $line]} {
      set section done
      continue
    }
    regexp {(-?[0-9.]+)\s+slack} $line -> slack
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> step time what]} {
      continue
    }
    if {$section eq "arrival"} {
      set pin [lindex [regsub {^[\^v] } $what ""] 0]
      if {$launch eq ""} {
        if {[string match "input external delay*" $what]} {
          set launch $last
        } elseif {[string first $start/ $pin] == 0} {
          set launch $time
          continue
        }
      }
      if {$launch ne "" && [regexp {^[\^v] } $what]} {
        lappend pins $pin $time
      }
      set last $time
    } elseif {$section eq "required"} {
      if {!$frozen && [regexp {^(max|min)_delay} $what]} {
        set capture $time
        set frozen 1
      } elseif {!$frozen && [regexp {uncertainty|pessimism|library|external delay|borrowed} $what]} {
        set capture $last
        set frozen 1
      }
      if {$frozen && [string match "clock reconvergence pessimism*" $what]} {
        set capture [expr {$capture + $step}]
      }
      set last $time
    }
  }
  if {$launch eq "" || $capture eq "" || ![info exists slack]} {
    return ""
  }
  set edge ""
  foreach {pin time} $pins {
    if {[string first $bank/ $pin] == 0} {
      set edge $time
      if {$direction eq "input"} {
        break
      }
    }
  }
  if {$edge eq ""} {
    return ""
  }
  set before [expr {$edge - $launch}]
  if {$delay eq "max"} {
    set after [expr {$capture - $edge - $slack}]
  } else {
    set after [expr {$slack + $capture - $edge}]
  }
  if {$direction eq "input"} {
    return [list $slack $before $after]
  }
  return [list $slack $after $before]
}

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

# Worst paths
puts "FLAT_TIMING worst setup path, mode $flat_mode, corner $flat_corner"
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "FLAT_TIMING worst hold path, mode $flat_mode, corner $flat_corner"
report_checks -path_delay min -format full_clock_expanded -digits 1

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

# Port groups of every copy, split at the partition edge, when a table is
# asked for. Setup is budgeted at the slow corner and hold at the fast one,
# so the table holds the check of its corner.
set ports_file [flat_setting FLAT_PORTS ""]
if {$ports_file ne ""} {
  set delay [expr {$flat_corner eq "slow" ? "max" : "min"}]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set rows {}
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  puts "FLAT_TIMING port groups, worst $check slack, top and bank parts in ps"
  puts [format "%-8s %-16s %-6s %9s %9s %9s" instance port side slack top bank]
  foreach bank $flat_banks {
    set groups {}
    foreach pin [get_pins $bank/*] {
      regsub {\[\d+\]$} [get_name $pin] {} port
      if {$port ne "clk"} {
        dict lappend groups [list $port [get_property $pin direction]] $pin
      }
    }
    dict for {key pins} $groups {
      lassign $key port direction
      set reason [untimed $pins $direction]

      # In shift, scan_en has no input delay and is held at 1 at every scan
      # flop's SE (flat_setup.tcl), so its partition pins carry no path
      if {$reason eq "" && $flat_mode eq "shift" && $port eq "scan_en" && $direction eq "input"} {
        set reason held
      }
      if {$reason ne ""} {
        puts [format "%-8s %-16s %-6s %9s" $bank $port $direction $reason]
        continue
      }
      # report_checks lists the worst path of every path group, so we report
      # only the worst end, before any other query frees it
      set report ""
      set ends [find_timing_paths -path_delay $delay -through $pins -sort_by_slack -group_path_count 1]
      if {[llength $ends]} {
        with_output_to_variable report [list sta::report_path_end [lindex $ends 0]]
      }
      set split [edge_split $report $bank $direction $delay]
      if {$split eq ""} {
        puts [format "%-8s %-16s %-6s %9s" $bank $port $direction none]
        incr failures
        continue
      }
      lassign $split slack top inside
      puts [format "%-8s %-16s %-6s %9.1f %9.1f %9.1f" $bank $port $direction $slack $top $inside]
      lappend rows [join [list $bank $port $direction $flat_process \
        [format %.1f $slack] [format %.1f $top] [format %.1f $inside]] "\t"]
    }
  }
  set file [open $ports_file w]
  puts $file [join {instance port direction corner slack_ps top_ps bank_ps} "\t"]
  puts $file [join $rows "\n"]
  close $file
}

# Slew across the partition edge
# A partition's view carries no slew limit on its inputs, so neither level's
# sign-off judges the edge that the top delivers to the cell behind a pin.
# Flat, every pin is held to its own limit.
with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
set slew_misses 0
foreach line [split $report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    puts "FLAT_TIMING FAIL: unread slew line: $line"
    exit 1
  }
  if {$slew_misses == 0} {
    puts "FLAT_TIMING slew misses: pin, limit, slew in ps"
  }
  puts [format "  %-40s %7.1f %7.1f" $pin $limit $slew]
  incr slew_misses
}
if {$slew_misses > 0} {
  puts "FLAT_TIMING FAIL: $slew_misses pins over their slew limit"
  incr failures
}

if {$flat_unannotated > 0} {
  puts "FLAT_TIMING FAIL: $flat_unannotated drivers of loaded nets without parasitics"
  incr failures
}
if {[llength $flat_unclocked] > 0} {
  puts "FLAT_TIMING FAIL: [llength $flat_unclocked] register clock pins without both clock edges"
  incr failures
}
if {$failures > 0} {
  puts "FLAT_TIMING FAIL: $failures negative or missing slacks, mode $flat_mode, corner $flat_corner"
  exit 1
}
puts "FLAT_TIMING PASS: mode $flat_mode, corner $flat_corner"
