# CLOCK PIN SLEW
# The tree builder leaves alone what is inserted after it, so two kinds of leaf net reach register
# clock pins too slowly: the link clock's delay cells, each driving one whole leaf group (seven or
# eight registers on a size-1 delay gate), and a leaf buffer whose cluster took one register far
# from the others. Sign-off judges clock pins at the typical corner against 150 ps. This session
# holds the slow and fast corners, so a slow-corner limit of 200 ps stands for it: on run r11's
# routed trial the clock pins over the limit had 1.34 to 1.63 times their typical slew at the slow
# corner. SRAM clock pins are left to their taps.

proc clock_slew_repair {limit group_size} {
  set over [dict create]
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  set split 0
  set moved 0
  set buffered 0
  set index [llength [get_cells -quiet {link_clock_delay_* clock_slew_buffer_*}]]
  dict for {net_name pins} $over {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set driver_cell [get_cells -of_objects $driver]
    set driver_name [get_full_name $driver_cell]
    set master [get_property $driver_cell ref_name]

    # Delay cells: the loads nearest the cell stay on it, and each further group of nearby loads
    # gets a cell of the same kind on the same input net
    if {[string match link_clock_delay_* $driver_name]} {
      set input_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $driver_name/A]]]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set groups [nearby_groups $loads [location $driver] $group_size]
      foreach group [lrange $groups 1 end] {
        set location [centroid $group]
        foreach pin $group {
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect $input_net
        }
        insert_buffer -buffer_cell $master -load_pins $group -location $location \
          -buffer_name link_clock_delay_$index -net_name link_clock_delay_net_$index
        incr index
        incr split
      }
      continue
    }

    # Far registers: onto the nearest leaf net of the same tree, or else behind a buffer of their
    # own placed beside the leaf driver, so that the rest of the leaf net is short again
    set root [tree_root $driver_name]
    lassign [location $driver] driver_x driver_y
    set far {}
    foreach pin $pins {
      lassign [location $pin] x y
      set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set best ""
      set best_distance [expr {$reach / 2.0}]
      if {$root ne ""} {
        foreach candidate [get_cells -quiet clkbuf_*__f_*] {
          if {[tree_root [get_full_name $candidate]] ne $root} continue
          set output [get_pins -of_objects $candidate -filter "direction==output"]
          lassign [location $output] candidate_x candidate_y
          set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
          if {$distance < $best_distance} {
            set best [get_nets -of_objects $output]
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $best]
        incr moved
      } elseif {$reach > 200000} {
        lappend far $pin
      }
    }
    if {[llength $far] > 0} {
      insert_buffer -buffer_cell $master -load_pins $far \
        -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
        -buffer_name clock_slew_buffer_$index -net_name clock_slew_net_$index
      incr index
      incr buffered
    }
  }
  utl::info FLW 974 [format "clock pins over %.0f ps: %d on %d nets; %d delay cells added, %d registers moved to a nearer leaf, %d buffers" \
    [expr {$limit * 1000}] [llength [concat {*}[dict values $over]]] [dict size $over] $split $moved $buffered]
}

proc tree_root {name} {
  set mark [string first "__f_" $name]
  if {$mark < 0} { return "" }
  return [string range $name [expr {$mark + 4}] end]
}

proc location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of at most size loads within reach of a seed, nearest first; the first seed is the point
# given, each later one the westmost load left
proc nearby_groups {pins point size {reach 60000}} {
  set left [lmap pin $pins { list $pin {*}[location $pin] }]
  set groups {}
  lassign $point seed_x seed_y
  while {[llength $left] > 0} {
    set left [lsort -real -index 0 [lmap entry $left {
      lassign $entry pin x y
      list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $pin $x $y
    }]]
    set count 1
    while {$count < $size && $count < [llength $left] && [lindex $left $count 0] <= $reach} { incr count }
    lappend groups [lmap entry [lrange $left 0 [expr {$count - 1}]] { lindex $entry 1 }]
    set left [lmap entry [lrange $left $count end] { lrange $entry 1 end }]
    if {[llength $left] > 0} {
      lassign [lindex [lsort -integer -index 1 $left] 0] pin seed_x seed_y
    }
  }
  return $groups
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
}

clock_slew_repair 0.200 3
