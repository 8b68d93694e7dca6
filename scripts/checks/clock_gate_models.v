// Kit clock gates for gate simulation in Verilator, which read_liberty leaves out
module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);
  reg enable;
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always @(CLK or GATE) begin
    if (!CLK) enable = GATE;
  end
  assign GCLK = CLK & enable;
endmodule
