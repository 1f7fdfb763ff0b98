// Match window of one list bank.
// The window keeps up to WINDOW_DEPTH list entries packed in list order and compares every one of
// them with the head descriptor in each cycle. Overlaps already served for the head are masked off
// and the first remaining one is selected. In the background the lowest entry that ends below the
// low-water mark departs, the entries above it close up, and a new entry can join at the tail.
module ulc_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_load,
  input  logic [8:0]  next_start,
  input  logic [8:0]  next_end,
  input  logic [14:0] next_beam,
  input  logic        head_here,

  input  logic        clear,
  input  logic        moves_enable,
  input  logic [8:0]  low_water,

  input  logic        insert_valid,
  input  logic [7:0]  insert_index,
  input  logic [8:0]  insert_start,
  input  logic [8:0]  insert_end,
  input  logic [14:0] insert_beam,
  input  logic [11:0] insert_section,
  input  logic        insert_hit,

  input  logic        issue,
  input  logic        serve_clear,

  input  logic [7:0]  walk_index,
  input  logic        serve_all,
  output logic        walk_in_window,
  input  logic [7:0]  last_index,
  output logic        contiguous,

  output logic        pending_any,
  output logic        pending_more,
  output logic [11:0] select_section,
  output logic [8:0]  select_start,
  output logic [8:0]  select_end,

  output logic        full,
  output logic        can_depart,
  output logic        departed_valid,
  output logic [8:0]  departed_end
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int COPIES = (DEPTH + 3) / 4;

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


  // Broadcast register, one copy for every four slots. Each copy has its own
  // clock gate, which also keeps synthesis from merging the copies.
  logic [8:0]  copy_start [COPIES];
  logic [8:0]  copy_end   [COPIES];
  logic [14:0] copy_beam  [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic        copy_clk;
    logic [8:0]  start_q;
    logic [8:0]  end_q;
    logic [14:0] beam_q;

    ulc_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (~rst_n | head_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_n) begin
        start_q <= '0;
        end_q <= '0;
        beam_q <= '0;
      end else begin
        start_q <= next_start;
        end_q <= next_end;
        beam_q <= next_beam;
      end
    end

    assign copy_start[c] = start_q;
    assign copy_end[c] = end_q;
    assign copy_beam[c] = beam_q;
  end

  // Slots
  logic [8:0]  slot_start   [DEPTH];
  logic [8:0]  slot_end     [DEPTH];
  logic [14:0] slot_beam    [DEPTH];
  logic [11:0] slot_section [DEPTH];
  logic        slot_hit     [DEPTH];
  logic [7:0]  slot_index   [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] served;

  // Compare against the head
  logic [DEPTH-1:0] overlap;
  logic [DEPTH-1:0] ends_before_head;
  logic [DEPTH-1:0] pending;
  logic [DEPTH-1:0] pending_before;
  logic [DEPTH-1:0] first;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ends_before_head[i] = prb_greater(copy_start[i / 4], slot_end[i]);
      overlap[i] = valid[i] & slot_hit[i] & ~prb_greater(slot_start[i], copy_end[i / 4]) &
                   ~ends_before_head[i] & (slot_beam[i] == copy_beam[i / 4]);
    end
  end

  assign pending = overlap & ~served;

  // First remaining overlap, with a log-depth prefix OR
  always_comb begin
    pending_before = pending << 1;
    for (int stride = 1; stride < DEPTH; stride = stride * 2) begin
      pending_before = pending_before | (pending_before << stride);
    end
  end

  assign first = pending & ~pending_before;

  // Any and at least two pending overlaps, and the first one's fields, by a
  // pairwise tree that does not wait for the prefix, since the head's retire
  // and the command select follow from them
  localparam int PICK = 30;

  logic [DEPTH-1:0] any_level;
  logic [DEPTH-1:0] two_level;
  logic [PICK-1:0]  pick_level [DEPTH];

  always_comb begin
    any_level = pending;
    two_level = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_level[i] = {slot_section[i], slot_start[i], slot_end[i]};
    end
    for (int width = DEPTH; width > 1; width = (width + 1) / 2) begin
      for (int i = 0; i < (width + 1) / 2; i++) begin
        if (2 * i + 1 < width) begin
          pick_level[i] = any_level[2*i] ? pick_level[2*i] : pick_level[2*i+1];
          two_level[i] = two_level[2*i] | two_level[2*i+1] | (any_level[2*i] & any_level[2*i+1]);
          any_level[i] = any_level[2*i] | any_level[2*i+1];
        end else begin
          pick_level[i] = pick_level[2*i];
          two_level[i] = two_level[2*i];
          any_level[i] = any_level[2*i];
        end
      end
    end
  end

  assign pending_any = any_level[0];
  assign pending_more = two_level[0];
  assign select_section = pick_level[0][29:18];
  assign select_start = pick_level[0][17:9];
  assign select_end = pick_level[0][8:0];

  // Departure of the lowest entry below the mark. An entry the head still
  // overlaps never leaves, even in the head's first cycle, when the mark does
  // not yet include the head's own start.
  logic [DEPTH-1:0] below;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] below_first;
  logic             departure;
  logic [8:0]       leaving_end;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      below[i] = valid[i] & (slot_end[i] < low_water) & (~head_here | ends_before_head[i]);
    end
  end

  always_comb begin
    shift = below;
    for (int stride = 1; stride < DEPTH; stride = stride * 2) begin
      shift = shift | (shift << stride);
    end
  end

  assign below_first = below & ~(shift << 1);
  assign can_depart = |below;
  assign departure = moves_enable & can_depart;

  always_comb begin
    leaving_end = '0;
    for (int i = 0; i < DEPTH; i++) begin
      leaving_end = leaving_end | ({9{below_first[i]}} & slot_end[i]);
    end
  end

  // Tail position for an inserted entry
  logic [DEPTH:0]   tail;
  logic [DEPTH-1:0] insert_here;
  logic [DEPTH-1:0] slot_load;

  always_comb begin
    tail[0] = ~valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      tail[i] = valid[i-1] & ~valid[i];
    end
    tail[DEPTH] = valid[DEPTH-1];
    for (int i = 0; i < DEPTH; i++) begin
      insert_here[i] = insert_valid & (departure ? tail[i+1] : tail[i]);
    end
  end

  assign slot_load = insert_here | ({DEPTH{departure}} & shift);
  assign full = valid[DEPTH-1];

  // Slot registers, one clock gate per slot
  localparam int WIDTH = 54;

  logic [WIDTH-1:0] slot_data [DEPTH+1];
  logic [WIDTH-1:0] insert_data;

  assign insert_data = {insert_index, insert_hit, insert_section, insert_beam, insert_end, insert_start};
  assign slot_data[DEPTH] = '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    ulc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~rst_n | slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= insert_here[i] ? insert_data : slot_data[i+1];
      end
    end

    assign slot_data[i] = slot_q;
    assign slot_start[i] = slot_q[8:0];
    assign slot_end[i] = slot_q[17:9];
    assign slot_beam[i] = slot_q[32:18];
    assign slot_section[i] = slot_q[44:33];
    assign slot_hit[i] = slot_q[45];
    assign slot_index[i] = slot_q[53:46];
  end

  // Valid and served bits
  logic [DEPTH-1:0] served_now;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] served_above;

  // Window entries in the range of a behind walk. A walk that issues them
  // itself marks the whole window served as it begins, since every overlap
  // in the window then lies in its range.
  logic [DEPTH-1:0] walk_match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      walk_match[i] = valid[i] & (slot_index[i] == walk_index);
    end
  end

  assign walk_in_window = |walk_match;

  // The window holds every list index from its lowest one to F - 1 (given as
  // last_index) unless an entry left from above its lowest one
  always_comb begin
    contiguous = 1'b1;
    for (int i = 1; i < DEPTH; i++) begin
      contiguous = contiguous & (~valid[i] | (slot_index[i] == slot_index[i-1] + 8'd1));
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (tail[i+1] && slot_index[i] != last_index) begin
        contiguous = 1'b0;
      end
    end
  end

  assign served_now = served | ({DEPTH{issue}} & first) | ({DEPTH{serve_all}} & valid);
  assign valid_above = valid >> 1;
  assign served_above = served_now >> 1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      served <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (insert_here[i]) begin
          valid[i] <= 1'b1;
        end else if (departure && shift[i]) begin
          valid[i] <= valid_above[i];
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (serve_clear || insert_here[i]) begin
          served[i] <= 1'b0;
        end else if (departure && shift[i]) begin
          served[i] <= served_above[i];
        end else begin
          served[i] <= served_now[i];
        end
      end
    end
  end

  // Highest end of the entries that left
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      departed_valid <= 1'b0;
      departed_end <= '0;
    end else if (departure) begin
      departed_valid <= 1'b1;
      if (!departed_valid || leaving_end > departed_end) begin
        departed_end <= leaving_end;
      end
    end
  end

endmodule
