utl::set_metrics_stage "eco_final__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# The routed ECO's result is read in scan shift mode, whose hold checks the ECO's functional session
# does not see. The ECO's last extraction, of exactly this database, times every net left unchanged.
load_design ../$::env(ECO_FROM)/5_2_route.odb $::env(ECO_FINAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../$::env(ECO_FROM)/5_2_eco_after_$corner.spef
}
set ::sta_recovery_removal_checks_enabled 1
report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -violators

set block [ord::get_db_block]
global_route -start_incremental

# New nets are judged on Steiner estimates with the fitted layer RC
source [file join $::env(PROJECT_FLOW_DIR) layer_rc.tcl]
est::set_parasitics_src placement

# The timer prints bus bits bare, the database keeps them escaped
proc db_iterm {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL" && [regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    set iterm [[ord::get_db_block] findITerm "[string map [list {[} {\[} {]} {\]}] $inst_name]/$term_name"]
  }
  return $iterm
}

# Each new cell splits one net. Both nets keep the guides of the net before the split (GUIDES
# below): on new guides alone, the incremental global route sent smp_timeout[2]'s wire through a
# hash channel instead of the north band in a trial on run r19's database.
set new_cells {}
set reroute {}
proc guides_of {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $guides
}

proc record_split {cell guides} {
  lappend ::new_cells $cell
  foreach cell_iterm [$cell getITerms] {
    if {[$cell_iterm getSigType] eq "SIGNAL" && [$cell_iterm getNet] ne "NULL"} {
      lappend ::reroute [list [[$cell_iterm getNet] getName] $guides 0]
    }
  }
}

# CAPACITANCE
# A driver of the largest size over its capacitance limit gets a buffer beside it, which then drives
# the wire. The ECO's sizing round cannot buffer, and in run r19 it left smp_timeout[2]
# (sg13g2_sdfrbpq_2) on 601 fF of wire to the discovery engine against a limit of 600 fF. Pad
# pins face the board and are judged by sign-off's pad rules.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
set count 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set iterm [db_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[[$iterm getInst] getMaster] getType] ne "CORE"} continue
  set guides [guides_of [$iterm getNet]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$iterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_final_cap$count -net_name eco_final_cap_net$count
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} { record_split [$load getInst] $guides }
  }
  utl::info FLW 990 "[get_name $buffer_cell] after $pin"
  incr count
}

# HOLD IN SHIFT MODE
# Each endpoint within ECO_FINAL_HOLD_MARGIN of a hold miss at the fast corner gets a delay cell
# in front of it, which slows only the paths into that pin. In run r19 these were the message
# FIFO's synchronizer inputs, whose link-side capture clock passes the test clock mux and the link
# clock's delay cells (rd_alive to u_open_sync at -0.010 ns at sign-off, +0.004 to +0.026 ns on
# the read pointer bits). Their functional paths cross clocks and are bounded at 8 ns.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
set count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
               -slack_max $::env(ECO_FINAL_HOLD_MARGIN)]
  utl::info FLW 991 "hold pass $pass: [llength $paths] endpoints within $::env(ECO_FINAL_HOLD_MARGIN) ns"
  if {[llength $paths] == 0} break
  foreach path $paths {
    set pin [get_property $path endpoint]
    set iterm [db_iterm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set guides [guides_of [$iterm getNet]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_final_hold$count -net_name eco_final_hold_net$count
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { record_split [$driver getInst] $guides }
    }
    utl::info FLW 992 [format "%s before %s (slack %.4f ns)" [get_name $delay_cell] [get_full_name $pin] [get_property $path slack]]
    incr count
  }
}

# CLOCK INSERTION
# The core clock pad's input buffer falls 0.21 ns slower than it rises (fast corner), so the
# registers on the falling edge, the scan lockup latches, set the insertion maximum. Run r19's tree put
# scan_lockup_3_13 at 3.641 ns against the specification's 3.5 ns, five buffer levels behind its
# clock gate. A latch over ECO_FINAL_INSERTION takes its clock from the clock gate's output
# instead. It only holds the launching register's data over the low phase, so an earlier clock
# leaves its shift timing met (check-scan shifts every chain through it).
set fall_edge [expr {[get_property [lindex [all_clocks] 0] period] / 2.0}]
foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] {
  set insertion [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
  if {$insertion <= $::env(ECO_FINAL_INSERTION)} continue
  set iterm [db_iterm [get_full_name $pin]]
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

# LEGALIZATION
# Only the new cells move.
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
# The nets that the changes split or joined get new guides, but keep them only within three
# global-route cells of a new cell, where they reach its pins, and otherwise the guides of the net
# before the change, so that a long wire keeps its path. A clock gate's net keeps all of its new
# guides, which reach the latch that it gained.
set reroute [lsort -unique -index 0 $reroute]
utl::info FLW 993 "[llength $new_cells] new cells, [llength $reroute] nets with new guides"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt

set reach [ord::microns_to_dbu 21.6]
set areas {}
foreach cell $new_cells {
  set box [$cell getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                   [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
foreach entry $reroute {
  set net [$block findNet [lindex $entry 0]]
  set guides [lindex $entry 1]
  foreach guide [guides_of $net] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    if {[lindex $entry 2]} {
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
# Read back in a new session, the wires that the ECO's incremental routes left stop the detailed
# router: in a trial on run r19's database it stopped with DRT-1231 on a hash way's A_DIN[0], and
# once past that it left 15 to 24 shorts at its worker boundaries through 30 passes. The same
# changes routed clean on the flow's own detailed route. Every signal wire is therefore removed,
# and the whole design is routed again from its guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_final_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

for {set round 0} {$round < 4} {incr round} {
  check_antennas
  set violations [ant::antenna_violation_count]
  utl::info FLW 994 "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas
  detailed_route {*}$route_args
}

# RESULT
# Sign-off extracts the new wires; this report still reads the ECO's extraction and estimates.
report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
