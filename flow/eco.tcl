utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# The routed database of the variant named by ECO_FROM is read, and the result is this variant's
# detailed route, so that the fill and finish stages run on it unchanged.
load_design ../$::env(ECO_FROM)/5_2_route.odb ../$::env(ECO_FROM)/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# EXTRACTED PARASITICS

proc extract_and_report {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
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

global_route -start_incremental

# LINK CLOCK AT THE WEST PORT REGISTERS
# The west bus is timed against the link clock at its pad, so the registers that it feeds must see
# that clock within 0.5 ns of their mean arrival. The tree builder clocks the ungated ones well
# ahead of those behind the FIFO entry gates, so each early group gets a delay cell on its leaf.

set port_lead_limit 0.3
set delay_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.15}
set port_registers {}
set front {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^west_(data\[\d+\]|valid|last)$} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    foreach pad_pin [[$iterm getInst] getITerms] {
      if {[$pad_pin isOutputSignal] && [$pad_pin getNet] ne "NULL"} { lappend front [$pad_pin getNet] }
    }
  }
}

# The registers are found through the logic behind the pads, a few gates deep
array set seen {}
for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
      set cell [$iterm getInst]
      if {[info exists seen([$cell getId])]} continue
      set seen([$cell getId]) 1
      set master [$cell getMaster]
      if {[string match *lgcp* [$master getName]]} continue
      if {[$master isSequential]} {
        set clock_pin [get_pins -quiet [$cell getName]/CLK]
        if {[llength $clock_pin] == 0} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 100} { lappend port_registers $clock_pin $arrival }
      } elseif {![$master isBlock]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
  }
  set front $next
}
set arrivals [dict values $port_registers]
if {[llength $arrivals] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set early [dict create]
  dict for {pin arrival} $port_registers {
    if {$arrival < $mean - $port_lead_limit} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set delayed 0
  dict for {net pins} $early {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { dict get $port_registers $pin }]]
    set gap [expr {$mean - 0.1 - $earliest}]
    foreach {candidate delay} $delay_cells {
      if {$delay <= $gap} {
        insert_buffer -buffer_cell $candidate -load_pins $pins \
          -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_net_$delayed
        incr delayed
        break
      }
    }
  }
  utl::info FLW 972 [format "west port registers: mean clock arrival %.2f ns, %d early leaf groups, %d delay cells" \
    $mean [dict size $early] $delayed]
}

# REPAIR
# Electrical limits first, then setup and hold on the extracted parasitics. The placement
# estimate saw straight wires over the macros, so long nets need buffers only routing shows.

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

# Resized cells count as moved, since their pins lie elsewhere in the new master. The detailed
# router cannot read back its own wires at the off-grid pins of macros and pads (DRT-1010 on 48
# such nets of run r09, none of them changed), so every net on such a pin is routed again.
array set touched {}
foreach inst $changed { set touched([$inst getName]) 1 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} { set touched([$inst getName]) 1 }
}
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
