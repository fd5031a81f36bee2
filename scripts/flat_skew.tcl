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

# An unreached pin reads -inf, which must count as a miss and never as a figure
proc arrival_at {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc spread {values} {
  set sorted [lsort -real [dict values $values]]
  return [list [lindex $sorted 0] [lindex $sorted end] [llength $sorted]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}[dict values $values]] / double([dict size $values])}]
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
  set missing {}
  foreach pin $pins {
    set value [arrival_at $pin]
    if {$value eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    dict set arrival $name [get_full_name $pin] $value
  }
  if {[llength $missing] > 0} {
    check 0 "$name has no arrival at [llength $missing] of [llength $pins] clock pins, such as [lindex $missing 0]"
  }
}

# Skew on each clock across both levels, and each level's own spread
dict for {name pins} $arrival {
  lassign [spread $pins] earliest latest count
  set skew [expr {$latest - $earliest}]
  check [expr {$skew <= $skew_limit}] [format "%s %s %s: %d clock pins, arrival %.1f to %.1f ps, skew %.1f ps (limit %.0f)" \
    $flat_mode $flat_corner $name $count $earliest $latest $skew $skew_limit]
  set levels {}
  dict for {pin value} $pins {
    dict set levels [expr {[regexp {^u_bank\d+/} $pin] ? "banks" : "top"}] $pin $value
  }
  dict for {level values} $levels {
    lassign [spread $values] earliest latest count
    puts [format "FLAT_SKEW %s %s %s %s registers: %d pins, %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
      $flat_mode $flat_corner $name $level $count $earliest $latest [mean $values] [expr {$latest - $earliest}]]
  }
}

# Partition clock pins. The pin is hierarchical in the flat view and has no
# timing vertex, so we read the spine net's driver and the leaf loads of the
# partition's own clk net. The latest load stands for the pin.
set budget [expr {$flat_mode eq "func" && $flat_corner eq "slow"}]
set pin_arrival {}
foreach bank $flat_banks {
  set pin [get_pins -quiet $bank/clk]
  if {$pin eq ""} {
    check 0 "no pin $bank/clk"
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  set loads {}
  foreach load [get_pins -quiet -of_objects [[$pin term] net] -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      lappend loads $load
    }
  }
  if {[llength $driver] > 1 || [llength $loads] == 0} {
    check 0 "$bank/clk has [llength $driver] drivers and [llength $loads] leaf loads"
    continue
  }
  set values {}
  foreach load $loads {
    set value [arrival_at $load]
    if {$value eq ""} {
      check 0 "no clock arrival at [get_full_name $load]"
      continue
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    check 0 "no clock arrival at $bank/clk"
    continue
  }
  set latest [tcl::mathfunc::max {*}$values]
  dict set pin_arrival $bank $latest
  set message [format "%s %s clock at %s/clk: %.1f ps over %d loads inside" \
    $flat_mode $flat_corner $bank $latest [llength $loads]]
  if {$driver ne ""} {
    append message [format ", driver %s %.1f ps" [get_full_name $driver] [get_property $driver arrival_max_rise]]
  }
  if {$budget} {
    check [expr {abs($latest - 235) <= 12}] "$message (budget 235 +/- 12)"
  } else {
    puts "FLAT_SKEW $message"
  }
}

# Insertion inside each partition, from its pin to its registers and macros
if {[dict exists $arrival clk]} {
  dict for {bank latest} $pin_arrival {
    set values {}
    dict for {pin value} [dict get $arrival clk] {
      if {[string match $bank/* $pin]} {
        dict set values $pin [expr {$value - $latest}]
      }
    }
    if {[dict size $values] == 0} {
      check 0 "no clk register in $bank"
      continue
    }
    lassign [spread $values] earliest last count
    set message [format "%s %s insertion in %s: %d pins, %.1f to %.1f ps after its pin" \
      $flat_mode $flat_corner $bank $count $earliest $last]
    if {$budget} {
      check [expr {$earliest >= 185 && $last <= 225}] "$message (budget 205 +/- 20)"
    } else {
      puts "FLAT_SKEW $message"
    }
  }
}

# Latency budget of the specification, at the slow corner in the functional mode
if {$budget && [dict exists $arrival clk]} {
  set top {}
  set banks {}
  dict for {pin value} [dict get $arrival clk] {
    if {[regexp {^u_bank\d+/} $pin]} {
      dict set banks $pin $value
    } else {
      dict set top $pin $value
    }
  }
  foreach group {banks top} target {440 440} margin {45 45} {
    lassign [spread [set $group]] earliest latest count
    check [expr {$earliest >= $target - $margin && $latest <= $target + $margin}] \
      [format "latency of %s registers: %.1f to %.1f ps over %d pins (budget %d +/- %d)" $group $earliest $latest $count $target $margin]
  }

  # Port registers of each interface around their own mean
  foreach interface {vu hart l2 apb} {
    set clock [expr {$interface eq "apb" ? "pclk" : "clk"}]
    set ends {}
    set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
    set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
    if {[llength $inputs]} {
      foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
      }
    }
    if {[llength $outputs]} {
      foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path startpoint]
      }
    }
    set found {}
    foreach pin $ends {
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
    set average [mean $found]
    lassign [spread $found] earliest latest count
    set worst [expr {max($latest - $average, $average - $earliest)}]
    check [expr {$worst <= 30}] [format "%s port registers: %d, mean %.1f ps, %.1f to %.1f ps (budget mean +/- 30)" \
      $interface $count $average $earliest $latest]
  }
}

if {$flat_unannotated > 0} {
  puts "FLAT_SKEW FAIL: $flat_unannotated drivers of loaded nets without parasitics"
  incr failures
}
if {[llength $flat_unclocked] > 0} {
  puts "FLAT_SKEW FAIL: [llength $flat_unclocked] register clock pins without both clock edges"
  incr failures
}
if {$failures > 0} {
  puts "FLAT_SKEW FAIL: $failures misses, mode $flat_mode, corner $flat_corner"
  exit 1
}
puts "FLAT_SKEW PASS: mode $flat_mode, corner $flat_corner"
