# CORE CLOCK

create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]

# DECISION CLOCKS
# Both are defined on the named buffers after their registers, so that the tree builder sees a gate
# and not a divider output. dec_clk_q follows dec_clk by half a core period on the falling edge.

create_generated_clock -name dec_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core.u_clock_reset.u_dec_clk_buf/X]
create_generated_clock -name dec_clk_q -source [get_ports core_clk] -edges {2 4 6} \
  [get_pins u_core.u_clock_reset.u_dec_clk_q_buf/X]
create_generated_clock -name east_clk -source [get_pins u_core.u_clock_reset.u_dec_clk_buf/X] -divide_by 1 \
  [get_ports east_clk]
set_clock_uncertainty -setup 0.256 [get_clocks {dec_clk dec_clk_q east_clk}]

# LINK CLOCK

create_clock -name link_clk -period 10.0 [get_ports west_clk]
set_clock_uncertainty -setup 0.3 [get_clocks link_clk]

# SPI CLOCK

create_clock -name spi_clk -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 3.0 [get_clocks spi_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE

# Functional mode: the test muxes pass the functional clocks and resets
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low for sign-off, but the flow leaves it free so that the shift paths get hold
# repair. It is held at 1 in shift mode as well, so no path from the port itself is timed in either
# sign-off mode. In the flow its paths are bounded to one scan period, which keeps them constrained
# without sending repair after a functional budget that they never have.
if {[info exists ::scan_enable_free]} {
  set_input_delay -clock core_clk 0.0 [get_ports scan_en]
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# BOARD

set_load 10.0 [all_outputs]

# WEST BUS

set west_inputs [get_ports {west_data[*] west_valid west_last}]
set_input_delay -clock link_clk -max 4.5 $west_inputs
set_input_delay -clock link_clk -min 1.0 $west_inputs

# EAST BUS

set east_outputs [get_ports {east_data[*] east_valid east_last}]
set_output_delay -clock east_clk -max 7.5 $east_outputs
set_output_delay -clock east_clk -min -1.5 $east_outputs

# SPI
# Mode 0: the host changes spi_mosi and spi_csn on the falling edge of spi_sck and samples spi_miso on
# the rising edge.

set spi_period [get_property [get_clocks spi_clk] period]
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay -clock spi_clk -clock_fall -max [expr {0.40 * $spi_period}] $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max [expr {0.35 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# INTERRUPT

# irq is a level that the host reads with no clock of its own, so it gets a bound and no hold check
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# CHIP RESET

# rst_n asserts asynchronously and is released through one synchronizer per domain, so its paths
# are bounded to a core period and have no hold check
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# LINK AND CORE CROSSINGS

# The FIFO pointers cross in Gray code and its words are read only after the pointer is synchronized.
# A bound of one core period keeps the pointer bits' skew below one capture period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# The read pointer, the open flag and the FIFO reset go back through synchronizers or reset synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# SPI AND CORE CROSSINGS

# Request and acknowledge toggles are synchronized, and the data beside them is held while they cross
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]

# Register data is loaded into the shift register only after the acknowledge toggle is synchronized
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# LINK AND SPI CROSSINGS

# No functional path joins the two clocks. A scan chain passes from the link registers into the SPI
# shift register through a lockup latch, which scan_en at 0 leaves unused, but the timer still checks
# the scan input, so that hop is bounded like the other crossings.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks spi_clk]
