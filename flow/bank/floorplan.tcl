# vtlb_bank floorplan: outline, SRAMs, pins, tracks, taps and scan flops

source flow/common/flow.tcl
source flow/common/scan.tcl
set out $::env(BANK_OUT)
file mkdir $out/reports

read_kit_lefs
read_kit_liberty slow
read_verilog $out/1_synth.v
link_design vtlb_bank
read_constraints constraints/vtlb_bank.func.sdc

# Synthesis figures, before the scan swap
set report [open $out/reports/1_synth.summary w]
puts $report [format_mix [cell_mix]]
close $report

# Outline
# The height is fixed by the top's row pitch of 108.48 um less the 8.04 um
# channel. The width gives 54% utilization, standard cells (scan flops
# counted) and SRAMs over the core, from the first synthesis. It is a
# multiple of 0.192 um, so mirrored copies keep their pins on the top's
# M4 and M6 tracks.
set die_width $::env(BANK_WIDTH)
set die_height 100.44

# Two rows top and bottom keep the M1 and M2 rails inside the outline. The
# west margin keeps the M6 supply straps clear of the M6 signal pins.
set margin_x 1.08
set margin_y 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $kit_dir/openRoad/make_tracks.tcl

# Scan flops
# Swapping before placement lets the placer and the utilization count see
# the larger cells. SI stays open until the chains are stitched.
set swapped [swap_scan_flops scan_en]
puts "Scan flops: $swapped"

# SRAMs
# The two macros are found by type, not by name. Both go on the east edge in
# R0, which puts their pins (all on the macro's west edge) towards the logic
# and the spine. The macro that the lower set index selects sits south. Each
# is flush with the core edge, since short rows beside a macro get no tap.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "expected two SRAM macros, found [llength $srams]"
}
set macro_width [[[lindex $srams 0] getMaster] getWidth]
set macro_height [[[lindex $srams 0] getMaster] getHeight]
set core_x0 [$core xMin]
set macro_x [expr {$core_x0 + (([$core xMax] - $macro_width - $core_x0) / $site_width) * $site_width}]
set rows_below_top [expr {([$core dy] - $macro_height) / $row_height}]
set macro_y [list [$core yMin] [expr {[$core yMin] + $rows_below_top * $row_height}]]

# The SRAM pins sit on every M4 track of the macro, 0.048 um apart, so the
# macro origin must be a multiple of the M4 pitch or no pin has a planar
# access. The south macro moves up and the north one down onto that grid.
set m4_pitch [expr {round(0.048 * $units)}]
set macro_y [list [expr {(([lindex $macro_y 0] + $m4_pitch - 1) / $m4_pitch) * $m4_pitch}] \
  [expr {([lindex $macro_y 1] / $m4_pitch) * $m4_pitch}]]
foreach inst $srams y $macro_y {
  $inst setOrient R0
  $inst setLocation $macro_x $y
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at [expr {double($macro_x) / $units}] [expr {double($y) / $units}]"
}

# No row is left in the gap between the macros, where cells would be cut
# off from the logic: the taps' vertical halo covers half the gap from each
# side.
set gap [expr {double([lindex $macro_y 1] - [$core yMin] - $macro_height) / $units}]
set halo_y [expr {max(2.0, $gap / 2.0 + 0.27)}]
check_macros

# Pins
# Every pin is on the west edge, the spine-facing side in R0. Pins sit on a
# 0.192 um grid, the common pitch of M4 and M6, and alternate between the two
# layers, so pins on one layer are 0.768 um apart. The order runs north to
# south by interface with one free slot pair between groups. clk comes near
# the middle of the edge, where the top's trunk taps each row.
set pin_order {
  {req_valid req_vpn req_asid req_hart req_id req_elem req_store req_lane req_epoch req_credit}
  {rsp_valid rsp_ppn rsp_fault rsp_cause rsp_miss rsp_hart rsp_id rsp_elem rsp_lane rsp_epoch rsp_credit}
  {clk rst_n}
  {walk_wait walk_grant walk_grant_hart walk_req_valid walk_req_vpn walk_req_asid walk_req_hart walk_req_tag}
  {fill_valid fill_tag fill_retry fill_stale fill_fault fill_cause fill_ppn fill_size fill_perm}
  {inv_valid inv_asid inv_all inv_done}
  {scan_en scan_in scan_out}
}

# Expand each port to its bits, in index order
set bits {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}
set groups {}
set listed {}
foreach group $pin_order {
  set names {}
  foreach port $group {
    if {![dict exists $bits $port]} {
      error "pin order names $port, which vtlb_bank does not have"
    }
    foreach entry [lsort -integer -index 0 [dict get $bits $port]] {
      lappend names [lindex $entry 1]
    }
    lappend listed $port
  }
  lappend groups $names
}
foreach port [dict keys $bits] {
  if {$port ni $listed} {
    error "port $port is missing from the pin order"
  }
}

set slot 0.192
set pin_length 0.384
set track_offset {M4 0.012 M6 0.016}
set pin_width {M4 0.024 M6 0.032}
set pin_count [llength [concat {*}$groups]]
set slots_used [expr {2 * $pin_count + 2 * ([llength $groups] - 1)}]
set slots_free [expr {int(($die_height - 0.4) / $slot)} - $slots_used]
if {$slots_free < 0} {
  error "$pin_count pins do not fit on the west edge"
}

# Slots count down from the north end
set position [expr {int(($die_height - 0.2) / $slot) - $slots_free / 2}]
set parity 0
foreach names $groups {
  foreach name $names {
    set layer [expr {$parity % 2 ? "M6" : "M4"}]
    if {$name eq "clk"} {
      set layer M6
    }
    set y [expr {[dict get $track_offset $layer] + $position * $slot}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length [dict get $pin_width $layer]]
    incr position -2
    incr parity
  }
  incr position -2
}

# Taps
# A tap every 25 um of row keeps each cell within 12.5 um of one, well
# inside the kit's 30 um. Rows stop 2 um short of the macros' pin edge.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y $halo_y

# Utilization
set mix [cell_mix]
set used [expr {[dict get $mix area] + [dict get $mix macro_area]}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set report [open $out/reports/2_floorplan.summary w]
puts $report [format_mix $mix]
puts $report [format "die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area [expr {100.0 * $used / $core_area}]]
puts $report [format "die width for 54%%: %.3f um" [expr {$used / 0.54 / $core_height + 2 * $margin_x}]]
close $report
puts [exec cat $out/reports/2_floorplan.summary]

write_stage $out 2_floorplan
