# A copy in which one signal net gets a TopMetal1 wire across the core, which the check must find
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  $encoder addPoint [expr {[$core xMin] + 10000}] $y
  $encoder addPoint [expr {[$core xMin] + 50000}] $y
  $encoder end
  puts "planted a TopMetal1 wire on [$net getName]"
  break
}
write_db $::env(FAULT_ODB)
