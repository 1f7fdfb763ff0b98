// Registered valid/ready stage with a one-entry skid
module ulc_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             skid_valid_next;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // in_ready only looks at the skid register, so out_ready never reaches it
  // in the same cycle
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // Data path. The skid register follows the input while it is empty, so
  // out_ready reaches only the output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      skid_data <= '0;
    end else begin
      if (out_free && (skid_valid || in_fire)) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
