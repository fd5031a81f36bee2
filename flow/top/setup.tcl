# Views and settings shared by the top's own stages
source [file dirname [info script]]/../common/flow.tcl
set top_dir $::env(TOP_DIR)
set bank_views $::env(BANK_VIEWS)

# Abstracts are read once, at the floorplan, and travel in the database after it
proc read_top_lefs {} {
  read_kit_lefs
  read_lef $::bank_views/vtlb_bank.lef
}

# Slow corner only: placement repairs setup, and hold waits for the clock tree.
# The partition's early view is read from a run-time copy whose clock tree
# path is 0. The view is written from the placed partition with its clock
# ideal, so its clock-to-output arcs hold no insertion; but its
# max_clock_tree_path carries the unbuffered clock net's wire delay (181 ps
# at SS), and OpenSTA takes that off every clock-to-output arc while the
# clock is ideal. In T32 the placement so read u_bank6/rsp_valid at -24.1 ps
# after the clock pin where the copy reads 157.0 ps; the crossbar's paths
# from rsp_valid met at placement and missed by 184.0 ps once the tree was
# built. The tree balances the partitions' registers with the top's, so the
# arcs without insertion stand for them. Setup and hold arcs are not changed
# by the clock tree path.
proc read_top_liberty {} {
  read_kit_liberty slow
  set source [open $::bank_views/vtlb_bank_slow.lib]
  set lines [split [read $source] "\n"]
  close $source
  set zeroed 0
  set pending 0
  set copy {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set pending 2
    } elseif {$pending > 0 && [regexp {^(\s*)values\("[-0-9.e]+"\);$} $line -> indent]} {
      set line "${indent}values(\"0.00000\");"
      incr pending -1
      incr zeroed
    }
    lappend copy $line
  }
  if {$zeroed != 4} {
    error "vtlb_bank_slow.lib: $zeroed clock tree path values found, 4 expected"
  }
  file mkdir $::env(TOP_SCRATCH)
  set path $::env(TOP_SCRATCH)/vtlb_bank_slow_placement.lib
  set target [open $path w]
  puts -nonewline $target [join $copy "\n"]
  close $target
  read_liberty $path
}

# Slow and fast corners, for repair once the tree is built
proc read_top_corners {} {
  read_kit_corners
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(BANK_FINAL_VIEWS)/vtlb_bank_$corner.lib
  }
}

# Settings once the design is loaded. The platform's clock wire resistance is
# about 2.7 times M5's, so clock nets are estimated on M5, where the tree will
# be routed.
proc top_settings {} {
  set_kit_layers M2 M7
  set_wire_rc -clock -layer M5
  set_dont_use $::env(ASAP7_DONT_USE)
}
