// Command path from the six slices to the east edge, a spine register and an output register
module ulc_cmd_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   slice_cmd_valid,
  input  logic [383:0] slice_cmd_data,
  output logic [5:0]   slice_cmd_ready,

  output logic [5:0]   cmd_valid,
  output logic [383:0] cmd_data,
  input  logic [5:0]   cmd_ready,

  output logic         idle
);

  logic [5:0] spine_valid;

  for (genvar s = 0; s < 6; s++) begin : g_slice
    logic        spine_ready;
    logic [63:0] spine_data;

    // Spine command register beside the slice
    ulc_skid_buffer #(
      .WIDTH (64)
    ) u_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_cmd_valid[s]),
      .in_ready  (slice_cmd_ready[s]),
      .in_data   (slice_cmd_data[64*s +: 64]),
      .out_valid (spine_valid[s]),
      .out_ready (spine_ready),
      .out_data  (spine_data)
    );

    // Output register at the east edge
    ulc_skid_buffer #(
      .WIDTH (64)
    ) u_edge (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (spine_valid[s]),
      .in_ready  (spine_ready),
      .in_data   (spine_data),
      .out_valid (cmd_valid[s]),
      .out_ready (cmd_ready[s]),
      .out_data  (cmd_data[64*s +: 64])
    );
  end

  assign idle = ~|spine_valid & ~|cmd_valid;

endmodule
