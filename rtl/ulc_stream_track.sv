// Stream state of one bank.
// For each of the eight streams we keep whether it was seen in this symbol, its current start PRB
// and its behind pointer, and we register the low-water mark over them. An arrival is registered
// first and applied one cycle later, with the mark and the behind pointer computed as if it had
// already been applied, because the arrival comes late in the cycle from the head's retire.
module ulc_stream_track (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,

  input  logic       arrive,
  input  logic [2:0] arrive_stream,
  input  logic [8:0] arrive_start,
  output logic       order_error,

  input  logic       behind_write,
  input  logic [2:0] behind_stream,
  input  logic [8:0] behind_value,

  input  logic [2:0] read_stream,
  output logic [8:0] behind_pointer,

  input  logic [2:0] predict_stream,
  input  logic [8:0] predict_start,
  output logic [8:0] predict_pointer,

  input  logic [7:0] moved_on_set,
  output logic [7:0] moved_on,

  output logic [8:0] low_water
);

  localparam int STREAMS = 8;

  logic [STREAMS-1:0] seen;
  logic [8:0]         current_start [STREAMS];
  logic [8:0]         behind        [STREAMS];
  logic [STREAMS-1:0] at_or_below   [STREAMS];

  // Registered arrival
  logic       pending;
  logic [2:0] pending_stream;
  logic [8:0] pending_start;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending <= 1'b0;
      pending_stream <= '0;
      pending_start <= '0;
    end else begin
      pending <= arrive;
      pending_stream <= arrive_stream;
      pending_start <= arrive_start;
    end
  end

  // Arrival against the table, which does not hold it yet
  logic [STREAMS-1:0] pending_select;
  logic               below_previous;
  logic [STREAMS-1:0] pending_at_or_below;
  logic [STREAMS-1:0] at_or_below_pending;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      pending_select[s] = pending & (pending_stream == 3'(s));
      pending_at_or_below[s] = pending_start <= current_start[s];
      at_or_below_pending[s] = current_start[s] <= pending_start;
    end
  end

  assign below_previous = seen[pending_stream] & (pending_start < current_start[pending_stream]);
  assign order_error = pending & below_previous;

  // The arriving head reads its pointer in this cycle, so a restart shows at once
  assign behind_pointer = (order_error && read_stream == pending_stream) ? 9'd0 : behind[read_stream];

  // Current starts, one gated group for the whole table
  logic start_clk;

  ulc_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (~rst_n | pending),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        current_start[s] <= '0;
      end else if (pending_select[s]) begin
        current_start[s] <= pending_start;
      end
    end
  end

  // Pairwise order, at_or_below[i][j] when stream i starts at or below stream j
  logic [STREAMS-1:0] order_next [STREAMS];

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = 0; j < STREAMS; j++) begin
        if (i == j) begin
          order_next[i][j] = 1'b1;
        end else if (pending_select[i]) begin
          order_next[i][j] = pending_at_or_below[j];
        end else if (pending_select[j]) begin
          order_next[i][j] = at_or_below_pending[i];
        end else begin
          order_next[i][j] = at_or_below[i][j];
        end
      end
    end
  end

  always_ff @(posedge start_clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (!rst_n) begin
        at_or_below[i] <= '1;
      end else begin
        at_or_below[i] <= order_next[i];
      end
    end
  end

  // Seen and moved on
  logic [STREAMS-1:0] seen_next;

  assign seen_next = seen | pending_select;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen <= '0;
      moved_on <= '0;
    end else begin
      seen <= seen_next;
      moved_on <= moved_on | moved_on_set;
    end
  end

  // Behind pointers, restarted by a section below its stream's previous start
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n || clear || (order_error && pending_stream == 3'(s))) begin
        behind[s] <= '0;
      end else if (behind_write && behind_stream == 3'(s)) begin
        behind[s] <= behind_value;
      end
    end
  end

  // Low-water mark over the streams seen, with the arrival applied
  logic [STREAMS-1:0] lowest;
  logic [8:0]         start_next [STREAMS];
  logic [8:0]         mark_next;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      start_next[i] = pending_select[i] ? pending_start : current_start[i];
      lowest[i] = seen_next[i];
      for (int j = 0; j < STREAMS; j++) begin
        if (j != i) begin
          lowest[i] = lowest[i] & (~seen_next[j] | order_next[i][j]);
        end
      end
    end
    mark_next = '0;
    for (int i = 0; i < STREAMS; i++) begin
      mark_next = mark_next | ({9{lowest[i]}} & start_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_water <= '0;
    end else begin
      low_water <= mark_next;
    end
  end

  // Pointer that a head arriving at this edge will read in its first cycle,
  // with the pending arrival, its own order check and the pending write
  // applied, so that its walk can issue the first read a cycle early. Every
  // stream is checked in parallel and the arriving stream selects the result.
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

  logic [STREAMS-1:0] predict_restart;
  logic [8:0]         predict_behind [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      predict_restart[s] = (seen_next[s] & prb_greater(start_next[s], predict_start)) |
                           (order_error & (pending_stream == 3'(s)));
      predict_behind[s] = (behind_write && behind_stream == 3'(s)) ? behind_value : behind[s];
    end
  end

  assign predict_pointer = predict_restart[predict_stream] ? 9'd0 : predict_behind[predict_stream];

endmodule
