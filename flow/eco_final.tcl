source [file join $::env(PROJECT_FLOW_DIR) eco.tcl]

# FINAL ROUND
# The derivative's ECO goes on in the same session after the repair above, because its wires cannot
# be routed again in a new one: a final round in its own session on run r19's database stopped with
# DRT-1231 on a hash way's A_DIN[0], and once past that it left 15 to 24 shorts at worker boundaries
# through 30 passes. The repair's own result is kept beside this round's.
file rename -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_eco_repair.odb

set block [ord::get_db_block]
uplevel #0 [list source [file join $::env(PROJECT_FLOW_DIR) layer_rc.tcl]]
est::set_parasitics_src placement
global_route -start_incremental

proc guides_of {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $guides
}

# Each change lists the cells that legalization may move and the nets to route again, each net
# with the guides of the net before the change. A net marked 1 also keeps every new guide.
set new_cells {}
set reroute {}
proc record_cell {cell guides} {
  lappend ::new_cells $cell
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend ::reroute [list [[$iterm getNet] getName] $guides 0]
    }
  }
}

array set master_before {}
foreach inst [$block getInsts] { set master_before([$inst getName]) [[$inst getMaster] getName] }

# CAPACITANCE
# Sizing first, then a buffer beside each driver of the largest size still over a limit. In run
# r19 the sizing round left smp_timeout[2] (sg13g2_sdfrbpq_2) on 601 fF of wire to the discovery
# engine against a limit of 600 fF. Pad cells face the board and are judged by the pad rules.
set unsized [size_for_limits 2]
set buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
set count 0
foreach name $unsized {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set guides [guides_of [$iterm getNet]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$iterm getNet] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_final_limit$count -net_name eco_final_limit_net$count
    record_cell [$block findInst eco_final_limit$count] $guides
    utl::info FLW 990 "[get_name $buffer_cell] after [$iterm getName]"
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
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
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
    set guides [guides_of [$iterm getNet]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_final_hold$count -net_name eco_final_hold_net$count
    record_cell [$block findInst eco_final_hold$count] $guides
    utl::info FLW 992 [format "%s before %s (slack %.4f ns)" [get_name $delay_cell] [get_full_name $pin] [get_property $path slack]]
    incr count
  }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# CLOCK INSERTION
# The core clock pad's input buffer falls 0.21 ns slower than it rises (fast corner), so the
# registers on the falling edge, the scan lockup latches, set the insertion maximum. Run r19's
# tree put scan_lockup_3_13 at 3.641 ns against the specification's 3.5 ns, five buffer levels
# behind its clock gate. A latch over ECO_FINAL_INSERTION takes its clock from the clock gate's
# output instead. It only holds the launching register's data over the low phase, so an earlier
# clock leaves its shift timing met (check-scan shifts every chain through it). Latency is read
# as check-insertion reads it, from the later transition less half a period.
set core_clk [get_clocks core_clk]
set half_period [expr {[get_property $core_clk period] / 2.0}]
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
  lappend reroute [list [$leaf getName] [guides_of $leaf] 0] [list [$net getName] [guides_of $net] 1]
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 989 [format "%s at %.3f ns moved from %s to %s" [get_full_name $pin] $insertion [$leaf getName] [$net getName]]
}

# Cells that the sizing above changed move and are routed again like new ones
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) eq [[$inst getMaster] getName]} continue
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend reroute [list [[$iterm getNet] getName] [guides_of [$iterm getNet]] 0]
    }
  }
}

# LEGALIZATION
# Only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# GUIDES
# The changed nets get new guides, but keep them only within three global-route cells of a new
# cell, where they reach its pins, and otherwise the guides of the net before the change, so that a
# long wire keeps its path. A clock gate's net keeps all of its new guides, which reach the latch
# that it gained. On new guides alone, the incremental global route sent smp_timeout[2]'s wire
# through a hash channel instead of the north band in a trial on run r19's database.
set merged {}
foreach entry $reroute {
  lassign $entry name guides keep_new
  if {[dict exists $merged $name]} {
    lassign [dict get $merged $name] old_guides old_keep
    set guides [concat $old_guides $guides]
    set keep_new [expr {$keep_new || $old_keep}]
  }
  dict set merged $name [list $guides $keep_new]
}
foreach name [dict keys $merged] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 993 "[llength $new_cells] new or resized cells, [dict size $merged] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt

set reach [ord::microns_to_dbu 21.6]
set areas {}
foreach cell $new_cells {
  set box [$cell getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                   [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
dict for {name entry} $merged {
  lassign $entry guides keep_new
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach guide [guides_of $net] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    if {$keep_new} {
      lappend guides $guide
      continue
    }
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
        lappend guides $guide
        break
      }
    }
  }
  $net clearGuides
  foreach guide [lsort -unique $guides] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# DETAILED ROUTE
detailed_route {*}$::route_args
antenna_rounds
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# RESULT
# The last extraction is read in both modes for the log. Sign-off extracts the result again.
extract_and_report 5_2_eco_final
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
