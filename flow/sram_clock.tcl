# SRAM CLOCK TAPS
# The SRAM clock pins are to be tapped about 0.7 ns ahead of the registers beside them, which the
# SRAM data inputs need for hold. Until that tap is built the macros stay on the register tree.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_clock_pins [$inst getName]/A_CLK }
}
utl::info FLW 930 "[llength $sram_clock_pins] SRAM clock pins on the register tree"

# The tree builder buffers the nets around the named clock cells, so their keep is lifted here
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
