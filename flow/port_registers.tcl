# EAST OUTPUT REGISTERS
# Each register that drives an east output pad is moved to the core edge level with its pad, so
# that its wire to the pad is short and alike across the bus. Detailed placement legalizes them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {east_[dvl]*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    set net [[$pad findITerm c2p] getNet]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} continue
      set register [$load getInst]
      if {[$register findITerm SCD] eq "NULL"} continue
      set box [$pad getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      set x [expr {[$core xMax] - [[$register getMaster] getWidth] - 2 * $row_height}]
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 950 "$moved east output registers moved beside their pads"
