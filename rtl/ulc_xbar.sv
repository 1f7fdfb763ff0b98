// Crossbar from the virtual output queues to the six slices.
// Each slice takes one of the six queues that hold work for it into its select register,
// round-robin from the port after the last one served. The pop itself selects the entry, which
// the ingress returns on queue_read. A spine register with a one-entry skid sits in front of the
// slice, because the slice's desc_ready is a register and may fall at any edge.
module ulc_xbar (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [35:0]        queue_valid,
  input  logic [5:0][69:0]   queue_read,
  output logic [35:0]        queue_pop,

  output logic [5:0]         desc_valid,
  output logic [575:0]       desc_data,
  input  logic [5:0]         desc_ready,

  output logic               idle
);

  localparam int PORTS = 6;
  localparam int SLICES = 6;

  logic [5:0] select_valid;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [5:0]  request;
    logic [5:0]  higher;
    logic [5:0]  grant;
    logic [2:0]  grant_port;
    logic [2:0]  last_port;
    logic        select_free;
    logic        take;
    logic [69:0] select_data;
    logic        spine_ready;
    logic [69:0] spine_data_n;

    assign request = queue_valid[6*s +: 6];

    // Round-robin: the lowest requesting port above the last one served, else the lowest
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        higher[p] = request[p] & (3'(p) > last_port);
      end
      grant = '0;
      grant_port = '0;
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (request[p]) begin
          grant = 6'(1) << p;
          grant_port = 3'(p);
        end
      end
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (higher[p]) begin
          grant = 6'(1) << p;
          grant_port = 3'(p);
        end
      end
    end

    assign select_free = ~select_valid[s] | spine_ready;
    assign take = select_free & |request;
    assign queue_pop[6*s +: 6] = {6{take}} & grant;

    // Select register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid[s] <= 1'b0;
        last_port <= 3'd5;
      end else begin
        if (select_free) begin
          select_valid[s] <= |request;
        end
        if (take) begin
          last_port <= grant_port;
        end
      end
    end

    logic select_clk;

    ulc_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_data <= queue_read[s];
    end

    // Spine register with a one-entry skid, as in ulc_skid_buffer but with
    // gated data registers
    logic        spine_valid;
    logic        skid_valid;
    logic        skid_next;
    logic        spine_free;
    logic        spine_fire;
    logic [69:0] skid_data;
    logic        spine_clk;
    logic        skid_clk;

    assign spine_fire = select_valid[s] & spine_ready;
    assign spine_free = ~spine_valid | desc_ready[s];

    always_comb begin
      skid_next = skid_valid;
      if (spine_free) begin
        skid_next = 1'b0;
      end else if (spine_fire) begin
        skid_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_valid <= 1'b0;
        skid_valid <= 1'b0;
        spine_ready <= 1'b0;
      end else begin
        if (spine_free) begin
          spine_valid <= skid_valid | spine_fire;
        end
        skid_valid <= skid_next;
        spine_ready <= ~skid_next;
      end
    end

    ulc_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (spine_free & (skid_valid | spine_fire)),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    ulc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (~skid_valid & select_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    // Kept inverted. The library's flops have only an inverted output, so a
    // register that drives the slice port kept true would need an inverter
    // on every bit.
    always_ff @(posedge spine_clk) begin
      spine_data_n <= ~(skid_valid ? skid_data : select_data);
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= select_data;
    end

    assign desc_valid[s] = spine_valid;

    // Slice format: stream index in bits 60:58, bits 73:61 and 12:0 zero
    assign desc_data[96*s +: 96] = {~spine_data_n[69:48], 13'd0, ~spine_data_n[47:0], 13'd0};
  end

  assign idle = ~|select_valid & ~|desc_valid;

endmodule
