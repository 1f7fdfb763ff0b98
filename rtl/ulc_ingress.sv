// Ingress ports, steering table and lookup, and the virtual output queues.
// Every port has an edge register with a one-entry skid, so ing_ready is a register that only
// falls once the skid is taken. The steering key and the format check are formed at the pins,
// and from the edge register the key is looked up in the steering table. The descriptor is
// written into the queue of its port and target slice in the same cycle, or held while that
// queue is full. The crossbar's pops select the entries that go to each slice, so the read
// multiplexer sits next to the entries. While a slice's select register is stalled, the crossbar
// probes that slice's queues through the same read multiplexer, one entry per cycle. The newest
// symbol identity of the accepted descriptors is kept for the slices' release timers.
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
  output logic [31:0][8:0]   steer_table,

  output logic [35:0]        queue_valid,
  output logic [5:0][69:0]   queue_read,
  input  logic [35:0]        queue_pop,
  input  logic [35:0]        queue_probe,
  input  logic [5:0]         probe_second,
  output logic [5:0]         probe_held,

  output logic [2:0]         drop_steer,
  output logic [2:0]         drop_format,
  output logic               newest_valid,
  output logic [21:0]        newest_symbol,
  output logic               idle
);

  localparam int PORTS = 6;
  localparam int SLICES = 6;
  localparam int POINTER = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;

  // a is older than b
  function automatic logic older(input logic [21:0] a, input logic [21:0] b);
    logic [7:0] frame_step;
    frame_step = b[21:14] - a[21:14];
    if (frame_step != 8'd0) begin
      return ~frame_step[7];
    end
    return a[13:0] < b[13:0];
  endfunction

  // Steering table, the only copy in the block. The registers read the raw
  // entries back through steer_table. Every entry also keeps its target slice
  // one-hot, zero when it is not enabled or names slice 6 or 7, so the lookup
  // needs no compare. Each entry has its own clock gate, which is open during
  // reset so that the entry clears.
  logic [31:0][5:0] table_target;
  logic [31:0][2:0] table_stream;

  for (genvar k = 0; k < 32; k++) begin : g_table
    logic       table_clk;
    logic       entry_enable;
    logic [2:0] entry_slice;
    logic [2:0] entry_stream;
    logic [5:0] entry_target;

    ulc_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (~rst_n | (steer_write & (steer_index == 5'(k)))),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (!rst_n) begin
        entry_enable <= 1'b0;
        entry_slice <= '0;
        entry_stream <= '0;
        entry_target <= '0;
      end else begin
        entry_enable <= steer_entry[8];
        entry_slice <= steer_entry[6:4];
        entry_stream <= steer_entry[2:0];
        entry_target <= steer_entry[8] ? 6'(8'd1 << steer_entry[6:4]) : 6'd0;
      end
    end

    assign table_target[k] = entry_target;
    assign table_stream[k] = entry_stream;
    assign steer_table[k] = {entry_enable, 1'b0, entry_slice, 1'b0, entry_stream};
  end

  // Bits 7 and 3 of a steering entry are not used
  logic [1:0] steer_spare_unused;

  assign steer_spare_unused = {steer_entry[7], steer_entry[3]};

  logic open;

  assign open = core_open & ~close_ports;

  // STEER_SHIFT as a one-hot select, so the key at the pins is one AND-OR
  // level behind the eAxC bits
  logic [15:0] shift_select;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      shift_select[j] = steer_shift == 4'(j);
    end
  end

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
    logic [95:0] port_desc;
    logic [72:0] port_word;
    logic [72:0] main_data;
    logic [72:0] skid_data;
    logic        port_format_bad;
    logic [4:0]  port_key;
    logic        in_fire;
    logic        main_free;
    logic        main_take;
    logic        skid_next;
    logic        main_clk;
    logic        skid_clk;

    // The steering key and the format check are formed at the pin, so the
    // edge register keeps 73 of the 83 bits in use and the lookup starts from
    // a register. Bits 73:58 (eAxC) are not kept.
    assign port_desc = ing_desc[96*p +: 96];
    assign filler_unused[13*p +: 13] = port_desc[12:0];
    assign port_format_bad = (port_desc[36:28] == 9'd0) | (port_desc[77:74] > 4'd13);

    always_comb begin
      port_key = '0;
      for (int j = 0; j < 16; j++) begin
        port_key = port_key | ({5{shift_select[j]}} & 5'(port_desc[73:58] >> j));
      end
    end

    assign port_word = {port_desc[95:74], port_key, port_format_bad, port_desc[57:13]};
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

    // The skid follows the pins while it is empty, so only the edge register
    // waits for the lookup
    ulc_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_free & (skid_valid[p] | in_fire)),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    ulc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (~skid_valid[p] & ing_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data <= skid_valid[p] ? skid_data : port_word;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= port_word;
    end

    // Steering lookup. main_data holds descriptor bits 95:74, the key, the
    // format flag and descriptor bits 57:13.
    logic [4:0]  key;
    logic [31:0] key_select;
    logic [5:0]  slice_select;
    logic [2:0]  stream;
    logic [5:0]  target;
    logic [5:0]  room;

    // The key is decoded first and the table read as one AND-OR, which maps
    // to far fewer cells than a multiplexer tree per bit
    assign key = main_data[50:46];

    always_comb begin
      slice_select = '0;
      stream = '0;
      for (int k = 0; k < 32; k++) begin
        key_select[k] = key == 5'(k);
        slice_select = slice_select | ({6{key_select[k]}} & table_target[k]);
        stream = stream | ({3{key_select[k]}} & table_stream[k]);
      end
    end

    assign format_bad[p] = main_valid[p] & main_data[45];
    assign steer_bad[p] = main_valid[p] & ~main_data[45] & ~|slice_select;
    assign main_identity[p] = main_data[72:51];
    assign candidate[p] = main_valid[p] & ~main_data[45];
    assign write_data[p] = {main_data[72:51], stream, main_data[44:0]};
    assign target = {6{main_valid[p] & ~main_data[45]}} & slice_select;

    for (genvar s = 0; s < SLICES; s++) begin : g_target
      assign room[s] = queue_room[6*s+p];
      assign queue_write[6*s+p] = target[s] & room[s];
    end

    // A descriptor for a full queue stays in the edge register
    assign main_take = format_bad[p] | steer_bad[p] | |(target & room);
  end

  // Virtual output queues
  logic [35:0]       queue_busy;
  logic [35:0][69:0] queue_out;
  logic [35:0]       queue_probe_held;

  for (genvar q = 0; q < 36; q++) begin : g_queue
    logic [POINTER-1:0]           write_pointer;
    logic [POINTER-1:0]           read_pointer;
    logic                         write_lap;
    logic                         read_lap;
    logic                         filled;
    logic [POINTER-1:0]           read_pointer_step;
    logic                         single;
    logic [QUEUE_DEPTH-1:0][69:0] entry_read;

    // The pointers carry a lap bit each, so the queue needs no counter. The
    // crossbar's pop frees a full queue for a write in the same cycle. The
    // queue_valid register is kept beside the pointers because the crossbar's
    // grant starts from it.
    assign queue_room[q] = (write_pointer != read_pointer) | (write_lap == read_lap) | queue_pop[q];

    // Exactly one entry held, the case in which a pop empties the queue
    assign read_pointer_step = (read_pointer == POINTER'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    assign single = (QUEUE_DEPTH == 1) ? filled : (write_pointer == read_pointer_step);
    assign queue_valid[q] = filled;
    assign queue_busy[q] = filled;
    assign queue_probe_held[q] = queue_probe[q] & filled & (~probe_second[q / 6] | ~single);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        write_lap <= 1'b0;
        read_lap <= 1'b0;
        filled <= 1'b0;
      end else begin
        if (queue_write[q]) begin
          if (write_pointer == POINTER'(QUEUE_DEPTH - 1)) begin
            write_pointer <= '0;
            write_lap <= ~write_lap;
          end else begin
            write_pointer <= write_pointer + 1'b1;
          end
        end
        if (queue_pop[q]) begin
          read_pointer <= read_pointer_step;
          if (read_pointer == POINTER'(QUEUE_DEPTH - 1)) begin
            read_lap <= ~read_lap;
          end
        end
        filled <= queue_write[q] | (filled & ~(single & queue_pop[q]));
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [69:0] value_n;

      ulc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_write[q] & (write_pointer == POINTER'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Kept inverted. The library's flops have only an inverted output, and
      // this way neither the write data nor the read needs an inverter.
      always_ff @(posedge entry_clk) begin
        value_n <= ~write_data[q % 6];
      end

      logic probe_entry;

      // A probe never meets a pop, since it comes only while the slice's
      // select register is stalled
      assign probe_entry = queue_probe[q] & (probe_second[q / 6] ? (read_pointer_step == POINTER'(i)) : (read_pointer == POINTER'(i)));
      assign entry_read[i] = {70{(queue_pop[q] & (read_pointer == POINTER'(i))) | probe_entry}} & ~value_n;
    end

    always_comb begin
      queue_out[q] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_out[q] = queue_out[q] | entry_read[i];
      end
    end
  end

  // Read port of every slice: the entry at the head of the queue that the
  // crossbar pops, or the entry that it probes, zero when neither
  for (genvar s = 0; s < SLICES; s++) begin : g_read
    always_comb begin
      queue_read[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        queue_read[s] = queue_read[s] | queue_out[6*s+p];
      end
    end

    assign probe_held[s] = |queue_probe_held[6*s +: 6];
  end

  // Drop counts
  // The drops of every port are registered first and counted from there
  logic [5:0] steer_dropped;
  logic [5:0] format_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_dropped <= '0;
      format_dropped <= '0;
    end else begin
      steer_dropped <= steer_bad;
      format_dropped <= format_bad;
    end
  end

  assign drop_steer = 3'($countones(steer_dropped));
  assign drop_format = 3'($countones(format_dropped));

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
      quad_valid <= 1'b0;
      rest_valid <= 1'b0;
      six_valid <= 1'b0;
      newest_valid <= 1'b0;
      newest_symbol <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        pair_valid[k] <= candidate[2*k] | candidate[2*k+1];
      end
      quad_valid <= pair_valid[0] | pair_valid[1];
      rest_valid <= pair_valid[2];
      six_valid <= quad_valid | rest_valid;
      if (six_valid && (!newest_valid || older(newest_symbol, six_identity))) begin
        newest_valid <= 1'b1;
        newest_symbol <= six_identity;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (candidate[2*k+1] && (!candidate[2*k] || older(main_identity[2*k], main_identity[2*k+1]))) begin
        pair_identity[k] <= main_identity[2*k+1];
      end else begin
        pair_identity[k] <= main_identity[2*k];
      end
    end

    if (pair_valid[1] && (!pair_valid[0] || older(pair_identity[0], pair_identity[1]))) begin
      quad_identity <= pair_identity[1];
    end else begin
      quad_identity <= pair_identity[0];
    end
    rest_identity <= pair_identity[2];

    if (rest_valid && (!quad_valid || older(quad_identity, rest_identity))) begin
      six_identity <= rest_identity;
    end else begin
      six_identity <= quad_identity;
    end
  end

endmodule
