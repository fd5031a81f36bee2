# vtlb_bank abstract and pin order for the top, from the final database

source flow/common/flow.tcl
source flow/bank/abstract_outline.tcl
set out $::env(BANK_OUT)

read_db $out/6_final.odb

# Every layer that the partition uses is blocked whole over its area, so the
# top routes across it only on M7 and above.
write_bank_abstract $out/vtlb_bank.lef

# Pin order, north to south along the west edge, as the floorplan placed it
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set order [open $out/vtlb_bank.pin_order w]
puts $order "# pin layer y_um"
foreach pin [lsort -integer -decreasing -index 2 $pins] {
  lassign $pin name layer y
  puts $order [format "%s %s %.3f" $name $layer [expr {double($y) / $units}]]
}
close $order
