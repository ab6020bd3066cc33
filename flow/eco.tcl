utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# The routed database of the variant named by ECO_FROM is read, and the result is this variant's
# detailed route, so that the fill and finish stages run on it unchanged.
load_design ../$::env(ECO_FROM)/5_2_route.odb ../$::env(ECO_FROM)/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# EXTRACTED PARASITICS

# OpenRCX rewrites every net's wire in its own path order. The detailed router reads a turn
# into a point with a zero end extension (the stubs at off-grid macro and pad pins) as one
# diagonal segment and stops with DRT-1010, so each wire is kept aside as the net's global wire
# during extraction and put back afterwards.
proc extract_and_report {name} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      [odb::dbWire_create $net 1] append $wire
    }
  }

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef

  foreach net [$block getNets] {
    set kept [$net getGlobalWire]
    if {$kept ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net] append $kept
      odb::dbWire_destroy $kept
    }
  }

  # Sign-off reads the slow corner's capacitance 12% over the extraction and the fast corner's 12%
  # under it (the capacitance unit of its SPEF for each corner). Read with the nominal extraction at
  # both corners, the trial on run r12's database saw -0.96 ns where sign-off found -1.70 ns, and
  # repair left pins over their limits. Each corner here reads a copy whose unit says the same.
  set in [open $::env(RESULTS_DIR)/$name.spef r]
  set text [read $in]
  close $in
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set file $::env(RESULTS_DIR)/${name}_$corner.spef
    set out [open $file w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
    close $out
    read_spef -corner $corner $file
  }
  unset text
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

define_process_corner -ext_model_index 0 X
extract_and_report 5_2_eco_before

# Recovery and removal checks are judged at sign-off and are kept on in this session's timer.
set ::sta_recovery_removal_checks_enabled 1

# The route stage's layer reserves leave room for wires that the detailed router has not yet
# drawn. Here every wire is drawn and counted as usage, so the reserves are taken off: with them,
# the nets routed again went around the column (a load resize in an earlier trial took one net
# from 0.18 to 0.83 pF).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0

# With both corners in one session the forwarded east_clk gets a latency that mixes them (slow
# data against a fast strobe), so the east outputs read setup and hold misses here that sign-off,
# one corner at a time, does not (run r09: hold -1.96 ns here, none at sign-off). They are left
# out of this session's repair only; the committed constraints keep every check on them.
set_false_path -to [get_ports {east_data[*] east_valid east_last}]

# Removing a buffer joins two nets, one of them still routed, and the incremental global route
# then stops with GRT-0703 (no route segment at the pin); trials T1 and T3 on run r12's database
# stopped there, T4 without buffer removal went through. The ECO adds and resizes only.
set ::env(SKIP_BUFFER_REMOVAL) 1

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# Sign-off counts antenna diodes as capacitance and not as fanout, but the resizer counts them as
# loads. In run r14 the ECO found 25 such nets over the fanout limit of 8 that sign-off passed, and
# repair_design split them with size-1 buffers (one register-file read path went from -0.79 to
# -1.96 ns). Those nets are marked do-not-touch while repair_design runs.
proc diode_fanout_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
    }
    if {$diodes > 0 && $loads > 8 && $loads - $diodes <= 8} { lappend nets $net }
  }
  return $nets
}

proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# Electrical repair by sizing. An equivalent cell swap keeps the nets' extracted parasitics, while
# repair_design judges nets on its own estimate: in run r14 it left every slew and capacitance
# violation of the routed database in place (place17713, a buf_1 on 0.36 pF, among them). Each
# pass moves the driver of every violating pin one size up; drivers with no larger size are
# returned for buffering.
proc size_for_limits {passes} {
  set block [ord::get_db_block]
  set unsized {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers {}
    foreach pin [limit_violators] {
      set iterm [find_iterm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} { lappend drivers [[$candidate getInst] getName] }
      }
    }
    set drivers [lsort -unique $drivers]
    set resized 0
    foreach name $drivers {
      set inst [$block findInst $name]
      if {![regexp {^(sg13g2_.*)_([0-9]+)$} [[$inst getMaster] getName] -> base size]} continue
      set larger {}
      foreach cell [get_lib_cells */${base}_*] {
        if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size} {
          lappend larger $other
        }
      }
      if {[llength $larger] == 0} {
        lappend unsized $name
        continue
      }
      set next [lindex [lsort -integer -unique $larger] 0]
      $inst swapMaster [[ord::get_db] findMaster ${base}_$next]
      incr resized
    }
    utl::info FLW 980 "limit sizing pass $pass: [llength $drivers] drivers, $resized resized"
    if {$resized == 0} break
  }
  return [lsort -unique $unsized]
}

