module spi_master (
  output logic sck,
  output logic csn,
  output logic mosi,
  input  logic miso
);
  import cardamom_tb_pkg::*;

  int          next_ticket;
  int          serving;
  realtime     frame_end;
  realtime     last_edge;
  int          frames;
  int          final_edges;            // frames whose last bit has been sampled

  // one frame at a time, handed to the shifting process
  bit          request;
  bit          done;
  logic [79:0] request_bits;
  int          request_count;
  int          request_quiet;
  int          request_stop;
  bit          request_park;
  logic [79:0] received;

  // a frame stopped with sck low before its last rising edge
  bit          parked;
  bit          resume;

  initial begin
    sck = 1'b0;
    csn = 1'b1;
    mosi = 1'b0;
    next_ticket = 0;
    serving = 0;
    frame_end = 0;
    last_edge = 0;
    frames = 0;
    final_edges = 0;
    request = 1'b0;
    done = 1'b0;
    request_bits = '0;
    request_count = 0;
    request_quiet = 0;
    request_stop = -1;
    request_park = 1'b0;
    received = '0;
    parked = 1'b0;
    resume = 1'b0;
  end

  // Mode 0 at 10 MHz: the chip samples on the rising edge and the master changes data on the falling edge.
  always begin
    wait (request);
    received = '0;
    csn = 1'b0;
    for (int b = 0; b < request_count; b++) begin
      if (request_stop >= 0 && b == request_stop)
        break;
      mosi = request_bits[request_count - 1 - b];
      #50ns;
      if (request_park && b == request_count - 1) begin
        parked = 1'b1;
        wait (resume);
        parked = 1'b0;
        resume = 1'b0;
      end
      sck = 1'b1;
      last_edge = $realtime;
      received = {received[78:0], miso};
      if (b == request_count - 1)
        final_edges++;
      if (b < request_quiet && miso !== 1'b0)
        board.fail($sformatf("spi_miso high in bit %0d of a frame", b));
      #50ns;
      sck = 1'b0;
    end
    #50ns;
    csn = 1'b1;
    mosi = 1'b0;
    frame_end = $realtime;
    frames++;
    #100ns;
    request = 1'b0;
    done = 1'b1;
  end

  task automatic frame(input logic [79:0] bits, input int count, input int quiet, input int stop,
                       output logic [79:0] in_bits, input bit park = 1'b0);
    int ticket;
    ticket = next_ticket;
    next_ticket++;
    wait (serving == ticket);
    request_bits = bits;
    request_count = count;
    request_quiet = quiet;
    request_stop = stop;
    request_park = park;
    done = 1'b0;
    request = 1'b1;
    wait (done);
    in_bits = received;
    serving++;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    logic [79:0] ignored;
    frame({40'd0, 1'b0, address, value}, 40, 40, -1, ignored);
  endtask

  // The final rising edge waits for resume, so the bench can place the write against east traffic.
  task automatic write_register_parked(input logic [6:0] address, input logic [31:0] value);
    logic [79:0] ignored;
    frame({40'd0, 1'b0, address, value}, 40, 40, -1, ignored, 1'b1);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [79:0] bits;
    frame({32'd0, 1'b1, address, 8'd0, 32'd0}, 48, 16, -1, bits);
    value = bits[31:0];
  endtask

  // frames cut short or carrying extra clocks
  task automatic raw_frame(input logic [79:0] bits, input int count, input int stop_after);
    logic [79:0] ignored;
    frame(bits, count, count, stop_after, ignored);
  endtask

endmodule
