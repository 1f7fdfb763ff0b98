// Clock roots and static test controls of the top
module ulc_test_ctrl (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_mode,
  output logic core_clk_root,
  output logic axi_clk_root,
  output logic test_mode_out,
  output logic scan_en_out,
  output logic mbist_mode_out
);

  // Clock roots
  ulc_clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk_root)
  );

  ulc_clock_mux u_axi_clock_mux (
    .clk_func    (axi_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (axi_clk_root)
  );

  // Static controls
  assign test_mode_out = test_mode;
  assign scan_en_out = scan_en;
  assign mbist_mode_out = mbist_mode;

endmodule
