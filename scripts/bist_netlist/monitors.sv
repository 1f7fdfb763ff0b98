// Port and SRAM monitors bound into the netlist for the memory BIST run
`timescale 1ns/1ps

module bist_port_monitor (
  input logic        core_clk,
  input logic        axi_clk,
  input logic        mbist_done,
  input logic        mbist_fail,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic [31:0] s_axil_rdata
);
  int run = 0;
  int cycles = 0;
  logic running = 1'b0;
  logic done_previous = 1'b0;
  logic [11:0] read_addresses[$];

  // A run lasts from the fall of mbist_done to its rise. The flops start at
  // random values, so a rise before the first fall is no run.
  always @(posedge core_clk) begin
    cycles++;
    if (done_previous && !mbist_done) begin
      running = 1'b1;
      cycles = 0;
    end
    if (running && !done_previous && mbist_done) begin
      run++;
      running = 1'b0;
      $display("BIST run %0d: done after %0d core cycles, mbist_fail %b", run, cycles, mbist_fail);
    end
    done_previous = mbist_done;
  end

  // BIST_FAIL holds the fail bit of SRAM b of slice s at bit 2s+b
  always @(posedge axi_clk) begin
    if (s_axil_arvalid && s_axil_arready)
      read_addresses.push_back({s_axil_araddr[11:2], 2'b00});
    if (s_axil_rvalid && s_axil_rready && read_addresses.size() > 0) begin
      if (read_addresses.pop_front() == 12'h010) begin
        string names;
        names = "";
        for (int b = 0; b < 12; b++)
          if (s_axil_rdata[b])
            names = {names, $sformatf(" u_slice%0d.u_sram%0d.u_ram", b / 2, b % 2)};
        if (names == "")
          $display("BIST_FAIL reads 0x%03h", s_axil_rdata[11:0]);
        else
          $display("BIST_FAIL reads 0x%03h, failing%s", s_axil_rdata[11:0], names);
      end
    end
  end
endmodule

module sram_access_count (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  int writes = 0;
  int reads = 0;

  always @(posedge clk) begin
    if (ce_in && we_in)
      writes++;
    if (ce_in && !we_in)
      reads++;
  end

  final $display("SRAM %m: %0d writes, %0d reads", writes, reads);
endmodule

bind nassau_ulc bist_port_monitor bist_port_monitor (.*);
bind fakeram_256x64 sram_access_count access_count (.*);
