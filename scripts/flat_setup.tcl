# Both levels read flat in sta, one corner and one mode a session
# Sourced by flat_timing.tcl and flat_skew.tcl

proc flat_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc flat_fail {message} {
  puts "$::flat_check FAIL: $message"
  exit 1
}

# A file that does not parse stops the check with a FAIL line, not a Tcl error
proc flat_read {args} {
  if {[catch {uplevel 1 $args} message]} {
    flat_fail "[lindex $args 0] [lindex $args end]: $message"
  }
}

proc flat_file {path} {
  if {![file isfile $path]} {
    flat_fail "$path is missing"
  }
  return $path
}

set flat_mode [flat_setting FLAT_MODE func]
set flat_sdc [flat_file [flat_setting FLAT_SDC constraints/vtlb.$flat_mode.sdc]]
set flat_top_netlist [flat_file [flat_setting FLAT_TOP_NETLIST build/signoff/vtlb/layout/final.v]]
set flat_bank_netlist [flat_file [flat_setting FLAT_BANK_NETLIST build/signoff/vtlb_bank/layout/final.v]]
set flat_top_spef [flat_setting FLAT_TOP_SPEF build/signoff/vtlb/parasitics]
set flat_bank_spef [flat_setting FLAT_BANK_SPEF build/signoff/vtlb_bank/parasitics]
set flat_banks [flat_setting FLAT_BANKS {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}]
set flat_corner [flat_setting FLAT_CORNER slow]
if {![dict exists {slow SS fast FF} $flat_corner]} {
  flat_fail "FLAT_CORNER is $flat_corner, not slow or fast"
}
set flat_process [dict get {slow SS fast FF} $flat_corner]
set flat_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# A sign-off folder holds SS.spef and FF.spef. Any other name is taken as the
# prefix of a block's own extraction (build/vtlb_bank/vtlb_bank_slow.spef).
proc flat_spef {place} {
  if {[file isdirectory $place]} {
    return [flat_file $place/$::flat_process.spef]
  }
  return [flat_file ${place}_$::flat_corner.spef]
}
set flat_top_spef [flat_spef $flat_top_spef]
set flat_bank_spef [flat_spef $flat_bank_spef]

# Libraries of the corner
set files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # The kit ships two releases of some libraries: the newer one serves
    set release [lsort [glob -nocomplain $flat_libraries/asap7sc7p5t_${group}_${vt}_${flat_process}_nldm_*.lib*]]
    if {[llength $release]} {
      lappend files [lindex $release end]
    }
  }
}
if {[llength $files] != 15} {
  flat_fail "expected 15 $flat_process standard cell libraries under $flat_libraries, found [llength $files]"
}
foreach file $files {
  read_liberty $file
}
# The SRAM has one typical view, used at both corners
read_liberty [flat_file $flat_libraries/fakeram7_64x256.lib]

# Netlists
flat_read read_verilog $flat_bank_netlist
flat_read read_verilog $flat_top_netlist
if {![link_design vtlb]} {
  flat_fail "vtlb does not link"
}
foreach bank $flat_banks {
  if {[get_cells -quiet $bank] eq ""} {
    flat_fail "no instance $bank in $flat_top_netlist"
  }
}

# Parasitics, the partition's once per copy
flat_read read_spef $flat_top_spef
foreach bank $flat_banks {
  flat_read read_spef -path $bank $flat_bank_spef
}

# Constraints of the mode, with the built tree. The flag must be set before
# read_sdc, or at_mean_arrival returns a bare clock and every port budget
# counts from the ideal edge instead of the mean register arrival.
set ::clock_tree_built 1

