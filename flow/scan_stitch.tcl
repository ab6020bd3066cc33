# SCAN CHAINS
# Four chains run from west_data[3:0] to the east output registers behind east_data[3:0]. Each
# chain takes a quarter of every former clock domain, ordered by location, and a lockup latch
# where it passes from one domain to the next.
#
# In shift mode every register runs on core_clk, but a few sit behind an inverter and capture on
# its falling edge. A rising-edge register into one of them is a half-period path and gets no
# latch. From one back to a rising-edge register, a latch on the inverted clock holds the bit
# until the rising edge has passed, so that the inverted register costs one shift clock like any
# other. That latch opens an inverter delay after the capture edge of its own tree, so such a
# register is kept between rising-edge registers of its own clock root.

set block [ord::get_db_block]
set chain_count 4
set band 40.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc core_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
}

# The root of a register's clock is the pad or register where the clock starts, with the parity
# of the inverters on the way. Test muxes are followed on A0 for the functional clock and on A1
# for the shift clock.
proc clock_root {flop mux_input} {
  set parity 0
  set net [[$flop findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isPad] || [$inst findITerm SCD] ne "NULL" || [string match *df* $cell]} {
      return [list [$inst getName] $parity]
    }
    switch -glob $cell {
      *_inv_* { set parity [expr {1 - $parity}]; set input A }
      *_mux2_* { set input $mux_input }
      *lgcp* { set input CLK }
      default { set input A }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list none $parity]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# REGISTERS, ENDS AND SYNCHRONIZER PAIRS

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}

set ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  set driver [driver_of [[[$block findInst u_pad_east_data_$k] findITerm c2p] getNet]]
  while {[[$driver getInst] findITerm SCD] eq "NULL"} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  lappend ends [$driver getInst]
}

# A first synchronizer stage is kept right ahead of the stage it feeds, so that its output reaches
# no other register and no chain ends on it
set partner [dict create]
foreach flop $flops {
  if {![regexp {stage1} [$flop getName]]} continue
  set sinks {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm getInst] ne $flop && [[$iterm getMTerm] getName] eq "D"} { lappend sinks [$iterm getInst] }
  }
  if {[llength $sinks] == 1} { dict set partner [lindex $sinks 0] $flop }
}
set followers [dict values $partner]

set domains [dict create]
set inverted [dict create]
foreach flop $flops {
  dict set inverted $flop [lindex [clock_root $flop A1] 1]
  if {$flop in $ends || $flop in $followers} continue
  set unit [expr {[dict exists $partner $flop] ? [list [dict get $partner $flop] $flop] : [list $flop]}]
  dict lappend domains [lindex [clock_root $flop A0] 0] $unit
}

set last_domain [lindex [clock_root [lindex $ends 0] A0] 0]
set order {}
dict for {domain units} $domains {
  set sum 0.0
  foreach unit $units { set sum [expr {$sum + [lindex [location [lindex $unit 0]] 0]}] }
  lappend order [list [expr {$domain eq $last_domain ? 1e9 : $sum / [llength $units]}] $domain]
}

# ORDER BY LOCATION
# Units run in bands of 40 um, alternately west to east and back, and each domain is cut into
# four parts of equal length.

set chains [lrepeat $chain_count {}]
foreach entry [lsort -real -index 0 $order] {
  set domain [lindex $entry 1]
  set keyed {}
  foreach unit [dict get $domains $domain] {
    lassign [location [lindex $unit 0]] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  # lsort is stable, so the band, sorted last, is the primary key
  set units [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 2]] }
  set taken 0
  foreach unit $units {
    set k [expr {min($chain_count - 1, $taken * $chain_count / $total)}]
    lset chains $k [concat [lindex $chains $k] [list [list $domain [lindex $unit 2]]]]
    incr taken [llength [lindex $unit 2]]
  }
}

# INVERTED-CLOCK REGISTERS
# One found at the edge of its domain's part of a chain changes place with its neighbour inside
# the part. This also keeps it off the head of a chain, where it would capture on the edge at
# which the tester changes the scan input.

for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set last [expr {[llength $chain] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $chain $i] domain unit
    if {![dict get $inverted [lindex $unit end]]} continue
    set before [expr {$i > 0 && [lindex $chain $i-1 0] eq $domain}]
    set after [expr {$i < $last && [lindex $chain $i+1 0] eq $domain}]
    if {$before == $after} continue
    set j [expr {$before ? $i - 1 : $i + 1}]
    set neighbour [lindex $chain $j]
    lset chain $j [lindex $chain $i]
    lset chain $i $neighbour
  }
  lset chains $k $chain
}

# STITCH

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set scan_enable [core_net scan_en]
set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set source [core_net west_data\[$k\]]
  set source_domain ""
  set source_inverted 0
  set previous NULL
  set length 0
  foreach entry [concat [lindex $chains $k] [list [list $last_domain [list [lindex $ends $k]]]]] {
    lassign $entry domain unit
    foreach flop $unit {
      set flop_inverted [dict get $inverted $flop]
      set edge_change [expr {$flop_inverted != $source_inverted}]
      if {$previous ne "NULL" && ($edge_change ? $source_inverted : $domain ne $source_domain)} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${k}_$latches]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${k}_$latches]
        set tie_net [odb::dbNet_create $block scan_lockup_high_${k}_$latches]
        set latched [odb::dbNet_create $block scan_lockup_q_${k}_$latches]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latched
        foreach inst [list $latch $tie] {
          $inst setLocation {*}[$previous getLocation]
          $inst setPlacementStatus PLACED
        }
        set source $latched
        incr latches
      }
      [$flop findITerm SCD] connect $source
      [$flop findITerm SCE] connect $scan_enable
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block scan_q_[$flop getId]] }
      set source [$q getNet]
      set source_domain $domain
      set source_inverted $flop_inverted
      set previous $flop
      incr length
    }
  }
  utl::info FLW 920 "scan chain $k: $length registers, ends on [$previous getName]"
}
set inverted_count [llength [lsearch -all [dict values $inverted] 1]]
utl::info FLW 921 "[dict size $domains] clock domains, $inverted_count registers on the inverted clock, $latches lockup latches"

# The grid's connection rules are in the database, so the new cells join the supplies here
global_connect
