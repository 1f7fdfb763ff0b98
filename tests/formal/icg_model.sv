// Clock gate cell for the formal runs. The gate is left open, so the gated
// registers (queue entries and the side register) load every cycle. The
// properties read only the valid bits, indices and addresses, which are on
// the ungated clock.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
