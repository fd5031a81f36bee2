# Clock skew across both levels, and the latency budget at the slow corner
#   FLAT_MODE=func|shift FLAT_CORNER=slow|fast sta -no_init -exit scripts/flat_skew.tcl
set flat_check FLAT_SKEW
source [file join [file dirname [info script]] flat_setup.tcl]

set skew_limit 100.0
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "FLAT_SKEW PASS $message"
  } else {
    puts "FLAT_SKEW FAIL $message"
    incr ::failures
  }
}

# Late clock arrival at every register and macro clock pin, by clock. The
# same derate applies to every pin, so the spread is the skew without OCV.
set arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    check 0 "$name reaches no register"
    continue
  }
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      check 0 "$name has no arrival at [get_full_name $pin]"
      continue
    }
    dict set arrival $name [get_full_name $pin] $value
  }
}

proc spread {values} {
  set sorted [lsort -real [dict values $values]]
  return [list [lindex $sorted 0] [lindex $sorted end] [llength $sorted]]
}

# Skew on each clock, partition registers included
dict for {name pins} $arrival {
  lassign [spread $pins] earliest latest count
  set skew [expr {$latest - $earliest}]
  check [expr {$skew <= $skew_limit}] [format "%s %s %s: %d clock pins, arrival %.1f to %.1f ps, skew %.1f ps (limit %.0f)" \
    $flat_mode $flat_corner $name $count $earliest $latest $skew $skew_limit]
}

# Latency budget of the specification, at the slow corner in the functional mode
if {$flat_mode eq "func" && $flat_corner eq "slow" && [dict exists $arrival clk]} {
  set top {}
  set banks {}
  dict for {pin value} [dict get $arrival clk] {
    if {[regexp {^u_bank\d+/} $pin]} {
      dict set banks $pin $value
    } else {
      dict set top $pin $value
    }
  }
  foreach group {banks top} target {360 360} margin {30 30} {
    lassign [spread [set $group]] earliest latest count
    check [expr {$earliest >= $target - $margin && $latest <= $target + $margin}] \
      [format "latency of %s registers: %.1f to %.1f ps over %d pins (budget %d +/- %d)" $group $earliest $latest $count $target $margin]
  }
  foreach bank $flat_banks {
    set value [get_property [get_pins $bank/clk] arrival_max_rise]
    check [expr {abs($value - 180) <= 10}] [format "latency at %s/clk: %.1f ps (budget 180 +/- 10)" $bank $value]
  }

  # Port registers of each interface around their own mean
  foreach interface {vu hart l2 apb} {
    set clock [expr {$interface eq "apb" ? "pclk" : "clk"}]
    set found {}
    set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
    set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
    set pins {}
    if {[llength $inputs]} {
      lappend pins {*}[all_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
      lappend pins {*}[all_fanin -to $outputs -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set full [get_full_name $cell_pin]
        if {[dict exists $arrival $clock $full]} {
          dict set found $full [dict get $arrival $clock $full]
        }
      }
    }
    if {[dict size $found] == 0} {
      check 0 "no port register found for ${interface}_*"
      continue
    }
    set values [dict values $found]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lassign [spread $found] earliest latest count
    set worst [expr {max($latest - $mean, $mean - $earliest)}]
    check [expr {$worst <= 30}] [format "%s port registers: %d, mean %.1f ps, %.1f to %.1f ps (budget mean +/- 30)" \
      $interface $count $mean $earliest $latest]
  }
}

if {$flat_unannotated > 0} {
  puts "FLAT_SKEW FAIL: $flat_unannotated drivers without parasitics"
  incr failures
}
if {$failures > 0} {
  puts "FLAT_SKEW FAIL: $failures misses, mode $flat_mode, corner $flat_corner"
  exit 1
}
puts "FLAT_SKEW PASS: mode $flat_mode, corner $flat_corner"
