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

  read_spef $::env(RESULTS_DIR)/$name.spef
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

define_process_corner -ext_model_index 0 X
extract_and_report 5_2_eco_before

# SNAPSHOT
# Each net's pins and each cell's master and position are kept, so that only what the repair
# touched is legalized and routed again.

set block [ord::get_db_block]
array set old_master {}
array set old_location {}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
  set old_location([$inst getName]) [$inst getLocation]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

array set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old_pins([$net getName]) [net_pins $net]
}

# The route stage's layer reserves leave room for wires that the detailed router has not yet
# drawn. Here every wire is drawn and counted as usage, so the reserves are taken off: with them,
# the nets routed again went around the column (a load resize in an earlier trial took one net
# from 0.18 to 0.83 pF).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -start_incremental

# LINK CLOCK AT THE WEST PORT REGISTERS
# The balancing after the tree is repeated on extracted parasitics.

source [file join $::env(PROJECT_FLOW_DIR) link_clock_balance.tcl]
source [file join $::env(PROJECT_FLOW_DIR) clock_slew_repair.tcl]

# REPAIR
# Electrical limits first, then setup and hold on the extracted parasitics. The placement
# estimate saw straight wires over the macros, so long nets need buffers only routing shows.

# With both corners in one session the forwarded east_clk gets a latency that mixes them (slow
# data against a fast strobe), so the east outputs read setup and hold misses here that sign-off,
# one corner at a time, does not (run r09: hold -1.96 ns here, none at sign-off). They are left
# out of this session's repair only; the committed constraints keep every check on them.
set_false_path -to [get_ports {east_data[*] east_valid east_last}]

# After read_spef no parasitics source is set, and repair_design would size the nets it changes
# on wire-load models (EST-0027), which leaves size-1 fanout buffers on long routed wires. Those
# nets get Steiner estimates instead. repair_timing picks its own source on a routed design.
source [file join $::env(PROJECT_FLOW_DIR) layer_rc.tcl]
est::set_parasitics_src placement
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# LEGALIZATION OF CHANGED CELLS
# Cells that the repair left alone are locked, so that detailed placement moves only new and
# resized cells.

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
utl::info FLW 970 "routed repair changed [llength $changed] cells"

# REROUTE OF CHANGED NETS

# Resized cells count as moved, since their pins lie elsewhere in the new master. Every other
# net keeps its wire, and the detailed router leaves it alone in its first passes.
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
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
}
utl::info FLW 971 "$rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETOURS
# Guides of the nets routed again against their pins' bounding box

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
utl::info FLW 976 "$detours of $routed nets routed again have guides over twice their pin span"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes reroutes only the nets that received one.

for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  if {![repair_antennas]} break
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# RESULT

extract_and_report 5_2_eco_after
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