# The timer prints bus bits bare, the database keeps them escaped
proc find_iterm {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" && [regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    set iterm [$block findITerm "[string map [list {[} {\[} {]} {\]}] $inst_name]/$term_name"]
  }
  return $iterm
}

# Drive buffers on the extraction. In run r15 the last misses were size-1 gates with no larger
# size (a22oi_1, nand4_1, o21ai_1, xnor2_1) and size-2 flops, each driving a wire of 300 to 500 um
# on its own: 0.8 to 2.4 ns a stage at the slow corner, which sizing cannot shorten and which
# repair_timing left in place. On each path within the margin of failing, every such driver whose
# own delay exceeds ECO_DRIVE_DELAY gets a buffer beside it, which then drives the long wire.
# Returns the drivers that received one.
proc drive_buffers {round} {
  set buffer_4 [lindex [get_lib_cells */sg13g2_buf_4] 0]
  set buffer_8 [lindex [get_lib_cells */sg13g2_buf_8] 0]
  set done {}
  set count 0
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $::env(ECO_DRIVE_MARGIN)]
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$previous eq "" ? 0 : $arrival - $previous}]
      set previous $arrival
      if {$delay < $::env(ECO_DRIVE_DELAY) || [get_property $pin direction] ne "output"} continue
      set iterm [find_iterm [get_full_name $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[lsearch -exact $done $name] >= 0 || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
      if {![regexp {^(sg13g2_.*)_([0-9]+)$} [[$inst getMaster] getName] -> base size]} continue
      if {$base in {sg13g2_buf sg13g2_inv}} continue
      set larger 0
      foreach cell [get_lib_cells */${base}_*] {
        if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size} { set larger 1 }
      }
      if {$larger} continue
      lassign [$iterm getAvgXY] found x y
      set cell [expr {$delay > 1.0 ? $buffer_8 : $buffer_4}]
      if {[catch {insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco${round}_drive$count -net_name eco${round}_drive_net$count} message]} {
        utl::warn FLW 983 "round $round: no drive buffer after [$iterm getName]: $message"
      } else {
        utl::info FLW 984 [format "round %d: %s after %s (stage %.2f ns)" $round [get_name $cell] [$iterm getName] $delay]
        lappend done $name
      }
      incr count
    }
  }
  utl::info FLW 985 "round $round: [llength $done] drive buffers on [llength $paths] paths within $::env(ECO_DRIVE_MARGIN) ns"
  return $done
}

