# SIGNAL LAYERS
# The specification routes signals on Metal1 to Metal5. Sign-off's routing check counts ports as
# well as wires, and every pad net's port lies on its bond pad on TopMetal2, so it cannot tell a
# pad net from a signal routed above Metal5. This check stands in: no wire or via of a signal or
# clock net may use a layer above Metal5, and every port shape above it must lie inside a bond pad.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]

proc above_top {layer} {
  upvar top_level top_level
  if {$layer eq "NULL"} { return 0 }
  if {[$layer getType] eq "CUT"} {
    set upper [$layer getUpperLayer]
    return [expr {$upper ne "NULL" && [$upper getRoutingLevel] > $top_level}]
  }
  return [expr {[$layer getRoutingLevel] > $top_level}]
}

# Bond pad outlines
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[string match bondpad* [[$inst getMaster] getName]]} { lappend bond_boxes [$inst getBBox] }
}

set nets 0
set wire_faults {}
set port_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # The decoder's layer follows each path, point and via (opcode 12 ends the wire)
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {9 10 11}} continue
      set layer [$decoder getLayer]
      if {[above_top $layer]} {
        lappend wire_faults "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {![above_top [$box getTechLayer]]} continue
        set inside 0
        foreach pad $bond_boxes {
          if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
              [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} { set inside 1; break }
        }
        if {!$inside} {
          lappend port_faults "[$bterm getName] on [[$box getTechLayer] getName] outside every bond pad"
        }
      }
    }
  }
}

puts "signal and clock nets: $nets, bond pads: [llength $bond_boxes]"
foreach fault [lrange $wire_faults 0 9] { puts "wire above Metal5: $fault" }
foreach fault [lrange $port_faults 0 9] { puts "port: $fault" }
if {$nets == 0 || [llength $bond_boxes] == 0} {
  puts "SIGNAL LAYERS FAIL: nothing to judge ($nets nets, [llength $bond_boxes] bond pads)"
  exit 1
}
if {[llength $wire_faults] > 0 || [llength $port_faults] > 0} {
  puts "SIGNAL LAYERS FAIL: [llength $wire_faults] nets with a wire or via above Metal5, [llength $port_faults] port shapes above it outside a bond pad"
  exit 1
}
puts "SIGNAL LAYERS PASS: no wire or via of $nets signal and clock nets above Metal5; ports above it lie on bond pads"
