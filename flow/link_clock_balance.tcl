# LINK CLOCK AT THE WEST PORT REGISTERS
# The west bus is timed against the link clock at its pad, so the registers that it feeds must see
# that clock within 0.5 ns of their mean arrival at every corner. The tree builder clocks the
# ungated registers (the FIFO write pointer among them) well ahead of those behind the FIFO entry
# gates: in run r09 they spread 0.64 ns at the slow corner. Each leaf net whose registers lead the
# mean by more than 0.3 ns gets a delay cell in front of those registers. Sourced after the tree
# (post_cts.tcl, before timing repair) and again by the routed ECO, where it finds less to do.

proc link_clock_balance {} {
  set lead_limit 0.3
  # delay cell and its delay at the slow corner (ns), longest first
  set delay_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.15}

  set arrivals [dict create]
  foreach pin [get_pins -quiet [all_registers -clock link_clk -edge_triggered -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 100} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    utl::error FLW 973 "no link_clk register with a clock arrival"
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]

  set early [dict create]
  dict for {pin arrival} $arrivals {
    if {$arrival < $mean - $lead_limit} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  set delayed 0
  set index [llength [get_cells -quiet link_clock_delay_*]]
  dict for {net pins} $early {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { dict get $arrivals $pin }]]
    set gap [expr {$mean - 0.1 - $earliest}]
    foreach {candidate delay} $delay_cells {
      if {$delay <= $gap} {
        insert_buffer -buffer_cell $candidate -load_pins [lmap name $pins { get_pins $name }] \
          -buffer_name link_clock_delay_$index -net_name link_clock_delay_net_$index
        incr index
        incr delayed
        break
      }
    }
  }
  utl::info FLW 972 [format "link_clk registers: %d, mean clock arrival %.3f ns, spread %.3f ns, %d early leaf groups, %d delay cells" \
    [dict size $arrivals] $mean [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [dict size $early] $delayed]
}

link_clock_balance
