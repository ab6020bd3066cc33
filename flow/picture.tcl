# Instance boxes by kind, for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [$master getType] eq "COVER" || [string match sg13g2_Corner $cell]} {
    set kind pad
  } elseif {[string match *sdf* $cell] || [string match *dfrb* $cell] || [string match *dll* $cell]} {
    set kind register
  } elseif {[string match *fill* $cell] || [string match *Filler* $cell]} {
    continue
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