# The incremental routes of the repair and of the antenna repair count only the nets that they
# route, and guides that they leave over capacity are marked congested, on which the detailed router
# stops with DRT-0352 (the first antenna round of a trial on run r28's routed database). The
# detailed router sees every wire and decides, so the marks are taken off and counted first.
proc clear_congested_guides {stage} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set box [$guide getBox]
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] \
        [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  utl::info FLW 968 "$stage: $count guides marked congested by the incremental route"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# REPAIR ROUND
# Repair on the extracted parasitics, legalization of what changed, and an incremental global and
# detailed route of the nets whose cells or pins changed. The nets routed again can take detours
# around the column that the repair's estimate did not see, so a second round repairs them on
# their own extraction.

proc repair_round {round mode} {
  set block [ord::get_db_block]

  # Snapshot: each cell's master and position and each net's pins, so that only what the repair
  # touched is legalized and routed again.
  array set old_master {}
  array set old_location {}
  foreach inst [$block getInsts] {
    set old_master([$inst getName]) [[$inst getMaster] getName]
    set old_location([$inst getName]) [$inst getLocation]
  }
  array set old_pins {}
  array set old_net_of_pin {}
  array set old_guides {}
  array set old_parents {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set old_pins($name) [net_pins $net]
    foreach pin $old_pins($name) { set old_net_of_pin($pin) $name }
  }

  global_route -start_incremental

  # The link clock balancing after the tree and the clock pin slew repair are repeated on extracted
  # parasitics in the first round.
  if {$round == 0} {
    uplevel #0 [list source [file join $::env(PROJECT_FLOW_DIR) link_clock_balance.tcl]]
    uplevel #0 [list source [file join $::env(PROJECT_FLOW_DIR) clock_slew_repair.tcl]]
  }

  # Sizing on the extraction: electrical limits, then setup by sizing and pin swaps alone
  set unsized [size_for_limits 4]
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning
  report_worst_slack -max
  report_tns

  # After read_spef no parasitics source is set, and the resizer would judge the nets it changes
  # on wire-load models (EST-0027), which leaves size-1 fanout buffers on long routed wires.
  # Changed nets get Steiner estimates with the fitted layer RC instead; every other net keeps its
  # extraction.
  uplevel #0 [list source [file join $::env(PROJECT_FLOW_DIR) layer_rc.tcl]]
  est::set_parasitics_src placement
  set driven [drive_buffers $round]

  # Buffering on estimates, in a full round only. A driver with no larger size and a limit
  # violation left, such as the size-1 XNOR that drove 0.24 pF in run r14, gets a buffer beside it.
  if {$mode eq "full"} {
    set buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0]
    set count 0
    foreach name $unsized {
      if {[lsearch -exact $driven $name] >= 0} continue
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        # Without explicit names insert_buffer crashes in the database's name uniquifier
        if {[catch {insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$iterm getNet] getName]] \
              -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
              -buffer_name eco${round}_limit$count -net_name eco${round}_limit_net$count} message]} {
          utl::warn FLW 981 "round $round: no buffer after [$iterm getName]: $message"
        } else {
          utl::info FLW 979 "round $round: buffer after [$iterm getName]"
        }
        incr count
      }
    }
    set held [diode_fanout_nets]
    foreach net $held { $net setDoNotTouch 1 }
    utl::info FLW 978 "round $round: [llength $held] nets over the fanout limit only by their diodes held"
    repair_design_helper
    foreach net $held { $net setDoNotTouch 0 }
    repair_timing_helper -setup
  }
  repair_timing_helper -hold

  # Legalization of changed cells: cells that the repair left alone are locked, so that detailed
  # placement moves only new and resized cells.
  array set repair_location {}
  foreach inst [$block getInsts] { set repair_location([$inst getName]) [$inst getLocation] }
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists old_master($name)] || $old_master($name) ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Long legalization moves, for the run record (run r28: hold buffers at SRAM pins inside the
  # column went 170 um to the nearest free row)
  foreach inst $changed {
    set name [$inst getName]
    if {![info exists repair_location($name)]} continue
    lassign $repair_location($name) x0 y0
    lassign [$inst getLocation] x1 y1
    set move [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$move > 20} {
      utl::info FLW 969 [format "round %d: %s (%s) moved %.0f um to (%.0f, %.0f)" $round $name \
        [[$inst getMaster] getName] $move [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
  }
  utl::info FLW 970 "round $round: routed repair changed [llength $changed] cells"

  # Reroute of changed nets. Resized cells count as moved, since their pins lie elsewhere in the
  # new master. Every other net keeps its wire, and the detailed router leaves it alone in its
  # first passes.
  array set touched {}
  foreach inst $changed { set touched([$inst getName]) 1 }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[info exists touched($inst_name)] || ![info exists old_location($inst_name)] ||
          $old_location($inst_name) ne [$inst getLocation]} {
        set moved 1
        break
      }
    }
    if {$moved || ![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
      # The nets that its pins were on before the repair (itself, or the net that a new buffer
      # split), whose guides are read before the global route replaces them
      set parents {}
      foreach pin [net_pins $net] {
        if {[info exists old_net_of_pin($pin)]} { lappend parents $old_net_of_pin($pin) }
      }
      set old_parents($name) [lsort -unique $parents]
      foreach parent $old_parents($name) {
        if {[info exists old_guides($parent)]} continue
        set parent_net [$block findNet $parent]
        set kept {}
        if {$parent_net ne "NULL"} {
          foreach guide [$parent_net getGuides] {
            set box [$guide getBox]
            lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
          }
        }
        set old_guides($parent) $kept
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr rerouted
    }
  }
  utl::info FLW 971 "round $round: $rerouted nets routed again"

  # The incremental route counts the nets that it routes and not the wires around them (run r28's
  # second round: 1.7% of the capacity in use and one overflow on Metal2), so its overflow says
  # little, and with GRT-0116 as an error that ECO stopped. The detailed router, which sees every
  # wire, decides. In incremental mode no congestion report is written, so the log keeps the table.
  global_route -end_incremental -allow_congestion -verbose

  # Detours: guides of the nets routed again against their pins' bounding box
  set detours 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    incr routed
    set x_min 1e12; set y_min 1e12; set x_max -1e12; set y_max -1e12
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
    }
    set span [expr {($x_max - $x_min) + ($y_max - $y_min)}]
    set length 0
    foreach guide $guides {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    if {$length > 2 * $span + 100000} {
      incr detours
      utl::warn FLW 975 [format "%s: guides %.0f um against a pin span of %.0f um" [$net getName] [expr {$length / 1000.0}] [expr {$span / 1000.0}]]
    }
  }
  utl::info FLW 976 "round $round: $detours of $routed nets routed again have guides over twice their pin span"

  # The incremental global route sends many of these nets far around (trial T4 on run r12's
  # database: 224 of 724 with guides over twice their pin span, and a net whose pins had not
  # changed went from 223 to 1,082 fF), while the database still holds each net's guides from the
  # route stage. The guides of the nets that its pins were on before are added to each net's new
  # ones, so that the detailed router can keep to the old path where it still fits.
  set kept_nets 0
  foreach name [array names old_parents] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set added 0
    foreach parent $old_parents($name) {
      foreach guide $old_guides($parent) {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        incr added
      }
    }
    if {$added} { incr kept_nets }
  }
  utl::info FLW 977 "round $round: old guides added beside the new ones on $kept_nets nets"

  clear_congested_guides "round $round"
  detailed_route {*}$::route_args
}

