# Broken copy of the vtlb_bank abstract for the pin access self-test: the
# first signal pin gets an obstruction on its own layer that covers it and
# reaches 0.2 um past it on every side, outside the outline too
set file [open $::env(COVER_PIN_LEF)]
set text [read $file]
close $file

if {![regexp {PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} \
    $text -> pin layer x1 y1 x2 y2]} {
  error "no signal pin in $::env(COVER_PIN_LEF)"
}
set cover [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 - 0.2}] [expr {$y1 - 0.2}] [expr {$x2 + 0.2}] [expr {$y2 + 0.2}]]
set obs [string first "  OBS\n" $text]
set at [string first "    LAYER $layer ;\n" $text $obs]
if {$obs < 0 || $at < 0} {
  error "no $layer obstruction in $::env(COVER_PIN_LEF)"
}
set at [expr {$at + [string length "    LAYER $layer ;\n"]}]
set file [open $::env(COVER_PIN_OUT) w]
puts -nonewline $file "[string range $text 0 [expr {$at - 1}]]$cover\n[string range $text $at end]"
close $file
puts "Covered $pin on $layer in $::env(COVER_PIN_OUT)"
