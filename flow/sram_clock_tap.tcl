# SRAM CLOCK TAPS
# Each macro's clock pins are set about 0.7 ns ahead of the registers on its own data and address
# nets, which the SRAM inputs need for hold. The builder clocks the macros earlier than that, so
# delay cells are added in front of their clock pins until the rest is below the smallest step.

set sram_lead 0.7
# Delay cells and their rough slow-corner delay at a macro clock pin, longest first
set delay_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.15}
set block [ord::get_db_block]

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set added 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]

  # REGISTERS ON THE MACRO'S NETS
  set arrivals {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![[$cell getMaster] isSequential]} continue
      set clock [$cell findITerm CLK]
      if {$clock eq "NULL"} continue
      set arrival [clock_arrival [$cell getName]/CLK]
      if {[string is double -strict $arrival] && abs($arrival) < 100} { lappend arrivals $arrival }
    }
  }
  if {[llength $arrivals] == 0} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set aim [expr {$mean - $sram_lead}]

  # CLOCK PINS ON THE CORE TREE
  set pins {}
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins $name/$pin }
  }
  foreach pin $pins {
    set before [clock_arrival $pin]
    set count 0
    while {$count < 12} {
      set gap [expr {$aim - [clock_arrival $pin]}]
      set cell ""
      foreach {candidate delay} $delay_cells {
        if {$delay <= $gap + 0.05} { set cell $candidate; break }
      }
      if {$cell eq ""} break
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name sram_clock_delay_${added} -net_name sram_clock_delay_net_${added}
      incr added
      incr count
      estimate_parasitics -placement
    }
    utl::info FLW 970 [format "%s: registers at %.2f ns, clock %.2f -> %.2f ns, %d delay cells" \
      $pin $mean $before [clock_arrival $pin] $count]
  }
}
if {$added > 0} { detailed_placement }