for {set round 0} {$round < $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  if {$round > 0} { extract_and_report 5_2_eco_round$round }
  repair_round $round full
}

# ANTENNAS
# Each round of diodes reroutes only the nets that received one. The antenna repair puts its diodes
# beside pin-dense gates without the padding's free site, and in run r29 the sizing round's placement
# check then stopped on 16 such gates, so the padding, which serves the repair rounds' legalization,
# is taken off first.
if {[info exists pin_dense]} {
  set_placement_padding -masters $pin_dense -left 0 -right 0
}

# repair_antennas returns true with no violation found, so the count of the checker decides (run r15
# ran eight empty detailed routes on the return value).
proc antenna_rounds {} {
  for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    check_antennas
    set count [ant::antenna_violation_count]
    utl::info FLW 986 "antenna round $round: $count nets over the ratio"
    if {$count == 0} break
    repair_antennas
    clear_congested_guides "antenna round $round"
    detailed_route {*}$::route_args
  }
}
antenna_rounds

# SIZING ROUND
# The last routes and diodes change loads again, so a last round sizes on their extraction and
# routes only the nets of resized and new cells.

extract_and_report 5_2_eco_sizing
repair_round $::env(ECO_REPAIR_ROUNDS) sizing
antenna_rounds
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# RESULT

extract_and_report 5_2_eco_after
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
