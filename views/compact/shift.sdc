# SCAN CLOCK
# In shift mode every register is clocked from the core clock pad through the test muxes.

create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# OCV

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE

# Shift mode: test muxes select the core clock pad and every reset comes from rst_n
set_case_analysis 1 [get_ports test_mode]

# Scan enable high selects the scan inputs of every register
set_case_analysis 1 [get_ports scan_en]

# FORWARDED CLOCK

# east_clk carries the scan clock out through its test mux
create_generated_clock -name east_scan_clk -source [get_ports core_clk] -divide_by 1 [get_ports east_clk]

# BOARD

set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# TESTER PORTS

# The tester drives and samples the scan ports and every other port at 25 MHz, with no budget in the
# specification, so their paths are bounded to half a scan period
set tester_inputs [get_ports {west_data[*] west_valid west_last spi_csn spi_mosi rst_n}]
set_max_delay 20.0 -from $tester_inputs
set tester_outputs [get_ports {east_data[*] east_valid east_last spi_miso irq}]
set_max_delay 20.0 -to $tester_outputs
