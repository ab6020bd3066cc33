# The tree builder buffers the nets around the named clock cells, so their keep is lifted here.
# The SRAM clock pins stay on the register tree and are set back after it (sram_clock_tap.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
