// Nassau-ULC top: steering, crossbar, C-plane loading, command egress, registers, BIST and test
// access around six slices. The spine registers between the top's units and the slices are
// kept here, together with the slices' reset tree and the drain detection for memory BIST.
module nassau_ulc (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic [5:0]   ing_valid,
  input  logic [575:0] ing_desc,
  output logic [5:0]   ing_ready,

  input  logic         cp_valid,
  input  logic [63:0]  cp_req,
  output logic         cp_ready,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic [5:0]   cmd_valid,
  output logic [383:0] cmd_data,
  input  logic [5:0]   cmd_ready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Clocks and test controls
  logic core_clk_root;
  logic axi_clk_root;
  logic test_mode_static;
  logic scan_en_static;
  logic mbist_mode_static;

  ulc_test_ctrl u_test_ctrl (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .core_clk_root  (core_clk_root),
    .axi_clk_root   (axi_clk_root),
    .test_mode_out  (test_mode_static),
    .scan_en_out    (scan_en_static),
    .mbist_mode_out (mbist_mode_static)
  );

  // Resets
  logic core_open;
  logic core_logic_rst_n;
  logic axi_logic_rst_n;
  logic axi_core_open;

  ulc_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk_root),
    .axi_clk          (axi_clk_root),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode_static),
    .core_open        (core_open),
    .core_logic_rst_n (core_logic_rst_n),
    .axi_logic_rst_n  (axi_logic_rst_n),
    .axi_core_open    (axi_core_open)
  );

  // Slice reset tree, one root register and one register beside each slice
  logic       slice_rst_root;
  logic [5:0] slice_rst_n;

  always_ff @(posedge core_clk_root) begin
    slice_rst_root <= core_logic_rst_n;
    slice_rst_n <= {6{slice_rst_root}};
  end

  // AXI4-Lite slave and registers
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

  ulc_axil_slave u_axil_slave (
    .clk        (axi_clk_root),
    .rst_n      (axi_logic_rst_n),
    .core_open  (axi_core_open),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_wstrb  (req_wstrb),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata)
  );

  logic         steer_write;
  logic [4:0]   steer_index;
  logic [8:0]   steer_entry;
  logic [3:0]   steer_shift;
  logic [31:0][8:0] steer_table;
  logic [95:0]  cell_table;
  logic [5:0]   slice_reg_valid;
  logic         slice_reg_write;
  logic [3:0]   slice_reg_addr;
  logic [31:0]  slice_reg_wdata;
  logic [5:0]   slice_reg_rvalid;
  logic [191:0] slice_reg_rdata;
  logic [2:0]   ing_drop_steer;
  logic [2:0]   ing_drop_format;
  logic         cp_drop;
  logic [5:0]   load_flags;
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic         bist_fail;
  logic [11:0]  bist_fail_bits;

  ulc_regs u_regs (
    .clk              (core_clk_root),
    .rst_n            (core_logic_rst_n),
    .scan_en          (scan_en_static),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .resp_valid       (resp_valid),
    .resp_error       (resp_error),
    .resp_rdata       (resp_rdata),
    .steer_write      (steer_write),
    .steer_index      (steer_index),
    .steer_entry      (steer_entry),
    .steer_shift      (steer_shift),
    .steer_table      (steer_table),
    .cell_table       (cell_table),
    .slice_reg_valid  (slice_reg_valid),
    .slice_reg_write  (slice_reg_write),
    .slice_reg_addr   (slice_reg_addr),
    .slice_reg_wdata  (slice_reg_wdata),
    .slice_reg_rvalid (slice_reg_rvalid),
    .slice_reg_rdata  (slice_reg_rdata),
    .ing_drop_steer   (ing_drop_steer),
    .ing_drop_format  (ing_drop_format),
    .cp_drop          (cp_drop),
    .load_flags       (load_flags),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_bits   (bist_fail_bits)
  );

  // Slice register port on the spine, one stage each way. The address and
  // data registers are qualified by the valids and are not reset.
  logic         reg_valid_q [6];
  logic         reg_write_q;
  logic [3:0]   reg_addr_q;
  logic [31:0]  reg_wdata_q;
  logic [5:0]   reg_rvalid_slice;
  logic [191:0] reg_rdata_slice;
  logic         reg_request_clk;

  always_ff @(posedge core_clk_root) begin
    if (!core_logic_rst_n) begin
      for (int s = 0; s < 6; s++) begin
        reg_valid_q[s] <= 1'b0;
      end
      slice_reg_rvalid <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        reg_valid_q[s] <= slice_reg_valid[s];
      end
      slice_reg_rvalid <= reg_rvalid_slice;
    end
  end

  ulc_clock_gate u_reg_request_gate (
    .clk         (core_clk_root),
    .enable      (|slice_reg_valid),
    .test_enable (scan_en_static),
    .gated_clk   (reg_request_clk)
  );

  always_ff @(posedge reg_request_clk) begin
    reg_write_q <= slice_reg_write;
    reg_addr_q <= slice_reg_addr;
    reg_wdata_q <= slice_reg_wdata;
  end

  for (genvar s = 0; s < 6; s++) begin : g_reg_return
    logic        reg_return_clk;
    logic [31:0] reg_return_data;

    ulc_clock_gate u_reg_return_gate (
      .clk         (core_clk_root),
      .enable      (reg_rvalid_slice[s]),
      .test_enable (scan_en_static),
      .gated_clk   (reg_return_clk)
    );

    always_ff @(posedge reg_return_clk) begin
      reg_return_data <= reg_rdata_slice[32*s +: 32];
    end

    assign slice_reg_rdata[32*s +: 32] = reg_return_data;
  end

  // Memory BIST controller
  logic        drained;
  logic        close_ports;
  logic        bist_hold;
  logic        bist_active;
  logic        bist_write;
  logic        bist_read;
  logic        bist_clear;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic [11:0] bist_fail_q;

  ulc_mbist_ctrl u_mbist_ctrl (
    .clk          (core_clk_root),
    .rst_n        (core_logic_rst_n),
    .start_pin    (mbist_start),
    .start_reg    (bist_start),
    .mbist_mode   (mbist_mode_static),
    .drained      (drained),
    .close_ports  (close_ports),
    .bist_hold    (bist_hold),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_clear   (bist_clear),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail_q),
    .running      (bist_running),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .fail_bits    (bist_fail_bits)
  );

  assign bist_done = mbist_done;
  assign bist_fail = mbist_fail;

  // BIST broadcast and return on the spine, one stage each way
  logic        hold_q;
  logic        active_q;
  logic        write_q;
  logic        read_q;
  logic        clear_q;
  logic [7:0]  addr_q;
  logic [1:0]  pattern_q;
  logic [11:0] bist_fail_slice;
  logic [5:0]  idle_slice;
  logic [5:0]  idle_q;

  always_ff @(posedge core_clk_root) begin
    if (!core_logic_rst_n) begin
      hold_q <= 1'b0;
      active_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      clear_q <= 1'b0;
      addr_q <= '0;
      pattern_q <= '0;
      bist_fail_q <= '0;
      idle_q <= '0;
    end else begin
      hold_q <= bist_hold;
      active_q <= bist_active;
      write_q <= bist_write;
      read_q <= bist_read;
      clear_q <= bist_clear;
      addr_q <= bist_addr;
      pattern_q <= bist_pattern;
      bist_fail_q <= bist_fail_slice;
      idle_q <= idle_slice;
    end
  end

  // Ingress and steering
  logic [35:0]       queue_valid;
  logic [5:0][69:0]  queue_read;
  logic [35:0]       queue_pop;
  logic              newest_valid;
  logic [21:0]       newest_symbol;
  logic              ingress_idle;
  logic [35:0]       queue_probe;
  logic [5:0]        probe_second;
  logic [5:0]        probe_held;

  ulc_ingress u_ingress (
    .clk           (core_clk_root),
    .rst_n         (core_logic_rst_n),
    .scan_en       (scan_en_static),
    .core_open     (core_open),
    .close_ports   (close_ports),
    .bist_hold     (hold_q),
    .ing_valid     (ing_valid),
    .ing_desc      (ing_desc),
    .ing_ready     (ing_ready),
    .steer_write   (steer_write),
    .steer_index   (steer_index),
    .steer_entry   (steer_entry),
    .steer_shift   (steer_shift),
    .steer_table   (steer_table),
    .queue_valid   (queue_valid),
    .queue_read    (queue_read),
    .queue_pop     (queue_pop),
    .queue_probe   (queue_probe),
    .probe_second  (probe_second),
    .probe_held    (probe_held),
    .drop_steer    (ing_drop_steer),
    .drop_format   (ing_drop_format),
    .newest_valid  (newest_valid),
    .newest_symbol (newest_symbol),
    .idle          (ingress_idle)
  );

  // Crossbar
  logic [5:0]   desc_valid;
  logic [575:0] desc_data;
  logic [5:0]   desc_ready;
  logic [5:0]       front_valid;
  logic [5:0][2:0]  front_stream;
  logic [5:0][21:0] front_symbol;
  logic         xbar_idle;

  ulc_xbar u_xbar (
    .clk         (core_clk_root),
    .rst_n       (core_logic_rst_n),
    .scan_en     (scan_en_static),
    .queue_valid (queue_valid),
    .queue_read  (queue_read),
    .queue_pop   (queue_pop),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .queue_probe  (queue_probe),
    .probe_second (probe_second),
    .probe_held   (probe_held),
    .front_valid  (front_valid),
    .front_stream (front_stream),
    .front_symbol (front_symbol),
    .idle        (xbar_idle)
  );

  // C-plane distribution and list loading
  logic        word_valid;
  logic [63:0] word;
  logic [5:0]  word_mask;
  logic        word_take;
  logic [5:0]  ld_valid;
  logic [63:0] ld_data;
  logic        ld_last;
  logic [5:0]  ld_ready;
  logic        loader_idle;

  ulc_cplane_dist u_cplane_dist (
    .clk         (core_clk_root),
    .rst_n       (core_logic_rst_n),
    .scan_en     (scan_en_static),
    .hold        (hold_q),
    .core_open   (core_open),
    .close_ports (close_ports),
    .cp_valid    (cp_valid),
    .cp_req      (cp_req),
    .cp_ready    (cp_ready),
    .cell_table  (cell_table),
    .word_valid  (word_valid),
    .word        (word),
    .word_mask   (word_mask),
    .word_take   (word_take)
  );

  ulc_list_loader u_list_loader (
    .clk         (core_clk_root),
    .rst_n       (core_logic_rst_n),
    .scan_en     (scan_en_static),
    .hold        (hold_q),
    .close_ports (close_ports),
    .word_valid  (word_valid),
    .word        (word),
    .word_mask   (word_mask),
    .word_take   (word_take),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_last     (ld_last),
    .ld_ready    (ld_ready),
    .load_flags  (load_flags),
    .cp_drop     (cp_drop),
    .idle        (loader_idle)
  );

  // Command egress
  logic [5:0]   slice_cmd_valid;
  logic [383:0] slice_cmd_data;
  logic [5:0]   slice_cmd_ready;
  logic         egress_idle;

  ulc_cmd_egress u_cmd_egress (
    .clk             (core_clk_root),
    .rst_n           (core_logic_rst_n),
    .scan_en         (scan_en_static),
    .slice_cmd_valid (slice_cmd_valid),
    .slice_cmd_data  (slice_cmd_data),
    .slice_cmd_ready (slice_cmd_ready),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .idle            (egress_idle)
  );

  // Drain detection. The slices' idle comes back two edges behind the spine
  // registers that feed them, so the block must look quiet for seven cycles
  // in a row before drained is raised.
  logic       quiet;
  logic [2:0] quiet_count;

  assign quiet = &idle_q & ingress_idle & xbar_idle & loader_idle & egress_idle;

  always_ff @(posedge core_clk_root) begin
    if (!core_logic_rst_n) begin
      quiet_count <= '0;
      drained <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_count <= '0;
      end else if (quiet_count != 3'd7) begin
        quiet_count <= quiet_count + 3'd1;
      end
      drained <= quiet & (quiet_count == 3'd7);
    end
  end

  // The top's own chains are stitched by the flow
  logic [3:0] top_scan_in_unused;

  assign top_scan_in_unused = scan_in[27:24];
  assign scan_out[27:24] = '0;

  // Slices
  ulc_slice u_slice0 (
    .core_clk      (core_clk_root),
    .rst_n         (slice_rst_n[0]),
    .desc_valid    (desc_valid[0]),
    .desc_data     (desc_data[95:0]),
    .desc_ready    (desc_ready[0]),
    .ld_valid      (ld_valid[0]),
    .ld_last       (ld_last),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready[0]),
    .reg_valid     (reg_valid_q[0]),
    .reg_write     (reg_write_q),
    .reg_addr      (reg_addr_q),
    .reg_wdata     (reg_wdata_q),
    .reg_rvalid    (reg_rvalid_slice[0]),
    .reg_rdata     (reg_rdata_slice[31:0]),
    .newest_valid  (newest_valid),
    .newest_symbol (newest_symbol),
    .front_valid   (front_valid[0]),
    .front_stream  (front_stream[0]),
    .front_symbol  (front_symbol[0]),
    .idle          (idle_slice[0]),
    .bist_hold     (hold_q),
    .bist_active   (active_q),
    .bist_write    (write_q),
    .bist_read     (read_q),
    .bist_clear    (clear_q),
    .bist_addr     (addr_q),
    .bist_pattern  (pattern_q),
    .bist_fail     (bist_fail_slice[1:0]),
    .test_mode     (test_mode_static),
    .scan_en       (scan_en_static),
    .mbist_mode    (mbist_mode_static),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .cmd_valid     (slice_cmd_valid[0]),
    .cmd_data      (slice_cmd_data[63:0]),
    .cmd_ready     (slice_cmd_ready[0])
  );

  ulc_slice u_slice1 (
    .core_clk      (core_clk_root),
    .rst_n         (slice_rst_n[1]),
    .desc_valid    (desc_valid[1]),
    .desc_data     (desc_data[191:96]),
    .desc_ready    (desc_ready[1]),
    .ld_valid      (ld_valid[1]),
    .ld_last       (ld_last),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready[1]),
    .reg_valid     (reg_valid_q[1]),
    .reg_write     (reg_write_q),
    .reg_addr      (reg_addr_q),
    .reg_wdata     (reg_wdata_q),
    .reg_rvalid    (reg_rvalid_slice[1]),
    .reg_rdata     (reg_rdata_slice[63:32]),
    .newest_valid  (newest_valid),
    .newest_symbol (newest_symbol),
    .front_valid   (front_valid[1]),
    .front_stream  (front_stream[1]),
    .front_symbol  (front_symbol[1]),
    .idle          (idle_slice[1]),
    .bist_hold     (hold_q),
    .bist_active   (active_q),
    .bist_write    (write_q),
    .bist_read     (read_q),
    .bist_clear    (clear_q),
    .bist_addr     (addr_q),
    .bist_pattern  (pattern_q),
    .bist_fail     (bist_fail_slice[3:2]),
    .test_mode     (test_mode_static),
    .scan_en       (scan_en_static),
    .mbist_mode    (mbist_mode_static),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cmd_valid     (slice_cmd_valid[1]),
    .cmd_data      (slice_cmd_data[127:64]),
    .cmd_ready     (slice_cmd_ready[1])
  );

  ulc_slice u_slice2 (
    .core_clk      (core_clk_root),
    .rst_n         (slice_rst_n[2]),
    .desc_valid    (desc_valid[2]),
    .desc_data     (desc_data[287:192]),
    .desc_ready    (desc_ready[2]),
    .ld_valid      (ld_valid[2]),
    .ld_last       (ld_last),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready[2]),
    .reg_valid     (reg_valid_q[2]),
    .reg_write     (reg_write_q),
    .reg_addr      (reg_addr_q),
    .reg_wdata     (reg_wdata_q),
    .reg_rvalid    (reg_rvalid_slice[2]),
    .reg_rdata     (reg_rdata_slice[95:64]),
    .newest_valid  (newest_valid),
    .newest_symbol (newest_symbol),
    .front_valid   (front_valid[2]),
    .front_stream  (front_stream[2]),
    .front_symbol  (front_symbol[2]),
    .idle          (idle_slice[2]),
    .bist_hold     (hold_q),
    .bist_active   (active_q),
    .bist_write    (write_q),
    .bist_read     (read_q),
    .bist_clear    (clear_q),
    .bist_addr     (addr_q),
    .bist_pattern  (pattern_q),
    .bist_fail     (bist_fail_slice[5:4]),
    .test_mode     (test_mode_static),
    .scan_en       (scan_en_static),
    .mbist_mode    (mbist_mode_static),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cmd_valid     (slice_cmd_valid[2]),
    .cmd_data      (slice_cmd_data[191:128]),
    .cmd_ready     (slice_cmd_ready[2])
  );

  ulc_slice u_slice3 (
    .core_clk      (core_clk_root),
    .rst_n         (slice_rst_n[3]),
    .desc_valid    (desc_valid[3]),
    .desc_data     (desc_data[383:288]),
    .desc_ready    (desc_ready[3]),
    .ld_valid      (ld_valid[3]),
    .ld_last       (ld_last),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready[3]),
    .reg_valid     (reg_valid_q[3]),
    .reg_write     (reg_write_q),
    .reg_addr      (reg_addr_q),
    .reg_wdata     (reg_wdata_q),
    .reg_rvalid    (reg_rvalid_slice[3]),
    .reg_rdata     (reg_rdata_slice[127:96]),
    .newest_valid  (newest_valid),
    .newest_symbol (newest_symbol),
    .front_valid   (front_valid[3]),
    .front_stream  (front_stream[3]),
    .front_symbol  (front_symbol[3]),
    .idle          (idle_slice[3]),
    .bist_hold     (hold_q),
    .bist_active   (active_q),
    .bist_write    (write_q),
    .bist_read     (read_q),
    .bist_clear    (clear_q),
    .bist_addr     (addr_q),
    .bist_pattern  (pattern_q),
    .bist_fail     (bist_fail_slice[7:6]),
    .test_mode     (test_mode_static),
    .scan_en       (scan_en_static),
    .mbist_mode    (mbist_mode_static),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cmd_valid     (slice_cmd_valid[3]),
    .cmd_data      (slice_cmd_data[255:192]),
    .cmd_ready     (slice_cmd_ready[3])
  );

  ulc_slice u_slice4 (
    .core_clk      (core_clk_root),
    .rst_n         (slice_rst_n[4]),
    .desc_valid    (desc_valid[4]),
    .desc_data     (desc_data[479:384]),
    .desc_ready    (desc_ready[4]),
    .ld_valid      (ld_valid[4]),
    .ld_last       (ld_last),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready[4]),
    .reg_valid     (reg_valid_q[4]),
    .reg_write     (reg_write_q),
    .reg_addr      (reg_addr_q),
    .reg_wdata     (reg_wdata_q),
    .reg_rvalid    (reg_rvalid_slice[4]),
    .reg_rdata     (reg_rdata_slice[159:128]),
    .newest_valid  (newest_valid),
    .newest_symbol (newest_symbol),
    .front_valid   (front_valid[4]),
    .front_stream  (front_stream[4]),
    .front_symbol  (front_symbol[4]),
    .idle          (idle_slice[4]),
    .bist_hold     (hold_q),
    .bist_active   (active_q),
    .bist_write    (write_q),
    .bist_read     (read_q),
    .bist_clear    (clear_q),
    .bist_addr     (addr_q),
    .bist_pattern  (pattern_q),
    .bist_fail     (bist_fail_slice[9:8]),
    .test_mode     (test_mode_static),
    .scan_en       (scan_en_static),
    .mbist_mode    (mbist_mode_static),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .cmd_valid     (slice_cmd_valid[4]),
    .cmd_data      (slice_cmd_data[319:256]),
    .cmd_ready     (slice_cmd_ready[4])
  );

  ulc_slice u_slice5 (
    .core_clk      (core_clk_root),
    .rst_n         (slice_rst_n[5]),
    .desc_valid    (desc_valid[5]),
    .desc_data     (desc_data[575:480]),
    .desc_ready    (desc_ready[5]),
    .ld_valid      (ld_valid[5]),
    .ld_last       (ld_last),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready[5]),
    .reg_valid     (reg_valid_q[5]),
    .reg_write     (reg_write_q),
    .reg_addr      (reg_addr_q),
    .reg_wdata     (reg_wdata_q),
    .reg_rvalid    (reg_rvalid_slice[5]),
    .reg_rdata     (reg_rdata_slice[191:160]),
    .newest_valid  (newest_valid),
    .newest_symbol (newest_symbol),
    .front_valid   (front_valid[5]),
    .front_stream  (front_stream[5]),
    .front_symbol  (front_symbol[5]),
    .idle          (idle_slice[5]),
    .bist_hold     (hold_q),
    .bist_active   (active_q),
    .bist_write    (write_q),
    .bist_read     (read_q),
    .bist_clear    (clear_q),
    .bist_addr     (addr_q),
    .bist_pattern  (pattern_q),
    .bist_fail     (bist_fail_slice[11:10]),
    .test_mode     (test_mode_static),
    .scan_en       (scan_en_static),
    .mbist_mode    (mbist_mode_static),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .cmd_valid     (slice_cmd_valid[5]),
    .cmd_data      (slice_cmd_data[383:320]),
    .cmd_ready     (slice_cmd_ready[5])
  );

endmodule
