# Three delay cells are put between the core_clk pad and the tree in a copy, which must push the
# registers past the limit
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set pad [lindex [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  expr {[[[$iterm getInst] getMaster] isPad] ? [$iterm getInst] : [continue]}}] 0]
set net [[$pad findITerm p2c] getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set x [[$pad getBBox] xMin]
set y [[$pad getBBox] yMin]

set driver $net
for {set stage 0} {$stage < 3} {incr stage} {
  set cell [odb::dbInst_create $block $master fault_clock_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block fault_clock_delay_net_$stage]
  [$cell findITerm A] connect $driver
  [$cell findITerm X] connect $output
  set driver $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driver
}
puts "[llength $loads] loads of [$net getName] moved behind three delay cells"
write_db $::env(FAULT_ODB)
