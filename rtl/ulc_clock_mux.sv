// Clock root multiplexer, functional or test clock
module ulc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // The select is static in every mode, so no glitch-free switch is needed
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
