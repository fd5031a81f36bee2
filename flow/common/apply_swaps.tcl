# Swap cell masters on a routed database, with nothing loaded but the
# database, so that no global router state reroutes the nets. The swaps
# keep outline and pins, so every wire stands.
read_db $::env(SWAP_IN)
set block [ord::get_db_block]
set file [open $::env(SWAP_LIST)]
set swaps [read $file]
close $file
foreach {name master} $swaps {
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "cannot swap $name to $master"
  }
  if {[[$inst getMaster] getWidth] != [$new getWidth] || [[$inst getMaster] getHeight] != [$new getHeight]} {
    error "$master has another outline than [[$inst getMaster] getName]"
  }
  $inst swapMaster $new
}
puts "Swapped [expr {[llength $swaps] / 2}] cells"
write_db $::env(SWAP_OUT)
