# Abstract with every obstruction over the whole outline
# write_abstract_lef bounds each layer's obstruction by the shapes on it,
# which grow by a few wires from placement to routing. The placed and the
# routed abstracts then differ, and a top placed on the first fails
# sign-off's comparison with the second (runs T14 and T20).
proc write_bank_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path

  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set outline [format "     RECT  %s %s %s %s ;" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  set inside 0
  foreach line [split $text \n] {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set inside 1
    } elseif {$inside && $word eq "END"} {
      set inside 0
    } elseif {$inside && $word eq "LAYER"} {
      set drawn 0
    } elseif {$inside && $word eq "RECT"} {
      if {$drawn} continue
      set line $outline
      set drawn 1
    }
    lappend lines $line
  }
  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file
}
