// 256x64 list SRAM with the test-mode read bypass
module ulc_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] memory_data;
  logic [63:0] bypass_data;
  logic        bypass_clk;

  fakeram_256x64 u_ram (
    .rd_out  (memory_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // Bypass register, clocked only in test mode
  ulc_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (~rst_n | test_mode),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (!rst_n) begin
      bypass_data <= '0;
    end else begin
      bypass_data <= write_data;
    end
  end

  // In test mode no SRAM output may reach a scan flop
  assign read_data = test_mode ? bypass_data : memory_data;

endmodule
