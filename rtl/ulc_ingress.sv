// Ingress ports, steering lookup and the virtual output queues.
// Every port has an edge register with a one-entry skid, so ing_ready is a register that only
// falls once the skid is taken. The registered descriptor is checked, its steering key looked up
// in our copy of the steering table, and it is written into the queue of its port and target
// slice in the same cycle, or held while that queue is full. The newest symbol identity of the
// accepted descriptors is kept for the slices' release timers.
module ulc_ingress #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               core_open,
  input  logic               close_ports,
  input  logic               bist_hold,

  input  logic [5:0]         ing_valid,
  input  logic [575:0]       ing_desc,
  output logic [5:0]         ing_ready,

  input  logic               steer_write,
  input  logic [4:0]         steer_index,
  input  logic [8:0]         steer_entry,
  input  logic [3:0]         steer_shift,

  output logic [35:0]        queue_valid,
  output logic [35:0][69:0]  queue_data,
  input  logic [35:0]        queue_pop,

  output logic [2:0]         drop_steer,
  output logic [2:0]         drop_format,
  output logic               newest_valid,
  output logic [21:0]        newest_symbol,
  output logic               idle
);

  localparam int PORTS = 6;
  localparam int SLICES = 6;
  localparam int POINTER = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT = $clog2(QUEUE_DEPTH + 1);

  // a is older than b
  function automatic logic older(input logic [21:0] a, input logic [21:0] b);
    logic [7:0] frame_step;
    frame_step = b[21:14] - a[21:14];
    if (frame_step != 8'd0) begin
      return ~frame_step[7];
    end
    return a[13:0] < b[13:0];
  endfunction

  // Steering table, slice 6 and 7 stored as not enabled
  logic       table_enable [32];
  logic [2:0] table_slice [32];
  logic [2:0] table_stream [32];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (!rst_n) begin
        table_enable[k] <= 1'b0;
        table_slice[k] <= '0;
        table_stream[k] <= '0;
      end else if (steer_write && steer_index == 5'(k)) begin
        table_enable[k] <= steer_entry[8] & (steer_entry[6:4] < 3'd6);
        table_slice[k] <= steer_entry[6:4];
        table_stream[k] <= steer_entry[2:0];
      end
    end
  end

  // Bits 7 and 3 of a steering entry are not used
  logic [1:0] steer_spare_unused;

  assign steer_spare_unused = {steer_entry[7], steer_entry[3]};

  logic open;

  assign open = core_open & ~close_ports;

  // Queue state, queue q = 6 * slice + port
  logic [35:0]      queue_room;
  logic [35:0]      queue_write;
  logic [5:0][69:0] write_data;

  logic [5:0]       main_valid;
  logic [5:0]       skid_valid;
  logic [5:0]       format_bad;
  logic [5:0]       steer_bad;
  logic [5:0][21:0] main_identity;
  logic [5:0]       candidate;

  // Ignored descriptor bits 12:0 of every port
  logic [77:0]      filler_unused;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [82:0] port_word;
    logic [82:0] main_data;
    logic [82:0] skid_data;
    logic        in_fire;
    logic        main_free;
    logic        main_take;
    logic        skid_next;

    assign port_word = ing_desc[96*p+13 +: 83];
    assign filler_unused[13*p +: 13] = ing_desc[96*p +: 13];
    assign in_fire = ing_valid[p] & ing_ready[p];
    assign main_free = ~main_valid[p] | main_take;

    always_comb begin
      skid_next = skid_valid[p];
      if (main_free) begin
        skid_next = 1'b0;
      end else if (in_fire) begin
        skid_next = 1'b1;
      end
    end

    // Edge register and skid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
        ing_ready[p] <= 1'b0;
      end else begin
        if (main_free) begin
          main_valid[p] <= skid_valid[p] | in_fire;
        end
        skid_valid[p] <= skid_next;
        ing_ready[p] <= open & ~skid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_data <= '0;
        skid_data <= '0;
      end else begin
        if (main_free && (skid_valid[p] || in_fire)) begin
          main_data <= skid_valid[p] ? skid_data : port_word;
        end
        if (in_fire && !main_free) begin
          skid_data <= port_word;
        end
      end
    end

    // Format check and steering lookup. main_data holds descriptor bits 95:13.
    logic [15:0] eaxc;
    logic [4:0]  key;
    logic [3:0]  symbol;
    logic [8:0]  num_prb;
    logic        enable;
    logic [2:0]  slice;
    logic [2:0]  stream;
    logic [5:0]  target;
    logic [5:0]  room;

    assign eaxc = main_data[60:45];
    assign key = 5'(eaxc >> steer_shift);
    assign symbol = main_data[64:61];
    assign num_prb = main_data[23:15];
    assign enable = table_enable[key];
    assign slice = table_slice[key];
    assign stream = table_stream[key];

    assign format_bad[p] = main_valid[p] & ((num_prb == 9'd0) | (symbol > 4'd13));
    assign steer_bad[p] = main_valid[p] & ~format_bad[p] & ~enable;
    assign main_identity[p] = main_data[82:61];
    assign candidate[p] = main_valid[p] & ~format_bad[p];
    assign write_data[p] = {main_data[82:61], stream, main_data[44:0]};

    for (genvar s = 0; s < SLICES; s++) begin : g_target
      assign target[s] = main_valid[p] & ~format_bad[p] & enable & (slice == 3'(s));
      assign room[s] = queue_room[6*s+p];
      assign queue_write[6*s+p] = target[s] & room[s];
    end

    // A descriptor for a full queue stays in the edge register
    assign main_take = format_bad[p] | steer_bad[p] | |(target & room);
  end

  // Virtual output queues
  logic [35:0] queue_busy;

  for (genvar q = 0; q < 36; q++) begin : g_queue
    logic [POINTER-1:0] write_pointer;
    logic [POINTER-1:0] read_pointer;
    logic [COUNT-1:0]   count;
    logic [69:0]        entry [QUEUE_DEPTH];

    assign queue_room[q] = (count != COUNT'(QUEUE_DEPTH)) | queue_pop[q];
    assign queue_valid[q] = count != '0;
    assign queue_data[q] = entry[read_pointer];
    assign queue_busy[q] = queue_valid[q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (queue_write[q]) begin
          write_pointer <= (write_pointer == POINTER'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (queue_pop[q]) begin
          read_pointer <= (read_pointer == POINTER'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count + COUNT'(queue_write[q]) - COUNT'(queue_pop[q]);
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [69:0] value;

      ulc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (~rst_n | (queue_write[q] & (write_pointer == POINTER'(i)))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= write_data[q % 6];
        end
      end

      assign entry[i] = value;
    end
  end

  // Drop counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_steer <= '0;
      drop_format <= '0;
    end else begin
      drop_steer <= 3'($countones(steer_bad));
      drop_format <= 3'($countones(format_bad));
    end
  end

  assign idle = ~|main_valid & ~|skid_valid & ~|queue_busy;

  // Newest identity, one comparison per stage. Holding a descriptor in the
  // edge register offers it again, which does no harm.
  logic        newest_rst_n;
  logic [2:0]  pair_valid;
  logic [21:0] pair_identity [3];
  logic        quad_valid;
  logic [21:0] quad_identity;
  logic        rest_valid;
  logic [21:0] rest_identity;
  logic        six_valid;
  logic [21:0] six_identity;

  assign newest_rst_n = rst_n & ~bist_hold;

  always_ff @(posedge clk) begin
    if (!newest_rst_n) begin
      pair_valid <= '0;
      for (int k = 0; k < 3; k++) begin
        pair_identity[k] <= '0;
      end
      quad_valid <= 1'b0;
      quad_identity <= '0;
      rest_valid <= 1'b0;
      rest_identity <= '0;
      six_valid <= 1'b0;
      six_identity <= '0;
      newest_valid <= 1'b0;
      newest_symbol <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        pair_valid[k] <= candidate[2*k] | candidate[2*k+1];
        if (candidate[2*k+1] && (!candidate[2*k] || older(main_identity[2*k], main_identity[2*k+1]))) begin
          pair_identity[k] <= main_identity[2*k+1];
        end else begin
          pair_identity[k] <= main_identity[2*k];
        end
      end

      quad_valid <= pair_valid[0] | pair_valid[1];
      if (pair_valid[1] && (!pair_valid[0] || older(pair_identity[0], pair_identity[1]))) begin
        quad_identity <= pair_identity[1];
      end else begin
        quad_identity <= pair_identity[0];
      end
      rest_valid <= pair_valid[2];
      rest_identity <= pair_identity[2];

      six_valid <= quad_valid | rest_valid;
      if (rest_valid && (!quad_valid || older(quad_identity, rest_identity))) begin
        six_identity <= rest_identity;
      end else begin
        six_identity <= quad_identity;
      end

      if (six_valid && (!newest_valid || older(newest_symbol, six_identity))) begin
        newest_valid <= 1'b1;
        newest_symbol <= six_identity;
      end
    end
  end

endmodule
