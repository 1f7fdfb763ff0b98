// Slice configuration, status and counters behind the narrow register port.
// Word address 15 is not in the register map. A write there clears every counter, which is how
// the top's counter clear reaches the slice.
module ulc_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,

  output logic [7:0]  stream_enable,
  output logic [15:0] release_timeout,
  output logic [15:0] release_last,
  input  logic [3:0]  bank_status,

  input  logic        count_desc,
  input  logic        count_cmd,
  input  logic        count_stale,
  input  logic        count_no_list,
  input  logic        count_order,
  input  logic        count_walk,
  input  logic [1:0]  count_timeout
);

  localparam logic [3:0] STREAM_ENABLE = 4'd0;
  localparam logic [3:0] RELEASE_TIMEOUT = 4'd1;
  localparam logic [3:0] DESC_COUNT = 4'd2;
  localparam logic [3:0] CMD_COUNT = 4'd3;
  localparam logic [3:0] DROP_STALE = 4'd4;
  localparam logic [3:0] DROP_NO_LIST = 4'd5;
  localparam logic [3:0] ORDER_ERRORS = 4'd6;
  localparam logic [3:0] WALK_ENTRIES = 4'd7;
  localparam logic [3:0] TIMEOUT_RELEASES = 4'd8;
  localparam logic [3:0] BANK_STATUS = 4'd9;
  localparam logic [3:0] COUNTER_CLEAR = 4'd15;
  localparam int COUNTERS = 7;

  // Access register
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [15:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= reg_valid;
      if (reg_valid) begin
        access_write <= reg_write;
        access_addr <= reg_addr;
        access_wdata <= reg_wdata;
      end
    end
  end

  // Configuration. The last cycle count of the release timeout, where 0
  // counts as 1, is kept beside it to keep the subtraction off the timers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= 8'hFF;
      release_timeout <= 16'd4096;
      release_last <= 16'd4095;
    end else if (access_valid && access_write) begin
      if (access_addr == STREAM_ENABLE) begin
        stream_enable <= access_wdata[7:0];
      end
      if (access_addr == RELEASE_TIMEOUT) begin
        release_timeout <= access_wdata[15:0];
        release_last <= (access_wdata == 16'd0) ? 16'd0 : access_wdata - 16'd1;
      end
    end
  end

  // Counters, saturating. The events are registered before the adders to keep
  // them off the window loop. A clear also drops the registered events, so a
  // clear and an increment in the same cycle still leave 0.
  logic        clear;
  logic [1:0]  event_step [COUNTERS];
  logic [1:0]  step [COUNTERS];
  logic [31:0] counter [COUNTERS];

  assign clear = access_valid & access_write & (access_addr == COUNTER_CLEAR);
  assign event_step[0] = {1'b0, count_desc};
  assign event_step[1] = {1'b0, count_cmd};
  assign event_step[2] = {1'b0, count_stale};
  assign event_step[3] = {1'b0, count_no_list};
  assign event_step[4] = {1'b0, count_order};
  assign event_step[5] = {1'b0, count_walk};
  assign event_step[6] = {1'b0, count_timeout[0]} + {1'b0, count_timeout[1]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!rst_n || clear) begin
        step[k] <= '0;
      end else begin
        step[k] <= event_step[k];
      end
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [16:0] low_sum;
    logic [15:0] high_sum;
    logic [31:0] sum;
    logic [31:0] count;
    logic        near_top;

    ulc_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | clear | (step[k] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // The upper half is incremented in parallel and selected by the carry of
    // the lower half. Saturation is taken from the count alone, since below
    // FFFF_FFFE a step of at most two cannot overflow.
    assign low_sum = {1'b0, count[15:0]} + {15'd0, step[k]};
    assign high_sum = count[31:16] + 16'd1;
    assign sum = {low_sum[16] ? high_sum : count[31:16], low_sum[15:0]};
    assign near_top = &count[31:1];

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        count <= '0;
      end else begin
        count <= near_top ? 32'hFFFF_FFFF : sum;
      end
    end

    assign counter[k] = count;
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      STREAM_ENABLE:    read_value = {24'd0, stream_enable};
      RELEASE_TIMEOUT:  read_value = {16'd0, release_timeout};
      DESC_COUNT:       read_value = counter[0];
      CMD_COUNT:        read_value = counter[1];
      DROP_STALE:       read_value = counter[2];
      DROP_NO_LIST:     read_value = counter[3];
      ORDER_ERRORS:     read_value = counter[4];
      WALK_ENTRIES:     read_value = counter[5];
      TIMEOUT_RELEASES: read_value = counter[6];
      BANK_STATUS:      read_value = {28'd0, bank_status};
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_rvalid <= access_valid & ~access_write;
      if (access_valid && !access_write) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
