# A deliberately broken copy of the placed vtlb_bank, which the floorplan
# check must reject

source flow/common/flow.tcl
set out $::env(BANK_OUT)
read_db $out/4_place.odb
set block [ord::get_db_block]

# One SRAM mirrored, so its pins face away from the spine
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# One pin moved half a grid step off its track
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + 96}] $x1 [expr {$y1 + 96}]

# One chain cut
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BANK_SCRATCH)/broken.odb
