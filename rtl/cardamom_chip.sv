// Chip top with the pad ring around the route-table engine core.
// The kit's pad models declare the pad pin inout, which Verilator reports on every input port
/* verilator lint_off ASSIGNIN */
module cardamom_chip (
  input  wire        west_clk,
  input  wire [15:0] west_data,
  input  wire        west_valid,
  input  wire        west_last,
  output wire        east_clk,
  output wire [15:0] east_data,
  output wire        east_valid,
  output wire        east_last,
  input  wire        spi_sck,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  // CORE SIDE OF THE PADS

  wire        west_clk_core;
  wire [15:0] west_data_core;
  wire        west_valid_core;
  wire        west_last_core;
  wire        east_clk_core;
  wire [15:0] east_data_core;
  wire        east_valid_core;
  wire        east_last_core;
  wire        spi_sck_core;
  wire        spi_csn_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        irq_core;
  wire        core_clk_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;

  // WEST PADS

  sg13g2_IOPadIn u_pad_west_clk (
    .pad (west_clk),
    .p2c (west_clk_core)
  );

  sg13g2_IOPadIn u_pad_west_data_0 (
    .pad (west_data[0]),
    .p2c (west_data_core[0])
  );

  sg13g2_IOPadIn u_pad_west_data_1 (
    .pad (west_data[1]),
    .p2c (west_data_core[1])
  );

  sg13g2_IOPadIn u_pad_west_data_2 (
    .pad (west_data[2]),
    .p2c (west_data_core[2])
  );

  sg13g2_IOPadIn u_pad_west_data_3 (
    .pad (west_data[3]),
    .p2c (west_data_core[3])
  );

  sg13g2_IOPadIn u_pad_west_data_4 (
    .pad (west_data[4]),
    .p2c (west_data_core[4])
  );

  sg13g2_IOPadIn u_pad_west_data_5 (
    .pad (west_data[5]),
    .p2c (west_data_core[5])
  );

  sg13g2_IOPadIn u_pad_west_data_6 (
    .pad (west_data[6]),
    .p2c (west_data_core[6])
  );

  sg13g2_IOPadIn u_pad_west_data_7 (
    .pad (west_data[7]),
    .p2c (west_data_core[7])
  );

  sg13g2_IOPadIn u_pad_west_data_8 (
    .pad (west_data[8]),
    .p2c (west_data_core[8])
  );

  sg13g2_IOPadIn u_pad_west_data_9 (
    .pad (west_data[9]),
    .p2c (west_data_core[9])
  );

  sg13g2_IOPadIn u_pad_west_data_10 (
    .pad (west_data[10]),
    .p2c (west_data_core[10])
  );

  sg13g2_IOPadIn u_pad_west_data_11 (
    .pad (west_data[11]),
    .p2c (west_data_core[11])
  );

  sg13g2_IOPadIn u_pad_west_data_12 (
    .pad (west_data[12]),
    .p2c (west_data_core[12])
  );

  sg13g2_IOPadIn u_pad_west_data_13 (
    .pad (west_data[13]),
    .p2c (west_data_core[13])
  );

  sg13g2_IOPadIn u_pad_west_data_14 (
    .pad (west_data[14]),
    .p2c (west_data_core[14])
  );

  sg13g2_IOPadIn u_pad_west_data_15 (
    .pad (west_data[15]),
    .p2c (west_data_core[15])
  );

  sg13g2_IOPadIn u_pad_west_valid (
    .pad (west_valid),
    .p2c (west_valid_core)
  );

  sg13g2_IOPadIn u_pad_west_last (
    .pad (west_last),
    .p2c (west_last_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss ();

  // EAST PADS

  sg13g2_IOPadOut30mA u_pad_east_clk (
    .pad (east_clk),
    .c2p (east_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_east_data_0 (
    .pad (east_data[0]),
    .c2p (east_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_1 (
    .pad (east_data[1]),
    .c2p (east_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_2 (
    .pad (east_data[2]),
    .c2p (east_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_3 (
    .pad (east_data[3]),
    .c2p (east_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_4 (
    .pad (east_data[4]),
    .c2p (east_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_5 (
    .pad (east_data[5]),
    .c2p (east_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_6 (
    .pad (east_data[6]),
    .c2p (east_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_7 (
    .pad (east_data[7]),
    .c2p (east_data_core[7])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_8 (
    .pad (east_data[8]),
    .c2p (east_data_core[8])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_9 (
    .pad (east_data[9]),
    .c2p (east_data_core[9])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_10 (
    .pad (east_data[10]),
    .c2p (east_data_core[10])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_11 (
    .pad (east_data[11]),
    .c2p (east_data_core[11])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_12 (
    .pad (east_data[12]),
    .c2p (east_data_core[12])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_13 (
    .pad (east_data[13]),
    .c2p (east_data_core[13])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_14 (
    .pad (east_data[14]),
    .c2p (east_data_core[14])
  );

  sg13g2_IOPadOut30mA u_pad_east_data_15 (
    .pad (east_data[15]),
    .c2p (east_data_core[15])
  );

  sg13g2_IOPadOut30mA u_pad_east_valid (
    .pad (east_valid),
    .c2p (east_valid_core)
  );

  sg13g2_IOPadOut30mA u_pad_east_last (
    .pad (east_last),
    .c2p (east_last_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss ();

  // NORTH PADS

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_csn (
    .pad (spi_csn),
    .p2c (spi_csn_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss ();

  // SOUTH PADS

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss ();

  // CORE

  ert_core u_core (
    .core_clk   (core_clk_core),
    .rst_pad_n  (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .west_clk   (west_clk_core),
    .west_data  (west_data_core),
    .west_valid (west_valid_core),
    .west_last  (west_last_core),
    .east_clk   (east_clk_core),
    .east_data  (east_data_core),
    .east_valid (east_valid_core),
    .east_last  (east_last_core),
    .spi_sck    (spi_sck_core),
    .spi_csn    (spi_csn_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq        (irq_core)
  );

endmodule
