# A deliberately bad copy of a placed database: one SRAM turned upside down, which the floorplan
# check must refuse.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
write_db $::env(FAULT_ODB)
