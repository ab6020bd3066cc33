`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 4.255;
  localparam real LINK_HALF = 5.0;
  localparam real SPI_HALF = 50.0;
  localparam real RESET_NS = 200.0;       // minimum chip reset with every clock running
  localparam int  SETTLE_CYCLES = 8;      // core cycles after rst_n rises before outputs are judged
  localparam real IDLE_NS = 5000.0;

  reg         core_clk = 1'b0;
  reg         west_clk = 1'b0;
  reg         spi_sck = 1'b0;
  reg         spi_csn = 1'b1;
  reg         spi_mosi = 1'b0;
  reg         rst_n = 1'b1;
  reg         spi_clock_free = 1'b1;
  wire        east_clk;
  wire [15:0] east_data;
  wire        east_valid;
  wire        east_last;
  wire        spi_miso;
  wire        irq;

  cardamom_chip dut (
    .west_clk   (west_clk),
    .west_data  (16'd0),
    .west_valid (1'b0),
    .west_last  (1'b0),
    .east_clk   (east_clk),
    .east_data  (east_data),
    .east_valid (east_valid),
    .east_last  (east_last),
    .spi_sck    (spi_sck),
    .spi_csn    (spi_csn),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINK_HALF) west_clk = ~west_clk;

  // The SPI clock runs during the reset, with spi_csn high, and then only inside the frame
  always #(SPI_HALF) if (spi_clock_free) spi_sck = ~spi_sck;

  // OUTPUT MONITOR
  // Every core clock edge from SETTLE_CYCLES after the release to the end of the run.

  reg     judging = 1'b0;
  integer unknowns = 0;

  always @(core_clk) begin
    if (judging && (^{east_valid, east_last, east_clk, irq, spi_miso} === 1'bx ||
                    (east_valid === 1'b0 && ^east_data === 1'bx))) begin
      if (unknowns < 10) begin
        $display("%t: unknown output: east_valid=%b east_last=%b east_clk=%b irq=%b spi_miso=%b east_data=%b",
                 $realtime, east_valid, east_last, east_clk, irq, spi_miso, east_data);
      end
      unknowns = unknowns + 1;
    end
  end

  // SPI READ, mode 0, 8 dummy clocks

  reg [31:0] read_data;

  task spi_read(input [6:0] address, output [31:0] data);
    integer bit_index;
    reg [7:0] command;
    begin
      command = {1'b1, address};
      spi_csn = 1'b0;
      #(SPI_HALF);
      for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
        spi_mosi = command[bit_index];
        #(SPI_HALF) spi_sck = 1'b1;
        #(SPI_HALF) spi_sck = 1'b0;
      end
      spi_mosi = 1'b0;
      repeat (8) begin
        #(SPI_HALF) spi_sck = 1'b1;
        #(SPI_HALF) spi_sck = 1'b0;
      end
      for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
        #(SPI_HALF) spi_sck = 1'b1;
        data[bit_index] = spi_miso;
        #(SPI_HALF) spi_sck = 1'b0;
      end
      #(SPI_HALF) spi_csn = 1'b1;
      #(2 * SPI_HALF);
    end
  endtask

  // SEQUENCE

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1 rst_n = 1'b0;
    #(RESET_NS) rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    judging = 1'b1;
    $display("outputs judged from %0d core cycles after rst_n rises (%t)", SETTLE_CYCLES, $realtime);

    #(IDLE_NS);
    wait (spi_sck == 1'b0);
    spi_clock_free = 1'b0;
    spi_read(7'h00, read_data);
    $display("ID read 0x%h", read_data);
    #(IDLE_NS / 5);

    if (read_data !== 32'hCA3D_0E27) $display("RESET X FAIL: ID read 0x%h, expected 0xca3d0e27", read_data);
    else if (unknowns != 0) $display("RESET X FAIL: %0d samples with an unknown output", unknowns);
    else $display("RESET X PASS");
    $finish;
  end

endmodule
