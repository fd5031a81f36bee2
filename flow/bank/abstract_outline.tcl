# Abstract with every obstruction over the whole outline, cut back at the pins
# write_abstract_lef bounds each layer's obstruction by the shapes on it,
# which grow by a few wires from placement to routing. The placed and the
# routed abstracts then differ, and a top placed on the first fails
# sign-off's comparison with the second (runs T14 and T20).
#
# By the rules, a pin inside a solid obstruction has no legal wire or via on
# it, since the obstruction counts as wide metal (USEMINSPACING OBS OFF) and
# asks for the wide spacing all round. So each signal pin gets a hole on its own
# layer, the pin grown by that spacing, and the rest of the layer stays
# blocked in rectangles. A top shape can then lie only on the pin itself, and
# no other wire of the partition comes within reach.

# Spacing between a wire on the pin and the obstruction
# The width table's wide entry (0.072 um on M4 to M6) is larger than the
# line-end spacing and the line-end keep-out, which are also taken in case
# a kit has them the other way round.
proc pin_clearance {layer obstruction_width pin_length} {
  set clearance [$layer findV55Spacing $obstruction_width $pin_length]
  foreach rule [$layer getTechLayerSpacingEolRules] {
    set clearance [expr {max($clearance, [$rule getEolSpace])}]
  }
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    set clearance [expr {max($clearance, [$rule getForwardExt])}]
  }
  return $clearance
}

# Rectangles that cover a box less a set of holes. The box is cut into
# columns at every hole edge, each column into the spans between holes, and
# spans of equal height in neighbouring columns are joined. Boxes are
# {x1 y1 x2 y2} in database units.
proc cover_columns {box holes} {
  lassign $box x1 y1 x2 y2
  set xs [list $x1 $x2]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set open {}
  set rects {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 < $right && $hx2 > $left} {
        lappend spans [list $hy1 $hy2]
      }
    }
    set free {}
    set y $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} {
        lappend free [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $y2} {
      lappend free [list $y $y2]
    }
    set next {}
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $left
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $x2 [lindex $span 1]]
  }
  return $rects
}

# Columns or rows, whichever gives fewer rectangles, the largest first and
# the rest in order of position. The top's clock tree stage copies only the
# first rectangle of each layer over every partition, so that one must be
# the body of the layer.
proc cover_without {box holes} {
  set columns [cover_columns $box $holes]
  set swap {{x1 y1 x2 y2} {list $y1 $x1 $y2 $x2}}
  set rows [lmap rect [cover_columns [apply $swap {*}$box] [lmap hole $holes {apply $swap {*}$hole}]] {
    apply $swap {*}$rect
  }]
  set rects [expr {[llength $rows] < [llength $columns] ? $rows : $columns}]
  set areas [lmap rect $rects {
    lassign $rect x1 y1 x2 y2
    expr {($x2 - $x1) * ($y2 - $y1)}
  }]
  set largest [lindex [lsort -integer -decreasing -indices $areas] 0]
  set rest [lsort -integer -index 1 [lsort -integer -index 0 [lreplace $rects $largest $largest]]]
  return [linsert $rest 0 [lindex $rects $largest]]
}

# Holes on each layer, from the signal pins in the database. The supply
# straps stay under the obstruction: pdngen joins them with its own vias,
# and the router never reaches them.
proc pin_holes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {min([$die dx], [$die dy])}]
  set holes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set length [expr {max([$box getDX], [$box getDY])}]
        set clearance [pin_clearance $layer $width $length]
        dict lappend holes [$layer getName] [list \
          [expr {max([$die xMin], [$box xMin] - $clearance)}] [expr {max([$die yMin], [$box yMin] - $clearance)}] \
          [expr {min([$die xMax], [$box xMax] + $clearance)}] [expr {min([$die yMax], [$box yMax] + $clearance)}]]
      }
    }
  }
  return $holes
}

proc write_bank_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path

  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set holes [pin_holes]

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
      lappend lines $line
      set layer [string trimright [lindex $line 1] ";"]
      set rects [list $outline]
      if {[dict exists $holes $layer]} {
        set rects [cover_without $outline [dict get $holes $layer]]
      }
      foreach rect $rects {
        lappend lines [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {expr {$value / $units}}]]
      }
      continue
    } elseif {$inside && $word eq "RECT"} {
      continue
    }
    lappend lines $line
  }
  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file
}
