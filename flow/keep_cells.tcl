# The clock cells that the RTL names carry the generated clocks, so buffer removal and repair
# must leave them. Nothing else is kept: a kept load refuses the reconnection that removing the
# buffer in front of it needs.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.(u_dec_clk_buf|u_dec_clk_q_buf|u_miso_clock_inverter)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 910 "$kept clock cells kept"
