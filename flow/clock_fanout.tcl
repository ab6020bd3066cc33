# CLOCK FANOUT
# The Liberty fanout limit of 8 binds clock nets too. The tree builder gives a gated clock of 16
# registers (each attach-table PHY's address clock) a single root buffer that drives all 16 (run
# r09: 12 clock pins with a fanout of 16). Each clock net with more than 8 loads is split here,
# its loads sorted by position and driven in groups of 8 by buffers of their own.

proc clock_fanout_split {} {
  set block [ord::get_db_block]
  set limit 8
  set split 0
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -real -index 1 [lsort -real -index 0 $loads]]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set pins [lmap load $group { lindex $load 2 }]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap name $pins { get_pins $name }] \
        -buffer_name clock_fanout_$inserted -net_name clock_fanout_net_$inserted
      # the new net is found through a load, since the tool may add a number to the name given
      [[lindex $group 0 3] getNet] setSigType CLOCK
      incr inserted
    }
    incr split
  }
  utl::info FLW 975 "clock nets over a fanout of $limit: $split, split by $inserted buffers"
}

clock_fanout_split
