# Channel fences hold only during global placement
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  odb::dbRegion_destroy $region
}

source [file join $::env(PROJECT_FLOW_DIR) scan_stitch.tcl]
source [file join $::env(PROJECT_FLOW_DIR) port_registers.tcl]
