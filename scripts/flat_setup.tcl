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
set flat_top_spef [flat_file $flat_top_spef/$flat_process.spef]
set flat_bank_spef [flat_file $flat_bank_spef/$flat_process.spef]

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
read_verilog $flat_bank_netlist
read_verilog $flat_top_netlist
if {![link_design vtlb]} {
  flat_fail "vtlb does not link"
}
foreach bank $flat_banks {
  if {[get_cells -quiet $bank] eq ""} {
    flat_fail "no instance $bank in $flat_top_netlist"
  }
}

# Parasitics, the partition's once per copy
read_spef $flat_top_spef
foreach bank $flat_banks {
  read_spef -path $bank $flat_bank_spef
}

# Constraints of the mode, with the built tree
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# Every driven net must carry parasitics
with_output_to_variable report { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $report -> missing]} {
  flat_fail "report_parasitic_annotation gave no count"
}
# A driver without parasitics is counted as a miss once timing has been
# reported, so that an open net in the layout still leaves the figures
set flat_unannotated $missing
if {$missing > 0} {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  puts "$flat_check: $missing drivers without parasitics"
  puts [join [lrange [split [string trim $listing] "\n"] 0 12] "\n"]
}
puts "$flat_check read [llength [get_cells -hierarchical *]] instances, mode $flat_mode, corner $flat_corner"
