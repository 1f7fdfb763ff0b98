// BIST collar of the slice's two SRAMs.
// The collar holds the registers that drive the SRAM pins, so the address and enables reach the
// macros straight from flops. While a BIST run owns the SRAMs, or in mbist mode, they load the
// BIST broadcast instead of the list readers' requests. A read is compared two cycles after its
// broadcast with the pattern word and sets that SRAM's sticky fail bit on any difference.
module ulc_slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mbist_mode,
  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail,

  input  logic [1:0]  func_chip_enable,
  input  logic [1:0]  func_write_enable,
  input  logic [7:0]  func_address [2],
  input  logic [63:0] func_write_data [2],

  output logic [1:0]  sram_chip_enable,
  output logic [1:0]  sram_write_enable,
  output logic [7:0]  sram_address [2],
  output logic [63:0] sram_write_data [2],
  input  logic [63:0] sram_read_data [2]
);

  // Bit i of the word at address a is the data value, inverted for a
  // checkerboard when i + a is odd
  function automatic logic [63:0] pattern_word(input logic address_odd, input logic [1:0] pattern);
    logic [63:0] word;
    for (int i = 0; i < 64; i++) begin
      word[i] = pattern[0] ^ (pattern[1] & (address_odd ^ 1'(i % 2)));
    end
    return word;
  endfunction

  logic        select;
  logic [63:0] word;

  assign select = bist_active | mbist_mode;
  assign word = pattern_word(bist_addr[0], bist_pattern);

  // SRAM pin registers
  for (genvar m = 0; m < 2; m++) begin : g_pins
    logic        data_clk;
    logic        data_load;
    logic [63:0] data_q;

    assign data_load = select ? bist_write : func_write_enable[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_chip_enable[m] <= 1'b0;
        sram_write_enable[m] <= 1'b0;
        sram_address[m] <= '0;
      end else begin
        sram_chip_enable[m] <= select ? (bist_write | bist_read) : func_chip_enable[m];
        sram_write_enable[m] <= data_load;
        sram_address[m] <= select ? bist_addr : func_address[m];
      end
    end

    ulc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (~rst_n | data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= select ? word : func_write_data[m];
      end
    end

    assign sram_write_data[m] = data_q;
  end

  // Expected word, two stages to meet the read data
  logic       read_stage;
  logic       odd_stage;
  logic [1:0] pattern_stage;
  logic       compare_valid;
  logic       compare_odd;
  logic [1:0] compare_pattern;
  logic       clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      odd_stage <= 1'b0;
      pattern_stage <= '0;
      compare_valid <= 1'b0;
      compare_odd <= 1'b0;
      compare_pattern <= '0;
      clear_q <= 1'b0;
    end else begin
      read_stage <= select & bist_read & ~bist_write;
      odd_stage <= bist_addr[0];
      pattern_stage <= bist_pattern;
      compare_valid <= read_stage;
      compare_odd <= odd_stage;
      compare_pattern <= pattern_stage;
      clear_q <= bist_clear;
    end
  end

  logic [63:0] expected;

  assign expected = pattern_word(compare_odd, compare_pattern);

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!rst_n || clear_q) begin
        bist_fail[m] <= 1'b0;
      end else if (compare_valid && sram_read_data[m] != expected) begin
        bist_fail[m] <= 1'b1;
      end
    end
  end

endmodule
