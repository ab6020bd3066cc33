set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

# SLOW CORNER VIEWS

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_db $::env(CHECK_ODB)
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  read_liberty $kit/lib/${master}_slow_1p08V_125C.lib
}

# CONSTRAINTS AND PARASITICS
# The functional SDC brings the OCV derates. Without a SPEF the wires are estimated from placement.

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
