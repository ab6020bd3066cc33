# SRAM COLUMN
# The nine macros stand in one column, from south to north: route-store pair, two hash pairs,
# route-store pair, expander list. In each pair the lower macro is mirrored (MX, pins north) and
# the upper one is upright (R0, pins south), so both face one pin channel. The hash channels then
# lie at the height of the west and east data pads.
#
# About three quarters of the strip logic is placed west of the column (lookup front end,
# discovery, SMP buffers), so the west strip takes that share of the width (COLUMN_WEST_SHARE,
# set with the outline). Both strips carry every vertical wire of the core, since Metal2 to Metal4
# stop at the macros.

# Every wire that leaves a hash channel for the west strip turns out of it at its west mouth, so
# the hash channels are widened from the planned 60 um to 84 um, taken from the route-store
# channels (46 to 40 um) and the band below the column (60 to 24 um): global-route overflow fell
# from 790 to 506 in placement trials on the fixed outline. The upper route-store channel carries
# the discovery engine's table traffic as well and overflowed at both mouths, so it takes 24 um
# of the band above the column (overflow 1,124 to 476 on one netlist).

set halo 10.0
set south_band 24.0
set hash_channel 84.0
set lower_store_channel 40.0
set upper_store_channel 64.0
set west_share $::env(COLUMN_WEST_SHARE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_top [ord::dbu_to_microns [$core yMax]]

# FIND THE MACROS

proc find_macro {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "no $master instance matches $pattern"
}

set large RM_IHPSG13_1P_512x64_c2_bm_bist
set small RM_IHPSG13_1P_256x64_c2_bm_bist
set column {}
foreach {master pattern channel} [list \
    $large {u_route_store\W+gen_macro\W+0\W} $lower_store_channel \
    $large {u_route_store\W+gen_macro\W+1\W} 0 \
    $large {u_hash_bank\W+gen_way\W+0\W} $hash_channel \
    $large {u_hash_bank\W+gen_way\W+1\W} 0 \
    $large {u_hash_bank\W+gen_way\W+2\W} $hash_channel \
    $large {u_hash_bank\W+gen_way\W+3\W} 0 \
    $large {u_route_store\W+gen_macro\W+2\W} $upper_store_channel \
    $large {u_route_store\W+gen_macro\W+3\W} 0 \
    $small {u_expander_list\W} -1] {
  lappend column [find_macro $master $pattern] $channel
}

# PLACE THE COLUMN
# Edges are snapped to the row grid, which also keeps them on the manufacturing grid.

set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set row_left [ord::dbu_to_microns [lindex [$row getOrigin] 0]]
set row_bottom [ord::dbu_to_microns [lindex [$row getOrigin] 1]]

set macro_width [ord::dbu_to_microns [[[lindex $column 0] getMaster] getWidth]]
set strips [expr {$core_width - $macro_width - 2 * $halo}]
set x [expr {$core_left + $west_share * $strips + $halo}]
set x [expr {$row_left + round(($x - $row_left) / $site_width) * $site_width}]

set y [expr {$core_bottom + $south_band + $halo}]
set facing 1
foreach {inst channel} $column {
  set y [expr {$row_bottom + ceil(($y - $row_bottom) / $row_height) * $row_height}]
  set orient [expr {$facing ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$channel > 0} {
    set y [expr {$y + $height + 2 * $halo + $channel}]
    set facing 0
  } else {
    set y [expr {$y + $height + 2 * $halo}]
    set facing 1
  }
}

set column_top [expr {$y - $halo}]
if {$column_top > $core_top} {
  utl::error FLW 902 "SRAM column ends at $column_top um, above the core top at $core_top um"
}
utl::info FLW 903 "SRAM column from [format %.1f [expr {$core_bottom + $south_band}]] to [format %.1f $column_top] um, x [format %.2f $x] um"
