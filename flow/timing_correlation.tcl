# Setup slack at the slow corner as sign-off's extraction gives it and as the flow sees it at global
# route, on the same endpoints, with the five worst extracted paths reported in both views.
# CHECK_ODB is the global-route database, CORRELATION_SPEF sign-off's slow SPEF of the routed design
# and CORRELATION_OUT the folder for the tables.

source [file join [file dirname [info script]] checks slow_corner.tcl]
set out $::env(CORRELATION_OUT)
file mkdir $out

proc endpoint_slacks {count} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

proc worst_paths {file count} {
  set channel [open $file w]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%8.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}

# EXTRACTED

read_spef $::env(CORRELATION_SPEF)
set extracted [endpoint_slacks 3000]
worst_paths $out/worst_extracted.txt 50
set worst_ends [lmap path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  get_property $path endpoint
}]
foreach endpoint $worst_ends {
  report_checks -path_delay max -to $endpoint -fields {cap slew fanout} -digits 3 >> $out/paths_extracted.txt
}

# GLOBAL ROUTE AS IN THE FLOW

source [file join $::env(PROJECT_ROOT) flow fastroute.tcl]
source [file join $::env(PROJECT_ROOT) flow route_layers.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing

set estimated [endpoint_slacks 3000]
worst_paths $out/worst_global_route.txt 50
foreach endpoint $worst_ends {
  report_checks -path_delay max -to $endpoint -fields {cap slew fanout} -digits 3 >> $out/paths_global_route.txt
}

# SAME ENDPOINTS
# Each endpoint among the worst of either view, with its slack in both; an endpoint missing from one
# view's list has more slack there than that list reaches.

set channel [open $out/endpoints.txt w]
puts $channel [format "%-70s %10s %10s %8s" endpoint global_route extracted change]
set changes {}
foreach endpoint [lsort -unique [concat [dict keys $estimated] [dict keys $extracted]]] {
  if {![dict exists $estimated $endpoint] || ![dict exists $extracted $endpoint]} continue
  set before [dict get $estimated $endpoint]
  set after [dict get $extracted $endpoint]
  lappend changes [expr {$after - $before}]
  puts $channel [format "%-70s %10.3f %10.3f %8.3f" $endpoint $before $after [expr {$after - $before}]]
}
close $channel

set changes [lsort -real $changes]
set count [llength $changes]
if {$count == 0} {
  puts "CORRELATION FAIL: no endpoint in both views"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$changes] / $count}]
puts [format "CORRELATION: %d endpoints in both views, extracted minus global route: mean %.3f ns, median %.3f, 10%% %.3f, 90%% %.3f, worst %.3f" \
  $count $mean [lindex $changes [expr {$count / 2}]] [lindex $changes [expr {$count / 10}]] \
  [lindex $changes [expr {$count * 9 / 10}]] [lindex $changes 0]]
