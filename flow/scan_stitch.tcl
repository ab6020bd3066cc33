# SCAN CHAINS
# Four chains run from west_data[3:0] to the east output registers behind east_data[3:0]. Each
# chain takes a quarter of every former clock domain, ordered by location, and a lockup latch
# where it passes from one domain to the next.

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

# The domain of a register is the pad or register at the root of its clock, with the parity of
# the inverters on the way. Test muxes are followed on their functional input.
proc clock_domain {flop} {
  set parity 0
  set net [[$flop findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isPad] || [$inst findITerm SCD] ne "NULL" || [string match *df* $cell]} {
      return "[$inst getName] $parity"
    }
    switch -glob $cell {
      *_inv_* { set parity [expr {1 - $parity}]; set input A }
      *_mux2_* { set input A0 }
      *lgcp* { set input CLK }
      default { set input A }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return "none $parity"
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
foreach flop $flops {
  if {$flop in $ends || $flop in $followers} continue
  set unit [expr {[dict exists $partner $flop] ? [list [dict get $partner $flop] $flop] : [list $flop]}]
  dict lappend domains [clock_domain $flop] $unit
}

set last_domain [clock_domain [lindex $ends 0]]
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

# STITCH

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set scan_enable [core_net scan_en]
set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set source [core_net west_data\[$k\]]
  set source_domain ""
  set previous NULL
  set length 0
  foreach entry [concat [lindex $chains $k] [list [list $last_domain [list [lindex $ends $k]]]]] {
    lassign $entry domain unit
    foreach flop $unit {
      if {$previous ne "NULL" && $domain ne $source_domain} {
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
      set previous $flop
      incr length
    }
  }
  utl::info FLW 920 "scan chain $k: $length registers, ends on [$previous getName]"
}
utl::info FLW 921 "[dict size $domains] clock domains, $latches lockup latches"

# The grid's connection rules are in the database, so the new cells join the supplies here
global_connect
