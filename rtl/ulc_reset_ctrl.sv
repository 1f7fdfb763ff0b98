// Reset sequencing of the core and AXI domains.
// A synchronized core reset request closes the ports at once and puts the core logic into
// synchronous reset four cycles later, so the AXI slave and the ingress have stopped accepting
// before any state is lost. On release the core logic leaves reset first and the ports open two
// cycles after it.
module ulc_reset_ctrl (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic core_open,
  output logic core_logic_rst_n,
  output logic axi_logic_rst_n,
  output logic axi_core_open
);

  // Synchronizers
  logic core_rst_n_sync;
  logic axi_rst_n_sync;

  ulc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  ulc_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_n_sync)
  );

  // Core sequence. The delay line carries the reset itself and needs no reset of its own, because
  // a request of six cycles or more fills it with zeros.
  logic [5:0] core_delay;

  always_ff @(posedge core_clk) begin
    core_delay <= {core_delay[4:0], core_rst_n_sync};
    core_logic_rst_n <= core_delay[3];
    core_open <= core_rst_n_sync & (&core_delay);
  end

  // AXI side
  always_ff @(posedge axi_clk) begin
    axi_logic_rst_n <= axi_rst_n_sync;
    axi_core_open <= core_open;
  end

endmodule
