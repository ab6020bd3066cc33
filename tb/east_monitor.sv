module east_monitor (
  input  logic        clk,
  input  logic [15:0] data,
  input  logic        valid,
  input  logic        last,
  input  logic        enable
);
  import ert_model_pkg::*;
  import cardamom_tb_pkg::*;

  logic [15:0] beats [$];
  int          decisions;
  int          requests;
  int          discovers;              // DISCOVER headers seen

  initial begin
    decisions = 0;
    requests = 0;
    discovers = 0;
  end

  function void request_done();
    smp_request r;
    if (beats.size() != 5 || beats[0][8]) begin
      board.fail($sformatf("SMP request of %0d beats, header %h", beats.size(), beats[0]));
      return;
    end
    r = new();
    r.slot = int'(beats[0][14:12]);
    r.walk = beats[0][11];
    r.discover = beats[0][10];
    r.port = int'(beats[0][9]);
    r.phy = int'(beats[0][7:0]);
    r.target = {beats[1], beats[2], beats[3], beats[4]};
    r.seen = $realtime;
    board.requests.push_back(r);
    requests++;
  endfunction

  // The chip launches a quarter period after the rising edge, so the rising edge captures.
  always @(posedge clk) begin
    if (!enable)
      beats.delete();
    else if (valid !== 1'b1) begin
      if (valid !== 1'b0 || data !== 16'd0 || last !== 1'b0)
        board.fail($sformatf("east bus idle with valid %b data %h last %b", valid, data, last));
    end else begin
      beats.push_back(data);
      if (beats[0][15])
        board.last_smp_beat = $realtime;
      if (beats.size() == 1 && data[15] && data[10])
        discovers++;
      if (last) begin
        if (!beats[0][15]) begin
          if (beats.size() != 1)
            board.fail($sformatf("decision of %0d beats", beats.size()));
          board.decision(beats[beats.size() - 1], $realtime);
          decisions++;
        end else
          request_done();
        beats.delete();
      end else if (!beats[0][15] || beats.size() >= 5) begin
        board.fail($sformatf("east message %h without its last beat", beats[0]));
        beats.delete();
      end
    end
  end

endmodule