# The top's port budgets count from the top's own registers, as in its
# sign-off, where each partition is a Liberty view. The partitions' registers
# arrive earlier than the top's, and counted in the mean they moved every
# port launch 20 to 23 ps earlier in T23. The first cells of each
# partition's tree are therefore cut off while the SDC is read.
set cut {}
foreach bank $flat_banks {
  set pin [get_pins -quiet $bank/clk]
  if {$pin eq "" || [$pin term] eq "NULL"} {
    flat_fail "no clock pin $bank/clk"
  }
  foreach load [sta::net_load_pins [[$pin term] net]] {
    if {[string first $bank/ [get_full_name $load]] == 0} {
      lappend cut [get_cells -of_objects $load]
    }
  }
}
if {[llength $cut] == 0} {
  flat_fail "no clock loads inside [join $flat_banks {, }]"
}

# The shift SDC holds scan_en at 1, which takes the rising edge from every
# register behind a clock gate (see below). The gates' SE is held at 0 while
# the SDC is read, so that shift counts from the same registers as the
# functional mode, as in the top's sign-off.
set gates {}
if {$flat_mode eq "shift"} {
  set icgs [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $icgs]} {
    set gates [get_pins -of_objects $icgs -filter "name == SE"]
    set_case_analysis 0 $gates
  }
}
set_disable_timing $cut
flat_read read_sdc $flat_sdc
unset_disable_timing $cut
if {[llength $gates]} {
  unset_case_analysis $gates
}
set_propagated_clock [all_clocks]

# In shift, scan_en is held at the scan flops' SE pins only. Held at the
# clock gates' SE as well, it disables their CLK to GCLK arc in sta, and
# every register behind a gate loses its rising edge.
if {$flat_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] == 0} {
    flat_fail "the port budgets of $name count from the ideal clock edge"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  if {[lindex [split [get_full_name $reference] /] 0] in $flat_banks} {
    flat_fail "the port budgets of $name count from [get_full_name $reference], inside a partition"
  }
  puts [format "$flat_check: port budgets of %s count from %s, %.1f ps" \
    $name [get_full_name $reference] [get_property $reference arrival_max_rise]]
}

# Every loaded net must carry parasitics. A driver whose net has no load (an
# input port that nothing reads, a buffer left without fanout) has nothing to
# time, so it is listed and accepted.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $listing] "\n"]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> missing]} {
  flat_fail "report_parasitic_annotation gave no count: [lindex $lines 0]"
}
set flat_unloaded {}
set flat_loaded {}
set names [lrange $lines 1 $missing]
if {[llength $names] != $missing} {
  flat_fail "report_parasitic_annotation counted $missing unannotated drivers and listed [llength $names]"
}
foreach line $names {
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$name eq "" || [string match "Found *" $name] || $pin in {"" NULL}} {
    flat_fail "no driver pin for '$line' in the list of unannotated drivers"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL" || [llength [sta::net_load_pins $net]] == 0} {
    lappend flat_unloaded $name
  } else {
    lappend flat_loaded $name
  }
}

# A loaded driver without parasitics is counted as a miss once timing has
# been reported, so that an open net in the layout still leaves the figures
set flat_unannotated [llength $flat_loaded]
if {[llength $flat_unloaded]} {
  puts "$flat_check: [llength $flat_unloaded] drivers without parasitics and without loads, accepted"
  puts "  [join $flat_unloaded "\n  "]"
}
if {[llength $flat_loaded]} {
  puts "$flat_check: [llength $flat_loaded] drivers of loaded nets without parasitics"
  puts "  [join $flat_loaded "\n  "]"
}

# Every register must see both clock edges. With scan_en held at 1, sta
# disables the unconditional CLK to GCLK arc of ICGx1, so the registers behind
# a clock gate see only the falling edge and drop out of the shift mode's
# paths. Such pins count as a miss, like the drivers without parasitics.
set flat_unclocked {}
foreach pin [all_registers -clock_pins] {
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend flat_unclocked [get_full_name $pin]
      break
    }
  }
}
if {[llength $flat_unclocked] > 0} {
  puts "$flat_check: [llength $flat_unclocked] register clock pins without both clock edges"
  puts [join [lrange $flat_unclocked 0 4] "\n"]
}
puts "$flat_check read [llength [get_cells -hierarchical *]] instances, mode $flat_mode, corner $flat_corner"
