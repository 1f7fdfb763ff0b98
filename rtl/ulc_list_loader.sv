// List loader on the shared load bus.
// Requests are checked in order against the fault cases of the list format, and headers and
// entries are driven onto the bus with a valid for every slice of the list's cell. A header goes
// out only when every target slice shows ld_ready from a sample that already reflects the last
// list end sent to it, because the slice lowers ld_ready only in answer to our own words. The
// entries of an open list then go out one per cycle, since a slice keeps ld_ready high while a
// list is open. When a BIST run closes the ports, the loader takes no more requests and closes
// an open list at once, so heads waiting for it finish and the slices can drain.
module ulc_list_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        close_ports,

  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic [5:0]  word_mask,
  output logic        word_take,

  output logic [5:0]  ld_valid,
  output logic [63:0] ld_data,
  output logic        ld_last,
  input  logic [5:0]  ld_ready,

  output logic [5:0]  load_flags,
  output logic        cp_drop,
  output logic        idle
);

  localparam int NO_HEADER = 0;
  localparam int FORMAT = 1;
  localparam int ORDER = 2;
  localparam int OVERFLOW = 3;
  localparam int NO_TARGET = 4;
  localparam int TRUNCATED = 5;

  localparam logic [63:0] CLOSE_WORD = 64'h4000_0000_0000_0001;

  // Requests are dropped after a reset until the next header, which covers
  // a core reset and the end of a BIST run alike
  logic unit_rst_n;

  assign unit_rst_n = rst_n & ~hold;

  // ld_ready meets a spine register here. After a list end is sent to a
  // slice, its next two samples are older than that word and are not used.
  logic [5:0] ready_sample;
  logic [1:0] stale [6];
  logic [5:0] fresh;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ready_sample <= '0;
    end else begin
      ready_sample <= ld_ready;
    end
  end

  for (genvar s = 0; s < 6; s++) begin : g_fresh
    assign fresh[s] = ready_sample[s] & (stale[s] == 2'd0);
  end

  // List state
  logic       discard;
  logic       list_open;
  logic       list_dropped;
  logic [5:0] targets;
  logic [8:0] entry_count;
  logic [8:0] previous_start;

  // Word decode
  logic       word_header;
  logic       word_empty;
  logic       word_last;
  logic       word_close;
  logic [8:0] word_start;
  logic [8:0] word_end;
  logic       header_go;

  assign word_header = word[63];
  assign word_empty = word[36];
  assign word_last = word[62];
  assign word_close = word[0];
  assign word_start = word[61:53];
  assign word_end = word[52:44];
  assign header_go = &(~word_mask | fresh);

  // Checks in the order of the fault table
  logic        send;
  logic [5:0]  send_mask;
  logic [63:0] send_word;
  logic        send_last;
  logic [5:0]  flags;
  logic        drop;
  logic        begin_list;
  logic        store;
  logic        close_list;
  logic        no_target;

  always_comb begin
    word_take = 1'b0;
    send = 1'b0;
    send_mask = targets;
    send_word = word;
    send_last = 1'b0;
    flags = '0;
    drop = 1'b0;
    begin_list = 1'b0;
    store = 1'b0;
    close_list = 1'b0;
    no_target = 1'b0;
    if (close_ports) begin
      // The words still held are lost with the lists at the hold
      if (list_open) begin
        send = 1'b1;
        send_word = CLOSE_WORD;
        send_last = 1'b1;
        close_list = 1'b1;
      end
    end else if (word_valid) begin
      if (word_header) begin
        if (list_open) begin
          // Close the open list first and keep the header for the next cycle
          send = 1'b1;
          send_word = CLOSE_WORD;
          send_last = 1'b1;
          close_list = 1'b1;
          flags[TRUNCATED] = 1'b1;
        end else if (word_mask == 6'd0) begin
          word_take = 1'b1;
          no_target = 1'b1;
          flags[NO_TARGET] = 1'b1;
        end else if (header_go) begin
          word_take = 1'b1;
          send = 1'b1;
          send_mask = word_mask;
          send_last = word_empty;
          begin_list = 1'b1;
        end
      end else begin
        word_take = 1'b1;
        if (!discard) begin
          if (!list_open) begin
            flags[NO_HEADER] = ~list_dropped;
            drop = 1'b1;
          end else if (word_close) begin
            send = 1'b1;
            send_word = CLOSE_WORD;
            send_last = 1'b1;
            close_list = 1'b1;
          end else if (word_end < word_start) begin
            flags[FORMAT] = 1'b1;
            drop = 1'b1;
          end else if (word_start < previous_start) begin
            flags[ORDER] = 1'b1;
            drop = 1'b1;
          end else if (entry_count[8]) begin
            flags[OVERFLOW] = 1'b1;
            drop = 1'b1;
          end else begin
            send = 1'b1;
            send_last = word_last;
            store = 1'b1;
            close_list = word_last;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      discard <= 1'b1;
      list_open <= 1'b0;
      list_dropped <= 1'b0;
      targets <= '0;
      entry_count <= '0;
      previous_start <= '0;
    end else begin
      if (begin_list) begin
        discard <= 1'b0;
        list_open <= ~word_empty;
        list_dropped <= 1'b0;
        targets <= word_mask;
        entry_count <= '0;
        previous_start <= '0;
      end else if (no_target) begin
        discard <= 1'b0;
        list_dropped <= 1'b1;
      end else begin
        if (close_list) begin
          list_open <= 1'b0;
        end
        if (store) begin
          entry_count <= entry_count + 9'd1;
          previous_start <= word_start;
        end
      end
    end
  end

  // Load bus register
  logic bus_clk;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ld_valid <= '0;
    end else begin
      ld_valid <= send ? send_mask : 6'd0;
    end
  end

  ulc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // The word is kept inverted. The library's flops have only an inverted
  // output, so a bus register kept true would need an inverter on every bit.
  logic [63:0] ld_data_n;

  always_ff @(posedge bus_clk) begin
    ld_data_n <= ~send_word;
    ld_last <= send_last;
  end

  assign ld_data = ~ld_data_n;

  for (genvar s = 0; s < 6; s++) begin : g_stale
    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        stale[s] <= '0;
      end else if (send && send_mask[s] && send_last) begin
        stale[s] <= 2'd2;
      end else if (stale[s] != 2'd0) begin
        stale[s] <= stale[s] - 2'd1;
      end
    end
  end

  // Flags and drops
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      load_flags <= '0;
      cp_drop <= 1'b0;
    end else begin
      load_flags <= flags;
      cp_drop <= drop;
    end
  end

  // A header waiting for banks does not count as work, because a BIST run
  // drops it with the lists and would otherwise wait for it
  assign idle = ~|ld_valid & (close_ports ? ~list_open : (~word_valid | (word_header & ~list_open & ~header_go)));

endmodule
