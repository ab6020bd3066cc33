// CLOCK GATE AND LOCKUP LATCH

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// The lockup latch is modelled as a register on its opening edge. In a chain its input changes
// only while it is closed, and a register clocked on that edge must take its old value, which an
// always_latch in Verilator does not give.
module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output reg Q);
  always @(negedge GATE_N or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

// SIGNAL PADS

module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

// SUPPLY PADS, CORNERS, FILLERS AND BOND PADS

module sg13g2_IOPadVdd; endmodule
module sg13g2_IOPadVss; endmodule
module sg13g2_IOPadIOVdd; endmodule
module sg13g2_IOPadIOVss; endmodule
module sg13g2_Corner; endmodule
module sg13g2_Filler200; endmodule
module sg13g2_Filler400; endmodule
module sg13g2_Filler1000; endmodule
module sg13g2_Filler2000; endmodule
module sg13g2_Filler4000; endmodule
module sg13g2_Filler10000; endmodule
module bondpad_70x70 (input pad); endmodule
