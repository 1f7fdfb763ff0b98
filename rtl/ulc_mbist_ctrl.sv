// Memory BIST controller for the twelve list SRAMs, driven as one broadcast.
// A start closes the ingress and C-plane ports and waits until the block has drained. It then
// holds the functional logic, clears the slices' fail bits and runs March C- twice, first on a
// solid and then on a checkerboard background, one SRAM operation per cycle. The slices compare
// their own read data, and the controller collects their fail bits once the last read has had
// time to come back through the spine.
module ulc_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_pin,
  input  logic        start_reg,
  input  logic        mbist_mode,
  input  logic        drained,
  output logic        close_ports,
  output logic        bist_hold,
  output logic        bist_active,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_clear,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  input  logic [11:0] bist_fail,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [11:0] fail_bits
);

  // Cycle counts of the phases. FLUSH_CYCLES covers up to three spine stages each way, the
  // collar's broadcast register, the SRAM read and the fail register, with margin.
  localparam logic [3:0] CLOSE_CYCLES = 4'd8;
  localparam logic [3:0] SETUP_CYCLES = 4'd3;
  localparam logic [3:0] FLUSH_CYCLES = 4'd12;
  localparam logic [3:0] RELEASE_CYCLES = 4'd2;

  // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    SETUP,
    MARCH,
    FLUSH,
    RELEASE
  } state_t;

  state_t     state;
  logic [3:0] count;

  // Start on a rising edge of the pin or a register pulse
  logic pin_sample;
  logic pin_previous;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_sample <= 1'b0;
      pin_previous <= 1'b0;
    end else begin
      pin_sample <= start_pin;
      pin_previous <= pin_sample;
    end
  end

  assign start = (pin_sample & ~pin_previous) | start_reg;

  // March position
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       background;
  logic       single;
  logic       down;
  logic       is_write;
  logic       value;
  logic       address_end;
  logic       element_end;
  logic       march_end;

  assign single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign is_write = (element == 3'd0) || second;
  assign value = is_write ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign address_end = down ? (address == 8'h00) : (address == 8'hFF);
  assign element_end = (single || second) && address_end;
  assign march_end = element_end && (element == LAST_ELEMENT) && background;

  always_ff @(posedge clk) begin
    if (!rst_n || state != MARCH) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'h00;
      background <= 1'b0;
    end else if (!single && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!address_end) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end else if (element != LAST_ELEMENT) begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;
      end else begin
        element <= 3'd0;
        address <= 8'h00;
        background <= 1'b1;
      end
    end
  end

  // Broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= '0;
    end else begin
      bist_write <= (state == MARCH) & is_write;
      bist_read <= (state == MARCH) & ~is_write;
      bist_addr <= address;
      bist_pattern <= {background, value};
    end
  end

  // Run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      close_ports <= 1'b0;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_bits <= '0;
    end else begin
      bist_clear <= 1'b0;
      count <= (count == 4'hF) ? count : count + 4'd1;
      case (state)
        IDLE: begin
          close_ports <= mbist_mode;
          bist_hold <= mbist_mode;
          if (start) begin
            state <= CLOSE;
            count <= '0;
            close_ports <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            fail_bits <= '0;
          end
        end
        CLOSE: begin
          if (count >= CLOSE_CYCLES && drained) begin
            state <= SETUP;
            count <= '0;
            bist_hold <= 1'b1;
            bist_active <= 1'b1;
            bist_clear <= 1'b1;
          end
        end
        SETUP: begin
          if (count == SETUP_CYCLES) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (march_end) begin
            state <= FLUSH;
            count <= '0;
          end
        end
        FLUSH: begin
          if (count == FLUSH_CYCLES) begin
            state <= RELEASE;
            count <= '0;
            bist_active <= 1'b0;
            fail_bits <= bist_fail;
            fail <= |bist_fail;
          end
        end
        RELEASE: begin
          if (count == RELEASE_CYCLES) begin
            state <= IDLE;
            close_ports <= mbist_mode;
            bist_hold <= mbist_mode;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
