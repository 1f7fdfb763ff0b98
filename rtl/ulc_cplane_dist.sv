// C-plane port register and cell lookup.
// The request is taken into an edge register with a one-entry skid, so cp_ready is a register.
// A header's cell is looked up in the cell table, and the word goes to the list loader with the
// slice mask of its cell. The loader holds the word while a header waits for free banks, which
// closes cp_ready one word later.
module ulc_cplane_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        core_open,
  input  logic        close_ports,

  input  logic        cp_valid,
  input  logic [63:0] cp_req,
  output logic        cp_ready,

  input  logic [95:0] cell_table,

  output logic        word_valid,
  output logic [63:0] word,
  output logic [5:0]  word_mask,
  input  logic        word_take
);

  // A BIST run flushes the words held here with the lists
  logic unit_rst_n;
  logic open;

  assign unit_rst_n = rst_n & ~hold;
  assign open = core_open & ~close_ports;

  // Edge register and skid
  logic        skid_valid;
  logic [63:0] skid_word;
  logic        in_fire;
  logic        main_free;
  logic        skid_next;

  assign in_fire = cp_valid & cp_ready;
  assign main_free = ~word_valid | word_take;

  always_comb begin
    skid_next = skid_valid;
    if (main_free) begin
      skid_next = 1'b0;
    end else if (in_fire) begin
      skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
      cp_ready <= 1'b0;
    end else begin
      if (main_free) begin
        word_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
      cp_ready <= open & ~skid_next;
    end
  end

  // The skid follows the pins while it is empty, so only the edge register
  // waits for the loader. Neither gate enable reads cp_valid, because a
  // gate is clocked well ahead of its registers and the port's budget is
  // counted from theirs. The registers may then load a word that is not
  // valid, which word_valid and skid_valid already mark.
  logic word_clk;
  logic skid_clk;

  ulc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (main_free & (skid_valid | cp_ready)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  ulc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // The cell index is also kept one-hot, so the lookup that the loader
  // waits for is a single AND-OR
  logic [15:0] pin_cell;
  logic [15:0] skid_cell;
  logic [15:0] word_cell;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      pin_cell[c] = cp_req[40:37] == 4'(c);
    end
  end

  always_ff @(posedge word_clk) begin
    word <= skid_valid ? skid_word : cp_req;
    word_cell <= skid_valid ? skid_cell : pin_cell;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= cp_req;
    skid_cell <= pin_cell;
  end

  // Cell lookup
  always_comb begin
    word_mask = '0;
    for (int c = 0; c < 16; c++) begin
      word_mask = word_mask | ({6{word_cell[c]}} & cell_table[6*c +: 6]);
    end
  end

endmodule
