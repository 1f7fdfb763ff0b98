// List reader of one bank in the environment that ulc_slice gives it
module refill_env (
  input  logic        clk,
  input  logic        start,
  input  logic        list_empty,
  input  logic        store,
  input  logic        finish,
  input  logic        release_bank,
  input  logic [3:0]  tag_symbol,
  input  logic [63:0] load_word,
  input  logic [63:0] sram_read_data,
  input  logic        advance,
  input  logic        departure,
  input  logic        walk_read,
  input  logic [8:0]  walk_address,
  input  logic        side_capture,
  input  logic        early_read,
  input  logic        side_start,
  input  logic        walk_end,
  input  logic        stop_by_read
);

  localparam int DEPTH = 12;

  // Reset for the first cycle only
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // Bank state as ulc_bank_ctrl keeps it
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  logic [1:0] state;
  logic       load_start;
  logic       load_write;
  logic [8:0] stored;

  assign load_start = rst_n & start & (state == FREE);
  assign load_write = rst_n & store & (state == LOADING) & (stored < 9'd256);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
      stored <= '0;
    end else if (load_start) begin
      state <= list_empty ? READY : LOADING;
      stored <= '0;
    end else if (finish && state == LOADING) begin
      state <= READY;
      stored <= stored + 9'(load_write);
    end else if (release_bank && state == READY) begin
      state <= FREE;
    end else begin
      stored <= stored + 9'(load_write);
    end
  end

  logic        queue0_valid;
  logic [8:0]  frontier;
  logic [8:0]  length;
  logic [8:0]  address_index;
  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        insert_valid;
  logic [7:0]  insert_index;
  logic [45:0] insert_entry;
  logic [45:0] queue0_entry;
  logic        queue1_valid;
  logic [45:0] queue1_entry;
  logic        queue2_valid;
  logic [45:0] queue2_entry;
  logic        flight_valid;
  logic [8:0]  flight_index;
  logic        read_valid;
  logic [8:0]  read_index;
  logic [45:0] read_entry;
  logic        side_valid;
  logic [8:0]  side_index;
  logic [45:0] side_entry;

  ulc_refill #(
    .WINDOW_DEPTH (DEPTH)
  ) u_refill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .active          (state != FREE),
    .tag_symbol      (tag_symbol),
    .load_start      (load_start),
    .load_write      (load_write),
    .load_word       (load_word),
    .request_enable  (request_enable),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .sram_read_data  (sram_read_data[61:3]),
    .advance         (advance),
    .insert_valid    (insert_valid),
    .insert_index    (insert_index),
    .insert_entry    (insert_entry),
    .frontier        (frontier),
    .length          (length),
    .queue0_valid    (queue0_valid),
    .queue0_entry    (queue0_entry),
    .queue1_valid    (queue1_valid),
    .queue1_entry    (queue1_entry),
    .queue2_valid    (queue2_valid),
    .queue2_entry    (queue2_entry),
    .walk_read       (walk_read),
    .walk_address    (walk_address),
    .address_index   (address_index),
    .flight_valid    (flight_valid),
    .flight_index    (flight_index),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_entry      (read_entry),
    .side_capture    (side_capture),
    .side_valid      (side_valid),
    .side_index      (side_index),
    .side_entry      (side_entry)
  );

  // Window occupancy. Entries join at the inserts and leave at departures, one
  // per cycle at most. No stream has been seen in the first ready cycle, so
  // nothing departs then.
  logic [4:0] occupancy;
  logic       ready_before;

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      occupancy <= '0;
      ready_before <= 1'b0;
    end else begin
      occupancy <= occupancy + 5'(insert_valid) - 5'(departure);
      ready_before <= state == READY;
    end
  end

  // Moves and walk reads as ulc_slice drives them. An advance comes whenever the moves are free,
  // the window has a slot and the queue holds entry F. Outside a walk the refill loses the SRAM
  // port only to the early read of a head that arrives with a walk to do, which needs an entry
  // that has left or leaves now. The walk then follows in the next cycle and holds the moves in
  // its first two cycles and up to its stop. A walk that stops at its limit has given the port
  // back to the refill in the cycle before. One that stops on a read entry past the head has met
  // an entry that left, so no window entry ends below the head's start, and nothing leaves before
  // the next head's start reaches the mark, two cycles after the stop. A side walk starts only
  // beside a full window with nothing to leave, and holds the moves up to its retire. The next
  // head can arrive in the cycle a walk stops or a side walk retires, and a side walk can start in
  // the cycle a walk stops.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WALK = 2'd1;
  localparam logic [1:0] SIDE = 2'd2;

  logic [1:0] walk_state;
  logic [1:0] walk_age;
  logic       departed;
  logic       walk_stop;
  logic       side_stop;
  logic       walk_read_before;
  logic       read_stop_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_read_before <= 1'b0;
      read_stop_before <= 1'b0;
    end else begin
      walk_read_before <= walk_read;
      read_stop_before <= walk_stop & stop_by_read;
    end
  end

  assign walk_stop = walk_state == WALK && walk_age == 2'd2 && walk_end;
  assign side_stop = walk_state == SIDE && walk_end;

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      walk_state <= IDLE;
      walk_age <= '0;
      departed <= 1'b0;
    end else begin
      departed <= departed | departure;
      if (early_read) begin
        walk_state <= WALK;
        walk_age <= '0;
      end else if (side_start) begin
        walk_state <= SIDE;
      end else if (walk_stop || side_stop) begin
        walk_state <= IDLE;
      end else if (walk_state == WALK && walk_age != 2'd2) begin
        walk_age <= walk_age + 2'd1;
      end
    end
  end

  logic moves;

  assign moves = state == READY && (walk_state == IDLE || walk_stop);

  // Spoiled run: an advance may be held back, which the slice never does
  always_comb begin
`ifdef LOOSE_ADVANCE
    assume (!advance || (moves && occupancy < 5'(DEPTH) && queue0_valid));
`else
    assume (advance == (moves && occupancy < 5'(DEPTH) && queue0_valid));
`endif
    assume (!departure || (moves && ready_before && occupancy != 0));
    assume (!early_read || (walk_read && state == READY && (departed || departure) &&
                            (walk_state == IDLE || walk_stop || side_stop)));
    assume (!side_start || (walk_read && (walk_state == IDLE || walk_stop) && state == READY &&
                            occupancy == 5'(DEPTH) && !departure));
    assume (!walk_read || early_read || side_start || (walk_state != IDLE && !walk_stop && !side_stop));
    assume (!(early_read && side_start));
    assume (!walk_stop || stop_by_read || !walk_read_before);
    assume (!departure || !((walk_stop && stop_by_read) || read_stop_before));
  end

  // Queue states that the bench never reaches: entry F missing from the
  // queue of a ready bank, and the refill's re-reads of F and F+1
  logic drained;
  logic stay_first;
  logic stay_second;
  logic move_first;

  assign drained = state == READY && !queue0_valid && frontier < length;
  assign stay_first = state == READY && u_refill.missing_stay[0];
  assign stay_second = state == READY && !u_refill.missing_stay[0] && u_refill.missing_stay[1];
  assign move_first = state == READY && advance && u_refill.missing_move[0];

  always_comb begin
    if (rst_n) begin
      assert (!drained);
      assert (!stay_first);
      assert (!stay_second);
      assert (!move_first);
    end
  end

endmodule
