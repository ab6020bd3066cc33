# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}

# SRAM array and periphery both take the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Kept clock cells refuse new connections, so they are released while supplies are joined
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring joins the four core supply pad pairs. Stripes on both top metals carry the current to
# the Metal1 rails.

define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM STRAPS
# Metal5 straps cross each macro from west to east over its Metal4 supply pins. A 1 um strap and
# its spacing take four Metal5 tracks, so a pair every 40 um uses under a tenth of the tracks over
# the macro. The first VDD strap lies in the periphery band (VDD!) of an upright macro and the last
# in that of a mirrored one; the others reach VDDARRAY!.

set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch $sram_masters $master] < 0} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MX} -halo {10 10 10 10}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.0 -spacing 19.0 -pitch 40.0 -offset 9.5
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
