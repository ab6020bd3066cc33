# SRAM DATA INPUTS ON NETS OF THEIR OWN
# An SRAM data input needs about half a nanosecond of path at the fast corner for its hold time
# (0.36 ns in the macro's Liberty, and its clock arrives after the register that launches the
# data: run r09, pend_entry[54] into A_DIN[54], hold -0.16 ns). Where the same net also feeds
# logic, as the hash write entry feeds the lookup's forwarding compare, hold repair put its delay
# cells ahead of the fork, so the compare carried them too: 2.1 ns of delay cells at the slow
# corner in the path pend_entry[56] to table_port[0] of a trial at global route (-1.66 ns). Each
# such net gets one buffer, placed at its driver, that drives only the SRAM inputs, so that hold
# delay goes behind it.

proc sram_input_split {} {
  set block [ord::get_db_block]
  set sram_pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match {A_DIN*} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict lappend sram_pins [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set split 0
  dict for {name pins} $sram_pins {
    set net [$block findNet $name]
    set other 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![[[$iterm getInst] getMaster] isBlock]} { incr other }
    }
    if {$other == 0 || $driver eq ""} continue
    set location [[$driver getInst] getLocation]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap name $pins { get_pins $name }] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name sram_input_split_$split -net_name sram_input_split_net_$split
    incr split
  }
  utl::info FLW 974 "SRAM data inputs: [dict size $sram_pins] nets, $split shared with logic and split"
}

sram_input_split
