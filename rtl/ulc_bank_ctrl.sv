// States, tags and release of the two list banks.
// Load words arrive through a port register and go to the bank chosen by their header. A bank
// is released to the loader when every enabled stream has moved on past its symbol or when its
// release timer expires, never while the head is matched to it. The unit also resolves the
// identity of the descriptor being decoded and of the waiting head against both tags.
module ulc_bank_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ld_valid,
  input  logic        ld_last,
  input  logic [63:0] ld_data,
  output logic        ld_ready,

  output logic [1:0]  load_start,
  output logic [1:0]  load_write,
  output logic [63:0] load_word,

  output logic [1:0]  bank_ready,
  output logic [1:0]  bank_loading,
  output logic [21:0] bank_tag [2],
  output logic [3:0]  bank_status,

  input  logic [21:0] decode_identity,
  output logic [1:0]  decode_match,
  output logic        decode_wait_load,
  output logic        decode_stale,
  output logic [1:0]  decode_newer,

  input  logic [21:0] head_identity,
  output logic [1:0]  head_match,
  output logic        head_wait_load,
  output logic        head_stale,
  output logic [1:0]  head_newer,

  input  logic        newest_valid,
  input  logic [21:0] newest_symbol,
  input  logic [1:0]  head_newer_seen,
  input  logic        own_valid,
  input  logic [21:0] own_identity,
  output logic [1:0]  own_newer,
  input  logic        top_valid,
  input  logic [21:0] top_identity,
  output logic [1:0]  top_newer,
  input  logic [1:0]  release_hold,
  input  logic [7:0]  moved_on [2],
  input  logic [7:0]  stream_enable,
  input  logic [15:0] release_last,
  output logic [1:0]  timeout_release
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  // a is older than b
  function automatic logic older(input logic [21:0] a, input logic [21:0] b);
    logic [7:0] frame_step;
    frame_step = b[21:14] - a[21:14];
    if (frame_step != 8'd0) begin
      return ~frame_step[7];
    end
    return a[13:0] < b[13:0];
  endfunction

  logic [1:0] state [2];
  logic [1:0] held;

  for (genvar b = 0; b < 2; b++) begin : g_view
    assign held[b] = state[b] != FREE;
    assign bank_ready[b] = state[b] == READY;
    assign bank_loading[b] = state[b] == LOADING;
  end

  assign bank_status = {state[1], state[0]};

  // Identity against both tags
  logic [1:0] decode_equal;
  logic [1:0] decode_older;
  logic [1:0] head_equal;
  logic [1:0] head_older;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      decode_equal[b] = held[b] & (decode_identity == bank_tag[b]);
      decode_older[b] = held[b] & older(decode_identity, bank_tag[b]);
      decode_newer[b] = held[b] & older(bank_tag[b], decode_identity);
      head_equal[b] = held[b] & (head_identity == bank_tag[b]);
      head_older[b] = held[b] & older(head_identity, bank_tag[b]);
      head_newer[b] = held[b] & older(bank_tag[b], head_identity);
      own_newer[b] = held[b] & own_valid & older(bank_tag[b], own_identity);
      top_newer[b] = held[b] & top_valid & older(bank_tag[b], top_identity);
    end
  end

  assign decode_match = decode_equal & bank_ready;
  assign decode_wait_load = |(decode_equal & bank_loading);
  assign decode_stale = ~|decode_equal & |decode_older;
  assign head_match = head_equal & bank_ready;
  assign head_wait_load = |(head_equal & bank_loading);
  assign head_stale = ~|head_equal & |head_older;

  // Load port register
  logic        word_valid;
  logic        word_last;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= ld_valid & ld_ready;
      if (ld_valid && ld_ready) begin
        word_last <= ld_last;
        word <= ld_data;
      end
    end
  end

  // Word decode
  logic       list_open;
  logic       list_bank;
  logic [8:0] list_count;
  logic       word_header;
  logic       word_empty;
  logic       word_close;
  logic       word_end;
  logic       free_bank;
  logic [1:0] free;
  logic       take_bank;
  logic       store;
  logic       finish;

  assign free[0] = state[0] == FREE;
  assign free[1] = state[1] == FREE;
  assign free_bank = ~free[0];
  assign word_header = word[63];
  assign word_empty = word[36];
  assign word_close = word[62] & word[0];
  assign word_end = word_last | word[62];

  // A header while a list is open only closes that list. The loader sends a
  // close word first, so this is a guard against a broken stream.
  assign take_bank = word_valid & word_header & ~list_open & |free;
  assign store = word_valid & ~word_header & list_open & ~word_close & (list_count < 9'd256);
  assign finish = word_valid & list_open & (word_header | word_close | word_end);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      load_start[b] = take_bank & (free_bank == 1'(b));
      load_write[b] = store & (list_bank == 1'(b));
    end
  end

  assign load_word = word;

  // Release
  logic [1:0]  timer_running;
  logic [15:0] timer_count [2];
  logic [1:0]  newest_newer;
  logic [1:0]  timer_active;
  logic [1:0]  timer_expired;
  logic [1:0]  all_moved_on;
  logic [1:0]  release_bank;

  logic        newest_valid_q;
  logic [21:0] newest_symbol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid_q <= 1'b0;
      newest_symbol_q <= '0;
    end else begin
      newest_valid_q <= newest_valid;
      newest_symbol_q <= newest_symbol;
    end
  end


  always_comb begin
    for (int b = 0; b < 2; b++) begin
      newest_newer[b] = newest_valid_q & older(bank_tag[b], newest_symbol_q);
      timer_active[b] = bank_ready[b] & (timer_running[b] | newest_newer[b] | head_newer_seen[b]);
      timer_expired[b] = timer_active[b] & (timer_count[b] >= release_last);
      all_moved_on[b] = (stream_enable & ~moved_on[b]) == 8'd0;
      release_bank[b] = bank_ready[b] & ~release_hold[b] & (all_moved_on[b] | timer_expired[b]);
      timeout_release[b] = release_bank[b] & ~all_moved_on[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || release_bank[b] || load_start[b]) begin
        timer_running[b] <= 1'b0;
        timer_count[b] <= '0;
      end else if (timer_active[b]) begin
        timer_running[b] <= 1'b1;
        if (!timer_expired[b]) begin
          timer_count[b] <= timer_count[b] + 16'd1;
        end
      end
    end
  end

  // Bank states and tags
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        state[b] <= FREE;
        bank_tag[b] <= '0;
      end else if (load_start[b]) begin
        state[b] <= word_empty ? READY : LOADING;
        bank_tag[b] <= word[62:41];
      end else if (finish && list_bank == 1'(b)) begin
        state[b] <= READY;
      end else if (release_bank[b]) begin
        state[b] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_open <= 1'b0;
      list_bank <= 1'b0;
      list_count <= '0;
    end else if (take_bank) begin
      list_open <= ~word_empty;
      list_bank <= free_bank;
      list_count <= '0;
    end else if (finish) begin
      list_open <= 1'b0;
    end else if (store) begin
      list_count <= list_count + 9'd1;
    end
  end

  // Ready for the next word: an open list, or a free bank after the word in
  // the port register and the word arriving at this edge have been taken.
  logic       open_after;
  logic [1:0] free_after;
  logic       incoming;
  logic       incoming_header;
  logic       incoming_end;
  logic       open_next;
  logic [1:0] free_next;

  always_comb begin
    open_after = list_open;
    if (take_bank) begin
      open_after = ~word_empty;
    end else if (finish) begin
      open_after = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      free_after[b] = (free[b] & ~load_start[b]) | release_bank[b];
    end
    incoming = ld_valid & ld_ready;
    incoming_header = incoming & ld_data[63];
    incoming_end = incoming & ~ld_data[63] & (ld_last | ld_data[62]);
    open_next = open_after;
    free_next = free_after;
    if (incoming_header && !open_after) begin
      open_next = ~ld_data[36];
      free_next = free_after[0] ? {free_after[1], 1'b0} : 2'b00;
    end else if (incoming_header || incoming_end) begin
      open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= open_next | |free_next;
    end
  end

endmodule
