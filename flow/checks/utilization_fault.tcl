# One SRAM is removed from a copy, which frees its area and halo and must move the figure off target
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "removed [$inst getName]"
    odb::dbInst_destroy $inst
    break
  }
}
write_db $::env(FAULT_ODB)
