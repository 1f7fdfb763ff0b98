// Section intersector slice.
// Descriptors pass the port register and are decoded into the head register, which broadcasts
// them to the match windows of both list banks. The head is matched against the bank whose tag
// equals its symbol identity. It issues one command per cycle from its window, from a behind walk
// over entries that have left, or from a side walk past a window full of live entries, and
// retires when nothing is left for it.
module ulc_slice #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  logic [95:0] desc_data,
  output logic        desc_ready,

  input  logic        ld_valid,
  input  logic        ld_last,
  input  logic [63:0] ld_data,
  output logic        ld_ready,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,

  input  logic        newest_valid,
  input  logic [21:0] newest_symbol,
  input  logic        front_valid,
  input  logic [2:0]  front_stream,
  input  logic [21:0] front_symbol,
  output logic        idle,

  input  logic        bist_hold,
  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_clear,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic [1:0]  bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  output logic        cmd_valid,
  output logic [63:0] cmd_data,
  input  logic        cmd_ready
);

  localparam int DEPTH = WINDOW_DEPTH;

  // a > b for PRB numbers, as a log-depth tree so that it sits well in the
  // window loop
  function automatic logic prb_greater(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] above;
    logic [8:0] same;
    above = a & ~b;
    same = ~(a ^ b);
    for (int width = 9; width > 1; width = (width + 1) / 2) begin
      for (int i = 0; i < (width + 1) / 2; i++) begin
        if (2 * i + 1 < width) begin
          above[i] = above[2*i+1] | (same[2*i+1] & above[2*i]);
          same[i] = same[2*i+1] & same[2*i];
        end else begin
          above[i] = above[2*i];
          same[i] = same[2*i];
        end
      end
    end
    return above[0];
  endfunction


  // Overlap of a list entry with the head
  function automatic logic entry_hit(input logic [45:0] entry, input logic [8:0] head_start,
                                     input logic [8:0] head_end, input logic [14:0] head_beam);
    return entry[45] & (entry[32:18] == head_beam) & ~prb_greater(entry[8:0], head_end) &
           ~prb_greater(head_start, entry[17:9]);
  endfunction

  // Entry fields from the list readers
  localparam int START = 0;
  localparam int END = 9;
  localparam int BEAM = 18;
  localparam int SECTION = 33;
  localparam int HIT = 45;

  logic clk;

  assign clk = core_clk;

  // The flow stitches the chains
  assign scan_out = '0;

  // Reset registers. BIST keeps configuration and counters but holds the
  // functional logic in reset.
  logic config_rst_n;
  logic func_rst_n;

  always_ff @(posedge clk) begin
    config_rst_n <= rst_n;
    func_rst_n <= rst_n & ~bist_hold & ~mbist_mode;
  end

  // Descriptor port, two entries holding only the fields the slice uses.
  // The entries are written from the input and read through a pointer, so
  // the head's leave moves only the pointer and the count.
  localparam int FIELDS = 70;

  logic              port_valid;
  logic              port_ready;
  logic [FIELDS-1:0] desc_fields;
  logic [FIELDS-1:0] port_data;
  logic [FIELDS-1:0] port_entry0;
  logic [FIELDS-1:0] port_entry1;
  logic [1:0]        port_count;
  logic              port_write_pointer;
  logic              port_read_pointer;
  logic              port_push;
  logic              port_pop;
  logic [1:0]        port_count_next;

  // The end PRB is computed at the input, so the port holds it in place of
  // the PRB count and the decode starts from flops
  logic [9:0] desc_sum;
  logic [8:0] desc_end;

  assign desc_sum = {1'b0, desc_data[45:37]} + {1'b0, desc_data[36:28]} - 10'd1;
  assign desc_end = desc_sum[9] ? 9'd511 : desc_sum[8:0];
  assign desc_fields = {desc_data[95:74], desc_data[60:37], desc_end, desc_data[27:13]};
  assign port_push = desc_valid & desc_ready;
  assign port_pop = port_valid & port_ready;
  assign port_valid = port_count != 2'd0;
  assign port_data = port_read_pointer ? port_entry1 : port_entry0;
  assign port_count_next = port_count + 2'(port_push) - 2'(port_pop);

  logic port_clk0;
  logic port_clk1;

  ulc_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (~func_rst_n | (port_push & ~port_write_pointer)),
    .test_enable (scan_en),
    .gated_clk   (port_clk0)
  );

  ulc_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (~func_rst_n | (port_push & port_write_pointer)),
    .test_enable (scan_en),
    .gated_clk   (port_clk1)
  );

  always_ff @(posedge port_clk0) begin
    if (!func_rst_n) begin
      port_entry0 <= '0;
    end else begin
      port_entry0 <= desc_fields;
    end
  end

  always_ff @(posedge port_clk1) begin
    if (!func_rst_n) begin
      port_entry1 <= '0;
    end else begin
      port_entry1 <= desc_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      port_count <= '0;
      port_write_pointer <= 1'b0;
      port_read_pointer <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      port_count <= port_count_next;
      port_write_pointer <= port_write_pointer ^ port_push;
      port_read_pointer <= port_read_pointer ^ port_pop;
      desc_ready <= port_count_next != 2'd2;
    end
  end

  // Decode
  logic [21:0] decode_identity;
  logic [2:0]  decode_stream;
  logic [11:0] decode_section;
  logic [8:0]  decode_start;
  logic [8:0]  decode_end;
  logic [14:0] decode_beam;

  assign decode_identity = port_data[69:48];
  assign decode_stream = port_data[47:45];
  assign decode_section = port_data[44:33];
  assign decode_start = port_data[32:24];
  assign decode_end = port_data[23:15];
  assign decode_beam = port_data[14:0];

  // Banks
  logic [1:0]  load_start;
  logic [1:0]  load_write;
  logic [63:0] load_word;
  logic [1:0]  bank_ready;
  logic [1:0]  bank_loading;
  logic [21:0] bank_tag [2];
  logic [3:0]  bank_status;
  logic [1:0]  decode_match;
  logic        decode_wait_load;
  logic        decode_stale;
  logic [1:0]  decode_newer;
  logic [1:0]  head_match_now;
  logic        head_wait_load_now;
  logic        head_stale_now;
  logic [1:0]  head_newer_now;
  logic [1:0]  release_hold;
  logic [7:0]  moved_on [2];
  logic [7:0]  stream_enable;
  logic [15:0] release_timeout;
  logic [15:0] release_last;
  logic [1:0]  timeout_release;
  logic [1:0]  head_res_newer;
  logic        own_valid;
  logic [2:0]  own_stream;
  logic [21:0] own_identity;
  logic [1:0]  own_newer;
  logic        top_valid;
  logic [2:0]  top_stream;
  logic [21:0] top_identity;
  logic [1:0]  top_newer;
  logic [7:0]  head_stream_bit;
  logic [7:0]  own_stream_bit;
  logic [7:0]  top_stream_bit;

  // Head register
  logic        head_valid;
  logic        head_matched;
  logic        head_bank;
  logic        head_first;
  logic [1:0]  head_res_match;
  logic        head_res_wait_load;
  logic        head_res_stale;
  logic [15:0] wait_count;
  logic [21:0] head_identity;
  logic [2:0]  head_stream;
  logic [11:0] head_section;
  logic [8:0]  head_start;
  logic [8:0]  head_end;

  logic        head_load;
  logic        head_leave;
  logic        arrive;
  logic        arrive_bank;
  logic [2:0]  arrive_stream;
  logic [8:0]  arrive_start;

  ulc_bank_ctrl u_bank_ctrl (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .ld_valid         (ld_valid),
    .ld_last          (ld_last),
    .ld_data          (ld_data),
    .ld_ready         (ld_ready),
    .load_start       (load_start),
    .load_write       (load_write),
    .load_word        (load_word),
    .bank_ready       (bank_ready),
    .bank_loading     (bank_loading),
    .bank_tag         (bank_tag),
    .bank_status      (bank_status),
    .decode_identity  (decode_identity),
    .decode_match     (decode_match),
    .decode_wait_load (decode_wait_load),
    .decode_stale     (decode_stale),
    .decode_newer     (decode_newer),
    .head_identity    (head_identity),
    .head_match       (head_match_now),
    .head_wait_load   (head_wait_load_now),
    .head_stale       (head_stale_now),
    .head_newer       (head_newer_now),
    .newest_valid     (newest_valid),
    .newest_symbol    (newest_symbol),
    .head_newer_seen  ({2{head_valid}} & head_res_newer),
    .own_valid        (own_valid),
    .own_identity     (own_identity),
    .own_newer        (own_newer),
    .top_valid        (top_valid),
    .top_identity     (top_identity),
    .top_newer        (top_newer),
    .release_hold     (release_hold),
    .moved_on         (moved_on),
    .stream_enable    (stream_enable),
    .release_last     (release_last),
    .timeout_release  (timeout_release)
  );

  // Per-bank units
  logic              issue_ready;
  logic [1:0]        moves_enable;
  logic [1:0]        advance;
  logic [1:0]        window_full;
  logic [1:0]        window_can_depart;
  logic [1:0]        departed_valid;
  logic [8:0]        departed_end [2];
  logic [1:0]        pending_any;
  logic [1:0]        pending_more;
  logic [11:0]       window_section [2];
  logic [8:0]        window_start [2];
  logic [8:0]        window_end [2];
  logic [8:0]        frontier [2];
  logic [8:0]        length [2];
  logic [1:0]        queue0_valid;
  logic [45:0]       queue0_entry [2];
  logic [1:0]        queue1_valid;
  logic [45:0]       queue1_entry [2];
  logic [1:0]        queue2_valid;
  logic [45:0]       queue2_entry [2];
  logic [1:0]        read_valid;
  logic [8:0]        read_index [2];
  logic [45:0]       read_entry [2];
  logic [1:0]        side_valid;
  logic [8:0]        side_index_held [2];
  logic [45:0]       side_entry [2];
  logic [1:0]        walk_in_window;
  logic [1:0]        contiguous;
  logic [1:0]        after_valid;
  logic [7:0]        after_index [2];
  logic              walk_takes_window;
  logic [1:0]        walk_read;
  logic [1:0]        probe_behind;
  logic [8:0]        walk_address [2];
  logic [1:0]        flight_valid;
  logic [8:0]        flight_index [2];
  logic [8:0]        predict_pointer [2];
  logic [8:0]        address_index [2];
  logic [1:0]        present_now;
  logic [1:0]        present_next;
  logic [1:0]        side_capture;
  logic [1:0]        order_error;
  logic [8:0]        behind_pointer [2];
  logic [8:0]        low_water [2];
  logic [1:0]        func_chip_enable;
  logic [1:0]        func_write_enable;
  logic [7:0]        func_address [2];
  logic [63:0]       func_write_data [2];
  logic [63:0]       sram_read_data [2];
  logic [1:0]        window_issue;
  logic [1:0]        head_here;
  logic [1:0]        walking;

  logic              walk_active;
  logic              walk_primed;
  logic [8:0]        walk_index;
  logic              side_active;
  logic [8:0]        side_index;
  logic              side_at_queue0;
  logic              side_at_queue1;
  logic              side_at_queue2;
  logic              behind_write;
  logic [8:0]        behind_value;
  logic [2:0]        behind_stream;
  logic              behind_bank;

  // Compare of the walk entry against the head, one per bank
  logic [1:0]        walk_hit;
  logic [1:0]        walk_after_end;
  logic [1:0]        walk_before_start;
  logic [1:0]        walk_entry_ok;
  logic [1:0]        side_hit;
  logic [45:0]       side_walk_entry [2];
  logic [1:0]        side_entry_ok;
  logic [1:0]        lookahead_ok;
  logic [1:0]        lookahead_after_end;
  logic [1:0]        lookahead_past_list;
  logic [1:0]        beyond;
  logic [1:0]        walk_test;
  logic [1:0]        walk_starts;
  logic [1:0]        walk_ends;

  // Head control signals
  logic        window_phase;
  logic        window_issue_now;
  logic        window_left;
  logic        retire_window;
  logic        side_begin;
  logic        walk_begin;
  logic [8:0]  walk_limit;
  logic        walk_front;
  logic        walk_at_limit;
  logic        walk_stop;
  logic        walk_can_step;
  logic        walk_issue;
  logic        walk_step;
  logic        side_can_step;
  logic        side_issue;
  logic        side_step;
  logic        side_last;
  logic        retire_side;
  logic        retire;
  logic        drop_stale;
  logic        drop_no_list;
  logic        issue;
  logic        head_waiting;
  logic        head_res_wait_list;
  logic        bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [45:0] insert_entry;
    logic        insert_valid;
    logic [7:0]  insert_index;

    // Copy of the head for this bank's walk and queue compares
    logic [8:0]  copy_start;
    logic [8:0]  copy_end;
    logic [14:0] copy_beam;
    logic        copy_clk;

    ulc_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (~func_rst_n | head_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!func_rst_n) begin
        copy_start <= '0;
        copy_end <= '0;
        copy_beam <= '0;
      end else begin
        copy_start <= decode_start;
        copy_end <= decode_end;
        copy_beam <= decode_beam;
      end
    end

    // Moves wait in every cycle of a walk. The walk terms are taken per bank,
    // not through the head's bank select, to keep them short in the moves loop.
    assign walking[b] = head_here[b] & (walk_starts[b] | (walk_active & ~walk_ends[b]) | side_active);
    assign moves_enable[b] = bank_ready[b] & ~walking[b];
    assign advance[b] = moves_enable[b] & ~window_full[b] & queue0_valid[b];
    assign window_issue[b] = head_here[b];

    ulc_refill #(
      .WINDOW_DEPTH (DEPTH)
    ) u_refill (
      .clk               (clk),
      .rst_n             (func_rst_n),
      .scan_en           (scan_en),
      .active            (bank_ready[b] | bank_loading[b]),
      .tag_symbol        (bank_tag[b][3:0]),
      .load_start        (load_start[b]),
      .load_write        (load_write[b]),
      .load_word         (load_word),
      .request_enable    (func_chip_enable[b]),
      .request_write     (func_write_enable[b]),
      .request_address   (func_address[b]),
      .request_data      (func_write_data[b]),
      .sram_read_data    (sram_read_data[b][61:3]),
      .advance           (advance[b]),
      .insert_valid      (insert_valid),
      .insert_index      (insert_index),
      .insert_entry      (insert_entry),
      .frontier          (frontier[b]),
      .length            (length[b]),
      .queue0_valid      (queue0_valid[b]),
      .queue0_entry      (queue0_entry[b]),
      .queue1_valid      (queue1_valid[b]),
      .queue1_entry      (queue1_entry[b]),
      .queue2_valid      (queue2_valid[b]),
      .queue2_entry      (queue2_entry[b]),
      .walk_read         (walk_read[b]),
      .walk_address      (walk_address[b]),
      .address_index     (address_index[b]),
      .flight_valid      (flight_valid[b]),
      .flight_index      (flight_index[b]),
      .read_valid        (read_valid[b]),
      .read_index        (read_index[b]),
      .read_entry        (read_entry[b]),
      .side_capture      (side_capture[b]),
      .side_valid        (side_valid[b]),
      .side_index        (side_index_held[b]),
      .side_entry        (side_entry[b])
    );

    ulc_window #(
      .WINDOW_DEPTH (DEPTH)
    ) u_window (
      .clk            (clk),
      .rst_n          (func_rst_n),
      .scan_en        (scan_en),
      .head_load      (head_load),
      .next_start     (decode_start),
      .next_end       (decode_end),
      .next_beam      (decode_beam),
      .head_here      (head_here[b]),
      .clear          (load_start[b]),
      .moves_enable   (moves_enable[b]),
      .low_water      (low_water[b]),
      .insert_valid   (insert_valid),
      .insert_index   (insert_index),
      .insert_start   (insert_entry[START+:9]),
      .insert_end     (insert_entry[END+:9]),
      .insert_beam    (insert_entry[BEAM+:15]),
      .insert_section (insert_entry[SECTION+:12]),
      .insert_hit     (insert_entry[HIT]),
      .issue          (window_issue[b] & window_issue_now),
      .walk_index     (walk_index[7:0]),
      .serve_all      (walk_begin & ~contiguous[b] & (head_bank == 1'(b))),
      .walk_in_window (walk_in_window[b]),
      .last_index     (frontier[b][7:0] - 8'd1),
      .contiguous     (contiguous[b]),
      .after_valid    (after_valid[b]),
      .after_index    (after_index[b]),
      .pending_any    (pending_any[b]),
      .pending_more   (pending_more[b]),
      .select_section (window_section[b]),
      .select_start   (window_start[b]),
      .select_end     (window_end[b]),
      .full           (window_full[b]),
      .can_depart     (window_can_depart[b]),
      .departed_valid (departed_valid[b]),
      .departed_end   (departed_end[b]),
      .probe_start    (arrive_start),
      .probe_behind   (probe_behind[b])
    );

    ulc_stream_track u_stream_track (
      .clk             (clk),
      .rst_n           (func_rst_n),
      .scan_en         (scan_en),
      .clear           (load_start[b]),
      .arrive          (arrive & (arrive_bank == 1'(b))),
      .arrive_stream   (arrive_stream),
      .arrive_start    (arrive_start),
      .order_error     (order_error[b]),
      .behind_write    (behind_write & (behind_bank == 1'(b))),
      .behind_stream   (behind_stream),
      .behind_value    (behind_value),
      .read_stream     (head_stream),
      .behind_pointer  (behind_pointer[b]),
      .predict_stream  (arrive_stream),
      .predict_start   (arrive_start),
      .predict_pointer (predict_pointer[b]),
      .moved_on_set    (({8{head_valid & head_res_newer[b]}} & head_stream_bit) |
                        ({8{own_newer[b]}} & own_stream_bit) | ({8{top_newer[b]}} & top_stream_bit)),
      .moved_on        (moved_on[b]),
      .low_water       (low_water[b])
    );

    // Side walk entry side_index, taken from the queue, the side register or
    // the read data
    logic       side_is_queue0;
    logic       side_is_queue1;
    logic       side_is_queue2;
    logic       side_is_held;
    logic       side_is_read;
    logic [8:0] lookahead_index;
    logic       lookahead_is_queue1;
    logic       lookahead_is_queue2;
    logic       lookahead_is_read;
    logic       queue0_hit;
    logic       queue1_hit;
    logic       queue2_hit;
    logic       held_hit;
    logic       queue1_after_end;
    logic       queue2_after_end;

    assign side_is_queue0 = side_at_queue0 & queue0_valid[b];
    assign side_is_queue1 = side_at_queue1 & queue1_valid[b];
    assign side_is_queue2 = side_at_queue2 & queue2_valid[b];
    assign side_is_held = side_valid[b] & (side_index_held[b] == side_index);
    assign side_is_read = read_valid[b] & (read_index[b] == side_index);
    assign lookahead_index = side_index + 9'd1;
    assign lookahead_is_queue1 = side_at_queue0 & queue1_valid[b];
    assign lookahead_is_queue2 = side_at_queue1 & queue2_valid[b];
    assign lookahead_is_read = read_valid[b] & (read_index[b] == lookahead_index);
    assign lookahead_past_list[b] = lookahead_index >= length[b];
    assign lookahead_ok[b] = lookahead_past_list[b] | lookahead_is_queue1 | lookahead_is_queue2 |
                             lookahead_is_read;
    assign lookahead_after_end[b] = lookahead_is_queue1 ? queue1_after_end :
                                    lookahead_is_queue2 ? queue2_after_end : walk_after_end[b];

    // Entries at hand next cycle without a read, for the read address
    assign present_now[b] = side_is_queue0 | side_is_queue1 | side_is_queue2 | side_is_held | side_is_read;
    assign present_next[b] = lookahead_is_queue1 | lookahead_is_queue2 | lookahead_is_read;

    always_comb begin
      if (side_is_queue0) begin
        side_walk_entry[b] = queue0_entry[b];
      end else if (side_is_queue1) begin
        side_walk_entry[b] = queue1_entry[b];
      end else if (side_is_queue2) begin
        side_walk_entry[b] = queue2_entry[b];
      end else if (side_is_held) begin
        side_walk_entry[b] = side_entry[b];
      end else begin
        side_walk_entry[b] = read_entry[b];
      end
    end

    // Each source is compared on its own and the results are selected, so
    // the read data meets one compare and no source select
    assign queue0_hit = entry_hit(queue0_entry[b], copy_start, copy_end, copy_beam);
    assign queue1_hit = entry_hit(queue1_entry[b], copy_start, copy_end, copy_beam);
    assign queue2_hit = entry_hit(queue2_entry[b], copy_start, copy_end, copy_beam);
    assign held_hit = entry_hit(side_entry[b], copy_start, copy_end, copy_beam);
    assign queue1_after_end = prb_greater(queue1_entry[b][START+:9], copy_end);
    assign queue2_after_end = prb_greater(queue2_entry[b][START+:9], copy_end);

    assign side_entry_ok[b] = present_now[b];
    assign side_hit[b] = side_is_queue0 ? queue0_hit :
                         side_is_queue1 ? queue1_hit :
                         side_is_queue2 ? queue2_hit :
                         side_is_held ? held_hit : walk_hit[b];

    // The behind walk compares the read data directly, without the side
    // walk's source select
    assign walk_entry_ok[b] = walk_primed & read_valid[b] & (read_index[b] == walk_index);
    assign walk_after_end[b] = prb_greater(read_entry[b][START+:9], copy_end);
    assign walk_before_start[b] = prb_greater(copy_start, read_entry[b][END+:9]);
    assign walk_hit[b] = read_entry[b][HIT] & ~walk_after_end[b] & ~walk_before_start[b] &
                         (read_entry[b][BEAM+:15] == copy_beam);

    // Head needs entry F, or may overlap entries that have left
    assign beyond[b] = queue0_valid[b] ? ~prb_greater(queue0_entry[b][START+:9], copy_end) :
                       (frontier[b] < length[b]);
    assign walk_test[b] = departed_valid[b] & ~prb_greater(copy_start, departed_end[b]);
    assign walk_starts[b] = head_first & walk_test[b];
    assign walk_ends[b] = (walk_primed & walk_at_limit) | (walk_entry_ok[b] & walk_after_end[b]);
  end

  // Head control
  assign bank = head_bank;
  assign head_waiting = head_valid & ~head_matched;
  assign head_res_wait_list = ~|head_res_match & ~head_res_wait_load & ~head_res_stale;

  // Behind walk, begun in the head's first cycle. A walk waits for the
  // command port even on an entry without an overlap, which keeps the entry
  // compares off the head's retire. The walk leaves window entries to the
  // window, except when an entry has left from above the window's lowest one.
  // Then a departed overlap may follow a window overlap in list order, so the
  // walk issues the window entries in its range itself to keep that order.
  assign walk_begin = head_here[bank] & walk_starts[bank];
  assign walk_at_limit = walk_index >= walk_limit;
  assign walk_stop = walk_active & walk_ends[bank];
  assign walk_can_step = walk_active & walk_entry_ok[bank] & ~walk_at_limit & ~walk_after_end[bank];
  assign walk_issue = walk_step & walk_hit[bank] & (~walk_in_window[bank] | walk_takes_window);
  assign walk_step = walk_can_step & issue_ready;

  // Window
  assign window_phase = head_here[bank] & ~walk_begin & ~(walk_active & ~walk_stop) & ~side_active;
  assign window_issue_now = window_phase & pending_any[bank] & issue_ready;
  assign window_left = pending_more[bank] | (pending_any[bank] & ~issue_ready);
  assign retire_window = window_phase & ~window_left & ~beyond[bank];
  assign side_begin = window_phase & ~window_left & beyond[bank] & window_full[bank] &
                      ~window_can_depart[bank];

  // Side walk from entry F
  assign side_can_step = side_active & side_entry_ok[bank] & lookahead_ok[bank];
  assign side_issue = side_step & side_hit[bank];
  assign side_step = side_can_step & issue_ready;
  assign side_last = lookahead_past_list[bank] | lookahead_after_end[bank];
  assign retire_side = side_step & side_last;

  // Leave, drop and issue
  assign retire = retire_window | retire_side;
  assign drop_stale = head_waiting & head_res_stale;
  assign drop_no_list = head_waiting & head_res_wait_list & (wait_count >= release_last);
  assign head_leave = retire | drop_stale | drop_no_list;
  assign issue = window_issue_now | walk_issue | side_issue;

  assign port_ready = ~head_valid | head_leave;
  assign head_load = port_valid & port_ready;

  // Arrival at a ready bank, from the decode or after a wait. A waiting head
  // that finds its bank never leaves in that cycle, so no new head loads then.
  // Selecting on the registered wait keeps head_load out of the stream
  // trackers' compare inputs.
  logic arrive_waiting;

  assign arrive = (head_load & |decode_match) | arrive_waiting;
  assign arrive_waiting = head_waiting & |head_res_match;
  assign arrive_bank = arrive_waiting ? head_res_match[1] : decode_match[1];
  assign arrive_stream = arrive_waiting ? head_stream : decode_stream;
  assign arrive_start = arrive_waiting ? head_start : decode_start;

  // A bank stays held while the port register holds a descriptor for it
  // behind a busy head, whether or not that descriptor loads this cycle, to
  // keep the head's retire out of the release logic. Behind a waiting head
  // the hold is exact, so a head that waits for a new list never holds up the
  // release that makes room for it.
  for (genvar b = 0; b < 2; b++) begin : g_hold
    assign release_hold[b] = head_here[b] | (head_waiting & head_res_match[b]) |
                             (port_valid & decode_match[b] & (~head_waiting | drop_stale | drop_no_list));
  end

  // Streams that have moved on. A descriptor that is the oldest of its
  // stream in the slice, at the head or in the port register, shows that
  // every earlier descriptor of the stream has left the head, so the stream
  // has moved on past every held bank whose tag is older than its identity.
  // The head is checked every cycle, and the two port entries in turn. The
  // top reports the oldest descriptor of a stream that it holds for the
  // slice (front_*), which counts only while the slice holds none of that
  // stream. Either check is sound however late it is applied, so both are
  // registered before the compare with the tags.
  logic [FIELDS-1:0] port_later;
  logic              port_turn;
  logic [FIELDS-1:0] own_entry;
  logic              own_first;
  logic              front_here;

  assign port_later = port_read_pointer ? port_entry0 : port_entry1;
  assign own_entry = port_turn ? port_later : port_data;
  assign own_first = port_turn ? ((port_count == 2'd2) & (port_data[47:45] != port_later[47:45]))
                               : port_valid;
  assign front_here = (head_valid & (head_stream == front_stream)) |
                      (port_valid & (port_data[47:45] == front_stream)) |
                      ((port_count == 2'd2) & (port_later[47:45] == front_stream));

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      port_turn <= 1'b0;
      own_valid <= 1'b0;
      own_stream <= '0;
      own_identity <= '0;
      top_valid <= 1'b0;
      top_stream <= '0;
      top_identity <= '0;
    end else begin
      port_turn <= ~port_turn;
      own_valid <= own_first & ~(head_valid & (head_stream == own_entry[47:45]));
      own_stream <= own_entry[47:45];
      own_identity <= own_entry[69:48];
      top_valid <= front_valid & ~front_here;
      top_stream <= front_stream;
      top_identity <= front_symbol;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_stream_bit[k] = head_stream == 3'(k);
      own_stream_bit[k] = own_stream == 3'(k);
      top_stream_bit[k] = top_stream == 3'(k);
    end
  end

  // Head data register
  logic head_clk;

  ulc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~func_rst_n | head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!func_rst_n) begin
      head_identity <= '0;
      head_stream <= '0;
      head_section <= '0;
      head_start <= '0;
      head_end <= '0;
    end else begin
      head_identity <= decode_identity;
      head_stream <= decode_stream;
      head_section <= decode_section;
      head_start <= decode_start;
      head_end <= decode_end;
    end
  end

  // Head state
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      head_valid <= 1'b0;
      head_matched <= 1'b0;
      head_bank <= 1'b0;
      head_first <= 1'b0;
      head_res_match <= '0;
      head_res_wait_load <= 1'b0;
      head_res_stale <= 1'b0;
      head_res_newer <= '0;
      wait_count <= '0;
      head_here <= '0;
    end else begin
      head_first <= 1'b0;
      if (head_load) begin
        head_valid <= 1'b1;
        head_matched <= |decode_match;
        head_bank <= decode_match[1];
        head_here <= {decode_match[1], decode_match[0] & ~decode_match[1]};
        head_first <= |decode_match;
        head_res_match <= decode_match;
        head_res_wait_load <= decode_wait_load;
        head_res_stale <= decode_stale;
        head_res_newer <= decode_newer;
        wait_count <= '0;
      end else if (head_leave) begin
        head_valid <= 1'b0;
        head_matched <= 1'b0;
        head_here <= '0;
      end else begin
        if (arrive) begin
          head_matched <= 1'b1;
          head_bank <= head_res_match[1];
          head_here <= {head_res_match[1], head_res_match[0] & ~head_res_match[1]};
          head_first <= 1'b1;
        end
        if (head_waiting) begin
          head_res_match <= head_match_now;
          head_res_wait_load <= head_wait_load_now;
          head_res_stale <= head_stale_now;
        end
        if (head_waiting && head_res_wait_list) begin
          wait_count <= wait_count + 16'd1;
        end
        head_res_newer <= head_newer_now;
      end
    end
  end

  // Walk state
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      walk_active <= 1'b0;
      walk_primed <= 1'b0;
      walk_takes_window <= 1'b0;
      walk_index <= '0;
      walk_limit <= '0;
      walk_front <= 1'b0;
      side_active <= 1'b0;
      side_index <= '0;
      side_at_queue0 <= 1'b0;
      side_at_queue1 <= 1'b0;
      side_at_queue2 <= 1'b0;
    end else begin
      if (walk_begin) begin
        walk_active <= 1'b1;
      end else if (head_leave || walk_stop) begin
        walk_active <= 1'b0;
      end
      walk_primed <= walk_active & ~walk_begin;
      if (walk_begin) begin
        walk_takes_window <= ~contiguous[bank];
        walk_limit <= after_valid[bank] ? {1'b0, after_index[bank]} : frontier[bank];
      end
      if (walk_begin) begin
        walk_index <= behind_pointer[bank];
        walk_front <= 1'b1;
      end else if (walk_step) begin
        walk_index <= walk_index + 9'd1;
        walk_front <= walk_front & walk_before_start[bank];
      end
      if (side_begin) begin
        side_active <= 1'b1;
      end else if (head_leave) begin
        side_active <= 1'b0;
      end
      if (side_begin) begin
        side_index <= frontier[bank];
        side_at_queue0 <= 1'b1;
        side_at_queue1 <= 1'b0;
        side_at_queue2 <= 1'b0;
      end else if (side_step) begin
        side_index <= side_index + 9'd1;
        side_at_queue0 <= 1'b0;
        side_at_queue1 <= side_at_queue0;
        side_at_queue2 <= side_at_queue1;
      end
    end
  end

  // Walk read address. The walks compare the registered read data, which
  // trails the address register by two cycles, so we name the index wanted
  // there two cycles on, skipping those already in flight in the address and
  // read data stages. A behind walk issues its first read in the cycle its
  // head loads or arrives, from the pointer predicted for it, and then
  // guesses that it steps, which is wrong only at its stop. Reads past the
  // walk's limit go back to the refill. Every candidate comes from
  // registers, to keep the entry compares off the SRAM address.
  function automatic logic [8:0] read_ahead(input logic [8:0] base, input logic flight_hit,
                                            input logic [8:0] flight_index_now,
                                            input logic [8:0] address_index_now);
    if (flight_hit && flight_index_now == base) begin
      return (address_index_now == base + 9'd1) ? base + 9'd2 : base + 9'd1;
    end else if (address_index_now == base) begin
      return base + 9'd1;
    end
    return base;
  endfunction

  logic       walk_guess;
  logic [8:0] walk_plus1;
  logic [8:0] side_plus1;
  logic [8:0] side_plus2;
  logic [8:0] address_now;
  logic       flight_now_valid;
  logic [8:0] flight_now;
  logic [8:0] walk_next;
  logic [8:0] begin_pointer;
  logic [8:0] begin_next;
  logic [8:0] refill_next;
  logic [8:0] side_next;
  logic [8:0] side_first;
  logic [1:0] start_read;

  assign walk_guess = walk_active & walk_entry_ok[bank] & ~walk_at_limit & issue_ready;
  assign walk_plus1 = walk_index + 9'd1;
  assign side_plus1 = side_index + 9'd1;
  assign side_plus2 = side_index + 9'd2;
  assign address_now = address_index[bank];
  assign flight_now_valid = flight_valid[bank];
  assign flight_now = flight_index[bank];
  assign refill_next = frontier[bank] + 9'd3;

  // Behind walk
  assign walk_next = walk_guess ? read_ahead(walk_plus1, flight_now_valid, flight_now, address_now) :
                                  read_ahead(walk_index, flight_now_valid, flight_now, address_now);
  // The first read of the walk was issued a cycle ago when its start was
  // predicted, and the walk goes on from there. Otherwise it reads its
  // pointer now.
  logic [1:0] start_issued;
  logic [8:0] start_pointer [2];

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      start_issued <= '0;
      start_pointer[0] <= '0;
      start_pointer[1] <= '0;
    end else begin
      start_issued <= start_read;
      start_pointer[0] <= predict_pointer[0];
      start_pointer[1] <= predict_pointer[1];
    end
  end

  assign begin_pointer = start_pointer[bank] + 9'd1;
  assign begin_next = start_issued[bank] ? begin_pointer : behind_pointer[bank];

  // Side walk, past its lookahead and the queue once the current entry is at hand
  logic [8:0] side_past;
  logic [8:0] side_ahead0;
  logic [8:0] side_ahead1;
  logic [8:0] side_ahead2;

  assign side_past = (side_at_queue0 & queue2_valid[bank]) ? side_plus2 + 9'd1 : side_plus2;
  assign side_ahead0 = read_ahead(side_index, flight_now_valid, flight_now, address_now);
  assign side_ahead1 = read_ahead(side_plus1, flight_now_valid, flight_now, address_now);
  assign side_ahead2 = read_ahead(side_past, flight_now_valid, flight_now, address_now);

  always_comb begin
    if (!side_step && !present_now[bank]) begin
      side_next = side_ahead0;
    end else if (!side_step || !present_next[bank]) begin
      side_next = side_ahead1;
    end else begin
      side_next = side_ahead2;
    end
  end
  // The refill's own read of the entry after the queue comes back too early
  // for the walk, so the walk reads that entry again
  assign side_first = refill_next;

  // First read of a walk for a head that loads or arrives now
  for (genvar b = 0; b < 2; b++) begin : g_start
    assign start_read[b] = arrive & (arrive_bank == 1'(b)) & probe_behind[b];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      walk_read[b] = start_read[b];
      walk_address[b] = predict_pointer[b];
    end
    side_capture = '0;
    if (walk_begin) begin
      walk_read[bank] = ~start_issued[bank] | (begin_pointer < frontier[bank]);
      walk_address[bank] = begin_next;
    end else if (walk_active && !walk_stop) begin
      walk_read[bank] = walk_next < walk_limit;
      walk_address[bank] = walk_next;
    end else if (side_begin) begin
      walk_read[bank] = 1'b1;
      walk_address[bank] = side_first;
    end else if (side_active) begin
      walk_read[bank] = ~retire_side | start_read[bank];
      walk_address[bank] = retire_side ? predict_pointer[bank] : side_next;
      side_capture[bank] = read_valid[bank] & (read_index[bank] == (side_step ? side_plus1 : side_index));
    end
  end

  // The behind pointer moves past entries that end below the head. The write
  // is registered to keep it off the read path, and the prediction for the
  // next head passes it on while it is pending.
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      behind_write <= 1'b0;
      behind_value <= '0;
      behind_stream <= '0;
      behind_bank <= 1'b0;
    end else begin
      behind_write <= walk_step & walk_front & walk_before_start[bank];
      behind_value <= walk_plus1;
      behind_stream <= head_stream;
      behind_bank <= head_bank;
    end
  end

  // Command
  logic [11:0] interval_section;
  logic [8:0]  interval_start;
  logic [8:0]  interval_end;
  logic        split_busy;

  always_comb begin
    if (window_phase) begin
      interval_section = window_section[bank];
      interval_start = window_start[bank];
      interval_end = window_end[bank];
    end else begin
      interval_section = side_active ? side_walk_entry[bank][SECTION+:12] : read_entry[bank][SECTION+:12];
      interval_start = side_active ? side_walk_entry[bank][START+:9] : read_entry[bank][START+:9];
      interval_end = side_active ? side_walk_entry[bank][END+:9] : read_entry[bank][END+:9];
    end
  end

  ulc_split u_split (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .scan_en          (scan_en),
    .issue            (issue),
    .interval_section (interval_section),
    .interval_start   (interval_start),
    .interval_end     (interval_end),
    .head_section     (head_section),
    .head_start       (head_start),
    .head_end         (head_end),
    .head_stream      (head_stream),
    .head_symbol      (head_identity[3:0]),
    .issue_ready      (issue_ready),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .busy             (split_busy)
  );

  // Idle
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~(port_valid | head_valid | split_busy | head_load);
    end
  end

  // Registers and counters
  ulc_slice_regs u_regs (
    .clk             (clk),
    .rst_n           (config_rst_n),
    .scan_en         (scan_en),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[15:0]),
    .reg_rvalid      (reg_rvalid),
    .reg_rdata       (reg_rdata),
    .stream_enable   (stream_enable),
    .release_timeout (release_timeout),
    .release_last    (release_last),
    .bank_status     (bank_status),
    .count_desc      (head_leave),
    .count_cmd       (issue),
    .count_stale     (drop_stale),
    .count_no_list   (drop_no_list),
    .count_order     (|order_error),
    .count_walk      (walk_step | side_step),
    .count_timeout   (timeout_release)
  );

  // SRAMs and their BIST collar
  logic [1:0]  sram_chip_enable;
  logic [1:0]  sram_write_enable;
  logic [7:0]  sram_address [2];
  logic [63:0] sram_write_data [2];

  ulc_slice_bist u_bist (
    .clk               (clk),
    .rst_n             (config_rst_n),
    .scan_en           (scan_en),
    .mbist_mode        (mbist_mode),
    .bist_active       (bist_active),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail),
    .func_chip_enable  (func_chip_enable),
    .func_write_enable (func_write_enable),
    .func_address      (func_address),
    .func_write_data   (func_write_data),
    .sram_chip_enable  (sram_chip_enable),
    .sram_write_enable (sram_write_enable),
    .sram_address      (sram_address),
    .sram_write_data   (sram_write_data),
    .sram_read_data    (sram_read_data)
  );

  ulc_sram_256x64 u_sram0 (
    .clk          (clk),
    .rst_n        (config_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (sram_chip_enable[0]),
    .write_enable (sram_write_enable[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  ulc_sram_256x64 u_sram1 (
    .clk          (clk),
    .rst_n        (config_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (sram_chip_enable[1]),
    .write_enable (sram_write_enable[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

endmodule
