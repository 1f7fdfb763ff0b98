// Overlap cut and command build, from the select register to the command port
module ulc_split (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue,
  input  logic [11:0] interval_section,
  input  logic [8:0]  interval_start,
  input  logic [8:0]  interval_end,
  input  logic [11:0] head_section,
  input  logic [8:0]  head_start,
  input  logic [8:0]  head_end,
  input  logic [2:0]  head_stream,
  input  logic [3:0]  head_symbol,
  output logic        issue_ready,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,
  output logic        busy
);

  // Select register
  logic        select_valid;
  logic [11:0] select_interval_section;
  logic [8:0]  select_interval_start;
  logic [8:0]  select_interval_end;
  logic [11:0] select_section;
  logic [8:0]  select_start;
  logic [8:0]  select_end;
  logic [2:0]  select_stream;
  logic [3:0]  select_symbol;
  logic        select_clk;
  logic        port_ready;

  assign issue_ready = ~select_valid | port_ready;

  ulc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (~rst_n | issue),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select_interval_section <= '0;
      select_interval_start <= '0;
      select_interval_end <= '0;
      select_section <= '0;
      select_start <= '0;
      select_end <= '0;
      select_stream <= '0;
      select_symbol <= '0;
    end else begin
      select_interval_section <= interval_section;
      select_interval_start <= interval_start;
      select_interval_end <= interval_end;
      select_section <= head_section;
      select_start <= head_start;
      select_end <= head_end;
      select_stream <= head_stream;
      select_symbol <= head_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue | (select_valid & ~port_ready);
    end
  end

  // Common PRB range
  logic [8:0]  first_prb;
  logic [8:0]  last_prb;
  logic [8:0]  prb_count;
  logic [8:0]  offset;
  logic [63:0] command;

  assign first_prb = (select_interval_start > select_start) ? select_interval_start : select_start;
  assign last_prb = (select_interval_end < select_end) ? select_interval_end : select_end;
  assign prb_count = last_prb - first_prb + 9'd1;
  assign offset = first_prb - select_start;
  assign command = {6'd0, select_section, select_interval_section, first_prb, prb_count, offset,
                    select_stream, select_symbol};

  // Command port register
  ulc_skid_buffer #(
    .WIDTH (64)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (select_valid),
    .in_ready  (port_ready),
    .in_data   (command),
    .out_valid (cmd_valid),
    .out_ready (cmd_ready),
    .out_data  (cmd_data)
  );

  assign busy = select_valid | cmd_valid;

endmodule
