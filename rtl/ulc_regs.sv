// Top register file on core_clk, with the slices' registers reached over the narrow reg_ port.
// A request from the AXI slave is taken once per rising req_valid, decoded in the next cycle and
// then served from the top's own registers or passed to one slice. A partial write to a slice
// register reads the register first and writes back the merged word. When req_valid falls
// before the access is finished, the access still completes here but sends no response.
module ulc_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             req_valid,
  input  logic             req_write,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             resp_valid,
  output logic             resp_error,
  output logic [31:0]      resp_rdata,

  output logic             steer_write,
  output logic [4:0]       steer_index,
  output logic [8:0]       steer_entry,
  output logic [3:0]       steer_shift,
  input  logic [31:0][8:0] steer_table,

  output logic [95:0]      cell_table,

  output logic [5:0]       slice_reg_valid,
  output logic             slice_reg_write,
  output logic [3:0]       slice_reg_addr,
  output logic [31:0]      slice_reg_wdata,
  input  logic [5:0]       slice_reg_rvalid,
  input  logic [191:0]     slice_reg_rdata,

  input  logic [2:0]       ing_drop_steer,
  input  logic [2:0]       ing_drop_format,
  input  logic             cp_drop,
  input  logic [5:0]       load_flags,

  output logic             bist_start,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [11:0]      bist_fail_bits
);

  localparam logic [31:0] ID_VALUE = 32'h554C_4301;

  // Word addresses of the top registers
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] STEER_SHIFT = 10'h003;
  localparam logic [9:0] BIST_FAIL = 10'h004;
  localparam logic [9:0] LOAD_STATUS = 10'h005;
  localparam logic [9:0] ING_DROP_STEER = 10'h006;
  localparam logic [9:0] ING_DROP_FORMAT = 10'h007;
  localparam logic [9:0] CP_DROP = 10'h008;

  // Writable slice registers and the slice's counter clear
  localparam logic [3:0] SLICE_STREAM_ENABLE = 4'd0;
  localparam logic [3:0] SLICE_RELEASE_TIMEOUT = 4'd1;
  localparam logic [3:0] SLICE_LAST = 4'd9;
  localparam logic [3:0] SLICE_COUNTER_CLEAR = 4'd15;

  localparam logic [8:0] STEER_BITS = 9'h177;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOP,
    SLICE_READ,
    SLICE_WAIT,
    SLICE_WRITE,
    RESPOND
  } state_t;

  state_t state;

  // Request capture
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        unused_byte_address;

  assign unused_byte_address = ^req_addr[1:0];

  // The state machine qualifies these, so they need no reset
  logic access_clk;

  ulc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (state == IDLE && req_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= req_write;
    access_word <= req_addr[11:2];
    access_wdata <= req_wdata;
    access_wstrb <= req_wstrb;
  end

  // Byte strobes as a bit mask
  logic [31:0] write_mask;
  logic [31:0] write_bits;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{access_wstrb[b]}};
    end
  end

  assign write_bits = access_wdata & write_mask;

  // Decode, registered in the DECODE cycle
  logic       top_hit;
  logic       steer_hit;
  logic       cell_hit;
  logic       slice_hit;
  logic [2:0] slice_number;
  logic [3:0] slice_offset;
  logic       slice_writable;
  logic       decoded_top;
  logic       decoded_slice;
  logic [5:0] decoded_slice_select;

  assign top_hit = access_word <= CP_DROP;
  assign steer_hit = access_word[9:5] == 5'b00001;
  assign cell_hit = access_word[9:4] == 6'b000100;
  assign slice_number = access_word[6:4];
  assign slice_offset = access_word[3:0];
  assign slice_hit = (access_word[9:7] == 3'b001) && (slice_number <= 3'd5) && (slice_offset <= SLICE_LAST);
  assign slice_writable = (slice_offset == SLICE_STREAM_ENABLE) || (slice_offset == SLICE_RELEASE_TIMEOUT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_top <= 1'b0;
      decoded_slice <= 1'b0;
      decoded_slice_select <= '0;
    end else if (state == DECODE) begin
      decoded_top <= top_hit | steer_hit | cell_hit;
      decoded_slice <= slice_hit;
      decoded_slice_select <= 6'd1 << slice_number;
    end
  end

  // Abandoned access, seen as req_valid low before the response
  logic abandoned;
  logic finish;
  logic respond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (state == IDLE) begin
      abandoned <= 1'b0;
    end else if (!req_valid) begin
      abandoned <= 1'b1;
    end
  end

  assign respond = finish & ~abandoned & req_valid;

  // Access sequence. Top registers, unmapped addresses and writes that change no slice register
  // finish in TOP. A partial write to a slice register goes through SLICE_READ with merge set.
  logic        merge;
  logic        slice_answer;
  logic [31:0] slice_value;
  logic [31:0] slice_write_value;

  always_comb begin
    slice_value = '0;
    for (int s = 0; s < 6; s++) begin
      if (decoded_slice_select[s]) begin
        slice_value = slice_reg_rdata[32*s +: 32];
      end
    end
  end

  assign slice_answer = |(slice_reg_rvalid & decoded_slice_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      merge <= 1'b0;
      slice_write_value <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= TOP;
          merge <= 1'b0;
          slice_write_value <= access_wdata;
          if (slice_hit && !access_write) begin
            state <= SLICE_READ;
          end else if (slice_hit && slice_writable && (&access_wstrb)) begin
            state <= SLICE_WRITE;
          end else if (slice_hit && slice_writable && (|access_wstrb)) begin
            state <= SLICE_READ;
            merge <= 1'b1;
          end
        end
        TOP: begin
          state <= IDLE;
          if (respond) begin
            state <= RESPOND;
          end
        end
        SLICE_READ: begin
          state <= SLICE_WAIT;
        end
        SLICE_WAIT: begin
          if (slice_answer && merge) begin
            state <= SLICE_WRITE;
            slice_write_value <= (slice_value & ~write_mask) | write_bits;
          end else if (slice_answer && respond) begin
            state <= RESPOND;
          end else if (slice_answer) begin
            state <= IDLE;
          end
        end
        SLICE_WRITE: begin
          state <= IDLE;
          if (respond) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!req_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign finish = (state == TOP) || (state == SLICE_WRITE) || (state == SLICE_WAIT && slice_answer && !merge);

  // Top register writes
  logic top_write;
  logic control_write;
  logic counter_clear;

  assign top_write = (state == TOP) && access_write && decoded_top;
  assign control_write = top_write && (access_word == CONTROL);
  assign counter_clear = control_write & write_bits[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= control_write & write_bits[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_shift <= '0;
    end else if (top_write && access_word == STEER_SHIFT) begin
      steer_shift <= (steer_shift & ~write_mask[3:0]) | write_bits[3:0];
    end
  end

  // Steering table write. The table itself is kept in the ingress, and a
  // partial write merges with the entry read back from there.
  logic [8:0] steer_old;
  logic [8:0] steer_new;
  logic       steer_update;

  always_comb begin
    steer_old = '0;
    for (int k = 0; k < 32; k++) begin
      steer_old = steer_old | ({9{access_word[4:0] == 5'(k)}} & steer_table[k]);
    end
  end
  assign steer_new = ((steer_old & ~write_mask[8:0]) | write_bits[8:0]) & STEER_BITS;
  assign steer_update = top_write && steer_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_write <= 1'b0;
    end else begin
      steer_write <= steer_update;
    end
  end

  always_ff @(posedge clk) begin
    if (steer_update) begin
      steer_index <= access_word[4:0];
      steer_entry <= steer_new;
    end
  end

  // Cell table
  logic cell_update;

  assign cell_update = top_write && cell_hit;

  for (genvar c = 0; c < 16; c++) begin : g_cell
    logic       cell_clk;
    logic [5:0] cell_mask;

    ulc_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (~rst_n | (cell_update & (access_word[3:0] == 4'(c)))),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      if (!rst_n) begin
        cell_mask <= '0;
      end else begin
        cell_mask <= (cell_mask & ~write_mask[5:0]) | write_bits[5:0];
      end
    end

    assign cell_table[6*c +: 6] = cell_mask;
  end

  // Loader flags, sticky and cleared by writing 1. A flag raised in the cycle of its clear stays set.
  logic [5:0] load_status;
  logic [5:0] load_clear;

  assign load_clear = (top_write && access_word == LOAD_STATUS) ? write_bits[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_status <= '0;
    end else begin
      load_status <= (load_status & ~load_clear) | load_flags;
    end
  end

  // Saturating counters. The increments are registered first because they come from the
  // ingress and loader logic late in the cycle. The carry out of the three low bits and the
  // all-ones test of the rest run side by side, so the saturation test adds no carry chain.
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [2:0] step);
    logic [3:0]  low;
    logic        high_full;
    logic [28:0] high;
    low = {1'b0, count[2:0]} + {1'b0, step};
    high_full = &count[31:3];
    high = count[31:3] + {28'd0, low[3]};
    return (low[3] && high_full) ? 32'hFFFF_FFFF : {high, low[2:0]};
  endfunction

  logic [2:0]  drop_steer_step;
  logic [2:0]  drop_format_step;
  logic        cp_drop_step;
  logic [31:0] drop_steer_count;
  logic [31:0] drop_format_count;
  logic [31:0] cp_drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_steer_step <= '0;
      drop_format_step <= '0;
      cp_drop_step <= 1'b0;
    end else begin
      drop_steer_step <= ing_drop_steer;
      drop_format_step <= ing_drop_format;
      cp_drop_step <= cp_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      drop_steer_count <= '0;
      drop_format_count <= '0;
      cp_drop_count <= '0;
    end else begin
      drop_steer_count <= saturating_add(drop_steer_count, drop_steer_step);
      drop_format_count <= saturating_add(drop_format_count, drop_format_step);
      cp_drop_count <= saturating_add(cp_drop_count, {2'd0, cp_drop_step});
    end
  end

  // Read data of the top registers
  logic [31:0] top_value;
  logic [5:0]  cell_value;

  assign cell_value = cell_table[6*access_word[3:0] +: 6];

  always_comb begin
    top_value = '0;
    if (steer_hit) begin
      top_value = {23'd0, steer_old};
    end else if (cell_hit) begin
      top_value = {26'd0, cell_value};
    end else begin
      case (access_word)
        ID:              top_value = ID_VALUE;
        STATUS:          top_value = {29'd0, bist_fail, bist_done, bist_running};
        STEER_SHIFT:     top_value = {28'd0, steer_shift};
        BIST_FAIL:       top_value = {20'd0, bist_fail_bits};
        LOAD_STATUS:     top_value = {26'd0, load_status};
        ING_DROP_STEER:  top_value = drop_steer_count;
        ING_DROP_FORMAT: top_value = drop_format_count;
        CP_DROP:         top_value = cp_drop_count;
        default:         top_value = '0;
      endcase
    end
  end

  // Slice port, one access per request and the counter clear to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_reg_valid <= '0;
    end else if (counter_clear) begin
      slice_reg_valid <= 6'h3F;
    end else if (state == SLICE_READ || state == SLICE_WRITE) begin
      slice_reg_valid <= decoded_slice_select;
    end else begin
      slice_reg_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_clear) begin
      slice_reg_write <= 1'b1;
      slice_reg_addr <= SLICE_COUNTER_CLEAR;
      slice_reg_wdata <= '0;
    end else if (state == SLICE_READ) begin
      slice_reg_write <= 1'b0;
      slice_reg_addr <= access_word[3:0];
    end else if (state == SLICE_WRITE) begin
      slice_reg_write <= 1'b1;
      slice_reg_addr <= access_word[3:0];
      slice_reg_wdata <= slice_write_value;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
    end else if (respond) begin
      resp_valid <= 1'b1;
      resp_error <= (state == TOP) && !decoded_top && !decoded_slice;
    end else if (state == RESPOND && !req_valid) begin
      resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      if (state == TOP && decoded_top && !access_write) begin
        resp_rdata <= top_value;
      end else if (state == SLICE_WAIT) begin
        resp_rdata <= slice_value;
      end else begin
        resp_rdata <= '0;
      end
    end
  end

endmodule
