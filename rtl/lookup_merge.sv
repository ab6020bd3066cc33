// Final lookup stage that merges own, direct, table and subtractive results into a decision.
module lookup_merge (
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        core_clear,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_tag,
  input  logic [4:0]  lookup_src,

  input  logic        own_hit,
  input  logic        direct_hit,
  input  logic [4:0]  direct_phy,
  input  logic        table_hit,
  input  logic [2:0]  table_port,

  input  logic        subtractive_enable,
  input  logic [4:0]  subtractive_phy,

  output logic        decision_valid,
  output logic [15:0] decision_beat,
  output logic        decision_valid_next,
  output logic [15:0] decision_beat_next
);

  localparam logic [1:0] RESULT_DIRECT      = 2'd0;
  localparam logic [1:0] RESULT_TABLE       = 2'd1;
  localparam logic [1:0] RESULT_SUBTRACTIVE = 2'd2;
  localparam logic [1:0] RESULT_REJECT      = 2'd3;
  localparam logic [4:0] OWN_PHY            = 5'd31;

  // TAG AND SOURCE PIPE, S1 TO S4

  logic [2:0] valid_pipe;
  logic [7:0] tag_pipe [3];
  logic [4:0] src_pipe [3];

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      valid_pipe <= 3'd0;
    end else if (core_clear) begin
      valid_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= lookup_tag;
    src_pipe[0] <= lookup_src;
    for (int s = 1; s < 3; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
      src_pipe[s] <= src_pipe[s-1];
    end
  end

  // S4 MERGE

  logic [1:0] result;
  logic [4:0] target;

  always_comb begin
    if (own_hit) begin
      result = RESULT_DIRECT;
      target = OWN_PHY;
    end else if (direct_hit) begin
      result = RESULT_DIRECT;
      target = direct_phy;
    end else if (table_hit) begin
      result = RESULT_TABLE;
      target = {2'b00, table_port};
    end else if (subtractive_enable && src_pipe[2] != subtractive_phy) begin
      result = RESULT_SUBTRACTIVE;
      target = subtractive_phy;
    end else begin
      result = RESULT_REJECT;
      target = 5'd0;
    end
  end

  // The east transmitter also takes the decision ahead of this register, for its own beat register
  assign decision_valid_next = valid_pipe[2];
  assign decision_beat_next  = valid_pipe[2] ? {1'b0, result, target, tag_pipe[2]} : 16'd0;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      decision_valid <= 1'b0;
      decision_beat  <= 16'd0;
    end else if (core_clear) begin
      decision_valid <= 1'b0;
      decision_beat  <= 16'd0;
    end else begin
      decision_valid <= decision_valid_next;
      decision_beat  <= decision_beat_next;
    end
  end

endmodule
