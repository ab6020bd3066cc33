`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int PERIOD_NS = 40;
  localparam int LONGEST = 2000;          // search limit for a chain's length
  localparam int LOAD = LONGEST + 1000;   // shift cycles ahead of the capture
  localparam int UNLOAD = LONGEST + 1000; // shift cycles after it
  localparam int CYCLES = LOAD + 1 + UNLOAD;

  logic        core_clk = 1'b0;
  logic [15:0] west_data = '0;
  logic        scan_en = 1'b1;
  wire  [15:0] east_data;
  wire         east_clk;
  wire         east_valid;
  wire         east_last;
  wire         spi_miso;
  wire         irq;

  cardamom_chip dut (
    .west_clk   (1'b0),
    .west_data  (west_data),
    .west_valid (1'b0),
    .west_last  (1'b0),
    .east_clk   (east_clk),
    .east_data  (east_data),
    .east_valid (east_valid),
    .east_last  (east_last),
    .spi_sck    (1'b0),
    .spi_csn    (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (scan_en)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // STIMULUS AND RESPONSE
  // Inputs change and outputs are sampled at the falling edge, half a period from the shift edge.
  // Bit n of a stream is what the rising edge n sees.

  logic [CHAINS-1:0] scan_in [CYCLES];
  logic [CHAINS-1:0] scan_out [CYCLES];
  logic [63:0]       state = 64'h9E37_79B9_7F4A_7C15;
  int                expected [CHAINS];
  int                found [CHAINS];
  int                failures = 0;
  int                shortest;
  int                longest;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_%0d=%%d", k), expected[k])) begin
        $display("SCAN FAIL: no traced length for chain %0d", k);
        $fatal(1);
      end
    end

    for (int n = 0; n < CYCLES; n++) begin
      @(negedge core_clk);
      scan_out[n] = east_data[CHAINS-1:0];
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      scan_in[n] = state[CHAINS-1:0];
      west_data[CHAINS-1:0] = scan_in[n];
      scan_en = (n != LOAD);
    end
    @(negedge core_clk);

    // LENGTHS
    // The first offset at which the output replays the input over the whole load.

    for (int k = 0; k < CHAINS; k++) begin
      found[k] = 0;
      for (int offset = 1; offset <= LONGEST && found[k] == 0; offset++) begin
        bit same;
        same = 1'b1;
        for (int n = offset; n <= LOAD; n++) begin
          if (scan_out[n][k] !== scan_in[n - offset][k]) begin
            same = 1'b0;
            break;
          end
        end
        if (same) found[k] = offset;
      end
      if (found[k] == 0) $display("chain %0d: no replay of its input within %0d cycles", k, LONGEST);
      else $display("chain %0d: %0d shift cycles, %0d registers traced", k, found[k], expected[k]);
      if (found[k] != expected[k]) failures++;
    end

    // CAPTURE
    // Edge LOAD captures with scan_en low. The next length of output bits is the captured state,
    // and after it the output replays the input again.

    for (int k = 0; k < CHAINS; k++) begin
      int changed;
      int slips;
      if (found[k] == 0) continue;
      changed = 0;
      slips = 0;
      for (int n = LOAD + 1; n < CYCLES; n++) begin
        if (n <= LOAD + found[k]) begin
          changed += int'(scan_out[n][k] !== scan_in[n - found[k]][k]);
        end else if (scan_out[n][k] !== scan_in[n - found[k]][k]) begin
          slips++;
        end
      end
      $display("chain %0d: capture changed %0d of %0d bits, %0d unload errors", k, changed, found[k], slips);
      if (changed == 0 || slips != 0) failures++;
    end

    // BALANCE
    // Lengths within 2% of the longest chain.

    shortest = LONGEST;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      shortest = (found[k] < shortest) ? found[k] : shortest;
      longest = (found[k] > longest) ? found[k] : longest;
    end
    if (shortest > 0 && longest - shortest > longest / 50) begin
      $display("chains unbalanced: %0d to %0d", shortest, longest);
      failures++;
    end

    if (failures != 0) begin
      $display("SCAN FAIL: %0d errors", failures);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
