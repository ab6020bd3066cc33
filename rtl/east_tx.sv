// East transmitter with the decision queue, the SMP request sender and the output registers.
module east_tx (
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        core_clear,
  input  logic        scan_en,
  input  logic        dec_clk,
  input  logic        dec_clk_q,
  input  logic        dec_rst_n,
  input  logic        dec_phase,

  input  logic        decision_valid,
  input  logic [15:0] decision_beat,
  input  logic        decision_valid_next,
  input  logic [15:0] decision_beat_next,

  input  logic        smp_req_valid,
  output logic        smp_req_ready,
  input  logic [15:0] smp_req_header,
  input  logic [63:0] smp_req_addr,

  output logic        east_boundary,
  output logic        decision_sent,

  output logic        east_clk,
  output logic [15:0] east_data,
  output logic        east_valid,
  output logic        east_last
);

  // A dec_clk_q edge falls in the middle of every core cycle with dec_phase high. The output
  // registers sample the beat register there, and the core state moves on at the end of it.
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
  logic        request_load;

  assign smp_req_ready = !request_held;
  assign request_load  = smp_req_valid && !request_held;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= {smp_req_header, smp_req_addr};
  end

  // QUEUE CONTROL

  logic send_request_beat;
  logic send_queued;
  logic send_fresh;
  logic send_request_start;
  logic push;
  logic pop;

  assign send_request_beat  = request_active;
  assign send_queued        = !request_active && queue_count != 3'd0;
  assign send_fresh         = !request_active && queue_count == 3'd0 && decision_valid;
  assign send_request_start = !request_active && queue_count == 3'd0 && !decision_valid && request_held;

  assign push = decision_valid && !(send_cycle && send_fresh);
  assign pop  = send_cycle && send_queued;

  // STATE AFTER THIS EDGE

  logic [1:0]  head_next;
  logic [2:0]  count_next;
  logic [15:0] head_entry_next;
  logic        held_next;
  logic        active_next;
  logic [2:0]  beat_next;
  logic [15:0] request_header_next;

  assign head_next       = queue_head + {1'b0, pop};
  assign count_next      = queue_count + {2'd0, push} - {2'd0, pop};
  assign head_entry_next = (push && queue_tail == head_next) ? decision_beat : queue[head_next];

  always_comb begin
    held_next = request_held;
    if (request_load) begin
      held_next = 1'b1;
    end else if (send_cycle && send_request_beat && request_beat == 3'd4) begin
      held_next = 1'b0;
    end

    active_next = request_active;
    beat_next   = request_beat;
    if (send_cycle && send_request_start) begin
      active_next = 1'b1;
      beat_next   = 3'd1;
    end else if (send_cycle && send_request_beat) begin
      active_next = request_beat != 3'd4;
      beat_next   = request_beat + 3'd1;
    end
  end

  // A request loaded at this edge is not in the request register yet
  assign request_header_next = request_load ? smp_req_header : request[79:64];

  // BEAT SELECTION: open request, queued decision, fresh decision, new request

  logic        next_valid;
  logic        next_last;
  logic [15:0] next_data;

  always_comb begin
    next_valid = 1'b1;
    next_last  = 1'b1;
    next_data  = 16'd0;
    if (active_next) begin
      next_last = beat_next == 3'd4;
      next_data = request[79 - 16 * beat_next -: 16];
    end else if (count_next != 3'd0) begin
      next_data = head_entry_next;
    end else if (decision_valid_next) begin
      next_data = decision_beat_next;
    end else if (held_next) begin
      next_last = 1'b0;
      next_data = request_header_next;
    end else begin
      next_valid = 1'b0;
      next_last  = 1'b0;
    end
  end

  // The beat register holds exactly what the output registers would have sampled from the state
  // after this edge, so they take it half a cycle later with no logic in between.
  logic        beat_valid;
  logic        beat_last;
  logic [15:0] beat_data;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_data  <= 16'd0;
    end else if (core_clear) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_data  <= 16'd0;
    end else begin
      beat_valid <= next_valid;
      beat_last  <= next_last;
      beat_data  <= next_data;
    end
  end

  // CORE STATE

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else if (core_clear) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_head  <= head_next;
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= decision_beat;
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      request_held   <= 1'b0;
      request_active <= 1'b0;
      request_beat   <= 3'd0;
    end else if (core_clear) begin
      request_held   <= 1'b0;
      request_active <= 1'b0;
      request_beat   <= 3'd0;
    end else begin
      request_held   <= held_next;
      request_active <= active_next;
      request_beat   <= beat_next;
    end
  end

  // No request beat is left after this cycle, so a core reset taken now cuts no message
  assign east_boundary = !(send_request_start || (request_active && request_beat != 3'd4));

  // The output registers take a decision beat in this cycle. A core clear that starts now still
  // lets them take it, while a decision still queued or in the merge register is cleared unsent.
  assign decision_sent = send_cycle && (send_queued || send_fresh);

  // OUTPUT REGISTERS on dec_clk_q

  always_ff @(posedge dec_clk_q or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      east_valid <= 1'b0;
      east_last  <= 1'b0;
      east_data  <= 16'd0;
    end else begin
      east_valid <= beat_valid;
      east_last  <= beat_last;
      east_data  <= beat_data;
    end
  end

  assign east_clk = dec_clk;

endmodule
