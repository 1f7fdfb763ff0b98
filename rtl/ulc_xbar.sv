// Crossbar from the virtual output queues to the six slices.
// Each slice takes one of the six queues that hold work for it into its select register,
// round-robin from the port after the last one served. A skid buffer forms the spine register in
// front of the slice, because the slice's desc_ready is a register and may fall at any edge.
module ulc_xbar (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [35:0]        queue_valid,
  input  logic [35:0][69:0]  queue_data,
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
    logic [69:0] grant_data;
    logic        select_free;
    logic        take;
    logic [69:0] select_data;
    logic        spine_ready;
    logic [69:0] spine_data;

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

    always_comb begin
      grant_data = '0;
      for (int p = 0; p < PORTS; p++) begin
        grant_data = grant_data | ({70{grant[p]}} & queue_data[6*s+p]);
      end
    end

    assign select_free = ~select_valid[s] | spine_ready;
    assign take = select_free & |request;
    assign queue_pop[6*s +: 6] = {6{take}} & grant;

    // Select register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid[s] <= 1'b0;
        select_data <= '0;
        last_port <= 3'd5;
      end else begin
        if (select_free) begin
          select_valid[s] <= |request;
        end
        if (take) begin
          select_data <= grant_data;
          last_port <= grant_port;
        end
      end
    end

    // Spine register
    ulc_skid_buffer #(
      .WIDTH (70)
    ) u_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (select_valid[s]),
      .in_ready  (spine_ready),
      .in_data   (select_data),
      .out_valid (desc_valid[s]),
      .out_ready (desc_ready[s]),
      .out_data  (spine_data)
    );

    // Slice format: stream index in bits 60:58, bits 73:61 and 12:0 zero
    assign desc_data[96*s +: 96] = {spine_data[69:48], 13'd0, spine_data[47:0], 13'd0};
  end

  assign idle = ~|select_valid & ~|desc_valid;

endmodule
