# Netlist of a placed or routed database, for the own checks
#   ODB=... NETLIST=... openroad -no_init -exit scripts/write_netlist.tcl

foreach name {ODB NETLIST} {
  if {![info exists ::env($name)]} {
    puts "WRITE_NETLIST FAIL: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(ODB)]} {
  puts "WRITE_NETLIST FAIL: $::env(ODB) is missing"
  exit 1
}

read_db $::env(ODB)
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "WRITE_NETLIST wrote $::env(NETLIST) from $::env(ODB)"
