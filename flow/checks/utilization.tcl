read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 10.0]
set target 54.0
set tolerance 0.5    ;# the specification states a whole percent

# KEEP-OUT BOXES
# Each SRAM with its halo, clipped to the core. Macros that meet back to back share halo area,
# so the union of the boxes is measured on a grid of their edges.

set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  if {$x0 < $x1 && $y0 < $y1} { lappend boxes [list $x0 $y0 $x1 $y1] }
}
if {[llength $boxes] == 0} {
  puts "UTILIZATION FAIL: no SRAM in the database"
  exit 1
}

set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set blocked [expr {$blocked + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
        break
      }
    }
  }
}

proc in_keepout {x y} {
  foreach box $::boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# CELL AREA
# Every core cell counts, including clock tree, hold and repair buffers and antenna diodes.
# Fill and decap (class CORE SPACER), taps, pads and macros do not.

set cell_area 0.0
set cells 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax] || [in_keepout $cx $cy]} {
    incr outside
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

# VERDICT

set um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set free [expr {$core_area - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "core area        %12.0f um2" [expr {$core_area * $um2}]]
puts [format "SRAMs and halos  %12.0f um2 (%d macros)" [expr {$blocked * $um2}] [llength $boxes]]
puts [format "free core area   %12.0f um2" [expr {$free * $um2}]]
puts [format "cell area        %12.0f um2 (%d cells)" [expr {$cell_area * $um2}] $cells]
puts "cells outside the free core area, not counted: $outside"
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: %.2f%% of the free core area, target %.0f%% +/- %.1f" $verdict $utilization $target $tolerance]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
