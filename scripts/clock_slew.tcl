# Slew at every pin of the clock tree against set_max_transition -clock_path
#   SLEW_ODB=... SLEW_SDC="a.sdc b.sdc" SLEW_SPEF=dir openroad -no_init -exit scripts/clock_slew.tcl

proc slew_fail {message} {
  puts "CLOCK_SLEW FAIL: $message"
  exit 1
}

# Limits, by clock, from every SDC of the level
set sdc_files [expr {[info exists ::env(SLEW_SDC)] ? $::env(SLEW_SDC) : [glob -nocomplain constraints/*.sdc]}]
if {[llength $sdc_files] == 0} {
  slew_fail "no SDC given or found"
}
set limits {}
foreach file $sdc_files {
  if {![file isfile $file]} {
    slew_fail "$file is missing"
  }
  set channel [open $file]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+([0-9.]+)\s.*get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
      slew_fail "$file: unparsed line: $line"
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
}
if {[dict size $limits] == 0} {
  puts "CLOCK_SLEW PASS: no SDC among $sdc_files sets set_max_transition -clock_path, so there is no limit to measure"
  exit 0
}
puts "CLOCK_SLEW limits in ps by clock: $limits"

# Every mode at both corners, on the final layout
foreach name {SLEW_ODB SLEW_SPEF} {
  if {![info exists ::env($name)]} {
    slew_fail "$name is not set"
  }
}
set database $::env(SLEW_ODB)
if {![file isfile $database]} {
  slew_fail "$database is missing"
}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0
foreach {corner process} {slow SS fast FF} {
  set spef $::env(SLEW_SPEF)/$process.spef
  if {![file isfile $spef]} {
    slew_fail "$spef is missing"
  }
  foreach sdc $sdc_files {
    ord::clear
    foreach file [glob $libraries/asap7sc7p5t_*_${process}_nldm_*.lib* $libraries/fakeram7_64x256.lib] {
      if {![string match *SRAM_* $file] && ![string match *FAKE* $file]} {
        read_liberty $file
      }
    }
    read_db $database
    read_spef $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    set worst {}
    set pins 0
    foreach pin [get_pins -hierarchical *] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      incr pins
      set slew [get_property $pin slew_max]
      foreach clock $clocks {
        set clock_name [get_name $clock]
        if {![dict exists $limits $clock_name]} {
          continue
        }
        if {$slew > [dict get $limits $clock_name]} {
          incr failures
          puts [format "CLOCK_SLEW over %s %s %s: %.1f ps (limit %s)" $corner [file tail $sdc] [get_full_name $pin] $slew [dict get $limits $clock_name]]
        }
        if {![dict exists $worst $clock_name] || $slew > [dict get $worst $clock_name]} {
          dict set worst $clock_name $slew
        }
      }
    }
    if {$pins == 0} {
      slew_fail "no clock pin found at $corner with $sdc"
    }
    puts "CLOCK_SLEW $corner [file tail $sdc]: $pins clock pins, worst slew by clock $worst"
  }
}
if {$failures > 0} {
  slew_fail "$failures clock pins over their limit"
}
puts "CLOCK_SLEW PASS"
