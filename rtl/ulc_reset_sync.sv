// Reset synchronizer, asynchronous assertion and two-stage release
module ulc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  // These two stages are the only asynchronous flops in the design and are left out of the scan chains
  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Bypassed in test mode so that the reset pin acts directly
  assign rst_n_sync = test_mode ? rst_n : stage[1];

endmodule
