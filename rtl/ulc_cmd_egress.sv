// Command path from the six slices to the east edge, a spine register and an output register.
// The output register has a one-entry skid, so its ready is a register. The spine register has
// none: its ready to the slice is registered from the next state of both stages, and it is high
// exactly when the spine register is empty or the output stage takes it in that cycle. The data
// registers sit behind clock gates and have no reset, because the valid bits qualify them.
module ulc_cmd_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
    logic        spine_fire;
    logic        spine_free;
    logic        spine_next;
    logic [63:0] spine_data;
    logic        spine_clk;

    logic        edge_ready;
    logic        edge_fire;
    logic        edge_free;
    logic        skid_valid;
    logic        skid_next;
    logic [63:0] edge_data_n;
    logic [63:0] skid_data;
    logic        edge_clk;
    logic        skid_clk;

    // Spine register beside the slice
    assign spine_fire = slice_cmd_valid[s] & slice_cmd_ready[s];
    assign spine_free = ~spine_valid[s] | edge_ready;
    assign spine_next = spine_free ? spine_fire : spine_valid[s];

    // Output register at the east edge, with its skid
    assign edge_fire = spine_valid[s] & edge_ready;
    assign edge_free = ~cmd_valid[s] | cmd_ready[s];

    always_comb begin
      skid_next = skid_valid;
      if (edge_free) begin
        skid_next = 1'b0;
      end else if (edge_fire) begin
        skid_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_valid[s] <= 1'b0;
        slice_cmd_ready[s] <= 1'b0;
        cmd_valid[s] <= 1'b0;
        skid_valid <= 1'b0;
        edge_ready <= 1'b0;
      end else begin
        spine_valid[s] <= spine_next;
        slice_cmd_ready[s] <= ~spine_next | ~skid_next;
        if (edge_free) begin
          cmd_valid[s] <= skid_valid | edge_fire;
        end
        skid_valid <= skid_next;
        edge_ready <= ~skid_next;
      end
    end

    ulc_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (spine_fire),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    ulc_clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (edge_free & (skid_valid | edge_fire)),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    ulc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (~skid_valid & spine_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_data <= slice_cmd_data[64*s +: 64];
    end

    // Kept inverted. The library's flops have only an inverted output, so an
    // output register kept true would need an inverter on every bit.
    always_ff @(posedge edge_clk) begin
      edge_data_n <= ~(skid_valid ? skid_data : spine_data);
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= spine_data;
    end

    assign cmd_data[64*s +: 64] = ~edge_data_n;
  end

  assign idle = ~|spine_valid & ~|cmd_valid;

endmodule
