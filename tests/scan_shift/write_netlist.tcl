read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

write_verilog $::env(SCAN_NETLIST)

# CHAIN LENGTHS BY NETLIST TRACE
# Each chain is followed back from its east_data pad through scan inputs, lockup latches and
# repair buffers to its west_data pad.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_east_data_$chain] findITerm c2p] getNet]
  set length 0
  set latches 0
  while {[set inst [driver_of $net]] ne "NULL" && ![[$inst getMaster] isPad]} {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$inst findITerm GATE_N] ne "NULL"} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  if {$inst eq "NULL" || [$inst getName] ne "u_pad_west_data_$chain"} {
    puts "chain $chain: no path back to west_data\[$chain\]"
    exit 1
  }
  puts "chain $chain: $length registers, $latches lockup latches"
  lappend lengths "+chain_$chain=$length"
}

set file [open $::env(SCAN_LENGTHS) w]
puts $file [join $lengths " "]
close $file
