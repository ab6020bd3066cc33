source [file join [file dirname [info script]] slow_corner.tcl]
set limit_cycles 13.0
set period [get_property [get_clocks core_clk] period]

# RTL FIGURE
# The worst figure of the sustained run, from the sign-off report or from the run's own log

set file [open $::env(BENCH_FIGURE)]
set text [read $file]
close $file
if {![regexp {"bench_max_latency_core_cycles":\s*([0-9.]+)} $text -> rtl_cycles] &&
    ![regexp {"bench_latency_core_cycles":\s*([0-9.]+)} $text -> rtl_cycles]} {
  set figures [regexp -all -inline {FIGURE latency_core_cycles ([0-9.]+)} $text]
  if {[llength $figures] == 0} {
    puts "LATENCY FAIL: no latency figure in $::env(BENCH_FIGURE)"
    exit 1
  }
  set rtl_cycles [tcl::mathfunc::max {*}[lmap {line value} $figures {set value}]]
}

# CLOCK ARRIVALS
# The count starts at the west_clk edge at its pad and ends at the east_clk edge at its pad. The
# link tree delays the capture of the last beat and its write pointer, and the core tree moves the
# synchronizer that takes the pointer. The east end adds the core tree to the divider, the divider
# and the east_clk pad into its board load. Late arrivals lengthen the count and early ones shorten it.

proc only_clock {pins clock} {
  if {[llength $pins] == 0} {
    puts "LATENCY FAIL: no clock pin found for $clock"
    exit 1
  }
  foreach pin $pins {
    if {[lmap reaching [get_property $pin clocks] {get_full_name $reaching}] ne $clock} {
      puts "LATENCY FAIL: [get_full_name $pin] is not reached by $clock alone"
      exit 1
    }
  }
}

set pointer_pins [get_pins -of_objects [get_cells -hierarchical *u_msg_fifo.wptr_gray*] -filter "is_clock"]
only_clock $pointer_pins link_clk
set link_tree [tcl::mathfunc::max {*}[lmap pin $pointer_pins {get_property $pin arrival_max_rise}]]

set sync_pins [get_pins -of_objects [get_cells -hierarchical *u_msg_fifo.u_wptr_sync.stage1*] -filter "is_clock"]
only_clock $sync_pins core_clk
set sync_tree [tcl::mathfunc::min {*}[lmap pin $sync_pins {get_property $pin arrival_min_rise}]]

# Ports carry no arrival, so the pad's own pin on the port's net stands for it
set east_pad_pin [get_pins -of_objects [get_nets east_clk] -filter "direction != input"]
set east_pad [get_property $east_pad_pin arrival_max_rise]

# DATA PATHS
# The pad-to-register and register-to-pad delays lie inside the counted periods and are held by the
# port budgets, so they are printed and not added.

set west_path [find_timing_paths -from [get_ports {west_data[*] west_valid west_last}] -path_delay max -group_path_count 1]
set west_data [expr {[get_property [lindex [get_property $west_path points] end] arrival] - 4.5}]
set east_path [find_timing_paths -to [get_ports {east_data[*] east_valid east_last}] -path_delay max -group_path_count 1]
set east_points [get_property $east_path points]
set east_data [expr {[get_property [lindex $east_points end] arrival] - [get_property [lindex $east_points 0] arrival]}]

# REPORT

set added [expr {$link_tree - $sync_tree + $east_pad}]
set total_ns [expr {$rtl_cycles * $period + $added}]
set total_cycles [expr {$total_ns / $period}]
puts "pad-to-pad latency at the slow corner with OCV, parasitics $parasitics"
puts [format "  RTL, sustained run            %8.2f cycles  %8.3f ns" $rtl_cycles [expr {$rtl_cycles * $period}]]
puts [format "  west_clk pad and link tree    %8s         + %7.3f ns  (late, write pointer)" "" $link_tree]
puts [format "  core tree to the synchronizer %8s         - %7.3f ns  (early, first stage)" "" $sync_tree]
puts [format "  core tree, divider, east_clk pad %5s         + %7.3f ns  (late, into the board load)" "" $east_pad]
puts [format "  pad to pad                    %8.2f cycles  %8.3f ns" $total_cycles $total_ns]
puts [format "  not added: west pad to first register %.3f ns, east register to pad %.3f ns" $west_data $east_data]
set verdict [expr {$total_cycles <= $limit_cycles ? "PASS" : "FAIL"}]
puts [format "LATENCY %s: %.2f core cycles (%.2f ns) pad to pad, limit %.0f cycles (%.2f ns)" \
  $verdict $total_cycles $total_ns $limit_cycles [expr {$limit_cycles * $period}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
