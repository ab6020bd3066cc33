source [file join [file dirname [info script]] slow_corner.tcl]
set limit 3.5

# CLOCK PIN ARRIVALS
# The latency of a pin is its late arrival for the edge that triggers it, less that edge's ideal time.
# A pin sees both transitions, so the active one is the earlier of the two after a rising source
# edge and the later after a falling one (the half period is larger than any latency here).

proc latency {pin edge} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$edge eq "rise"} {
    return [expr {min($rise, $fall)}]
  }
  return [expr {max($rise, $fall) - [get_property [get_clocks core_clk] period] / 2.0}]
}

proc summary {label values} {
  if {[llength $values] == 0} {
    puts [format "%-28s none" $label]
    return
  }
  set sorted [lsort -real -index 0 $values]
  set total 0.0
  foreach item $values { set total [expr {$total + [lindex $item 0]}] }
  puts [format "%-28s %5d pins  max %.3f  min %.3f  mean %.3f ns  (latest %s)" $label [llength $values] \
    [lindex $sorted end 0] [lindex $sorted 0 0] [expr {$total / [llength $values]}] [lindex $sorted end 1]]
}

# The register list for core_clk also holds the registers behind the test clock muxes and the
# divided clocks. Only pins that core_clk alone reaches are counted, since a pin's arrival is the
# latest of all its clocks.
set clock [get_clocks core_clk]
set registers {}
set by_edge {rise {} fall {}}
set others 0
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    if {[lmap reaching [get_property $pin clocks] {get_full_name $reaching}] ne "core_clk"} {
      incr others
      continue
    }
    set item [list [latency $pin $edge] [get_full_name $pin]]
    lappend registers $item
    dict lappend by_edge $edge $item
  }
}

set srams {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [latency [get_pins [$inst getName]/A_CLK] rise] [$inst getName]/A_CLK]
  } elseif {[string match sg13g2_slgcp* $master]} {
    lappend gates [list [latency [get_pins [$inst getName]/CLK] rise] [$inst getName]/CLK]
  }
}

# REPORT

puts "core_clk insertion delay from the pad, slow corner 1.08 V 125 C with OCV, parasitics $parasitics"
summary "core_clk registers" $registers
summary "  on the rising edge" [dict get $by_edge rise]
summary "  on the falling edge" [dict get $by_edge fall]
summary "SRAM clock pins" $srams
summary "clock gates" $gates
puts "register clock pins on other clocks, not counted: $others"

if {[llength $registers] == 0} {
  puts "INSERTION FAIL: no register on core_clk"
  exit 1
}
set worst [lindex [lsort -real -index 0 $registers] end 0]
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "INSERTION %s: %.3f ns to the latest core_clk register, limit %.1f ns" $verdict $worst $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
