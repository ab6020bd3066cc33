kind = "block"
kit = "ihp-sg13g2"

# planned about 32,000 cells; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

[decks]
density = true

# CLOCKS, FUNCTIONAL MODE
# Setup uncertainty is 3% of the core period on the core clock and on every clock divided from it,
# since a divider adds no jitter of its own, and 3% of its own period on every other clock.

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["dec_clk*", "east_clk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["west_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# CLOCKS, SCAN SHIFT
# Every register shifts on the core clock pad at 25 MHz.

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# WEST BUS, against the link clock at its pad

[[timing.port]]
name = ["west_data*", "west_valid", "west_last"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# EAST BUS, against the forwarded clock at its pad

[[timing.port]]
name = ["east_data*", "east_valid", "east_last"]
modes = ["func"]
output_ns = [-1.5, 7.5]
against = "pin"

# SPI, in shares of the SPI period

[[timing.port]]
name = ["spi_mosi", "spi_csn"]
modes = ["func"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0.0, 35.0]
against = "pin"

# BOARD LOAD on every output, in every mode

[[timing.port]]
name = ["*"]
load_ff = 10000.0

# THROUGHPUT AND LATENCY, from the sustained run

[[goal]]
figure = "bench_lookup_link_cycles"
max = 5.0

[[goal]]
figure = "bench_latency_core_cycles"
max = 13.0

# OUTLINE of the compact derivative, fixed before its layout
# 54% +/- 0.5 of the core area left free by the SRAMs and their halos, from the cell area of the
# released layout (51.53% of the free area of the 1382.4 um core): core 1343.9 to 1356.4 um wide,
# 2180 um high, with the same 355 um margins as the released die; 54.0% is 1350.24 um (2813 sites).

[[goal]]
figure = "die_area_um2"
min = 5935600.0
max = 5971800.0
