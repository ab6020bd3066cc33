# SRAM CHANNEL FENCES
# Every cell with a pin on an SRAM signal net is fenced into the pin channel of its macro, and the
# fences are exclusive, so no other logic enters the column. A cell that joins two channels is then
# placed in a strip, where the wire between them can run upright. Over the macros only Metal5
# is open, so nothing else can cross the column vertically. The fences are lifted after global
# placement, so that repair and the tree may still use the channels.

set block [ord::get_db_block]
set halo [ord::microns_to_dbu 10.0]
set edge_clearance [ord::microns_to_dbu 1.0]

# MACRO OBSTRUCTIONS
# The macros block Metal1 and Metal3 whole but leave gaps on Metal2 and Metal4.

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  foreach name {Metal2 Metal4} {
    set layer [[ord::get_db_tech] findLayer $name]
    set obstruction [odb::dbObstruction_create $block $layer \
      [expr {[$box xMin] + $edge_clearance}] [expr {[$box yMin] + $edge_clearance}] \
      [expr {[$box xMax] - $edge_clearance}] [expr {[$box yMax] - $edge_clearance}]]
    $obstruction setExceptPGNetsObstruction
  }
}

# CHANNEL OF EACH MACRO
# A macro in R0 has its pins on the south edge, one in MX on the north edge. The channel runs from
# the halo at the pin edge to the next macro's halo, or to the core edge.

set core [$block getCoreArea]
proc channel_box {inst} {
  upvar block block halo halo core core macros macros
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set low [expr {[$box yMax] + $halo}]
    set high [$core yMax]
    foreach other $macros {
      set y [[$other getBBox] yMin]
      if {$y >= [$box yMax] && $y - $halo < $high} { set high [expr {$y - $halo}] }
    }
  } else {
    set high [expr {[$box yMin] - $halo}]
    set low [$core yMin]
    foreach other $macros {
      set y [[$other getBBox] yMax]
      if {$y <= [$box yMin] && $y + $halo > $low} { set low [expr {$y + $halo}] }
    }
  }
  return [list [$box xMin] $low [$box xMax] $high]
}

array set ::region_of {}
foreach inst $macros {
  set box [channel_box $inst]
  set name "channel_[join $box _]"
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
  }
  set ::region_of([$inst getName]) $region
}

# CELLS ON SRAM SIGNAL NETS
# Clock and supply pins are left out, so are nets that reach macros in two channels.

set fenced 0
set shared 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set regions {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} { lappend regions $::region_of([$cell getName]) }
    }
    if {[llength [lsort -unique $regions]] > 1} { incr shared; continue }
    set region $::region_of([$inst getName])
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [$cell getRegion] ne "NULL"} continue
      if {[[$cell getMaster] getType] ne "CORE"} continue
      $region addInst $cell
      incr fenced
    }
  }
}

# LOGIC FED MAINLY FROM ONE CHANNEL
# A gate joins a channel when at least half of its inputs come from that channel's macros or fenced
# cells and none from another channel, and a register when its data input does. This keeps the read
# data's first logic (tag compare, BIST compare) beside the macros, so that a few results leave the
# channel in place of the read words. A fence stops growing at 60% of its area.

proc source_region {net} {
  if {$net eq "NULL"} { return "NULL" }
  if {[$net getSigType] in {POWER GROUND}} { return "CONST" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} { return $::region_of([$driver getName]) }
    if {[string match "CORE_TIE*" [[$driver getMaster] getType]]} { return "CONST" }
    return [$driver getRegion]
  }
  return "NULL"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

array set used {}
array set room {}
foreach region [$block getRegions] {
  set used($region) 0.0
  foreach inst [$region getRegionInsts] { set used($region) [expr {$used($region) + [cell_area $inst]}] }
  set box [lindex [$region getBoundaries] 0]
  set room($region) [expr {0.6 * double([$box getDX]) * [$box getDY]}]
}

set grown 0
for {set pass 0} {$pass < 24} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    set sequential [[$inst getMaster] isSequential]
    set region ""
    set inputs 0
    set inside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$sequential && [[$iterm getMTerm] getName] ne "D"} continue
      set from [source_region [$iterm getNet]]
      if {$from eq "CONST"} continue
      incr inputs
      if {$from eq "NULL"} continue
      if {$region ne "" && $from ne $region} { set region "NULL"; break }
      set region $from
      incr inside
    }
    if {$inputs == 0 || $region in {"" "NULL"} || 2 * $inside < $inputs} continue
    set area [cell_area $inst]
    if {$used($region) + $area > $room($region)} continue
    $region addInst $inst
    set used($region) [expr {$used($region) + $area}]
    incr added
  }
  incr grown $added
  if {$added == 0} break
}
utl::info FLW 960 "[llength [$block getRegions]] channel fences hold [expr {$fenced + $grown}] cells ($grown fed mainly from one channel); $shared macro nets reach two channels"
