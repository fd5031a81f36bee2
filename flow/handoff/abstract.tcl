# vtlb abstract, from the final database

source [file dirname [info script]]/../top/setup.tcl
read_db $top_dir/6_final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set path $::env(HANDOFF_DIR)/vtlb.lef

write_abstract_lef -bloat_occupied_layers $path

# Obstructions
# Every layer is blocked over the whole outline, as in the partition's
# abstract, except over the monitor keep-out. There only M8 and M9 and the
# vias between them are blocked, since the cluster places its monitor in the
# keep-out and wires it on M1 to M7.
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0} {
    set keepout [list [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
}
if {$keepout eq ""} {
  error "no keep-out obstruction at the die's origin"
}
lassign $keepout keepout_x keepout_y
set die [$block getDieArea]
set width [expr {[$die xMax] / $units}]
set height [expr {[$die yMax] / $units}]
set whole [list [format "     RECT  0 0 %s %s ;" $width $height]]
set around [list [format "     RECT  0 %s %s %s ;" $keepout_y $width $height] \
  [format "     RECT  %s 0 %s %s ;" $keepout_x $width $keepout_y]]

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
    if {[lindex $line 1] in {M8 V8 M9}} {
      lappend lines {*}$whole
    } else {
      lappend lines {*}$around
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
