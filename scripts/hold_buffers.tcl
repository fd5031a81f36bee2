# Hold buffers of a top database with their drivers and endpoints, for scripts/hold_classes.py
#   HOLD_DB=... HOLD_BUFFERS=out.tsv openroad -no_init -exit scripts/hold_buffers.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Hold repair names its buffers hold<n>
proc is_hold {inst} {
  return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc pin_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
}

# Driver of a net behind any hold buffers
proc head_driver {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return "[[lindex $bterms 0] getName] port" }
      return "- none"
    }
    set inst [$driver getInst]
    if {![is_hold $inst]} { return [pin_label $driver] }
    set net [[$inst findITerm A] getNet]
  }
  error "hold buffers in a loop at [$net getName]"
}

# Timing endpoints reached from a net through hold buffers and logic
proc endpoints {net} {
  set found {}
  set pending [list $net]
  set seen {}
  set steps 0
  while {[llength $pending] && [incr steps] < 400} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found "[$bterm getName] port" }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_hold $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|DLL)} [$master getName]]} {
        lappend found [pin_label $iterm]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set out [open $::env(HOLD_BUFFERS) w]
puts $out [join {buffer master x y driver endpoints} \t]
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr count
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [head_driver [[$inst findITerm A] getNet]] [join [endpoints [[$inst findITerm Y] getNet]] ,]] \t]
}
close $out
if {$count == 0} {
  error "no hold buffer in $::env(HOLD_DB)"
}
puts "$count hold buffers in $::env(HOLD_DB)"
