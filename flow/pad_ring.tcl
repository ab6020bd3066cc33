# PAD MAP
# West and east run south to north in the neighbours' pin order, with each clock pad in the middle
# of its data group. North and south run west to east around their clock pads.

set west_pads {
  vss west_last west_valid west_data[0] west_data[1] west_data[2] west_data[3] iovdd_0
  west_data[4] west_data[5] west_data[6] west_data[7] west_clk west_data[8] west_data[9]
  west_data[10] west_data[11] iovss_0 west_data[12] west_data[13] iovdd_1 west_data[14]
  west_data[15] iovss_1 vdd
}
set east_pads {
  vss east_last east_valid east_data[0] east_data[1] east_data[2] east_data[3] iovdd_0
  east_data[4] east_data[5] east_data[6] east_data[7] east_clk east_data[8] east_data[9]
  east_data[10] east_data[11] iovss_0 east_data[12] east_data[13] iovdd_1 east_data[14]
  east_data[15] iovss_1 vdd
}
set north_pads {vdd iovdd_0 spi_csn spi_mosi spi_sck spi_miso irq iovss_0 vss}
set north_centre spi_sck
set south_pads {vdd iovdd_0 rst_n core_clk test_mode scan_en iovss_0 vss}
set south_centre core_clk

# RING GEOMETRY
# Each pad takes an 80 um cell and a 10 um filler. The pad rows start behind the seal ring and
# the bond pads, and a row of 25 pads fills a side between its corners.

set pad_pitch 90.0
set pad_width 80.0
set bond_pad 70.0
set seal_ring 70.0
set pad_length 180.0
set ring_offset [expr {$seal_ring + $bond_pad}]
set row_start [expr {$ring_offset + $pad_length}]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# A signal pad is the pad cell on its port's net; a supply pad is named by side and supply
proc pad_instance {side entry} {
  set block [ord::get_db_block]
  if {[regexp {^(io)?v(dd|ss)(_[0-9])?$} $entry]} {
    set inst [$block findInst u_pad_${side}_$entry]
  } else {
    set inst NULL
    set port [$block findBTerm $entry]
    if {$port ne "NULL"} {
      foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
          set inst [$iterm getInst]
        }
      }
    }
  }
  if {$inst eq "NULL"} {
    utl::error FLW 900 "no pad found for $entry on the $side side"
  }
  return [$inst getName]
}

# PLACE PADS

foreach side {west east} row {IO_WEST IO_EAST} {
  set pads [set ${side}_pads]
  set side_length [expr {$die_height - 2 * $row_start}]
  set first [expr {$row_start + ($side_length - [llength $pads] * $pad_pitch + $pad_pitch - $pad_width) / 2}]
  foreach entry $pads {
    place_pad -row $row -location $first [pad_instance $side $entry]
    set first [expr {$first + $pad_pitch}]
  }
}

foreach side {north south} row {IO_NORTH IO_SOUTH} {
  set pads [set ${side}_pads]
  set centre [lsearch -exact $pads [set ${side}_centre]]
  set first [expr {($die_width - $pad_width) / 2 - $centre * $pad_pitch}]
  foreach entry $pads {
    place_pad -row $row -location $first [pad_instance $side $entry]
    set first [expr {$first + $pad_pitch}]
  }
}

# CORNERS, FILLERS AND BOND PADS

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_pad}]]

remove_io_rows

# SIGNAL KEEP-OUT OVER THE PAD ROWS
# The pads' supply rails run along each row from Metal3 to TopMetal2, so no signal can get into the
# gaps between them, yet the global router counts those gaps as capacity and detours core nets
# through them. Signal layers are closed over the rows, short of the pins at the pads' inner edge.

set pin_reach 25.0
set inner [expr {$row_start - $pin_reach}]
set keep_outs [list \
  0 0 $inner $die_height \
  [expr {$die_width - $inner}] 0 $die_width $die_height \
  $inner 0 [expr {$die_width - $inner}] $inner \
  $inner [expr {$die_height - $inner}] [expr {$die_width - $inner}] $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set routing [[ord::get_db_tech] findLayer $layer]
  foreach {left bottom right top} $keep_outs {
    odb::dbObstruction_create $block $routing [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  }
}
