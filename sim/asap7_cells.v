// ASAP7 cell models

module ICGx1_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latch;

  // Latch the enables while the clock is low, as the Liberty statetable does
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// SLVT clock gate, the same function
module ICGx1_ASAP7_75t_SL (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

// AND gate that holds setup_ready low while rst_n is low (control.ready_gate)
module AND2x4_ASAP7_75t_L (Y, A, B);
  output Y;
  input A;
  input B;

  assign Y = A & B;
endmodule
