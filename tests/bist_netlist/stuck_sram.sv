// fakeram_256x64 with one bit of one word stuck at 1 in the instance named by +stuck_sram
`timescale 1ns/1ps

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  wire [63:0] stored_word;
  reg  [7:0]  read_address;
  bit         faulty = 1'b0;
  int         stuck_address = 0;
  int         stuck_bit = 0;
  string      target;
  string      path;

  fakeram_256x64_cells cells (
    .rd_out(stored_word),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  // Instance selection by the end of its path, for example u_slice4.u_sram1.u_ram
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("stuck_sram=%s", target) && path.len() > target.len() &&
        path.substr(path.len() - target.len() - 1, path.len() - 1) == {".", target}) begin
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      faulty = 1'b1;
      $display("STUCK %s: bit %0d of word %0d reads 1", target, stuck_bit, stuck_address);
    end
  end

  always @(posedge clk)
    if (ce_in)
      read_address <= addr_in;

  assign rd_out = faulty && read_address == stuck_address[7:0] ? stored_word | (64'd1 << stuck_bit) : stored_word;
endmodule
