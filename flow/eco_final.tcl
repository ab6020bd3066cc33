source [file join $::env(PROJECT_FLOW_DIR) eco.tcl]

# FINAL ROUND
# The derivative's ECO goes on in the same session after the repair above, because its wires cannot
# be routed again in a new one: a final round in its own session on run r19's database stopped with
# DRT-1231 on a hash way's A_DIN[0], and once past that it left 15 to 24 shorts at worker boundaries
# through 30 passes. The round is one more sizing round of the repair, whose drive buffer step
# also makes the three changes below, so that its functional hold repair, legalization and
# incremental routes take them in. The repair's own result is kept beside this round's.
file rename -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_eco_repair.odb

# CAPACITANCE
# A driver of the largest size that is still over a limit gets a buffer beside it. In run r19 the
# sizing round left smp_timeout[2] (sg13g2_sdfrbpq_2) on 601 fF of wire to the discovery engine
# against a limit of 600 fF. Pad cells face the board and are judged by the pad rules.
proc limit_buffers {} {
  set block [ord::get_db_block]
  set buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
  set count 0
  set done {}
  foreach pin [limit_violators] {
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" || [$driver getName] in $done} continue
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> base size]} continue
    set larger 0
    foreach cell [get_lib_cells */${base}_*] {
      if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size} { set larger 1 }
    }
    if {$larger} continue
    lassign [$driver getAvgXY] found x y
    # insert_buffer adds a number to the names it is given
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$driver getNet] getName]] \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                  -buffer_name eco_final_limit$count -net_name eco_final_limit_net$count]
    utl::info FLW 990 "[get_name $buffer] ([get_name $buffer_cell]) after [$driver getName]"
    lappend done [$driver getName]
    incr count
  }
}

set ::eco_final_latch_pins {}

# CLOCK INSERTION
# The core clock pad's input buffer falls 0.21 ns slower than it rises (fast corner), so the
# registers on the falling edge, the scan lockup latches, set the insertion maximum. Run r19's
# tree put scan_lockup_3_13 at 3.641 ns against the specification's 3.5 ns, five buffer levels
# behind its clock gate. A latch over ECO_FINAL_INSERTION gets a buffer of its own on its clock
# gate's output. The gates are size 1: tied straight to one, the latch's wire slowed the gated
# tree by 0.3 to 0.5 ns and its registers missed hold (trial on run r21's routed database).
# The latches stand far from their gates (run r23: 783 and 905 um), and one buf_8 at the gate
# drove the whole wire: the incremental route took scan_lockup_0_2's round the core's west edge
# over five layers, and sign-off read 294 ps of clock slew at the typical corner (limit 150 ps).
# So more buf_8 repeaters follow along the straight line to the latch, one for every
# ECO_FINAL_LATCH_SPAN of Manhattan distance, and each drives a short wire of its own.
# An earlier latch clock shortens the hold of the register after it in functional mode, which the
# hold repair of this round then sees. Latency is read as check-insertion reads it, from the later
# transition less half a period.
proc latch_buffers {} {
  set buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
  set core_clk [get_clocks core_clk]
  set half_period [expr {[get_property $core_clk period] / 2.0}]
  set count 0
  foreach pin [all_registers -clock_pins -fall_clock $core_clk] {
    if {[lmap reaching [get_property $pin clocks] {get_full_name $reaching}] ne "core_clk"} continue
    set insertion [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $half_period}]
    if {$insertion <= $::env(ECO_FINAL_INSERTION)} continue
    set iterm [find_iterm [get_full_name $pin]]
    set leaf [$iterm getNet]
    set net $leaf
    while {[set driver [$net getFirstOutput]] ne "NULL" &&
           [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 998 [format "%s at %.3f ns has no clock gate above its buffers" [get_full_name $pin] $insertion]
      continue
    }
    $iterm disconnect
    $iterm connect $net
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set stages [expr {max(1, int(ceil($distance / $::env(ECO_FINAL_LATCH_SPAN))))}]
    # Each insert_buffer with the latch as its load goes between the latch and the buffer before
    # it, so the stages are inserted from the gate towards the latch.
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      set x [expr {$x0 + int(round(($x1 - $x0) * $stage / double($stages)))}]
      set y [expr {$y0 + int(round(($y1 - $y0) * $stage / double($stages)))}]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name eco_final_latch${count}_$stage -net_name eco_final_latch_net${count}_$stage]
      lappend buffers [get_name $buffer]
      lappend ::eco_final_latch_pins [get_full_name [get_pins [get_name $buffer]/A]]
    }
    lappend ::eco_final_latch_pins [get_full_name $pin]
    utl::info FLW 989 [format "%s at %.3f ns moved from %s to %s behind %s (%.0f um)" [get_full_name $pin] \
                         $insertion [$leaf getName] [$net getName] [join $buffers { }] $distance]
    incr count
  }
}

# HOLD IN SHIFT MODE
# This session times the functional mode, where the message FIFO's synchronizer inputs cross
# clocks. In shift mode the test clock muxes put them on the core clock, and their capture clock
# runs through the link clock's tree and delay cells, so they miss hold there (run r19 at
# sign-off: rd_alive to u_open_sync -0.010 ns, the read pointer bits +0.004 to +0.026 ns). The
# test mode case is turned over for this step only. Read this way on run r19's database, the five
# endpoints within 0.05 ns had exactly sign-off's shift-mode slacks. Each endpoint within the margin
# gets a delay cell in front of it, which slows only the paths into that pin. Their functional
# paths cross clocks and are bounded at 8 ns.
proc shift_mode {on} {
  unset_case_analysis [get_ports test_mode]
  if {$on} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

proc shift_hold_delays {} {
  set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
  shift_mode 1
  set count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
                 -slack_max $::env(ECO_FINAL_HOLD_MARGIN)]
    utl::info FLW 991 "shift hold pass $pass: [llength $paths] endpoints within $::env(ECO_FINAL_HOLD_MARGIN) ns"
    if {[llength $paths] == 0} break
    foreach path $paths {
      set pin [get_property $path endpoint]
      set iterm [find_iterm [get_full_name $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name eco_final_hold$count -net_name eco_final_hold_net$count]
      utl::info FLW 992 [format "%s before %s (slack %.4f ns)" [get_name $buffer] [get_full_name $pin] [get_property $path slack]]
      incr count
    }
  }
  shift_mode 0
}

rename drive_buffers repair_drive_buffers
proc drive_buffers {round} {
  set driven [repair_drive_buffers $round]
  limit_buffers
  latch_buffers
  shift_hold_delays
  return $driven
}

repair_round [expr {$::env(ECO_REPAIR_ROUNDS) + 1}] sizing
antenna_rounds
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# RESULT
# The last extraction is also read in shift mode for the log. Sign-off extracts the result again.
extract_and_report 5_2_eco_final
# Clock slew along the latches' new clock paths (sign-off limits it to 150 ps at the typical corner,
# which this session does not load)
foreach pin $::eco_final_latch_pins {
  foreach scene {slow fast} {
    utl::info FLW 988 [format "clock slew %s %s: %.0f ps" $scene $pin \
      [expr {1000 * max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]]
  }
}
shift_mode 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
shift_mode 0
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
