// sg13g2_slgcp_1 for cycle simulation, which Yosys leaves out of the Liberty
// models: the enable is latched while CLK is low, SCE forces it on.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
