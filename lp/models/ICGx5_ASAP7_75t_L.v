// Simulation model of the ICGx5 clock-gating cell, written from its Liberty function.
module ICGx5_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Latch open while CLK is low (statetable IQ), output CLK & IQ
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
