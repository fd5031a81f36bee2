# Slow and fast corners in one session, for repair after the clock tree

proc read_kit_corners {} {
  global kit_dir kit_macros kit_corners
  source $kit_dir/liberty_suppressions.tcl
  define_corners slow fast
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach corner {slow fast} {
    set suffix [dict get $kit_corners $corner]
    foreach flavor [kit_flavors] {
      dict for {group release} $releases {
        read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_$release
      }
    }
    # The SRAM has one typical view, loaded at both corners
    foreach macro $kit_macros {
      read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
    }
  }
}

# Worst setup slack, setup TNS and worst hold slack at each corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    dict set slacks $corner [list $setup $total $hold]
  }
  return $slacks
}

proc format_slacks {slacks} {
  set lines {}
  dict for {corner figures} $slacks {
    lassign $figures setup total hold
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $total $hold]
  }
  return [join $lines \n]
}
