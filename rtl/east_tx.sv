// East transmitter with the decision queue, the SMP request sender and the output registers.
module east_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_clk,
  input  logic        dec_clk_q,
  input  logic        dec_rst_n,
  input  logic        dec_phase,

  input  logic        decision_valid,
  input  logic [15:0] decision_beat,

  input  logic        smp_req_valid,
  output logic        smp_req_ready,
  input  logic [15:0] smp_req_header,
  input  logic [63:0] smp_req_addr,

  output logic        east_boundary,

  output logic        east_clk,
  output logic [15:0] east_data,
  output logic        east_valid,
  output logic        east_last
);

  // A dec_clk_q edge falls in the middle of every core cycle with dec_phase high. The output
  // registers sample the selection below there, and the core state moves on at the end of it.
  logic send_cycle;

  assign send_cycle = dec_phase;

  // DECISION QUEUE

  logic [15:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  // SMP REQUEST HOLD

  logic        request_held;
  logic        request_active;
  logic [2:0]  request_beat;
  logic [79:0] request;
  logic        request_clk;

  assign smp_req_ready = !request_held;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (smp_req_valid && !request_held),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= {smp_req_header, smp_req_addr};
  end

  // BEAT SELECTION: open request, queued decision, fresh decision, new request

  logic        send_request_beat;
  logic        send_queued;
  logic        send_fresh;
  logic        send_request_start;
  logic        next_valid;
  logic        next_last;
  logic [15:0] next_data;

  assign send_request_beat  = request_active;
  assign send_queued        = !request_active && queue_count != 3'd0;
  assign send_fresh         = !request_active && queue_count == 3'd0 && decision_valid;
  assign send_request_start = !request_active && queue_count == 3'd0 && !decision_valid && request_held;

  always_comb begin
    next_valid = 1'b1;
    next_last  = 1'b1;
    next_data  = 16'd0;
    if (send_request_beat) begin
      next_last = request_beat == 3'd4;
      next_data = request[79 - 16 * request_beat -: 16];
    end else if (send_queued) begin
      next_data = queue[queue_head];
    end else if (send_fresh) begin
      next_data = decision_beat;
    end else if (send_request_start) begin
      next_last = 1'b0;
      next_data = request[79:64];
    end else begin
      next_valid = 1'b0;
      next_last  = 1'b0;
    end
  end

  // CORE STATE

  logic push;
  logic pop;

  assign push = decision_valid && !(send_cycle && send_fresh);
  assign pop  = send_cycle && send_queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= decision_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held   <= 1'b0;
      request_active <= 1'b0;
      request_beat   <= 3'd0;
    end else begin
      if (smp_req_valid && !request_held) begin
        request_held <= 1'b1;
      end else if (send_cycle && send_request_beat && request_beat == 3'd4) begin
        request_held <= 1'b0;
      end
      if (send_cycle && send_request_start) begin
        request_active <= 1'b1;
        request_beat   <= 3'd1;
      end else if (send_cycle && send_request_beat) begin
        request_active <= request_beat != 3'd4;
        request_beat   <= request_beat + 3'd1;
      end
    end
  end

  // No request beat is left after this cycle, so a core reset taken now cuts no message
  assign east_boundary = !(send_request_start || (request_active && request_beat != 3'd4));

  // OUTPUT REGISTERS on dec_clk_q

  always_ff @(posedge dec_clk_q or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      east_valid <= 1'b0;
      east_last  <= 1'b0;
      east_data  <= 16'd0;
    end else begin
      east_valid <= next_valid;
      east_last  <= next_last;
      east_data  <= next_data;
    end
  end

  assign east_clk = dec_clk;

endmodule
