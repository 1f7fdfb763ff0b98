// Crossbar from the virtual output queues to the six slices.
// Each slice takes one of the six queues that hold work for it into its select register,
// round-robin from the port after the last one served. The pop itself selects the entry, which
// the ingress returns on queue_read. A spine register with a one-entry skid sits in front of the
// slice, because the slice's desc_ready is a register and may fall at any edge.
// For the slices' release rule, each slice's descriptors held here are visited in turn, one a
// cycle: the spine register, its skid, the select register and, while the select register is
// stalled, the head and second entry of each queue through the pop read. The oldest descriptor
// held here of the visited one's stream is reported to the slice with its identity.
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

  output logic [35:0]        queue_probe,
  output logic [5:0]         probe_second,
  input  logic [5:0]         probe_held,
  output logic [5:0]         front_valid,
  output logic [5:0][2:0]    front_stream,
  output logic [5:0][21:0]   front_symbol,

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

    // Release reports. Visits 0 to 2 are the spine register, its skid and
    // the select register, and visit 3 + 2p + h is entry h of the queue of
    // port p. A queue's second entry counts only when its head was read in
    // the cycle before, so that the head's stream is known. The visited
    // descriptor is registered, and in the next cycle the oldest descriptor
    // of its stream still held here is reported, which keeps the queues'
    // read multiplexer out of the compare. A descriptor that left in that
    // cycle has gone to the slice, which then holds its stream.
    logic [3:0]  visit;
    logic        queue_visit;
    logic        probe;
    logic [2:0]  visit_port;
    logic        visit_second;
    logic        head_fresh;
    logic [2:0]  head_stream;
    logic        second_now;
    logic [2:0]  spine_stream;
    logic [2:0]  probed_stream;
    logic        visited;
    logic [2:0]  visited_stream;
    logic [21:0] visited_symbol;
    logic        candidate;
    logic [2:0]  candidate_stream;
    logic [21:0] candidate_symbol;
    logic        spine_holds;
    logic        skid_holds;
    logic        select_holds;

    assign queue_visit = visit >= 4'd3;
    assign visit_port = 3'((visit - 4'd3) >> 1);
    assign visit_second = ~visit[0];
    assign probe = queue_visit & select_valid[s] & ~spine_ready;
    assign second_now = visit_second & head_fresh;
    assign probe_second[s] = second_now;

    for (genvar p = 0; p < PORTS; p++) begin : g_probe
      assign queue_probe[6*s+p] = probe & (visit_port == 3'(p));
    end

    assign spine_stream = ~spine_data_n[47:45];
    assign probed_stream = queue_read[s][47:45];

    always_comb begin
      case (visit)
        4'd0: begin
          visited = spine_valid;
          visited_stream = spine_stream;
          visited_symbol = ~spine_data_n[69:48];
        end
        4'd1: begin
          visited = skid_valid;
          visited_stream = skid_data[47:45];
          visited_symbol = skid_data[69:48];
        end
        4'd2: begin
          visited = select_valid[s];
          visited_stream = select_data[47:45];
          visited_symbol = select_data[69:48];
        end
        default: begin
          visited = probe & probe_held[s] & ~(second_now & (head_stream == probed_stream));
          visited_stream = probed_stream;
          visited_symbol = queue_read[s][69:48];
        end
      endcase
    end

    assign spine_holds = spine_valid & (spine_stream == candidate_stream);
    assign skid_holds = skid_valid & (skid_data[47:45] == candidate_stream);
    assign select_holds = select_valid[s] & (select_data[47:45] == candidate_stream);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        visit <= '0;
        head_fresh <= 1'b0;
        head_stream <= '0;
        candidate <= 1'b0;
        candidate_stream <= '0;
        candidate_symbol <= '0;
        front_valid[s] <= 1'b0;
        front_stream[s] <= '0;
        front_symbol[s] <= '0;
      end else begin
        // The queues are visited only while the select register is stalled,
        // else the visits start again at the spine. A second entry whose head
        // was not read just before has the head read again.
        if (!queue_visit) begin
          visit <= visit + 4'd1;
          head_fresh <= 1'b0;
        end else if (!probe) begin
          visit <= '0;
          head_fresh <= 1'b0;
        end else if (!second_now && probe_held[s]) begin
          head_fresh <= 1'b1;
          head_stream <= probed_stream;
          visit <= visit_second ? visit : visit + 4'd1;
        end else begin
          head_fresh <= 1'b0;
          visit <= (visit_port == 3'd5) ? 4'd0 : 4'd5 + {visit_port, 1'b0};
        end
        candidate <= visited;
        candidate_stream <= visited_stream;
        candidate_symbol <= visited_symbol;
        front_valid[s] <= candidate;
        front_stream[s] <= candidate_stream;
        if (spine_holds) begin
          front_symbol[s] <= ~spine_data_n[69:48];
        end else if (skid_holds) begin
          front_symbol[s] <= skid_data[69:48];
        end else if (select_holds) begin
          front_symbol[s] <= select_data[69:48];
        end else begin
          front_symbol[s] <= candidate_symbol;
        end
      end
    end

    // Slice format: stream index in bits 60:58, bits 73:61 and 12:0 zero
    assign desc_data[96*s +: 96] = {~spine_data_n[69:48], 13'd0, ~spine_data_n[47:0], 13'd0};
  end

  assign idle = ~|select_valid & ~|desc_valid;

endmodule
