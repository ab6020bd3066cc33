read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set results {}

proc check {key passed figure} {
  global results
  lappend results $key $passed $figure
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# UTILIZATION
# Standard cells over the core area left free by the SRAMs and their 10 um halos.

set halo [ord::microns_to_dbu 10.0]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set blocked 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set blocked [expr {$blocked + double([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo)}]
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
check utilization [expr {abs($utilization - 54.0) <= 2.0}] [format "%.1f%% of the free core area, target 54%%" $utilization]

# KEEP-OUTS
# No standard cell inside a macro's halo.

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check keepouts [expr {$intruders == 0}] "$intruders cells inside a 10 um SRAM halo"

# MACRO ORIENTATION AND PIN CHANNELS
# Upright or mirrored about x only, one column, and the hash channels at the data pads' heights.

set orientation_faults 0
set columns {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MX}} { incr orientation_faults }
  lappend columns [[$macro getBBox] xMin]
}
set columns [lsort -unique $columns]
check macro_orientation [expr {$orientation_faults == 0 && [llength $columns] == 1}] \
  "$orientation_faults macros turned, [llength $columns] column(s)"

proc pad_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
  }
  return NULL
}

set west_low 1e12
set west_high -1e12
for {set bit 0} {$bit < 16} {incr bit} {
  set y [microns [center_y [pad_of west_data\[$bit\]]]]
  set west_low [expr {min($west_low, $y)}]
  set west_high [expr {max($west_high, $y)}]
}
set channel_faults 0
foreach way {0 2} {
  set lower [lsearch -inline -regexp [lmap m $macros {$m getName}] "u_hash_bank\\W+gen_way\\W+${way}\\W"]
  set lower [$block findInst $lower]
  set channel_y [microns [[$lower getBBox] yMax]]
  if {[$lower getOrient] ne "MX" || $channel_y < $west_low - 100.0 || $channel_y > $west_high + 100.0} {
    incr channel_faults
  }
}
check hash_channels [expr {$channel_faults == 0}] \
  [format "%d hash channels away from the data pads (%.0f to %.0f um)" $channel_faults $west_low $west_high]

# PIN SIDES AND ORDER
# Each bus keeps the neighbours' order from south to north, so board traces do not cross.

set die [$block getDieArea]
proc side_of {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $best]} { set best $side }
  }
  return $best
}

set side_faults {}
foreach {side ports} {
  west {west_clk west_valid west_last west_data*}
  east {east_clk east_valid east_last east_data*}
  north {spi_sck spi_csn spi_mosi spi_miso irq}
  south {core_clk rst_n test_mode scan_en}} {
  foreach pattern $ports {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set pad [pad_of [$bterm getName]]
      if {$pad eq "NULL" || [side_of $pad] ne $side} { lappend side_faults [$bterm getName] }
    }
  }
}
foreach bus {west east} {
  set order [list ${bus}_last ${bus}_valid]
  for {set bit 0} {$bit < 8} {incr bit} { lappend order ${bus}_data\[$bit\] }
  lappend order ${bus}_clk
  for {set bit 8} {$bit < 16} {incr bit} { lappend order ${bus}_data\[$bit\] }
  set previous -1e12
  foreach port $order {
    set y [microns [center_y [pad_of $port]]]
    if {$y <= $previous} { lappend side_faults "$port out of order" }
    set previous $y
  }
}
check pin_sides [expr {[llength $side_faults] == 0}] "[llength $side_faults] pads off their side or order [lrange $side_faults 0 3]"

# SCAN CHAINS
# Each chain is followed from its west_data pad through scan inputs and lockup latches to the
# register that drives its east_data pad.

# Repair buffers and hold delay cells may sit anywhere on a chain, so loads are followed through them
proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc next_in_chain {net} {
  foreach iterm [sinks_of $net] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} { return $inst }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} { return $inst }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc reaches_pad {net port} {
  set target [pad_of $port]
  foreach iterm [sinks_of $net] {
    if {[$iterm getInst] eq $target} { return 1 }
  }
  return 0
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[pad_of west_data\[$chain\]] findITerm p2c] getNet]
  set length 0
  set last NULL
  while {[set element [next_in_chain $net]] ne "NULL" && $length < 100000} {
    if {![string match scan_lockup_* [$element getName]]} { incr length }
    set last $element
    set net [output_net $element]
  }
  lappend lengths $length
  if {$last eq "NULL" || ![reaches_pad $net east_data\[$chain\]]} {
    lappend chain_faults "chain $chain does not end at east_data\[$chain\]"
  } elseif {[regexp {sync\w*\W+stage1} [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 0.02 * [tcl::mathfunc::max {*}$lengths]} { lappend chain_faults "chains unbalanced" }
check scan_chains [expr {[llength $chain_faults] == 0}] "lengths $lengths [join $chain_faults {, }]"

# ROUTING LAYERS
# Signals on Metal1 to Metal5 only, so that only Metal5 crosses the SRAMs.

set top $::env(MAX_ROUTING_LAYER)
set bottom $::env(MIN_ROUTING_LAYER)
check routing_layers [expr {$top eq "Metal5" && $bottom in {Metal1 Metal2}}] "signals on $bottom to $top"

# VERDICT
# A failing item listed in signoff/pending is printed as open and does not stop the run.

set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^floorplan_(\w+)\s} $line -> key]} { lappend pending $key }
  }
  close $file
}
set failed 0
foreach {key passed figure} $results {
  if {$passed} {
    puts "PASS  $key: $figure"
  } elseif {$key in $pending} {
    puts "OPEN  $key: $figure"
  } else {
    puts "FAIL  $key: $figure"
    incr failed
  }
}
if {$failed} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
