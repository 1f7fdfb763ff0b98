// Self-checking top-level testbench of nassau_ulc
module nassau_ulc_tb;
  import ulc_model_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h554C4301;
  localparam int WATCHDOG_CYCLES = 90000;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_STEER_SHIFT = 12'h00C;
  localparam bit [11:0] ADDR_BIST_FAIL = 12'h010;
  localparam bit [11:0] ADDR_LOAD_STATUS = 12'h014;
  localparam bit [11:0] ADDR_ING_DROP_STEER = 12'h018;
  localparam bit [11:0] ADDR_ING_DROP_FORMAT = 12'h01C;
  localparam bit [11:0] ADDR_CP_DROP = 12'h020;
  localparam bit [11:0] ADDR_STEER = 12'h080;
  localparam bit [11:0] ADDR_CELL = 12'h100;
  localparam bit [11:0] ADDR_SLICE = 12'h200;

  localparam bit [11:0] SLICE_STREAM_ENABLE = 12'h00;
  localparam bit [11:0] SLICE_RELEASE_TIMEOUT = 12'h04;
  localparam bit [11:0] SLICE_DESC_COUNT = 12'h08;
  localparam bit [11:0] SLICE_CMD_COUNT = 12'h0C;
  localparam bit [11:0] SLICE_DROP_STALE = 12'h10;
  localparam bit [11:0] SLICE_DROP_NO_LIST = 12'h14;
  localparam bit [11:0] SLICE_ORDER_ERRORS = 12'h18;
  localparam bit [11:0] SLICE_WALK_ENTRIES = 12'h1C;
  localparam bit [11:0] SLICE_TIMEOUT_RELEASES = 12'h20;
  localparam bit [11:0] SLICE_BANK_STATUS = 12'h24;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  real period_ns = 0.943;
  int core_high_ps;
  int core_low_ps;

  // DUT ports
  logic [5:0] ing_valid = '0;
  logic [575:0] ing_desc = '0;
  logic [5:0] ing_ready;
  logic cp_valid = 1'b0;
  logic [63:0] cp_req = '0;
  logic cp_ready;
  logic s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bready = 1'b0;
  logic s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_rready = 1'b0;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic [5:0] cmd_valid;
  logic [383:0] cmd_data;
  logic [5:0] cmd_ready = '1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  nassau_ulc dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .ing_valid(ing_valid),
    .ing_desc(ing_desc),
    .ing_ready(ing_ready),
    .cp_valid(cp_valid),
    .cp_req(cp_req),
    .cp_ready(cp_ready),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awready(s_axil_awready),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wready(s_axil_wready),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bready(s_axil_bready),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arready(s_axil_arready),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rready(s_axil_rready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  ulc_model model = new();
  string test_name;
  int seed;
  int cycle = 0;
  bit checking = 0;
  bit finished = 0;
  bit started = 0;
  bit bist_closed = 0;
  bit bist_watch = 0;
  bit run_done = 0;
  int bench_errors = 0;

  // Traffic sources
  typedef struct {
    bit [95:0] data;
    int gap;
  } ingress_item_t;

  // Arrays of queues are sized to a power of two. Verilator 5.046 works on a copy
  // of an element picked by a variable index that its bound check cannot prove, so
  // push_back() and pop_front() on it were lost.
  ingress_item_t ingress_queue[8][$];
  bit ingress_enable[6];
  logic [95:0] ingress_word[6];
  bit ingress_present[6];
  int ingress_accepted[6];
  int ingress_waited[6];

  bit [63:0] cplane_queue[$];
  bit cplane_enable = 1;
  bit cplane_present = 0;
  bit [63:0] cplane_word;
  int cplane_accepted = 0;

  // Command sinks
  int ready_percent[6];
  bit ready_hold[6];
  int commands_seen[6];
  int commands_total = 0;
  bit reset_window = 0;

  // Latency and throughput bookkeeping
  int latency_checked = 0;
  int latency_max = 0;
  int window_start = -1;
  int window_end = -1;
  int window_commands = 0;

  // Offer and first command of each section of the watched slices, keyed by section ID
  bit [5:0] watch_slices = '0;
  int offered_at[int];
  int first_at[int];

  // $finish lets the running process go on to its next wait, so later code checks failed
  bit failed = 0;

  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1;
    $finish;
  endtask

  function automatic void bench_error(string text);
    model_error(text);
  endfunction

  // Every draw goes through one variable. Verilator otherwise takes $urandom for
  // a pure call and may reorder the draws of a task, and it does so differently
  // with coverage on, so the two builds would see different traffic.
  int unsigned last_draw;

  function automatic int unsigned draw();
    last_draw = $urandom;
    return last_draw;
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    core_high_ps = $rtoi(period_ns * 500.0);
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    // Both clocks come from one process so that every other core edge is an
    // AXI edge in the same time step. The first edge comes after the low phase,
    // so no process sees an edge at time zero.
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5ns;
      scan_clk = ~scan_clk;
    end
  end

  // Descriptor and list words
  function automatic bit [21:0] ident_of(int number);
    int total;
    bit [21:0] ident;
    total = 286714 + number;
    ident[3:0] = 4'(total % 14);
    ident[9:4] = 6'((total / 14) % 8);
    ident[13:10] = 4'((total / 112) % 10);
    ident[21:14] = 8'((total / 1120) % 256);
    return ident;
  endfunction

  function automatic bit [95:0] make_desc(int number, int eaxc, int section, int start_prb,
                                          int num_prb, int beam, int filler = 0);
    bit [95:0] word;
    word = '0;
    word[95:74] = ident_of(number);
    word[73:58] = 16'(eaxc);
    word[57:46] = 12'(section);
    word[45:37] = 9'(start_prb);
    word[36:28] = 9'(num_prb);
    word[27:13] = 15'(beam);
    word[12:0] = 13'(filler);
    return word;
  endfunction

  function automatic bit [63:0] make_header(int number, int cell_index, bit empty = 0);
    bit [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[62:41] = ident_of(number);
    word[40:37] = 4'(cell_index);
    word[36] = empty;
    return word;
  endfunction

  function automatic bit [63:0] make_entry(bit last, int start_prb, int end_prb, int beam,
                                           int section, int mask);
    bit [63:0] word;
    word = '0;
    word[62] = last;
    word[61:53] = 9'(start_prb);
    word[52:44] = 9'(end_prb);
    word[43:29] = 15'(beam);
    word[28:17] = 12'(section);
    word[16:3] = 14'(mask);
    return word;
  endfunction

  function automatic void send_desc(int port, bit [95:0] word, int gap = 0);
    ingress_item_t item;
    item.data = word;
    item.gap = gap;
    ingress_queue[port].push_back(item);
  endfunction

  function automatic void send_words(bit [63:0] words[$]);
    foreach (words[i])
      cplane_queue.push_back(words[i]);
  endfunction

  // Per-cycle sources, sinks and model
  always @(posedge core_clk) begin
    bit [5:0] valid_next;
    bit [5:0] ready_next;
    logic [575:0] desc_next;
    ingress_item_t next_item;

    cycle++;
    if (cycle > WATCHDOG_CYCLES && !finished)
      fail($sformatf("watchdog at cycle %0d", cycle));

    // Transfers of this edge
    if (bist_closed && ((ing_valid & ing_ready) != 0 || (cp_valid && cp_ready)))
      bench_error($sformatf("cycle %0d: a port took a transfer during memory BIST", cycle));
    for (int p = 0; p < 6; p++)
      if (ing_valid[p] && ing_ready[p]) begin
        model.ingress(p, ing_desc[96*p +: 96], cycle);
        ingress_present[p] = 0;
        ingress_accepted[p]++;
      end
    if (cp_valid && cp_ready) begin
      model.cplane(cp_req);
      cplane_present = 0;
      cplane_accepted++;
    end

    // The loader closes an open list when a BIST start closes the ports
    if (bist_watch && !cp_ready) begin
      model.bist_begin(cycle);
      untime_all();
      bist_watch = 0;
    end

    model.step(cycle);

    for (int s = 0; s < 6; s++) begin
      if (cmd_valid[s] && cmd_ready[s])
        check_command(s, cmd_data[64*s +: 64]);
      if (!cmd_ready[s])
        stall_slice(s);
    end

    // Next words
    for (int p = 0; p < 6; p++)
      if (!ingress_present[p] && ingress_enable[p] && ingress_queue[p].size() > 0) begin
        next_item = ingress_queue[p][0];
        if (ingress_waited[p] < next_item.gap) begin
          ingress_waited[p]++;
        end else begin
          ingress_queue[p].delete(0);
          ingress_waited[p] = 0;
          ingress_word[p] = next_item.data;
          ingress_present[p] = 1;
          if (watch_slices != 0)
            offered_at[int'(next_item.data[57:46])] = cycle + 1;
        end
      end
    if (!cplane_present && cplane_enable && cplane_queue.size() > 0) begin
      cplane_word = cplane_queue[0];
      cplane_queue.delete(0);
      cplane_present = 1;
    end

    for (int p = 0; p < 6; p++) begin
      valid_next[p] = ingress_present[p];
      desc_next[96*p +: 96] = ingress_word[p];
    end
    ing_desc <= desc_next;
    ing_valid <= valid_next;
    cp_valid <= cplane_present;
    cp_req <= cplane_word;

    for (int s = 0; s < 6; s++)
      ready_next[s] = !ready_hold[s] && (ready_percent[s] >= 100 || int'(draw() % 100) < ready_percent[s]);
    cmd_ready <= ready_next;
  end

  function automatic void stall_slice(int s);
    ulc_slice_model slice;
    slice = model.slice[s];
    slice.stall_seen = 1;
    if (slice.timing_ok || slice.head_valid) begin
      slice.timing_ok = 0;
      slice.timed_head = 0;
      foreach (slice.expected[i]) begin
        slice.expected[i].low = -1;
        slice.expected[i].high = -1;
        slice.expected[i].due = -1;
        slice.expected[i].latency_check = 0;
      end
    end
  endfunction

  function automatic void untime_all();
    for (int s = 0; s < 6; s++)
      stall_slice(s);
  endfunction

  // No port takes a transfer while the logic behind it is in reset. The request
  // takes a few cycles through the synchronizer, so the first cycles are allowed.
  int core_reset_cycles = 0;
  int axi_reset_cycles = 0;

  always @(posedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 5 && (ing_ready !== 6'h00 || cp_ready !== 1'b0))
      bench_error($sformatf("cycle %0d: ing_ready 0x%0h cp_ready %0b during a core reset", cycle, ing_ready, cp_ready));
  end

  always @(posedge axi_clk) begin
    axi_reset_cycles = axi_rst_n ? 0 : axi_reset_cycles + 1;
    if ((axi_reset_cycles > 2 || core_reset_cycles > 5) &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      bench_error($sformatf("cycle %0d: AXI ready high during a reset", cycle));
  end

  // Command checker
  function automatic void check_command(int s, bit [63:0] data);
    ulc_slice_model slice;
    ulc_command command;
    slice = model.slice[s];
    commands_seen[s]++;
    commands_total++;
    if (ulc_log::trace)
      $display("%0d: slice %0d command %s", cycle, s, command_text(data));
    if (window_start >= 0 && cycle >= window_start && cycle < window_end)
      window_commands++;
    if (!checking)
      return;
    if (switch_command(s, data))
      return;

    if (slice.free_mode) begin
      if (slice.current.size() == 0) begin
        model.load_flush(cycle);
        if (!slice.take_head(data, cycle)) begin
          bench_error($sformatf("cycle %0d slice %0d: command %s matches no waiting descriptor",
                                cycle, s, command_text(data)));
          return;
        end
      end
      command = slice.current.pop_front();
    end else begin
      if (slice.expected.size() == 0)
        slice.catch_up(cycle);
      if (slice.expected.size() == 0) begin
        bench_error($sformatf("cycle %0d slice %0d: unexpected command %s", cycle, s, command_text(data)));
        return;
      end
      command = slice.expected.pop_front();
    end

    command.seen = cycle;
    if (command.data != data) begin
      bench_error($sformatf("cycle %0d slice %0d descriptor %0d: command %s, expected %s",
                            cycle, s, command.serial, command_text(data), command_text(command.data)));
      return;
    end
    if (watch_slices[s] && !first_at.exists(int'(data[57:46])))
      first_at[int'(data[57:46])] = cycle;
    if (reset_window)
      return;
    if (command.due >= 0 && cycle != command.due)
      bench_error($sformatf("cycle %0d slice %0d descriptor %0d: command due at cycle %0d",
                            cycle, s, command.serial, command.due));
    if (command.low >= 0 && cycle < command.low)
      bench_error($sformatf("cycle %0d slice %0d descriptor %0d: command before its span starts at %0d",
                            cycle, s, command.serial, command.low));
    if (command.high >= 0 && cycle > command.high)
      bench_error($sformatf("cycle %0d slice %0d descriptor %0d: command after its span ended at %0d",
                            cycle, s, command.serial, command.high));
    if (command.latency_check) begin
      int latency;
      latency = cycle - command.accept;
      latency_checked++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != 10)
        bench_error($sformatf("cycle %0d slice %0d descriptor %0d: latency %0d cycles, specified 10",
                              cycle, s, command.serial, latency));
    end
  endfunction

  // AXI4-Lite master, sampling and driving on the falling edge of axi_clk.
  // A handshake seen there completes at the next rising edge. One process owns
  // the handshakes and the tasks queue requests to it, which keeps every call
  // site small for Verilator, since it inlines every task.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int axi_issued = 0;
  int axi_completed = 0;
  bit [31:0] axi_result_data[int];
  bit [1:0] axi_result_response[int];

  initial begin : axi_master
    axi_request_t request;
    bit address_now;
    bit data_now;
    bit response_now;
    int wait_cycles;
    forever begin
      @(negedge axi_clk);
      if (axi_requests.size() > 0) begin
        request = axi_requests.pop_front();
        wait_cycles = 0;
        if (request.write) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = request.address;
          s_axil_awprot = 3'(request.address[4:2]);
          s_axil_wvalid = 1'b1;
          s_axil_wdata = request.data;
          s_axil_wstrb = request.strobe;
          s_axil_bready = 1'b1;
          while (s_axil_awvalid || s_axil_wvalid) begin
            address_now = s_axil_awvalid && s_axil_awready;
            data_now = s_axil_wvalid && s_axil_wready;
            @(negedge axi_clk);
            if (address_now)
              s_axil_awvalid = 1'b0;
            if (data_now)
              s_axil_wvalid = 1'b0;
            if (++wait_cycles > 20000)
              fail($sformatf("AXI write to 0x%03h not accepted", request.address));
          end
          do begin
            response_now = s_axil_bvalid;
            axi_result_response[axi_completed] = s_axil_bresp;
            axi_result_data[axi_completed] = '0;
            @(negedge axi_clk);
            if (++wait_cycles > 20000)
              fail($sformatf("AXI write to 0x%03h has no response", request.address));
          end while (!response_now);
          s_axil_bready = 1'b0;
        end else begin
          s_axil_arvalid = 1'b1;
          s_axil_araddr = request.address;
          s_axil_arprot = 3'(request.address[5:3]);
          s_axil_rready = 1'b1;
          do begin
            address_now = s_axil_arready;
            @(negedge axi_clk);
            if (++wait_cycles > 20000)
              fail($sformatf("AXI read of 0x%03h not accepted", request.address));
          end while (!address_now);
          s_axil_arvalid = 1'b0;
          do begin
            data_now = s_axil_rvalid;
            axi_result_data[axi_completed] = s_axil_rdata;
            axi_result_response[axi_completed] = s_axil_rresp;
            @(negedge axi_clk);
            if (++wait_cycles > 20000)
              fail($sformatf("AXI read of 0x%03h has no response", request.address));
          end while (!data_now);
          s_axil_rready = 1'b0;
        end
        axi_completed++;
      end
    end
  end

  task automatic axi_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, output bit [31:0] read_data, output bit [1:0] response);
    int ticket;
    axi_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    ticket = axi_issued++;
    axi_requests.push_back(request);
    wait (axi_completed > ticket);
    read_data = axi_result_data[ticket];
    response = axi_result_response[ticket];
    axi_result_data.delete(ticket);
    axi_result_response.delete(ticket);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response);
    bit [31:0] unused;
    axi_access(1, address, data, strobe, unused, response);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_access(0, address, 32'h0, 4'h0, data, response);
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != OKAY)
      bench_error($sformatf("write of 0x%03h: response %0d", address, response));
    model_write(address, data, strobe);
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY)
      bench_error($sformatf("read of 0x%03h: response %0d", address, response));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] value, input string name);
    bit [31:0] data;
    read_reg(address, data);
    if (data !== value)
      bench_error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, value));
  endtask

  // The model sees a write once its response has come back
  function automatic void model_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] mask;
    bit [31:0] old;
    int s;
    int offset;
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = strobe[b] ? 8'hFF : 8'h00;
    address[1:0] = 2'b00;
    if (address == ADDR_STEER_SHIFT) begin
      old = model.steer_shift;
      model.steer_shift = ((old & ~mask) | (data & mask)) & 32'hF;
    end else if (address == ADDR_CONTROL) begin
      if (data[1] && strobe[0])
        model.clear_counters();
    end else if (address == ADDR_LOAD_STATUS) begin
      model.load_status &= ~(data[5:0] & mask[5:0]);
    end else if (address >= ADDR_STEER && address < ADDR_STEER + 12'h80) begin
      old = model.steer[(address - ADDR_STEER) >> 2];
      model.steer[(address - ADDR_STEER) >> 2] = 9'(((old & ~mask) | (data & mask)) & 32'h177);
    end else if (address >= ADDR_CELL && address < ADDR_CELL + 12'h40) begin
      old = model.cell_mask[(address - ADDR_CELL) >> 2];
      model.cell_mask[(address - ADDR_CELL) >> 2] = 6'(((old & ~mask) | (data & mask)) & 32'h3F);
    end else if (address >= ADDR_SLICE && address < ADDR_SLICE + 12'h180) begin
      s = (address - ADDR_SLICE) >> 6;
      offset = (address - ADDR_SLICE) & 12'h3F;
      if (offset == SLICE_STREAM_ENABLE) begin
        old = model.slice[s].stream_enable;
        model.slice[s].stream_enable = ((old & ~mask) | (data & mask)) & 32'hFF;
      end else if (offset == SLICE_RELEASE_TIMEOUT) begin
        old = model.slice[s].release_timeout;
        model.slice[s].release_timeout = ((old & ~mask) | (data & mask)) & 32'hFFFF;
      end
    end
  endfunction

  function automatic bit [11:0] slice_reg(int s, bit [11:0] offset);
    return ADDR_SLICE + 12'(s * 64) + offset;
  endfunction

  // Steering helpers: key k carries eAxC k when STEER_SHIFT is 0
  task automatic steer(int key, int s, int stream);
    write_reg(ADDR_STEER + 12'(4 * key), 32'h100 | (s << 4) | stream);
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit sources_empty();
    for (int p = 0; p < 6; p++)
      if (ingress_queue[p].size() > 0 || ingress_present[p])
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit = 20000, string where = "");
    int waited;
    waited = 0;
    while (!(sources_empty() && model.pending() == 0)) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        for (int s = 0; s < 6; s++)
          $display("slice %0d: %0d descriptors and %0d commands owed", s,
                   model.slice[s].pending_descriptors(),
                   model.slice[s].expected.size() + model.slice[s].current.size());
        fail($sformatf("hang %s: traffic did not drain in %0d cycles", where, limit));
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_cplane(int limit = 20000, string where = "");
    int waited;
    waited = 0;
    while (cplane_queue.size() > 0 || cplane_present) begin
      @(posedge core_clk);
      if (++waited > limit)
        fail($sformatf("hang %s: C-plane requests not taken in %0d cycles", where, limit));
    end
  endtask

  task automatic wait_accepted(int count, int limit, string where);
    int waited;
    waited = 0;
    while (cplane_accepted < count) begin
      @(posedge core_clk);
      if (++waited > limit)
        fail($sformatf("hang %s: %0d of %0d C-plane requests taken in %0d cycles", where,
                       cplane_accepted, count, limit));
    end
  endtask

  // Start of every run
  task automatic start_block();
    for (int p = 0; p < 6; p++) begin
      ingress_enable[p] = 1;
      ingress_present[p] = 0;
      ingress_accepted[p] = 0;
      ingress_waited[p] = 0;
      ready_percent[p] = 100;
      ready_hold[p] = 0;
      commands_seen[p] = 0;
    end
    // Both resets fall after two cycles, so the synchronizers see a falling edge
    wait_cycles(2);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(20);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (ing_ready !== 6'h3F || cp_ready !== 1'b1)
      @(posedge core_clk);
    // The responses stay at OKAY with zero data until the first access
    if (s_axil_bresp !== OKAY || s_axil_rresp !== OKAY || s_axil_rdata !== 32'h0)
      bench_error($sformatf("responses after reset: bresp %0d rresp %0d rdata 0x%08h", s_axil_bresp,
                            s_axil_rresp, s_axil_rdata));
    model.core_reset();
    checking = 1;
    commands_total = 0;
    for (int s = 0; s < 6; s++)
      commands_seen[s] = 0;
    wait_cycles(4);
  endtask

  // Counters of the block against the model
  task automatic check_counters(bit skip_walks = 0);
    expect_reg(ADDR_ING_DROP_STEER, 32'(model.ing_drop_steer), "ING_DROP_STEER");
    expect_reg(ADDR_ING_DROP_FORMAT, 32'(model.ing_drop_format), "ING_DROP_FORMAT");
    expect_reg(ADDR_CP_DROP, 32'(model.cp_drop), "CP_DROP");
    expect_reg(ADDR_LOAD_STATUS, 32'(model.load_status), "LOAD_STATUS");
    for (int s = 0; s < 6; s++) begin
      ulc_slice_model slice;
      bit [31:0] data;
      slice = model.slice[s];
      expect_reg(slice_reg(s, SLICE_DESC_COUNT), 32'(slice.desc_count), $sformatf("slice %0d DESC_COUNT", s));
      expect_reg(slice_reg(s, SLICE_CMD_COUNT), 32'(slice.cmd_count), $sformatf("slice %0d CMD_COUNT", s));
      expect_reg(slice_reg(s, SLICE_DROP_STALE), 32'(slice.drop_stale), $sformatf("slice %0d DROP_STALE", s));
      expect_reg(slice_reg(s, SLICE_DROP_NO_LIST), 32'(slice.drop_no_list), $sformatf("slice %0d DROP_NO_LIST", s));
      expect_reg(slice_reg(s, SLICE_ORDER_ERRORS), 32'(slice.order_errors), $sformatf("slice %0d ORDER_ERRORS", s));
      if (!skip_walks && !slice.free_mode)
        expect_reg(slice_reg(s, SLICE_WALK_ENTRIES), 32'(slice.walk_entries), $sformatf("slice %0d WALK_ENTRIES", s));
      expect_reg(slice_reg(s, SLICE_TIMEOUT_RELEASES), 32'(slice.timeout_releases),
                 $sformatf("slice %0d TIMEOUT_RELEASES", s));
      read_reg(slice_reg(s, SLICE_BANK_STATUS), data);
      if (!same_banks(data, slice.bank_status()))
        bench_error($sformatf("slice %0d BANK_STATUS reads 0x%0h, expected banks 0x%0h in either order",
                              s, data, slice.bank_status()));
    end
  endtask

  // Which bank takes a list is not specified, so the two states are compared as a pair
  function automatic bit same_banks(bit [31:0] seen, int expected);
    bit [1:0] a;
    bit [1:0] b;
    a = expected[1:0];
    b = expected[3:2];
    if (seen[31:4] != 0)
      return 0;
    return (seen[1:0] == a && seen[3:2] == b) || (seen[1:0] == b && seen[3:2] == a);
  endfunction

  // Costs that the specification states outright, checked against the model
  function automatic void expect_cost(int s, int section, int cycles, string what);
    int found;
    found = -2;
    foreach (model.slice[s].cost_of_section[key])
      if (key == section)
        found = model.slice[s].cost_of_section[key];
    if (found != cycles)
      bench_error($sformatf("%s: model gives %0d cycles, the specification %0d", what, found, cycles));
  endfunction

  function automatic int interval_of(int j);
    return j - j / 8;
  endfunction

  // Workload traffic: each section overlaps exactly one single-PRB interval
  localparam int WORK_DESC = 256;
  localparam int WORK_LIST = 225;

  function automatic int work_beam(int interval);
    return interval % 2 == 1 ? 15'h5555 : 15'h2AAA;
  endfunction

  function automatic void work_list(int number, int cell_index, int entries);
    bit [63:0] words[$];
    int symbol;
    symbol = ident_of(number)[3:0];
    words.push_back(make_header(number, cell_index));
    for (int i = 0; i < entries; i++)
      words.push_back(make_entry(i == entries - 1, i, i, work_beam(i),
                                 i % 2 == 1 ? 12'hAAA ^ (i >> 1) : 12'h555 ^ (i >> 1),
                                 (i % 2 == 1 ? 14'h2AAA : 14'h1555) | (1 << symbol)));
    send_words(words);
  endfunction

  function automatic void work_traffic(int port, int number, int key_a, int key_b, int count);
    for (int j = 0; j < count; j++) begin
      int key;
      int eaxc;
      key = j % 2 == 1 ? key_b : key_a;
      eaxc = key | (j % 2 == 1 ? 16'hAAA0 : 16'h5540);
      send_desc(port, make_desc(number, eaxc, j % 2 == 1 ? 12'hAAA ^ (j >> 1) : 12'h555 ^ (j >> 1),
                                interval_of(j), 1, work_beam(interval_of(j)),
                                j % 2 == 1 ? 13'h0AAA : 13'h1555));
    end
  endfunction

  // Slice s takes keys 2s and 2s+1 as streams 2s and 2s+1 (modulo 8)
  task automatic work_setup(bit [5:0] slices);
    for (int s = 0; s < 6; s++)
      if (slices[s]) begin
        steer(2 * s, s, (2 * s) % 8);
        steer(2 * s + 1, s, (2 * s + 1) % 8);
        write_reg(slice_reg(s, SLICE_STREAM_ENABLE), (32'h3 << ((2 * s) % 8)));
      end
    write_reg(ADDR_CELL, 32'(slices));
  endtask

  //--------------------------------------------------------------------------
  // workload
  task automatic run_workload();
    int symbols;
    int first_cycle;
    symbols = 12;
    work_setup(6'h3F);
    for (int n = 0; n < symbols; n++)
      work_list(n, 0, WORK_LIST);
    while (cplane_accepted < 2 * (WORK_LIST + 1))
      @(posedge core_clk);
    wait_cycles(40);

    for (int n = 0; n < symbols; n++)
      for (int s = 0; s < 6; s++)
        work_traffic(s, n, 2 * s, 2 * s + 1, WORK_DESC);

    while (commands_total == 0)
      @(posedge core_clk);
    first_cycle = cycle;
    window_start = first_cycle + 512;
    window_end = window_start + 2048;
    wait_idle(40000, "in the workload");
    check_counters();
    $display("FIGURE descriptors_per_cycle %0.3f", real'(window_commands) / real'(window_end - window_start));
    $display("FIGURE cycles %0d", cycle);
    if (window_commands != 6 * (window_end - window_start))
      bench_error($sformatf("workload retired %0d descriptors in %0d cycles, the specification gives 6 per cycle",
                            window_commands, window_end - window_start));
  endtask

  //--------------------------------------------------------------------------
  // overlaps: slice 1 on port 1, stream 0
  task automatic run_overlaps();
    bit [63:0] words[$];
    int x;
    int y;
    x = 15'h1234;
    y = 15'h6ACD;
    steer(4, 1, 0);
    steer(5, 1, 1);
    write_reg(slice_reg(1, SLICE_STREAM_ENABLE), 32'h1);
    write_reg(ADDR_CELL + 4, 32'h02);

    // Symbol 0: overlapping intervals, every fifth PRB, ten wide
    words.push_back(make_header(0, 1));
    for (int i = 0; i < 30; i++)
      words.push_back(make_entry(i == 29, 5 * i, 5 * i + 9, x, 100 + i, 14'h3FFF));
    send_words(words);
    words.delete();

    // Symbol 1: a full-band interval ahead of narrow ones
    words.push_back(make_header(1, 1));
    words.push_back(make_entry(0, 0, 272, y, 500, 14'h3FFF));
    for (int i = 0; i < 60; i++)
      words.push_back(make_entry(i == 59, 4 * i, 4 * i + 3, x, 600 + i, 14'h3FFF));
    send_words(words);
    words.delete();

    // Symbol 2: one full-band interval more than the window holds, each with its own beam
    words.push_back(make_header(2, 1));
    for (int i = 0; i <= WINDOW_DEPTH; i++)
      words.push_back(make_entry(i == WINDOW_DEPTH, 0, 272, 15'h100 + i, 900 + i, 14'h3FFF));
    send_words(words);

    while (cplane_accepted < 2 + 30 + 61)
      @(posedge core_clk);
    wait_cycles(40);

    // Sections of symbol 0 with one, two and three overlaps
    send_desc(1, make_desc(0, 4, 1, 0, 3, x));
    send_desc(1, make_desc(0, 4, 2, 6, 2, x));
    send_desc(1, make_desc(0, 4, 3, 8, 5, x));
    send_desc(1, make_desc(0, 4, 4, 12, 1, y));
    send_desc(1, make_desc(0, 4, 5, 20, 1, x));
    send_desc(1, make_desc(0, 4, 6, 22, 10, x));
    send_desc(1, make_desc(0, 4, 7, 40, 20, x));
    send_desc(1, make_desc(0, 4, 8, 100, 1, x));
    send_desc(1, make_desc(0, 4, 9, 103, 1, x));
    // Stream 1 starts late, and its walks stop before the first entry past the section
    send_desc(1, make_desc(0, 5, 10, 0, 5, x));
    send_desc(1, make_desc(0, 5, 11, 6, 3, x));
    wait_idle(4000, "in symbol 0");
    expect_cost(1, 1, 1, "one overlap");
    expect_cost(1, 3, 3, "three overlaps");
    expect_cost(1, 4, 1, "no overlap");
    expect_cost(1, 10, 4, "late stream, walk over one entry");
    expect_cost(1, 11, 5, "late stream, walk over two entries");

    // Symbol 1: narrow sections pass the full-band entry at one per cycle
    for (int i = 0; i < 50; i++)
      send_desc(1, make_desc(1, 4, 20 + i, 4 * i + 1, 2, x));
    send_desc(1, make_desc(1, 4, 91, 200, 20, x));
    send_desc(1, make_desc(1, 4, 90, 240, 20, y));
    wait_idle(4000, "in symbol 1");
    for (int i = 0; i < 50; i++)
      expect_cost(1, 20 + i, 1, "narrow section beside a full-band interval");
    expect_cost(1, 90, 1, "section on the full-band interval");
    expect_cost(1, 91, 5, "section over five narrow intervals");

    // Symbol 2: the worked example, two cycles per section
    wait_cplane(4000, "before symbol 2");
    wait_cycles(40);
    send_desc(1, make_desc(2, 4, 200, 0, 10, 15'h103));
    send_desc(1, make_desc(2, 4, 201, 10, 10, 15'h103));
    send_desc(1, make_desc(2, 4, 202, 20, 10, 15'h100 + WINDOW_DEPTH));
    send_desc(1, make_desc(2, 4, 203, 30, 10, 15'h100));
    send_desc(1, make_desc(2, 4, 204, 272, 1, 15'h100 + WINDOW_DEPTH - 1));
    send_desc(1, make_desc(2, 4, 205, 272, 1, 15'h100 + WINDOW_DEPTH - 1));
    wait_idle(4000, "in symbol 2");
    expect_cost(1, 200, 2, "worked example, first section");
    expect_cost(1, 201, 2, "worked example, next section");
    expect_cost(1, 202, 2, "worked example, section on the beam of the entry beyond the window");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // far_streams: slice 2 on port 2, streams 0 and 1 far apart
  task automatic run_far_streams();
    int x;
    x = 15'h0F0F;
    // Every slice s on port s, keys 4s and 4s+1 as streams 0 and 1, cell 8+s.
    // Two symbols, so that each bank of each slice walks beside its window.
    for (int s = 0; s < 6; s++) begin
      steer(4 * s, s, 0);
      steer(4 * s + 1, s, 1);
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h3);
      write_reg(ADDR_CELL + 12'(4 * (8 + s)), 32'(1 << s));
    end
    for (int n = 3; n < 5; n++)
      for (int s = 0; s < 6; s++) begin
        bit [63:0] words[$];
        words.push_back(make_header(n, 8 + s));
        for (int i = 0; i < 64; i++)
          words.push_back(make_entry(i == 63, 4 * i, 4 * i + 3, x, 50 + i, 14'h3FFF));
        send_words(words);
      end
    wait_cplane(4000, "before the streams");
    wait_cycles(40);

    for (int n = 3; n < 5; n++) begin
      for (int s = 0; s < 6; s++) begin
        int near;
        int far;
        near = 4 * s + 1;
        far = 4 * s;
        // Stream 1 waits at PRB 0 while stream 0 runs 40 intervals ahead
        send_desc(s, make_desc(n, near, 1, 0, 4, x));
        send_desc(s, make_desc(n, far, 2, 160, 4, x));
        send_desc(s, make_desc(n, near, 3, 0, 2, x));
        send_desc(s, make_desc(n, far, 4, 164, 4, x));
        send_desc(s, make_desc(n, near, 5, 2, 2, x));
        send_desc(s, make_desc(n, far, 6, 168, 4, x));
        // Then both move on
        for (int i = 0; i < 10; i++) begin
          send_desc(s, make_desc(n, near, 10 + 2 * i, 4 * (i + 1), 4, x));
          send_desc(s, make_desc(n, far, 11 + 2 * i, 172 + 4 * i, 4, x));
        end
        send_desc(s, make_desc(n, near, 40, 44, 1, x));
      end
      wait_idle(6000, "with far streams");
      // The window holds entries 0 to WINDOW_DEPTH - 1, so a side walk to entry 40 + k
      // reads 41 + k - WINDOW_DEPTH entries.
      for (int s = 0; s < 6; s++) begin
        expect_cost(s, 1, 1, $sformatf("slice %0d symbol %0d, near stream", s, n));
        for (int k = 0; k < 3; k++)
          expect_cost(s, 2 + 2 * k, 42 + k - WINDOW_DEPTH,
                      $sformatf("slice %0d symbol %0d, far stream, side walk to entry %0d", s, n, 40 + k));
      end
    end
    check_counters();
    sweep_windows(17926, 12);
    check_counters();
    slot_scenarios(17940);
    check_counters();
    side_scenarios(17990);
    check_counters();
    held_banks(18030);
    check_counters();
    refill_scenarios(18040);
    check_counters();
    early_read_scenarios(18070);
    check_counters();
    long_walk_scenarios(18120);
    check_counters();
    late_departure_scenarios(18130);
    check_counters();
    frontier_in_flight_scenarios(18150);
    check_counters();
    walk_in_advance_scenarios(18180);
    check_counters();
    side_then_behind_scenarios(18190);
    check_counters();
    shorter_list_scenarios(18200);
    check_counters();
  endtask

  // Random lists and sections on every slice, timed by the model. Starts and ends
  // crowd around the PRB numbers where the upper bits change, so the compares meet
  // operands that differ only in their lower bits, and the symbols sit in frame 16
  // and later, where the frame's upper bits are set.
  function automatic int sweep_base();
    int bases[8];
    bases = '{0, 6, 14, 29, 60, 124, 250, 200};
    return bases[draw() % 8];
  endfunction

  function automatic void sweep_list(int number, int cell_index, int base, int beam_a, int beam_b);
    bit [63:0] words[$];
    int entries;
    int start;
    int symbol;
    symbol = ident_of(number)[3:0];
    entries = 14 + draw() % 40;
    words.push_back(make_header(number, cell_index));
    start = base;
    for (int i = 0; i < entries; i++) begin
      int finish;
      int mask;
      start += int'(draw() % 3);
      if (start > 272)
        start = 272;
      finish = draw() % 9 == 0 ? 272 : start + int'(draw() % 10);
      if (finish > 272)
        finish = 272;
      mask = draw() % 7 == 0 ? 14'h3FFF & ~(1 << symbol) : 14'h3FFF;
      words.push_back(make_entry(i == entries - 1, start, finish, draw() % 3 == 0 ? beam_b : beam_a,
                                 draw(), mask));
    end
    send_words(words);
  endfunction

  function automatic void sweep_traffic(int s, int number, int base, int beam_a, int beam_b);
    int position[3];
    int late;
    late = draw() % 3 == 0 ? 8 + int'(draw() % 12) : 0;
    for (int k = 0; k < 3; k++)
      position[k] = base + int'(draw() % 4);
    for (int j = 0; j < 40; j++) begin
      int which;
      int count;
      which = j < late ? 0 : int'(draw() % 3);
      count = 1 + int'(draw() % 4 == 0 ? draw() % 16 : draw() % 4);
      if (position[which] + count > 273)
        count = 273 - position[which];
      send_desc(s, make_desc(number, 4 * s + which, draw(), position[which], count,
                             draw() % 3 == 0 ? beam_b : beam_a));
      position[which] += int'(draw() % 4);
      if (position[which] > 272)
        position[which] = 272;
    end
  endfunction

  // Keys 4s, 4s+1 and 4s+2 carry streams s, s+5 and s+3 (modulo 8) to slice s, so
  // that every stream number meets the others
  function automatic int sweep_stream(int s, int which);
    int offsets[3];
    offsets = '{0, 5, 3};
    return (s + offsets[which]) % 8;
  endfunction

  task automatic sweep_windows(int first_number, int symbols);
    int base[6];
    int beam_a[6];
    int beam_b[6];
    for (int s = 0; s < 6; s++) begin
      for (int k = 0; k < 3; k++)
        steer(4 * s + k, s, sweep_stream(s, k));
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), (1 << sweep_stream(s, 0)) | (1 << sweep_stream(s, 1)) |
                (1 << sweep_stream(s, 2)));
    end
    for (int n = first_number; n < first_number + symbols; n++) begin
      for (int s = 0; s < 6; s++) begin
        base[s] = sweep_base();
        beam_a[s] = draw() % 32768;
        beam_b[s] = beam_a[s] ^ (1 << (draw() % 15));
        sweep_list(n, 8 + s, base[s], beam_a[s], beam_b[s]);
      end
      wait_cplane(4000, "for a sweep list");
      wait_cycles(60);
      for (int s = 0; s < 6; s++)
        sweep_traffic(s, n, base[s], beam_a[s], beam_b[s]);
      wait_idle(6000, "in a sweep");
    end
  endtask

  // Window entries at each slot position against the departure rules, on every
  // slice and in both banks. The first slots hold full-band intervals, so the
  // entries under test sit at slot k.
  //  - Kept by the head: stream B's head arrives below the mark that stream A has
  //    just raised, and overlaps the entry at slot k after k full-band ones, so the
  //    entry must stay until the head has served it.
  //  - Departed end: the entries at slot k end at D and then D - 1, with D odd, so
  //    the departed end stays at D and a head starting at D still walks behind.
  localparam int SLOT_BEAM = 15'h2B6A;
  localparam int SLOT_OTHER = 15'h54D5;

  function automatic void slot_list(int number, int cell_index, int k, bit departed, int finish);
    bit [63:0] words[$];
    words.push_back(make_header(number, cell_index));
    for (int i = 0; i < k; i++)
      words.push_back(make_entry(0, 0, 272, departed ? SLOT_OTHER : SLOT_BEAM, 10 + i, 14'h3FFF));
    if (departed) begin
      words.push_back(make_entry(0, 0, finish, SLOT_BEAM, 30, 14'h3FFF));
      words.push_back(make_entry(0, 0, finish - 1, SLOT_BEAM, 31, 14'h3FFF));
    end else begin
      for (int i = 0; i < 3 && k + i < WINDOW_DEPTH; i++)
        words.push_back(make_entry(0, 5 + 2 * i, 6 + 2 * i, SLOT_BEAM, 30 + i, 14'h3FFF));
    end
    words.push_back(make_entry(0, finish + 20, finish + 30, SLOT_OTHER, 40, 14'h3FFF));
    words.push_back(make_entry(1, finish + 20, finish + 40, SLOT_BEAM, 41, 14'h3FFF));
    send_words(words);
  endfunction

  task automatic slot_scenarios(int first_number);
    int number;
    int finishes[4];
    finishes = '{9, 33, 127, 225};
    for (int s = 0; s < 6; s++)
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), (1 << sweep_stream(s, 0)) | (1 << sweep_stream(s, 1)));
    number = first_number;
    for (int departed = 0; departed < 2; departed++)
      for (int k = departed ? 0 : 2; k < WINDOW_DEPTH - departed; k++)
        for (int bank = 0; bank < 2; bank++) begin
          int finish;
          finish = departed ? finishes[(k + bank) % 4] : 12;
          for (int s = 0; s < 6; s++)
            slot_list(number, 8 + s, k, departed, finish);
          wait_cplane(1000, "for a slot list");
          wait_cycles(40);
          for (int s = 0; s < 6; s++) begin
            send_desc(s, make_desc(number, 4 * s, 1, finish + 3, 2, SLOT_OTHER ^ 1));
            if (departed)
              send_desc(s, make_desc(number, 4 * s + 1, 2, finish, 1, SLOT_BEAM), 8);
            else
              send_desc(s, make_desc(number, 4 * s + 1, 2, 0, 11, SLOT_BEAM));
          end
          wait_idle(1000, "in a slot scenario");
          number++;
        end
  endtask

  // Side walks past a window of live full-band intervals, over entries from both
  // queue slots and the SRAM that end just below the head's start or overlap it.
  // Each head start is a power of two, so the compare is decided at every bit.
  task automatic side_scenarios(int first_number);
    int number;
    number = first_number;
    for (int k = 0; k < 9; k++)
      for (int round = 0; round < 4; round++) begin
        int h;
        bit refilled;
        bit [63:0] words[$];
        h = 1 << k;
        // In the second pair of rounds the last window slot holds an interval that
        // leaves once stream B is seen, and entry 12 advances just as the head looks
        // beyond the window, so the side walk starts behind a fresh advance
        refilled = round >= 2;
        words.push_back(make_header(number, 0));
        for (int i = 0; i < WINDOW_DEPTH; i++)
          words.push_back(make_entry(0, 0, refilled && i == WINDOW_DEPTH - 1 ? 0 : 272, SLOT_OTHER, 10 + i,
                                     14'h3FFF));
        words.push_back(make_entry(0, h - 1, h - 1, SLOT_BEAM, 30, 14'h3FFF));
        words.push_back(make_entry(0, h - 1, h, SLOT_BEAM, 31, 14'h3FFF));
        words.push_back(make_entry(0, h - 1, h - 1, SLOT_BEAM, 32, 14'h3FFF));
        words.push_back(make_entry(0, h, h + 1, SLOT_BEAM, 33, 14'h3FFF));
        words.push_back(make_entry(0, h + 1, h + 3, SLOT_BEAM, 34, 14'h3FFF));
        words.push_back(make_entry(0, h + 2, h + 4, SLOT_BEAM, 35, 14'h3FFF));
        words.push_back(make_entry(1, h + 5, h + 9, SLOT_OTHER, 36, 14'h3FFF));
        for (int s = 0; s < 6; s++) begin
          words[0] = make_header(number, 8 + s);
          send_words(words);
        end
        wait_cplane(1000, "for a side walk list");
        wait_cycles(40);
        for (int s = 0; s < 6; s++) begin
          if (refilled)
            send_desc(s, make_desc(number, 4 * s + 1, 3, 1, 1, SLOT_OTHER ^ 1));
          send_desc(s, make_desc(number, 4 * s, 1, h, 2, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s + 1, 2, 272, 1, SLOT_OTHER ^ 1));
        end
        wait_idle(1000, "in a side walk scenario");
        if (!refilled)
          for (int s = 0; s < 6; s++)
            expect_cost(s, 1, 6, $sformatf("slice %0d, side walk over five entries from PRB %0d", s, h));
        number++;
      end
  endtask

  // Three lists for every slice at once, while one bank is held. The third header
  // must wait at the loader until the traffic of the first list releases the bank
  // held before it.
  task automatic held_banks(int first_number);
    int accepted;
    for (int n = first_number; n < first_number + 3; n++)
      for (int s = 0; s < 6; s++) begin
        bit [63:0] words[$];
        words = '{make_header(n, 8 + s), make_entry(0, 0, 9, SLOT_BEAM, 50, 14'h3FFF),
                  make_entry(0, 10, 19, SLOT_BEAM, 51, 14'h3FFF), make_entry(1, 20, 29, SLOT_BEAM, 52, 14'h3FFF)};
        send_words(words);
      end
    accepted = cplane_accepted;
    for (int n = first_number; n < first_number + 3; n++) begin
      wait_accepted(accepted + 24 * (n - first_number + 1), 2000, "for a list behind held banks");
      wait_cycles(40);
      for (int s = 0; s < 6; s++) begin
        send_desc(s, make_desc(n, 4 * s, 1, 0, 5, SLOT_BEAM));
        send_desc(s, make_desc(n, 4 * s + 1, 2, 10, 3, SLOT_BEAM));
      end
      wait_idle(1000, "with lists behind held banks");
    end
  endtask

  // A late stream that arrives while the window refills. Stream A jumps to PRB 20 past a
  // window of live entries and side-walks, so once it retires the window departs and
  // advances one entry per cycle. Stream B's first section then lands behind the wide
  // entry 0, which has just left, and its walk takes SRAM reads that the prefetch queue
  // was waiting for while entries below B's start still depart. B's delay is swept over
  // the run of advances, and each delay is played in both banks.
  task automatic refill_scenarios(int first_number);
    int number;
    number = first_number;
    for (int delay = 8; delay < 20; delay++)
      for (int bank = 0; bank < 2; bank++) begin
        bit [63:0] words[$];
        words.push_back(make_header(number, 0));
        words.push_back(make_entry(0, 0, 8, SLOT_BEAM, 0, 14'h3FFF));
        for (int i = 1; i < 40; i++)
          words.push_back(make_entry(i == 39, i, i, SLOT_BEAM, i, 14'h3FFF));
        for (int s = 0; s < 6; s++) begin
          words[0] = make_header(number, 8 + s);
          send_words(words);
        end
        wait_cplane(2000, "for a refill list");
        wait_cycles(40);
        for (int s = 0; s < 6; s++) begin
          send_desc(s, make_desc(number, 4 * s, 1, 20, 1, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s + 1, 2, 6, 1, SLOT_BEAM), delay);
          send_desc(s, make_desc(number, 4 * s + 1, 3, 7, 1, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s, 4, 22, 1, SLOT_BEAM));
        end
        wait_idle(1000, "in a refill scenario");
        number++;
      end
  endtask

  // Early walk reads that no walk follows. Stream A side-walks to PRB 20 and retires, and
  // entries 0 to 19 then leave one per cycle while the window advances. Stream B sends two
  // sections on PRB 12 back to back. Each arrives while an entry below the mark leaves and
  // another one there ends at or above PRB 12, so the slice reads for a behind walk that
  // does not come, and the advances of the next two cycles find no refill read. A's next
  // section needs entries past the window and is timed with one advance per cycle, since
  // the queue refills one entry per cycle. B's delay is swept over the run of departures,
  // and each delay is played in both banks.
  task automatic early_read_scenarios(int first_number);
    int number;
    number = first_number;
    for (int delay = 8; delay < 28; delay++)
      for (int bank = 0; bank < 2; bank++) begin
        bit [63:0] words[$];
        words.push_back(make_header(number, 0));
        for (int i = 0; i < 40; i++)
          words.push_back(make_entry(i == 39, i, i, SLOT_BEAM, 100 + i, 14'h3FFF));
        for (int s = 0; s < 6; s++) begin
          words[0] = make_header(number, 8 + s);
          send_words(words);
        end
        wait_cplane(2000, "for an early read list");
        wait_cycles(40);
        for (int s = 0; s < 6; s++) begin
          send_desc(s, make_desc(number, 4 * s, 1, 20, 1, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s + 1, 2, 12, 1, SLOT_BEAM), delay);
          send_desc(s, make_desc(number, 4 * s + 1, 3, 12, 1, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s, 4, 34, 1, SLOT_BEAM));
        end
        wait_idle(1000, "in an early read scenario");
        number++;
      end
  endtask

  // Behind walks that stop below a window entry. Stream A jumps to PRB 128, so entries 0
  // to 31 leave and the window holds entries 32 to 43. Stream B then sends twelve sections
  // from PRB 0, and section j ends just below entry 32 + j, the lowest window entry past
  // its end, which sits in window slot j. Each walk reads entries 0 to 31 + j, and the
  // window serves the j entries in its range. Both banks are played.
  task automatic long_walk_scenarios(int first_number);
    for (int number = first_number; number < first_number + 2; number++) begin
      bit [63:0] words[$];
      words.push_back(make_header(number, 0));
      for (int i = 0; i < 48; i++)
        words.push_back(make_entry(i == 47, 4 * i, 4 * i + 3, SLOT_BEAM, 200 + i, 14'h3FFF));
      for (int s = 0; s < 6; s++) begin
        words[0] = make_header(number, 8 + s);
        send_words(words);
      end
      wait_cplane(2000, "for a long walk list");
      wait_cycles(40);
      for (int s = 0; s < 6; s++) begin
        send_desc(s, make_desc(number, 4 * s, 1, 128, 1, SLOT_BEAM));
        for (int j = 0; j < WINDOW_DEPTH; j++)
          send_desc(s, make_desc(number, 4 * s + 1, 10 + j, 0, 4 * (32 + j), SLOT_BEAM), j == 0 ? 100 : 0);
      end
      wait_idle(2000, "in a long walk scenario");
      for (int s = 0; s < 6; s++)
        for (int j = 0; j < WINDOW_DEPTH; j++)
          expect_cost(s, 10 + j, (j > 1 ? j : 1) + 2 + 32 + j,
                      $sformatf("slice %0d, behind walk below window slot %0d", s, j));
    end
  endtask

  // Lists for the prefetch queue cases go to all six slices at once under one cell
  localparam int QUEUE_CELL = 14;

  // Single-PRB intervals on PRB i, with entry 0 widened to PRBs 0 to first_end
  function automatic void ladder_list(int number, int first_end);
    bit [63:0] words[$];
    words.push_back(make_header(number, QUEUE_CELL));
    words.push_back(make_entry(0, 0, first_end, SLOT_BEAM, 300, 14'h3FFF));
    for (int i = 1; i < 40; i++)
      words.push_back(make_entry(i == 39, i, i, SLOT_BEAM, 300 + i, 14'h3FFF));
    send_words(words);
  endfunction

  // A late section that waits in decode while the entry it needs leaves. Stream A
  // side-walks to PRB 12 and then waits at PRB 20, 21 or 22 for the window to advance,
  // while entries 0 to 11 leave one per cycle. Stream B's first section, on PRB p, sits in
  // decode behind that head, and entry p leaves about p cycles after B came in, so B
  // needs a behind walk only from then on. Slice s takes p = s + offset, which sweeps p
  // from 0 to 11 over the run of departures, and each case is played in both banks.
  // Behind A on PRB 20 or 21, entry target - 10 leaves in B's last cycle in decode, and
  // behind A on PRB 22 the last departure comes a cycle earlier. Behind A on PRB 20, entry
  // 11 leaves only in B's first cycle at the head, which keeps it, so B on PRB 11 takes it
  // from the window in one cycle.
  task automatic late_departure_scenarios(int first_number);
    int number;
    write_reg(ADDR_CELL + 12'(4 * QUEUE_CELL), 32'h3F);
    number = first_number;
    for (int target = 20; target < 23; target++)
      for (int offset = 0; offset < 12; offset += 6)
        for (int bank = 0; bank < 2; bank++) begin
          ladder_list(number, 0);
          wait_cplane(1000, "for a late departure list");
          wait_cycles(40);
          for (int s = 0; s < 6; s++) begin
            send_desc(s, make_desc(number, 4 * s, 1, 12, 1, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s, 2, target, 1, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s + 1, 3, s + offset, 1, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s, 4, target, 1, SLOT_BEAM));
          end
          wait_idle(1000, "in a late departure scenario");
          for (int s = 0; s < 6; s++)
            if (target == 20 && s + offset == 11)
              expect_cost(s, 3, 1, $sformatf("slice %0d, late section on PRB 11 as its entry leaves", s));
            else
              expect_cost(s, 3, s + offset + 4, $sformatf("slice %0d, late section on PRB %0d, walk over %0d entries",
                                                          s, s + offset, s + offset + 1));
          number++;
        end
  endtask

  // A head that needs entry F in the cycle after a walk, while F may still be on its way
  // from the SRAM. Stream A side-walks to PRB 16, so the wide entry 0 and then entries 1
  // to 15 leave one per cycle while the window advances. Stream B's first section comes
  // delay cycles after A's and walks behind the window. A's next section comes right
  // behind it and overlaps either the last window entry and the next width - 1 entries
  // from F, or width entries from F, so the wider heads also need the entries that the
  // refill reads only after the walk.
  //  - B on PRB 0 walks over entry 0 alone and stops the departures, so the window fills
  //    up and A side-walks from F.
  //  - B on PRB 10 walks over entries 0 to 10. The entries below PRB 10 that are left go
  //    on leaving, so A waits for F to advance. On slice 5 none is left, and A side-walks.
  //  - B walks over entry 0 and then, with its next section on PRB 1, over entries 0 and
  //    1, and A side-walks from F.
  // In every case A takes one cycle per entry, and one more when it starts at F. Slice s
  // takes delay 10 + s, which puts F at delay + 7, and each case is played in both banks.
  task automatic frontier_in_flight_scenarios(int first_number);
    int number;
    write_reg(ADDR_CELL + 12'(4 * QUEUE_CELL), 32'h3F);
    number = first_number;
    for (int walker = 0; walker < 3; walker++)
      for (int past = 0; past < 2; past++)
        for (int width = 2; width < 6; width += 2)
          for (int bank = 0; bank < 2; bank++) begin
            int walker_start;
            walker_start = walker == 1 ? 10 : 0;
            ladder_list(number, 15);
            wait_cplane(1000, "for a frontier list");
            wait_cycles(40);
            for (int s = 0; s < 6; s++) begin
              send_desc(s, make_desc(number, 4 * s, 1, 16, 1, SLOT_BEAM));
              send_desc(s, make_desc(number, 4 * s + 1, 2, walker_start, 1, SLOT_BEAM), 10 + s);
              if (walker == 2)
                send_desc(s, make_desc(number, 4 * s + 1, 5, 1, 1, SLOT_BEAM));
              send_desc(s, make_desc(number, 4 * s, 3, 16 + s + past, width, SLOT_BEAM));
              send_desc(s, make_desc(number, 4 * s, 4, 16 + s + past, width, SLOT_BEAM));
            end
            wait_idle(1000, "in a frontier scenario");
            for (int s = 0; s < 6; s++) begin
              expect_cost(s, 2, walker == 1 ? 14 : 4, $sformatf("slice %0d, walk from PRB %0d", s, walker_start));
              if (walker == 2)
                expect_cost(s, 5, 5, $sformatf("slice %0d, second walk from PRB 1", s));
              expect_cost(s, 3, width + past, $sformatf("slice %0d, head on PRBs %0d to %0d with F = %0d", s,
                                                        16 + s + past, 15 + s + past + width, 17 + s));
            end
            number++;
          end
  endtask

  // A behind walk while a stream far ahead keeps the window advancing. Stream A side-walks
  // to PRB 16, so the wide entry 0 and then entries 1 to 15 leave one per cycle. Stream
  // B's first section, on PRB 10, walks over entries 0 to 10 after j of them have left,
  // and entries j to 9 go on leaving after the walk, the first in B's last cycle. A's
  // next section waits for the departures and advances behind the walk.
  //  - On PRB 20 it waits 9 - j cycles for entry 20 to advance.
  //  - On PRB 30 it waits 10 - j cycles, until the window is full of live entries, and
  //    then side-walks over entries 22 to 30.
  // Slice s takes delay 6 + s, so j = delay - 5 runs from 1 to 6, and each case is
  // played in both banks.
  task automatic walk_in_advance_scenarios(int first_number);
    int number;
    write_reg(ADDR_CELL + 12'(4 * QUEUE_CELL), 32'h3F);
    number = first_number;
    for (int target = 20; target <= 30; target += 10)
      for (int bank = 0; bank < 2; bank++) begin
        ladder_list(number, 15);
        wait_cplane(1000, "for a walk in advance list");
        wait_cycles(40);
        for (int s = 0; s < 6; s++) begin
          send_desc(s, make_desc(number, 4 * s, 1, 16, 1, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s + 1, 2, 10, 1, SLOT_BEAM), 6 + s);
          send_desc(s, make_desc(number, 4 * s, 3, target, 1, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s, 4, target, 1, SLOT_BEAM));
        end
        wait_idle(1000, "in a walk in advance scenario");
        for (int s = 0; s < 6; s++) begin
          int j;
          j = s + 1;
          expect_cost(s, 2, 14, $sformatf("slice %0d, walk over 11 entries during the advances", s));
          if (target == 20)
            expect_cost(s, 3, 1 + 9 - j, $sformatf("slice %0d, head waiting %0d cycles for an advance", s, 9 - j));
          else
            expect_cost(s, 3, 1 + 10 - j + 9,
                        $sformatf("slice %0d, head waiting %0d cycles, then a side walk over 9 entries", s, 10 - j));
        end
        number++;
      end
  endtask

  // A behind walk straight after a side walk. Entries 0 to low - 1 sit on single PRBs,
  // the rest of the window holds live full-band intervals on another beam, and single-PRB
  // intervals from PRB 50 follow. Stream A's first section lets the low entries leave.
  // Its second overlaps the last window entry and side-walks over the next span entries,
  // and stream B's first section comes right behind it and walks over the low entries.
  // Slice s takes span 3 + s, and each case is played in both banks.
  task automatic side_then_behind_scenarios(int first_number);
    int number;
    write_reg(ADDR_CELL + 12'(4 * QUEUE_CELL), 32'h3F);
    number = first_number;
    for (int low = 1; low < 3; low++)
      for (int bank = 0; bank < 2; bank++) begin
        bit [63:0] words[$];
        words.push_back(make_header(number, QUEUE_CELL));
        for (int i = 0; i < low; i++)
          words.push_back(make_entry(0, i, i, SLOT_BEAM, 400 + i, 14'h3FFF));
        for (int i = low; i < WINDOW_DEPTH; i++)
          words.push_back(make_entry(0, 5, 272, SLOT_OTHER, 400 + i, 14'h3FFF));
        for (int i = 0; i < 12; i++)
          words.push_back(make_entry(i == 11, 50 + i, 50 + i, SLOT_BEAM, 420 + i, 14'h3FFF));
        send_words(words);
        wait_cplane(1000, "for a side then behind list");
        wait_cycles(40);
        for (int s = 0; s < 6; s++) begin
          send_desc(s, make_desc(number, 4 * s, 1, 10, 1, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s, 2, 50 + low - 1, 4 + s, SLOT_BEAM), 6);
          send_desc(s, make_desc(number, 4 * s + 1, 3, 0, low, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s, 4, 50 + low - 1, 1, SLOT_BEAM));
        end
        wait_idle(1000, "in a side then behind scenario");
        for (int s = 0; s < 6; s++) begin
          expect_cost(s, 2, 4 + s, $sformatf("slice %0d, side walk over %0d entries", s, 3 + s));
          expect_cost(s, 3, 3 + low, $sformatf("slice %0d, walk over %0d entries after a side walk", s, low));
        end
        number++;
      end
  endtask

  // Lists shorter than the one their bank held before. Each bank first takes a list of
  // 40 intervals on PRBs 2i and 2i + 1, then one of L intervals on the same PRBs with other
  // C-plane section IDs, so every old entry at L or beyond lies in the way of the sections
  // sent on the new list. The first old list is walked to its end and the second stops near
  // its start, so the two banks leave a drained or a full prefetch queue. A narrow new list
  // has only such intervals, and stream A moves through it. A live one starts with twelve
  // full-band intervals on another beam, and both streams side-walk to its end. The last
  // new list is empty.
  task automatic shorter_list_scenarios(int first_number);
    int number;
    int lengths[10];
    bit live[10];
    lengths = '{1, 13, 11, 18, 13, 15, 18, 14, 12, 0};
    live = '{0, 0, 0, 0, 1, 1, 1, 1, 0, 0};
    write_reg(ADDR_CELL + 12'(4 * QUEUE_CELL), 32'h3F);
    number = first_number;
    for (int pair = 0; pair < 5; pair++) begin
      for (int drained = 1; drained >= 0; drained--) begin
        bit [63:0] words[$];
        words.push_back(make_header(number, QUEUE_CELL));
        for (int i = 0; i < 40; i++)
          words.push_back(make_entry(i == 39, 2 * i, 2 * i + 1, SLOT_BEAM, 700 + i, 14'h3FFF));
        send_words(words);
        wait_cplane(1000, "for a long list");
        wait_cycles(40);
        for (int s = 0; s < 6; s++) begin
          send_desc(s, make_desc(number, 4 * s, 1, 0, 2, SLOT_BEAM));
          if (drained) begin
            send_desc(s, make_desc(number, 4 * s, 2, 60, 20, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s + 1, 3, 78, 2, SLOT_BEAM));
          end else begin
            send_desc(s, make_desc(number, 4 * s + 1, 3, 2, 2, SLOT_BEAM));
          end
        end
        wait_idle(1000, "on a long list");
        number++;
      end

      for (int k = 2 * pair; k < 2 * pair + 2; k++) begin
        bit [63:0] words[$];
        int length;
        int last_start;
        length = lengths[k];
        last_start = length > 0 ? 2 * length - 2 : 0;
        words.push_back(make_header(number, QUEUE_CELL, length == 0));
        for (int i = 0; i < length; i++)
          if (live[k] && i < WINDOW_DEPTH)
            words.push_back(make_entry(i == length - 1, 0, 272, SLOT_OTHER, 800 + i, 14'h3FFF));
          else
            words.push_back(make_entry(i == length - 1, 2 * i, 2 * i + 1, SLOT_BEAM, 800 + i, 14'h3FFF));
        send_words(words);
        wait_cplane(1000, "for a shorter list");
        wait_cycles(40);
        for (int s = 0; s < 6; s++)
          if (live[k]) begin
            send_desc(s, make_desc(number, 4 * s, 1, 0, 101, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s + 1, 2, last_start, 40, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s, 3, 0, 101, SLOT_BEAM));
          end else begin
            send_desc(s, make_desc(number, 4 * s, 1, 0, 2, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s, 2, last_start, 40, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s + 1, 3, 0, 101, SLOT_BEAM));
            send_desc(s, make_desc(number, 4 * s, 4, last_start, 40, SLOT_BEAM));
          end
        wait_idle(1000, "on a shorter list");
        if (live[k])
          for (int s = 0; s < 6; s++) begin
            expect_cost(s, 1, 1 + length - WINDOW_DEPTH,
                        $sformatf("slice %0d, side walk to the end of a list of %0d", s, length));
            expect_cost(s, 2, 1 + length - WINDOW_DEPTH,
                        $sformatf("slice %0d, side walk to the end of a list of %0d, from its last entry", s, length));
          end
        number++;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // late_stream: the second worked example on slice 3
  task automatic run_late_stream();
    bit [63:0] words[$];
    int x;
    x = 15'h3C3C;
    steer(12, 3, 0);
    steer(13, 3, 1);
    write_reg(slice_reg(3, SLICE_STREAM_ENABLE), 32'h3);
    write_reg(ADDR_CELL + 12, 32'h08);
    words.push_back(make_header(4, 3));
    for (int i = 0; i < 40; i++)
      words.push_back(make_entry(i == 39, 5 * i, 5 * i + 4, x, 300 + i, 14'h3FFF));
    send_words(words);

    // Symbol 5: a full-band interval ahead of the same narrow ones
    words.delete();
    words.push_back(make_header(5, 3));
    words.push_back(make_entry(0, 0, 272, x, 400, 14'h3FFF));
    for (int i = 0; i < 40; i++)
      words.push_back(make_entry(i == 39, 5 * i, 5 * i + 4, x, 401 + i, 14'h3FFF));
    send_words(words);
    wait_cplane(4000, "before the streams");
    wait_cycles(40);

    for (int i = 0; i <= 20; i++)
      send_desc(3, make_desc(4, 12, i, 5 * i, 5, x));
    wait_idle(2000, "with stream 0");
    send_desc(3, make_desc(4, 13, 100, 0, 5, x));
    send_desc(3, make_desc(4, 12, 101, 105, 5, x));
    send_desc(3, make_desc(4, 13, 102, 5, 5, x));
    send_desc(3, make_desc(4, 12, 103, 110, 5, x));
    send_desc(3, make_desc(4, 13, 104, 10, 3, x));
    send_desc(3, make_desc(4, 12, 105, 115, 5, x));
    wait_idle(2000, "with the late stream");
    expect_cost(3, 100, 4, "late stream, first section");
    expect_cost(3, 102, 5, "late stream, next section");

    // The full-band entry stays while the narrow ones below PRB 100 leave, so the
    // window has a gap. The late stream's walk serves the full-band entry in list order.
    for (int i = 0; i <= 20; i++)
      send_desc(3, make_desc(5, 12, 200 + i, 5 * i, 5, x));
    wait_idle(2000, "with stream 0 in symbol 5");
    send_desc(3, make_desc(5, 13, 300, 0, 5, x));
    send_desc(3, make_desc(5, 13, 301, 5, 5, x));
    send_desc(3, make_desc(5, 12, 302, 105, 5, x));
    wait_idle(2000, "with the late stream in symbol 5");
    expect_cost(3, 300, 5, "late stream behind a window with a gap, first section");
    expect_cost(3, 301, 6, "late stream behind a window with a gap, next section");
    expect_cost(3, 302, 2, "leading stream beside the full-band entry");

    // A newer symbol seen anywhere starts the timer of list 5, here from a descriptor
    // dropped for its steering key
    write_reg(slice_reg(3, SLICE_RELEASE_TIMEOUT), 32'd50);
    send_desc(0, make_desc(6, 31, 500, 0, 1, x));
    wait_idle(400, "with a newer symbol");
    wait_cycles(120);
    if (model.slice[3].timeout_releases != 1)
      bench_error("model: list 5 was not released by its timer");
    check_counters();

    // A waiting head turns stale when a newer list loads. The list sits in frame 16,
    // so the upper bits of its frame take part in the compare.
    write_reg(slice_reg(3, SLICE_RELEASE_TIMEOUT), 32'd1000);
    send_desc(3, make_desc(17930, 12, 600, 0, 5, x));
    wait_cycles(40);
    words = '{make_header(17931, 3), make_entry(1, 0, 9, x, 601, 14'h3FFF)};
    send_words(words);
    wait_idle(400, "with a head that turns stale");
    send_desc(3, make_desc(17932, 12, 603, 0, 5, x));
    wait_cycles(40);
    words = '{make_header(17934, 3), make_entry(1, 0, 9, x, 604, 14'h3FFF)};
    send_words(words);
    wait_idle(400, "with a head that turns stale in the other bank");
    if (model.slice[3].drop_stale != 2)
      bench_error("model: the waiting heads were not dropped as stale");

    // A head waits the longest timeout for a list that never comes
    write_reg(slice_reg(3, SLICE_RELEASE_TIMEOUT), 32'd40000);
    send_desc(3, make_desc(17936, 12, 602, 0, 5, x));
    wait_idle(42000, "with a head at the longest wait");
    if (model.slice[3].drop_no_list != 1)
      bench_error("model: the head without a list was not dropped");
    check_counters();

    walk_start_scenarios(17940);
    departure_slot_scenarios(17950);
    repeat_start_scenarios(17990);
    pointer_handover_scenarios(17992);
    release_wait_scenarios(18000);
    release_probe_scenarios(18040);
  endtask

  // release_wait: a stream a symbol behind the other. On slice 0 the leading stream's
  // first section of the next symbol waits at the head for its list, and the lagging
  // stream's section that frees the oldest bank comes in behind it: in the port
  // register, behind the sections of streams that the release rule does not wait for,
  // behind a stall of cmd_ready, and in symbol timing with a fixed lag. Each time the
  // list must load without the release timer.
  //
  // The bound on a section's wait, from its offer to its first command, is the 15
  // cycles in which the crossbar visits every descriptor it holds for a slice, a full
  // list load of 257 cycles and the 10-cycle pipeline, rounded up. The release timer
  // would take 4,096 cycles.
  localparam int RELEASE_WAIT_BOUND = 300;
  localparam int RELEASE_BEAM_0 = 15'h0F0F;
  localparam int RELEASE_BEAM_1 = 15'h70F0;

  // Each beam gets count full-band intervals
  function automatic void release_list(int number, int section, int count = 1, int cell_index = 0);
    bit [63:0] words[$];
    words = '{make_header(number, cell_index)};
    for (int i = 0; i < count; i++) begin
      words.push_back(make_entry(0, 0, 272, RELEASE_BEAM_0, section + 2 * i, 14'h3FFF));
      words.push_back(make_entry(i == count - 1, 0, 272, RELEASE_BEAM_1, section + 2 * i + 1, 14'h3FFF));
    end
    send_words(words);
  endfunction

  // Section j of a stream covers PRBs 10j to 10j + 4 on the beam of the stream's parity
  function automatic void release_section(int port, int stream, int number, int j, int section);
    send_desc(port, make_desc(number, stream, section, 10 * j, 5, stream % 2 ? RELEASE_BEAM_1 : RELEASE_BEAM_0));
  endfunction

  function automatic void expect_wait(int section, int bound, string what);
    int waited;
    if (!offered_at.exists(section) || !first_at.exists(section)) begin
      bench_error($sformatf("%s: section %0d was not offered or has no command", what, section));
      return;
    end
    waited = first_at[section] - offered_at[section];
    $display("%s: section %0d waited %0d cycles from its offer to its first command", what, section, waited);
    if (waited > bound)
      bench_error($sformatf("%s: section %0d waited %0d cycles, bound %0d", what, section, waited, bound));
  endfunction

  task automatic expect_timeout_releases(bit [31:0] expected, string what, int s = 0);
    bit [31:0] after;
    read_reg(slice_reg(s, SLICE_TIMEOUT_RELEASES), after);
    if (after != expected)
      bench_error($sformatf("%s: TIMEOUT_RELEASES of slice %0d went from %0d to %0d", what, s, expected, after));
  endtask

  // Both banks of slice 0 are freed, and lists n and n + 1 load. Stream 0 sends
  // four sections of n, and stream 1 four of n and four of n + 1.
  task automatic release_setup(int n, output bit [31:0] releases);
    model.slice[0].free_mode = 0;
    stall_slice(0);
    // With no stream enabled every held bank is released at once
    write_reg(slice_reg(0, SLICE_STREAM_ENABLE), 32'h0);
    wait_cycles(8);
    write_reg(slice_reg(0, SLICE_STREAM_ENABLE), 32'h3);
    release_list(n, 10);
    release_list(n + 1, 12);
    wait_cplane(1000, "for the release wait lists");
    wait_cycles(40);
    for (int j = 0; j < 4; j++)
      release_section(0, 0, n, j, 100 + j);
    wait_idle(1000, "with stream 0 in the first symbol");
    for (int j = 0; j < 4; j++)
      release_section(1, 1, n, j, 110 + j);
    for (int j = 0; j < 4; j++)
      release_section(1, 1, n + 1, j, 120 + j);
    wait_idle(1000, "with stream 1 a symbol ahead");
    read_reg(slice_reg(0, SLICE_TIMEOUT_RELEASES), releases);
    offered_at.delete();
    first_at.delete();
  endtask

  // release chain: the first test for every stream in both banks. Step k works on
  // lists m, m + 1 and m + 2 with m = n + k. The lagging stream's section of m overlaps
  // four intervals, so it holds the head for four cycles while the leading stream's
  // section of m + 2 and the lagging stream's section of m + 1 pass the top into the
  // port register. The top's report of the latter is void because the slice still
  // holds the stream, so only the slice's check of its port entries can release list m.
  // One bank is free at each load, so list m sits in bank k % 2. Each stream lags once
  // in each bank and leads the step after.
  task automatic release_chain(int n);
    int lagging[16] = '{0, 1, 2, 3, 4, 5, 6, 7, 1, 0, 3, 2, 5, 4, 7, 6};
    int port[8] = '{0, 1, 2, 3, 4, 5, 2, 3};
    int leading;
    int lag;
    bit [31:0] status;
    bit [31:0] releases;
    // Keys 4 to 7 move from slice 1 to slice 0
    for (int k = 4; k < 8; k++)
      steer(k, 0, k);
    model.slice[0].free_mode = 1;
    stall_slice(0);
    write_reg(slice_reg(0, SLICE_STREAM_ENABLE), 32'h0);
    wait_cycles(8);
    leading = 7;
    write_reg(slice_reg(0, SLICE_STREAM_ENABLE), (32'h1 << leading) | (32'h1 << lagging[0]));
    release_list(n, 10, 4);
    wait_cplane(1000, "for the first list of the chain");
    wait_cycles(20);
    read_reg(slice_reg(0, SLICE_BANK_STATUS), status);
    if (status != 32'h2)
      bench_error($sformatf("release chain: BANK_STATUS of slice 0 reads 0x%0h, expected list %0d alone in bank 0",
                            status, n));
    release_list(n + 1, 12, 4);
    wait_cplane(1000, "for the second list of the chain");
    wait_cycles(20);
    read_reg(slice_reg(0, SLICE_TIMEOUT_RELEASES), releases);
    offered_at.delete();
    first_at.delete();

    for (int k = 0; k < 16; k++) begin
      lag = lagging[k];
      if (k > 0) begin
        leading = lagging[k - 1];
        write_reg(slice_reg(0, SLICE_STREAM_ENABLE), (32'h1 << leading) | (32'h1 << lag));
      end
      release_list(n + k + 2, 14, 4);
      wait_cycles(20);
      release_section(port[lag], lag, n + k, 0, 150 + k);
      wait_cycles(1);
      release_section(port[leading], leading, n + k + 2, 0, 170 + k);
      wait_cycles(1);
      release_section(port[lag], lag, n + k + 1, 1, 190 + k);
      wait_idle(6000, "in the release chain");
      expect_wait(170 + k, RELEASE_WAIT_BOUND,
                  $sformatf("release chain, stream %0d in the port register, list in bank %0d", lag, k % 2));
      // A late release puts the model out of step, so later steps would only add noise
      if (ulc_log::error_count > 0)
        break;
    end
    expect_timeout_releases(releases, "release chain");
  endtask

  task automatic release_wait_scenarios(int first_number);
    int n;
    int held;
    int worst;
    int worst_section;
    bit [31:0] releases;
    for (int k = 0; k < 4; k++)
      steer(k, 0, k);
    write_reg(ADDR_CELL, 32'h01);
    write_reg(slice_reg(0, SLICE_RELEASE_TIMEOUT), 32'd4096);
    watch_slices = 6'h01;

    // Stream 0's first section of n + 1 comes two cycles after stream 1's first
    // of n + 2, which waits at the head
    n = first_number;
    release_setup(n, releases);
    release_list(n + 2, 14);
    wait_cycles(50);
    release_section(1, 1, n + 2, 0, 130);
    wait_cycles(2);
    for (int j = 0; j < 4; j++)
      release_section(0, 0, n + 1, j, 140 + j);
    wait_idle(6000, "with a lagging stream behind the head");
    expect_wait(130, RELEASE_WAIT_BOUND, "release wait behind the head");
    expect_timeout_releases(releases, "release wait behind the head");

    // Streams 2 and 3, which the release rule does not wait for, put three sections
    // each between the two, so stream 0's section waits in a queue of the top. The
    // order between ports is free here.
    n = first_number + 3;
    release_setup(n, releases);
    model.slice[0].free_mode = 1;
    release_list(n + 2, 14);
    wait_cycles(50);
    release_section(1, 1, n + 2, 0, 130);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(1);
      release_section(2, 2, n + 2, i, 150 + i);
      wait_cycles(1);
      release_section(3, 3, n + 2, i, 160 + i);
    end
    wait_cycles(2);
    for (int j = 0; j < 4; j++)
      release_section(0, 0, n + 1, j, 140 + j);
    wait_idle(6000, "with a lagging stream in a queue of the top");
    expect_wait(130, RELEASE_WAIT_BOUND, "release wait behind other streams");
    expect_timeout_releases(releases, "release wait behind other streams");

    // cmd_ready holds slice 0. Stream 2 sends on port 2 until that port is held
    // up, so every stage up to the select register of the crossbar is full. Then
    // stream 3 and stream 0 each put a section into the queue of port 0, and a cycle
    // later stream 1's section is taken at port 1. The crossbar last served port 2,
    // so it serves port 0, then port 1 and then stream 0's section.
    n = first_number + 6;
    release_setup(n, releases);
    model.slice[0].free_mode = 1;
    release_list(n + 2, 14);
    wait_cycles(50);
    ready_hold[0] = 1;
    for (int i = 0; i < 50; i++)
      send_desc(2, make_desc(n + 1, 2, 150 + i, 5 * i, 5, RELEASE_BEAM_0));
    for (int waited = 0; ; waited += 3) begin
      int accepted;
      accepted = ingress_accepted[2];
      wait_cycles(3);
      if (ingress_present[2] && ingress_accepted[2] == accepted)
        break;
      if (waited > 300)
        fail("port 2 was not held up by a stalled slice 0");
    end
    ingress_queue[2].delete();
    release_section(0, 3, n + 1, 0, 210);
    wait_cycles(1);
    release_section(0, 0, n + 1, 0, 140);
    wait_cycles(1);
    release_section(1, 1, n + 2, 0, 130);
    held = 40;
    wait_cycles(held);
    ready_hold[0] = 0;
    for (int j = 1; j < 4; j++)
      release_section(0, 0, n + 1, j, 140 + j);
    wait_idle(6000, "with a lagging stream behind a stall");
    expect_wait(130, held + RELEASE_WAIT_BOUND, "release wait behind a stall");
    expect_timeout_releases(releases, "release wait behind a stall");

    // Symbol timing of 120 kHz spacing with every time cut by ten: a symbol of 940
    // cycles with ten sections, one every 94 cycles, and stream 0 a symbol and 47
    // cycles behind stream 1. Every list is sent ahead, and the timer is set well
    // above the lag. A section may wait for the lag on top of the bound.
    n = first_number + 9;
    write_reg(slice_reg(0, SLICE_RELEASE_TIMEOUT), 32'd2000);
    release_setup(n, releases);
    for (int k = 2; k < 5; k++)
      release_list(n + k, 10 + 2 * k);
    for (int t = 0; t < 80; t++) begin
      int stream;
      int k;
      int j;
      stream = t % 2 == 0 ? 1 : 0;
      k = t / 20 + (stream == 1 ? 2 : 1);
      j = (t / 2) % 10;
      if (k < 5)
        release_section(stream, stream, n + k, j, 200 + 20 * k + 10 * stream + j);
      wait_cycles(47);
    end
    wait_idle(10000, "in symbol timing");
    worst = -1;
    worst_section = -1;
    foreach (first_at[section])
      if (offered_at.exists(section) && first_at[section] - offered_at[section] > worst) begin
        worst = first_at[section] - offered_at[section];
        worst_section = section;
      end
    expect_wait(worst_section, 47 + RELEASE_WAIT_BOUND, "release wait in symbol timing, longest");
    expect_timeout_releases(releases, "release wait in symbol timing");

    write_reg(slice_reg(0, SLICE_RELEASE_TIMEOUT), 32'd4096);
    release_chain(first_number + 14);
    watch_slices = '0;
    check_counters();
  endtask

  // release probe: the crossbar's visits of the queues, on every port of every
  // slice. The six slices run side by side, each with its own cell and lists, and
  // each round works on lists n, n + 1 and n + 2 with n = first_number + round.
  // Stream 0 sends sections of n + 2 on a port of its own until the slice and the
  // crossbar are full up to the select register behind its head, which waits for its
  // list. Then four lagging streams each put their section of n + 1 into the queue of
  // their port, two of them on ports p and p ^ 1 and two on another such pair, and
  // only the visits of these queues free list n in time. Neither stream number of a
  // pair has all the bits of the other (1 and 2, 4 and 3), so a read that took both
  // entries of a pair at once would report neither stream. The second round moves
  // the pairs on by one, so the two rounds cover every port of every slice.
  localparam int PROBE_FILL = 7;

  function automatic int probe_section_id(int s, int round, int j);
    return 1000 + 100 * s + 20 * round + j;
  endfunction

  task automatic release_probe_scenarios(int first_number);
    int stream_of[5] = '{0, 1, 2, 4, 3};
    bit [31:0] releases[6];
    int n;
    int port;
    for (int s = 0; s < 6; s++) begin
      model.slice[s].free_mode = 1;
      stall_slice(s);
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h0);
    end
    wait_cycles(8);

    // Key 5s + k is stream stream_of[k] of slice s
    for (int s = 0; s < 6; s++) begin
      for (int k = 0; k < 5; k++)
        steer(5 * s + k, s, stream_of[k]);
      write_reg(ADDR_CELL + 12'(4 * s), 32'(1 << s));
      write_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), 32'd4096);
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h1F);
    end
    for (int s = 0; s < 6; s++) begin
      release_list(first_number, 10, 1, s);
      release_list(first_number + 1, 12, 1, s);
    end
    wait_cplane(1000, "for the release probe lists");
    wait_cycles(40);

    // Stream 0 leads by a symbol. Its section of n + 1 starts the timer of list n
    // alone, so a list that is not freed in time runs out before the other.
    for (int s = 0; s < 6; s++)
      send_desc(2 * ((s + 2) % 3) + s / 3, make_desc(first_number + 1, 5 * s, probe_section_id(s, 0, 9), 0, 5,
                                                     RELEASE_BEAM_0));
    wait_idle(1000, "with stream 0 a symbol ahead");
    for (int s = 0; s < 6; s++)
      read_reg(slice_reg(s, SLICE_TIMEOUT_RELEASES), releases[s]);
    offered_at.delete();
    first_at.delete();
    watch_slices = 6'h3F;

    for (int round = 0; round < 2; round++) begin
      n = first_number + round;
      for (int s = 0; s < 6; s++)
        release_list(n + 2, 14, 1, s);
      wait_cycles(20);

      // Head, both port register entries, spine, skid and select, and one in the queue
      for (int s = 0; s < 6; s++) begin
        port = 2 * ((s + round + 2) % 3) + s / 3;
        for (int j = 0; j < PROBE_FILL; j++)
          send_desc(port, make_desc(n + 2, 5 * s, probe_section_id(s, round, j), 10 * j, 5, RELEASE_BEAM_0));
      end
      wait_cycles(30);

      // Lagging streams, once every select register is stalled
      for (int s = 0; s < 6; s++)
        for (int k = 1; k < 5; k++) begin
          port = 2 * ((s + round + (k - 1) / 2) % 3) + (k - 1) % 2;
          send_desc(port, make_desc(n + 1, 5 * s + k, probe_section_id(s, round, 10 + k), 0, 5,
                                    stream_of[k] % 2 ? RELEASE_BEAM_1 : RELEASE_BEAM_0));
        end
      wait_idle(6000, "in the release probe");
      for (int s = 0; s < 6; s++)
        expect_wait(probe_section_id(s, round, 0), RELEASE_WAIT_BOUND,
                    $sformatf("release probe, slice %0d, lagging streams on ports %0d, %0d, %0d and %0d", s,
                              2 * ((s + round) % 3), 2 * ((s + round) % 3) + 1,
                              2 * ((s + round + 1) % 3), 2 * ((s + round + 1) % 3) + 1));
      if (ulc_log::error_count > 0)
        break;
    end
    for (int s = 0; s < 6; s++)
      expect_timeout_releases(releases[s], "release probe", s);
    watch_slices = '0;
    check_counters();
  endtask

  // walk_start: background moves around a behind walk, on every slice and in
  // both banks. In each case stream 0 overlaps two window entries, so an entry
  // departs in its second cycle, and the next head arrives with a free window
  // slot and a walk to do. No move may happen in any cycle of the walk, its
  // first one included, and the moves resume in the cycle after it.
  //  - The walk runs up to the frontier and the head needs entry F, which joins
  //    the window after the walk, so the head waits one cycle for it.
  //  - The walk stops early and entry F joins the window after it, just before
  //    a head that walks beside the window. The side walk still takes one cycle
  //    per entry, although the walk kept the prefetch queue from refilling.
  //  - Two walks in a row, then a side walk, as in the second case.
  task automatic walk_start_scenarios(int first_number);
    int near;
    int leading;
    int other;
    near = 15'h1357;
    leading = 15'h2468;
    other = 15'h0ACE;
    for (int s = 0; s < 6; s++) begin
      steer(4 * s, s, 0);
      steer(4 * s + 1, s, 1);
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h3);
      write_reg(ADDR_CELL + 12'(4 * (8 + s)), 32'(1 << s));
    end

    // Walk up to the frontier: entries 1 to WINDOW_DEPTH - 1 are live full-band
    // intervals, and entry WINDOW_DEPTH waits in the queue
    for (int n = first_number; n < first_number + 2; n++) begin
      for (int s = 0; s < 6; s++) begin
        bit [63:0] words[$];
        words.push_back(make_header(n, 8 + s));
        words.push_back(make_entry(0, 0, 0, near, 10, 14'h3FFF));
        for (int i = 1; i < WINDOW_DEPTH; i++)
          words.push_back(make_entry(0, 0, 272, i < 3 ? leading : other, 10 + i, 14'h3FFF));
        words.push_back(make_entry(0, 2, 2, near, 30, 14'h3FFF));
        words.push_back(make_entry(1, 5, 5, near, 31, 14'h3FFF));
        send_words(words);
      end
      wait_cplane(1000, "for a walk start list");
      wait_cycles(40);
      for (int s = 0; s < 6; s++) begin
        send_desc(s, make_desc(n, 4 * s, 1, 1, 1, leading));
        send_desc(s, make_desc(n, 4 * s + 1, 2, 0, 3, near));
      end
      wait_idle(1000, "with a walk up to the frontier");
      for (int s = 0; s < 6; s++) begin
        expect_cost(s, 1, 2, $sformatf("slice %0d symbol %0d, leading stream", s, n));
        expect_cost(s, 2, WINDOW_DEPTH + 4,
                    $sformatf("slice %0d symbol %0d, walk over %0d entries, then entry %0d", s, n,
                              WINDOW_DEPTH, WINDOW_DEPTH));
      end
    end

    // Walk that stops at entry 3, which starts past the head, then a side walk
    // over entries WINDOW_DEPTH + 1 and WINDOW_DEPTH + 2
    for (int n = first_number + 2; n < first_number + 4; n++) begin
      for (int s = 0; s < 6; s++) begin
        bit [63:0] words[$];
        words.push_back(make_header(n, 8 + s));
        words.push_back(make_entry(0, 0, 0, near, 10, 14'h3FFF));
        words.push_back(make_entry(0, 0, 272, leading, 11, 14'h3FFF));
        words.push_back(make_entry(0, 0, 272, leading, 12, 14'h3FFF));
        for (int i = 3; i < WINDOW_DEPTH; i++)
          words.push_back(make_entry(0, 50, 272, other, 10 + i, 14'h3FFF));
        words.push_back(make_entry(0, 50, 50, near, 30, 14'h3FFF));
        words.push_back(make_entry(0, 51, 51, near, 31, 14'h3FFF));
        words.push_back(make_entry(0, 52, 52, near, 32, 14'h3FFF));
        words.push_back(make_entry(1, 60, 60, near, 33, 14'h3FFF));
        send_words(words);
      end
      wait_cplane(1000, "for a walk start list");
      wait_cycles(40);
      for (int s = 0; s < 6; s++) begin
        send_desc(s, make_desc(n, 4 * s, 1, 1, 1, leading));
        send_desc(s, make_desc(n, 4 * s + 1, 2, 0, 3, near));
        send_desc(s, make_desc(n, 4 * s, 3, 50, 3, near));
      end
      wait_idle(1000, "with a side walk after a walk");
      for (int s = 0; s < 6; s++) begin
        expect_cost(s, 2, 6, $sformatf("slice %0d symbol %0d, walk over three entries", s, n));
        expect_cost(s, 3, 3, $sformatf("slice %0d symbol %0d, side walk over two entries", s, n));
      end
    end

    // Two walks in a row, then a side walk over entries WINDOW_DEPTH + 2 to
    // WINDOW_DEPTH + 4
    for (int s = 0; s < 6; s++) begin
      steer(4 * s + 2, s, 2);
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h7);
    end
    for (int n = first_number + 4; n < first_number + 6; n++) begin
      for (int s = 0; s < 6; s++) begin
        bit [63:0] words[$];
        words.push_back(make_header(n, 8 + s));
        words.push_back(make_entry(0, 0, 5, near, 10, 14'h3FFF));
        words.push_back(make_entry(0, 0, 2, near, 11, 14'h3FFF));
        words.push_back(make_entry(0, 6, 272, leading, 12, 14'h3FFF));
        words.push_back(make_entry(0, 6, 272, leading, 13, 14'h3FFF));
        for (int i = 4; i < WINDOW_DEPTH; i++)
          words.push_back(make_entry(0, 6, 272, other, 10 + i, 14'h3FFF));
        words.push_back(make_entry(0, 40, 40, other, 30, 14'h3FFF));
        words.push_back(make_entry(0, 41, 41, other, 31, 14'h3FFF));
        words.push_back(make_entry(0, 60, 60, near, 32, 14'h3FFF));
        words.push_back(make_entry(0, 61, 61, near, 33, 14'h3FFF));
        words.push_back(make_entry(0, 62, 62, near, 34, 14'h3FFF));
        words.push_back(make_entry(1, 70, 70, near, 35, 14'h3FFF));
        send_words(words);
      end
      wait_cplane(1000, "for a walk start list");
      wait_cycles(40);
      for (int s = 0; s < 6; s++) begin
        send_desc(s, make_desc(n, 4 * s, 1, 10, 1, leading));
        send_desc(s, make_desc(n, 4 * s + 1, 2, 3, 2, near));
        send_desc(s, make_desc(n, 4 * s + 2, 3, 1, 2, near));
        send_desc(s, make_desc(n, 4 * s, 4, 60, 3, near));
      end
      wait_idle(1000, "with a side walk after two walks");
      for (int s = 0; s < 6; s++) begin
        expect_cost(s, 2, 5, $sformatf("slice %0d symbol %0d, first walk", s, n));
        expect_cost(s, 3, 5, $sformatf("slice %0d symbol %0d, second walk", s, n));
        expect_cost(s, 4, 4, $sformatf("slice %0d symbol %0d, side walk over three entries", s, n));
      end
    end
    check_counters();
  endtask

  // A late stream that arrives just as an entry above live ones departs. Slice s keeps
  // s + 1 live full-band intervals at the front of its window, so once stream 0 has
  // side-walked to PRB 20 the narrow entries leave one per cycle from window slot s + 1.
  // Stream 1's first section on PRB 12 is swept over that run of departures. At one delay
  // it arrives in the cycle in which entry 12 leaves, and only that departure puts its
  // start at or below the departed end, so its walk must still start two cycles after it
  // reaches the compare. Each delay is played in both banks.
  task automatic departure_slot_scenarios(int first_number);
    int number;
    for (int s = 0; s < 6; s++)
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h3);
    number = first_number;
    for (int delay = 8; delay < 28; delay++)
      for (int bank = 0; bank < 2; bank++) begin
        for (int s = 0; s < 6; s++) begin
          bit [63:0] words[$];
          words.push_back(make_header(number, 8 + s));
          for (int i = 0; i < 40; i++)
            if (i <= s)
              words.push_back(make_entry(0, 0, 272, SLOT_OTHER, 100 + i, 14'h3FFF));
            else
              words.push_back(make_entry(i == 39, i, i, SLOT_BEAM, 100 + i, 14'h3FFF));
          send_words(words);
        end
        wait_cplane(2000, "for a departure slot list");
        wait_cycles(40);
        for (int s = 0; s < 6; s++) begin
          send_desc(s, make_desc(number, 4 * s, 1, 20, 1, SLOT_BEAM));
          send_desc(s, make_desc(number, 4 * s + 1, 2, 12, 1, SLOT_BEAM), delay);
          send_desc(s, make_desc(number, 4 * s, 3, 34, 1, SLOT_BEAM));
        end
        wait_idle(1000, "in a departure slot scenario");
        number++;
      end
    check_counters();
  endtask

  // Back-to-back heads of the trailing stream that each walk behind. Stream A jumps
  // past every entry, so the whole list departs, and stream B then steps through it
  // one PRB at a time on narrow entries with gaps between them. Each head starts its
  // walk from the behind pointer that the head just before it has moved. Both banks
  // are played.
  task automatic pointer_handover_scenarios(int first_number);
    for (int number = first_number; number < first_number + 2; number++) begin
      for (int s = 0; s < 6; s++) begin
        bit [63:0] words[$];
        words.push_back(make_header(number, 8 + s));
        for (int i = 0; i < 20; i++)
          words.push_back(make_entry(i == 19, 4 * i, 4 * i + 1, SLOT_BEAM, 300 + i, 14'h3FFF));
        send_words(words);
      end
      wait_cplane(2000, "for a pointer handover list");
      wait_cycles(40);
      for (int s = 0; s < 6; s++) begin
        send_desc(s, make_desc(number, 4 * s, 1, 200, 1, SLOT_BEAM));
        for (int k = 0; k < 80; k++)
          send_desc(s, make_desc(number, 4 * s + 1, 10 + k, k, 1 + k % 3, SLOT_BEAM), k == 0 ? 60 : 0);
      end
      wait_idle(2000, "with pointer handovers");
    end
    check_counters();
  endtask

  // A trailing stream repeats its start while a leading stream stands far ahead. The
  // low-water mark stays at the trailing start, so the entries from there up to the
  // leading stream stay in the window, and the trailing stream's later sections from
  // the same start are served there without a walk. Slice s pairs trailing stream s + 1
  // with leading stream s + 5 (modulo 8), and both banks are played.
  task automatic repeat_start_scenarios(int first_number);
    for (int s = 0; s < 6; s++) begin
      steer(4 * s, s, (s + 1) % 8);
      steer(4 * s + 1, s, (s + 5) % 8);
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), (1 << ((s + 1) % 8)) | (1 << ((s + 5) % 8)));
    end
    for (int number = first_number; number < first_number + 2; number++) begin
      for (int s = 0; s < 6; s++) begin
        bit [63:0] words[$];
        words.push_back(make_header(number, 8 + s));
        for (int i = 0; i < 40; i++)
          words.push_back(make_entry(i == 39, i, i, SLOT_BEAM, 200 + i, 14'h3FFF));
        send_words(words);
      end
      wait_cplane(2000, "for a repeated start list");
      wait_cycles(40);
      for (int s = 0; s < 6; s++) begin
        send_desc(s, make_desc(number, 4 * s, 1, 2, 1, SLOT_BEAM));
        send_desc(s, make_desc(number, 4 * s + 1, 2, 30, 1, SLOT_BEAM));
        send_desc(s, make_desc(number, 4 * s, 3, 2, 1, SLOT_BEAM));
        send_desc(s, make_desc(number, 4 * s, 4, 2, 2, SLOT_BEAM), 30);
        send_desc(s, make_desc(number, 4 * s + 1, 5, 31, 1, SLOT_BEAM));
      end
      wait_idle(1000, "with a repeated start");
      for (int s = 0; s < 6; s++) begin
        expect_cost(s, 3, 1, $sformatf("slice %0d symbol %0d, trailing stream at its own start again", s, number));
        expect_cost(s, 4, 2, $sformatf("slice %0d symbol %0d, trailing stream over two entries", s, number));
      end
    end
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // boundary: streams of one cell cross symbols out of step
  task automatic run_boundary();
    int x;
    x = 15'h2D2D;
    // Slice 4 on port 4: streams 0, 1 and 2
    steer(16, 4, 0);
    steer(17, 4, 1);
    steer(18, 4, 2);
    write_reg(slice_reg(4, SLICE_STREAM_ENABLE), 32'h7);
    // Slice 5 from ports 0 and 5: streams 3 and 4, order between ports free
    steer(20, 5, 3);
    steer(21, 5, 4);
    write_reg(slice_reg(5, SLICE_STREAM_ENABLE), 32'h18);
    model.slice[5].free_mode = 1;
    write_reg(ADDR_CELL + 16, 32'h30);

    for (int n = 10; n < 14; n++) begin
      bit [63:0] words[$];
      words.push_back(make_header(n, 4));
      for (int i = 0; i < 20; i++)
        words.push_back(make_entry(i == 19, 10 * i, 10 * i + 9, x, 16 * n + i, 14'h3FFF));
      send_words(words);
    end
    while (cplane_accepted < 42)
      @(posedge core_clk);
    wait_cycles(40);

    // Stream 0 moves to symbol 11 before stream 2 has sent any of symbol 10
    send_desc(4, make_desc(10, 16, 1, 0, 5, x));
    send_desc(4, make_desc(10, 17, 2, 0, 10, x));
    send_desc(4, make_desc(10, 16, 3, 10, 5, x));
    send_desc(4, make_desc(11, 16, 4, 0, 10, x));
    send_desc(4, make_desc(10, 17, 5, 10, 20, x));
    send_desc(4, make_desc(11, 16, 6, 10, 10, x));
    send_desc(4, make_desc(10, 18, 7, 0, 30, x));
    send_desc(4, make_desc(11, 16, 8, 20, 10, x));
    send_desc(4, make_desc(10, 18, 9, 30, 10, x));
    send_desc(4, make_desc(11, 17, 10, 0, 10, x));
    send_desc(4, make_desc(10, 18, 11, 40, 10, x));
    send_desc(4, make_desc(11, 17, 12, 10, 10, x));
    send_desc(4, make_desc(11, 18, 13, 0, 15, x));

    // Slice 5: port 0 runs ahead by a symbol
    for (int i = 0; i < 8; i++)
      send_desc(0, make_desc(10, 20, 40 + i, 10 * i, 10, x));
    for (int i = 0; i < 8; i++)
      send_desc(0, make_desc(11, 20, 60 + i, 10 * i, 10, x));
    for (int i = 0; i < 8; i++)
      send_desc(5, make_desc(10, 21, 80 + i, 10 * i + 5, 10, x), i == 0 ? 20 : 0);
    for (int i = 0; i < 8; i++)
      send_desc(5, make_desc(11, 21, 100 + i, 10 * i + 5, 10, x));
    wait_idle(4000, "at the first boundary");

    // List 12 goes in once symbol 10 is released everywhere, and list 13 only
    // after symbol 11 is released by the traffic below.
    wait_accepted(63, 4000, "for symbol 12");
    wait_cycles(40);
    send_desc(4, make_desc(11, 18, 14, 20, 10, x));
    send_desc(4, make_desc(12, 16, 15, 0, 10, x));
    send_desc(4, make_desc(12, 17, 16, 0, 10, x));
    send_desc(4, make_desc(11, 18, 17, 40, 10, x));
    send_desc(4, make_desc(12, 18, 18, 5, 10, x));
    send_desc(4, make_desc(12, 16, 19, 150, 10, x));
    for (int i = 0; i < 6; i++) begin
      send_desc(0, make_desc(12, 20, 120 + i, 20 * i, 10, x));
      send_desc(5, make_desc(12, 21, 140 + i, 20 * i + 3, 10, x));
    end
    wait_idle(4000, "at the second boundary");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // silent: slice 5 silent, one stream idle, one slice held by cmd_ready
  function automatic void short_list(int number, int cell_index, int entries);
    bit [63:0] words[$];
    words.push_back(make_header(number, cell_index));
    for (int i = 0; i < entries; i++)
      words.push_back(make_entry(i == entries - 1, 2 * i, 2 * i + 1, 15'h777, 700 + i, 14'h3FFF));
    send_words(words);
  endfunction

  function automatic void short_traffic(int s, int number, int count, bit both = 1);
    for (int j = 0; j < count; j++) begin
      if (both || j % 2 == 0)
        send_desc(s, make_desc(number, j % 2 == 1 ? 2 * s + 1 : 2 * s, j, 2 * (j / 2), 2, 15'h777));
    end
  endfunction

  task automatic run_silent();
    int during;
    int held;
    work_setup(6'h3F);
    for (int s = 0; s < 6; s++)
      write_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), 32'd200);
    for (int n = 0; n < 7; n++)
      short_list(n, 0, 60);

    for (int n = 0; n < 4; n++) begin
      while (cplane_accepted < (n + 1) * 61)
        @(posedge core_clk);
      wait_cycles(40);
      for (int s = 0; s < 5; s++)
        short_traffic(s, n, 100, !(n == 1 || n == 2));
      wait_idle(4000, $sformatf("in symbol %0d", n));
    end

    // Slice 4 held by cmd_ready, its own timer long enough to keep its list
    write_reg(slice_reg(4, SLICE_RELEASE_TIMEOUT), 32'd4096);
    while (cplane_accepted < 5 * 61)
      @(posedge core_clk);
    wait_cycles(40);
    ready_hold[4] = 1;
    wait_cycles(2);
    held = commands_seen[4];
    for (int s = 0; s < 5; s++)
      short_traffic(s, 4, 100);
    wait_cycles(200);
    while (cplane_accepted < 6 * 61)
      @(posedge core_clk);
    wait_cycles(40);
    during = commands_seen[0];
    for (int s = 0; s < 4; s++)
      short_traffic(s, 5, 100);
    wait_cycles(400);
    if (commands_seen[4] != held)
      bench_error("slice 4 issued a command while cmd_ready was low");
    if (commands_seen[0] - during != 100)
      bench_error($sformatf("slice 0 issued %0d commands while slice 4 was held, expected 100",
                            commands_seen[0] - during));
    ready_hold[4] = 0;
    short_traffic(4, 5, 100);
    wait_idle(4000, "after cmd_ready returned");
    wait_cplane(4000, "for symbol 6");
    wait_cycles(40);
    for (int s = 0; s < 5; s++)
      short_traffic(s, 6, 40);
    wait_idle(4000, "in symbol 6");
    wait_cycles(600);
    check_counters();
    for (int s = 0; s < 6; s++)
      if (model.slice[s].timeout_releases < 2)
        bench_error($sformatf("model: slice %0d had %0d timer releases, planned at least 2", s,
                              model.slice[s].timeout_releases));
  endtask

  //--------------------------------------------------------------------------
  // mixed: every port steers to five slices, every slice hears five ports
  task automatic run_mixed();
    int count[6][6];
    int shift[240];
    int symbols;
    int per_port;
    int first_cycle;
    symbols = 4;
    per_port = 240;
    for (int p = 0; p < 6; p++)
      for (int j = 0; j < 5; j++)
        steer(5 * p + j, (p + j) % 6, p);
    for (int s = 0; s < 6; s++) begin
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h3F & ~(32'h1 << ((s + 1) % 6)));
      model.slice[s].free_mode = 1;
    end
    write_reg(ADDR_CELL, 32'h3F);
    for (int n = 0; n < symbols; n++) begin
      bit [63:0] words[$];
      words.push_back(make_header(n, 0));
      for (int i = 0; i < 34; i++)
        words.push_back(make_entry(i == 33, 8 * i, 8 * i + 7, 15'h4000 + (i % 2) * 15'h3FFF, 40 * n + i,
                                   (i % 2 == 1 ? 14'h2AAA : 14'h1555) | (1 << ident_of(n)[3:0])));
      send_words(words);
    end
    while (cplane_accepted < 70)
      @(posedge core_clk);
    wait_cycles(40);

    for (int n = 0; n < symbols; n++) begin
      foreach (count[p, s])
        count[p][s] = 0;
      // Every step sends one descriptor to each slice, from ports shifted by a random
      // amount, so the offered load can be carried in full.
      for (int j = 0; j < per_port; j++)
        shift[j] = draw() % 5;
      for (int p = 0; p < 6; p++)
        for (int j = 0; j < per_port; j++) begin
          int choice;
          int s;
          int prb;
          choice = shift[j];
          s = (p + choice) % 6;
          prb = count[p][s]++;
          send_desc(p, make_desc(n, 5 * p + choice, (p << 9) | (j & 511), prb, 1,
                                 15'h4000 + ((prb / 8) % 2) * 15'h3FFF));
        end
    end
    while (commands_total == 0)
      @(posedge core_clk);
    first_cycle = cycle;
    window_start = first_cycle + 200;
    window_end = window_start + 600;
    wait_idle(20000, "with mixed steering");
    $display("FIGURE mixed_descriptors_per_cycle %0.3f", real'(window_commands) / real'(window_end - window_start));
    check_counters(1);
  endtask

  //--------------------------------------------------------------------------
  // core_reset: core reset alone in mid-list and mid-traffic
  task automatic run_core_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit [63:0] rest[$];
    work_setup(6'h3F);
    for (int n = 0; n < 4; n++)
      work_list(n, 0, WORK_LIST);
    while (cplane_accepted < 2 * (WORK_LIST + 1))
      @(posedge core_clk);
    wait_cycles(40);
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < 6; s++)
        work_traffic(s, n, 2 * s, 2 * s + 1, WORK_DESC);

    // In the middle of list 2 and of symbol 1
    while (cplane_accepted < 2 * (WORK_LIST + 1) + 100)
      @(posedge core_clk);
    fork
      axi_read(slice_reg(2, SLICE_CMD_COUNT), data, response);
      begin
        @(negedge axi_clk);
        while (!(s_axil_arvalid && s_axil_arready))
          @(negedge axi_clk);
        @(posedge axi_clk);
        #1ps;
        core_rst_n = 1'b0;
        reset_window = 1;
        untime_all();
        for (int p = 0; p < 6; p++)
          ingress_enable[p] = 0;
        cplane_enable = 0;
      end
    join
    if (response != SLVERR || data != 0)
      bench_error($sformatf("AXI read outstanding at the core reset ended with 0x%08h response %0d, expected 0 and SLVERR",
                            data, response));
    wait_cycles(30);

    // Traffic that had not gone in is dropped, the rest of the cut list is kept for the loader to discard
    for (int p = 0; p < 6; p++)
      ingress_queue[p].delete();
    rest = cplane_queue;
    cplane_queue.delete();
    for (int i = 0; i < rest.size() && !rest[i][63]; i++)
      cplane_queue.push_back(rest[i]);

    // Descriptors and the rest of the cut list wait at the ports, so they go in
    // at the first cycle after the reset. The tables are back at reset, so the
    // descriptors are dropped for their steering key and the list is discarded.
    for (int p = 0; p < 6; p++)
      send_desc(p, make_desc(5, 2 * p, 900 + p, 0, 1, work_beam(0)));

    @(posedge axi_clk);
    #1ps;
    core_rst_n = 1'b1;
    model.core_reset();
    for (int s = 0; s < 6; s++) begin
      model.slice[s].expected.delete();
      model.slice[s].head_valid = 0;
    end
    reset_window = 0;
    for (int p = 0; p < 6; p++)
      ingress_enable[p] = 1;
    cplane_enable = 1;

    // A write and a read in the first AXI cycles after the reset
    axi_write(ADDR_STEER_SHIFT, 32'h3, 4'hF, response);
    if (response != OKAY)
      bench_error($sformatf("first write after the core reset: response %0d", response));
    axi_read(ADDR_STEER_SHIFT, data, response);
    if (response != OKAY || data != 32'h3)
      bench_error($sformatf("STEER_SHIFT after the first write: 0x%08h response %0d", data, response));
    write_reg(ADDR_STEER_SHIFT, 32'h0);
    axi_read(ADDR_ID, data, response);
    if (response != OKAY || data != ID_VALUE)
      bench_error($sformatf("read of ID after the core reset: 0x%08h response %0d", data, response));
    expect_reg(slice_reg(2, SLICE_CMD_COUNT), 0, "slice 2 CMD_COUNT after the core reset");
    expect_reg(slice_reg(2, SLICE_STREAM_ENABLE), 32'hFF, "slice 2 STREAM_ENABLE after the core reset");
    expect_reg(ADDR_CELL, 0, "CELL[0] after the core reset");

    // Software sets the block up again and traffic resumes at the next header
    work_setup(6'h3F);
    for (int p = 0; p < 6; p++)
      ingress_enable[p] = 1;
    cplane_enable = 1;
    wait_cplane(2000, "with the cut list");
    for (int n = 6; n < 9; n++)
      work_list(n, 0, WORK_LIST);
    while (cplane_queue.size() > WORK_LIST + 1)
      @(posedge core_clk);
    wait_cycles(40);
    for (int n = 6; n < 9; n++)
      for (int s = 0; s < 6; s++)
        work_traffic(s, n, 2 * s, 2 * s + 1, 64);
    wait_idle(8000, "after the core reset");
    check_counters();

    no_list_reset_sweep(12);
    queue_wrap_reset(52);
  endtask

  // A descriptor without a list is dropped and counted just as a core reset comes in.
  // The reset is stepped one core cycle at a time across the drop on every slice, and
  // the counters must read 0 afterwards. A drop in the last cycles before the reset
  // must not reach its counter once the reset has ended.
  localparam int NO_LIST_TIMEOUT = 24;

  task automatic no_list_reset_sweep(int first_number);
    bit dropped_first;
    bit dropped_last;
    for (int delay = 0; delay < 40; delay++) begin
      for (int s = 0; s < 6; s++) begin
        steer(16 + s, s, 0);
        write_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), NO_LIST_TIMEOUT);
      end
      for (int s = 0; s < 6; s++)
        send_desc(s, make_desc(first_number + delay, 16 + s, 60 + s, 0, 1, 2));
      while (!sources_empty())
        @(posedge core_clk);
      wait_cycles(delay);

      @(posedge core_clk);
      #1ps;
      core_rst_n = 1'b0;
      reset_window = 1;
      untime_all();
      wait_cycles(12);
      @(posedge axi_clk);
      #1ps;
      core_rst_n = 1'b1;
      if (delay == 0)
        dropped_first = model.slice[0].drop_no_list != 0;
      dropped_last = model.slice[0].drop_no_list != 0;
      model.core_reset();
      for (int s = 0; s < 6; s++) begin
        model.slice[s].expected.delete();
        model.slice[s].head_valid = 0;
      end
      reset_window = 0;
      for (int s = 0; s < 6; s++) begin
        expect_reg(slice_reg(s, SLICE_DESC_COUNT), 0,
                   $sformatf("slice %0d DESC_COUNT after a reset %0d cycles on", s, delay));
        expect_reg(slice_reg(s, SLICE_DROP_NO_LIST), 0,
                   $sformatf("slice %0d DROP_NO_LIST after a reset %0d cycles on", s, delay));
      end
    end

    // The model must place the drop inside the swept span
    if (dropped_first || !dropped_last)
      bench_error($sformatf("model: the no-list drop falls outside the reset sweep (first %0b, last %0b)",
                            dropped_first, dropped_last));
    check_counters();
  endtask

  // Every port to every slice, one slice per port in each round. Key p steers
  // port p to slice (p + round) mod 6 as stream p, and entry p of the list is
  // the only interval with that port's beam.
  localparam int PAIR_DESC = 6;
  localparam int PAIR_BEAM = 15'h1230;

  function automatic void pair_list(int number);
    bit [63:0] words[$];
    words.push_back(make_header(number, 0));
    for (int p = 0; p < 6; p++)
      words.push_back(make_entry(p == 5, 0, 272, PAIR_BEAM + p, 800 + p, 14'h3FFF));
    send_words(words);
  endfunction

  task automatic pair_rounds(int number, string when);
    write_reg(ADDR_CELL, 32'h3F);
    pair_list(number);
    wait_cplane(1000, $sformatf("for the list %s", when));
    wait_cycles(40);

    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < 6; p++)
        steer(p, (p + round) % 6, p);
      for (int p = 0; p < 6; p++)
        for (int j = 0; j < PAIR_DESC; j++)
          send_desc(p, make_desc(number, p, 64 * round + 8 * p + j, 40 * j, 8, PAIR_BEAM + p));
      wait_idle(2000, $sformatf("%s, round %0d", when, round));
    end
  endtask

  // Six descriptors per pair take each two-entry queue through three full laps,
  // so its pointers are back at the start but an odd number of laps on when the
  // core reset comes. The reset must leave every queue empty, or a queue that
  // reads as full stalls its port in the second pass.
  task automatic queue_wrap_reset(int first_number);
    pair_rounds(first_number, "before the queue reset");

    @(posedge core_clk);
    #1ps;
    core_rst_n = 1'b0;
    untime_all();
    wait_cycles(12);
    @(posedge axi_clk);
    #1ps;
    core_rst_n = 1'b1;
    model.core_reset();

    pair_rounds(first_number + 1, "after the queue reset");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // axi_reset: AXI reset alone in mid-traffic
  task automatic run_axi_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] timeout;
    work_setup(6'h3F);
    for (int n = 0; n < 4; n++)
      work_list(n, 0, WORK_LIST);
    while (cplane_accepted < 2 * (WORK_LIST + 1))
      @(posedge core_clk);
    wait_cycles(40);
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < 6; s++)
        work_traffic(s, n, 2 * s, 2 * s + 1, 128);
    wait_cycles(200);

    // A write in flight when the reset arrives either lands or not
    fork
      begin
        @(negedge axi_clk);
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = slice_reg(3, SLICE_RELEASE_TIMEOUT);
        s_axil_wvalid = 1'b1;
        s_axil_wdata = 32'd1234;
        s_axil_wstrb = 4'hF;
        s_axil_bready = 1'b0;
        @(negedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
    join
    repeat (12)
      @(negedge axi_clk);

    // A read stands at the port from the first cycle after the reset
    axi_rst_n = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_ID;
    s_axil_rready = 1'b1;
    begin
      bit address_now;
      bit data_now;
      int waited;
      waited = 0;
      do begin
        address_now = s_axil_arready;
        @(negedge axi_clk);
        if (++waited > 1000)
          fail("read after the AXI reset not accepted");
      end while (!address_now);
      s_axil_arvalid = 1'b0;
      do begin
        data_now = s_axil_rvalid;
        data = s_axil_rdata;
        response = s_axil_rresp;
        @(negedge axi_clk);
        if (++waited > 1000)
          fail("read after the AXI reset has no response");
      end while (!data_now);
      s_axil_rready = 1'b0;
    end
    if (response != OKAY || data != ID_VALUE)
      bench_error($sformatf("first read after the AXI reset: 0x%08h response %0d", data, response));
    read_reg(slice_reg(3, SLICE_RELEASE_TIMEOUT), timeout);
    if (timeout != 32'd4096 && timeout != 32'd1234)
      bench_error($sformatf("RELEASE_TIMEOUT reads %0d after an abandoned write", timeout));
    model.slice[3].release_timeout = timeout;
    write_reg(ADDR_STEER_SHIFT, 32'h0);
    expect_reg(ADDR_STEER_SHIFT, 32'h0, "STEER_SHIFT after the AXI reset");
    wait_idle(8000, "after the AXI reset");
    check_counters();

    abandoned_merge_scenario();
  endtask

  // A partial write to a slice register is a read and a write-back in the core, the
  // longest access there. An AXI reset abandons it at once, and the next write stands
  // at the port from the first cycle after the reset, so after the shortest reset it
  // reaches the core just as the old access ends. That write must land with its own
  // strobes. The reset is held for part of one AXI cycle, then for one and two.
  task automatic abandoned_merge_scenario();
    bit [1:0] response;
    bit [31:0] timeout;
    bit address_now;
    bit data_now;
    bit response_now;
    int waited;

    for (int hold = 0; hold < 3; hold++) begin
      @(negedge axi_clk);
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = slice_reg(1, SLICE_RELEASE_TIMEOUT);
      s_axil_wvalid = 1'b1;
      s_axil_wdata = 32'h0000_0070 + hold;
      s_axil_wstrb = 4'h1;
      s_axil_bready = 1'b0;
      while (!(s_axil_awready && s_axil_wready))
        @(negedge axi_clk);
      @(negedge axi_clk);
      axi_rst_n = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      if (hold == 0)
        @(negedge core_clk);
      else
        repeat (hold)
          @(negedge axi_clk);

      axi_rst_n = 1'b1;
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = ADDR_STEER_SHIFT;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = 32'h0000_0005 + hold;
      s_axil_wstrb = 4'hF;
      s_axil_bready = 1'b1;
      waited = 0;
      while (s_axil_awvalid || s_axil_wvalid) begin
        address_now = s_axil_awvalid && s_axil_awready;
        data_now = s_axil_wvalid && s_axil_wready;
        @(negedge axi_clk);
        if (address_now)
          s_axil_awvalid = 1'b0;
        if (data_now)
          s_axil_wvalid = 1'b0;
        if (++waited > 1000)
          fail("write after the short AXI reset not accepted");
      end
      do begin
        response_now = s_axil_bvalid;
        response = s_axil_bresp;
        @(negedge axi_clk);
        if (++waited > 1000)
          fail("write after the short AXI reset has no response");
      end while (!response_now);
      s_axil_bready = 1'b0;
      if (response != OKAY)
        bench_error($sformatf("first write after an AXI reset of %0d cycles: response %0d", hold, response));
      model_write(ADDR_STEER_SHIFT, 32'h5 + hold, 4'hF);
      expect_reg(ADDR_STEER_SHIFT, 32'h5 + hold, $sformatf("STEER_SHIFT written just after an AXI reset of %0d cycles", hold));

      // The abandoned write either merged its low byte or did not reach the core
      read_reg(slice_reg(1, SLICE_RELEASE_TIMEOUT), timeout);
      if (timeout != 32'(model.slice[1].release_timeout) &&
          timeout != ((model.slice[1].release_timeout & 32'hFF00) | (32'h70 + hold)))
        bench_error($sformatf("RELEASE_TIMEOUT reads 0x%0h after an abandoned partial write", timeout));
      model.slice[1].release_timeout = timeout;
    end
    write_reg(ADDR_STEER_SHIFT, 32'h0);
    wait_idle(8000, "after the short AXI resets");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // registers: map, strobes, errors, counters and loader flags
  task automatic expect_error(bit [11:0] address);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != SLVERR || data != 0)
      bench_error($sformatf("read of unmapped 0x%03h: 0x%08h response %0d", address, data, response));
    axi_write(address, 32'hFFFFFFFF, 4'hF, response);
    if (response != SLVERR)
      bench_error($sformatf("write of unmapped 0x%03h: response %0d", address, response));
  endtask

  task automatic check_writable(string when);
    for (int k = 0; k < 32; k++)
      expect_reg(ADDR_STEER + 12'(4 * k), 32'(model.steer[k]), $sformatf("STEER[%0d] %s", k, when));
    for (int c = 0; c < 16; c++)
      expect_reg(ADDR_CELL + 12'(4 * c), 32'(model.cell_mask[c]), $sformatf("CELL[%0d] %s", c, when));
    expect_reg(ADDR_STEER_SHIFT, 32'(model.steer_shift), $sformatf("STEER_SHIFT %s", when));
    for (int s = 0; s < 6; s++) begin
      expect_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'(model.slice[s].stream_enable),
                 $sformatf("slice %0d STREAM_ENABLE %s", s, when));
      expect_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), 32'(model.slice[s].release_timeout),
                 $sformatf("slice %0d RELEASE_TIMEOUT %s", s, when));
    end
  endtask

  task automatic expect_banks(int s, string when);
    bit [31:0] data;
    read_reg(slice_reg(s, SLICE_BANK_STATUS), data);
    if (!same_banks(data, model.slice[s].bank_status()))
      bench_error($sformatf("slice %0d BANK_STATUS reads 0x%0h %s, expected banks 0x%0h in either order",
                            s, data, when, model.slice[s].bank_status()));
  endtask

  // A counter clear swept across one increment of ING_DROP_FORMAT and of slice 0's
  // DESC_COUNT and CMD_COUNT. Each counter holds at least 2 before the clear, so an
  // increment that met the clear and was added to the old value would read 3 or more.
  // Every trial must end at 0 or 1, and the sweep must go from 0 to 1 once.
  task automatic clear_sweep();
    bit [31:0] value[3];
    int previous[3];
    string names[3];
    names = '{"ING_DROP_FORMAT", "slice 0 DESC_COUNT", "slice 0 CMD_COUNT"};
    previous = '{0, 0, 0};
    for (int offset = 0; offset < 28; offset++) begin
      for (int i = 0; i < 2; i++) begin
        send_desc(1, make_desc(32, 16'h0010, 0, 0, 0, 3));
        send_desc(0, make_desc(32, 16'h0010, 60 + 2 * offset + i, 2, 2, 3));
      end
      wait_idle(400, "before a counter clear");
      @(posedge axi_clk);
      fork
        write_reg(ADDR_CONTROL, 32'h2);
        begin
          wait_cycles(offset);
          send_desc(1, make_desc(32, 16'h0010, 0, 0, 0, 3));
          send_desc(0, make_desc(32, 16'h0010, 61 + 2 * offset, 2, 2, 3));
        end
      join
      wait_idle(400, "after a counter clear");
      read_reg(ADDR_ING_DROP_FORMAT, value[0]);
      read_reg(slice_reg(0, SLICE_DESC_COUNT), value[1]);
      read_reg(slice_reg(0, SLICE_CMD_COUNT), value[2]);
      for (int c = 0; c < 3; c++) begin
        if (offset == 0 && value[c] != 0)
          bench_error($sformatf("%s: the clear sweep starts after the increment", names[c]));
        if (value[c] > 1 || value[c] < previous[c])
          bench_error($sformatf("%s reads %0d after a clear with an increment %0d cycles after the write, %0d before",
                                names[c], value[c], offset, previous[c]));
        previous[c] = value[c];
      end
      model.ing_drop_format = value[0];
      model.slice[0].desc_count = value[1];
      model.slice[0].cmd_count = value[2];
    end
    for (int c = 0; c < 3; c++)
      if (previous[c] != 1)
        bench_error($sformatf("%s: the clear sweep did not pass the increment", names[c]));
  endtask

  // STEER[9] moves from slice 1 to slice 2 while port 2 sends a descriptor of key 9
  // (eAxC 0x90 at STEER_SHIFT 4) every cycle. Each descriptor goes to exactly one of the two, the old slice
  // takes a leading run and the new slice the rest.
  localparam int SWITCH_COUNT = 80;
  bit switch_active = 0;
  int switch_taken[2];
  int switch_first[2];
  bit switch_order_ok = 1;

  function automatic bit switch_command(int s, bit [63:0] data);
    int index;
    int side;
    bit [63:0] word;
    entry_t entry;
    desc_t head;
    if (!switch_active || !(s inside {1, 2}) || data[57:54] != 4'hF)
      return 0;
    side = s - 1;
    index = int'(data[53:46]);
    entry.start_prb = 0;
    entry.end_prb = 272;
    entry.beam = 5;
    entry.section = 48;
    entry.mask = 14'h3FFF;
    head = model.decode(make_desc(34, 16'h0090, 12'hF00 + index, index, 1, 5));
    head.stream = 0;
    word = command_word(entry, head);
    if (data != word)
      bench_error($sformatf("cycle %0d slice %0d: command %s, expected %s during the steering write",
                            cycle, s, command_text(data), command_text(word)));
    if (switch_taken[side] == 0)
      switch_first[side] = index;
    else if (index != switch_first[side] + switch_taken[side])
      switch_order_ok = 0;
    switch_taken[side]++;
    return 1;
  endfunction

  task automatic steering_switch();
    bit [63:0] words[$];
    int waited;
    write_reg(ADDR_CELL + 24, 32'h06);
    steer(9, 1, 0);
    words = '{make_header(34, 6), make_entry(1, 0, 272, 5, 48, 14'h3FFF)};
    send_words(words);
    wait_cplane(400, "for the steering list");
    wait_cycles(40);
    switch_taken = '{0, 0};
    switch_active = 1;
    model.divert_key = 9;
    for (int i = 0; i < SWITCH_COUNT; i++)
      send_desc(2, make_desc(34, 16'h0090, 12'hF00 + i, i, 1, 5));
    wait_cycles(SWITCH_COUNT / 2);
    steer(9, 2, 0);
    waited = 0;
    while (switch_taken[0] + switch_taken[1] < SWITCH_COUNT) begin
      @(posedge core_clk);
      if (++waited > 2000)
        fail($sformatf("hang during the steering write: %0d and %0d of %0d descriptors served",
                       switch_taken[0], switch_taken[1], SWITCH_COUNT));
    end
    wait_cycles(20);
    switch_active = 0;
    model.divert_key = -1;
    model.diverted.delete();
    if (!switch_order_ok || switch_taken[0] == 0 || switch_taken[1] == 0 || switch_first[0] != 0 ||
        switch_first[1] != switch_taken[0] || switch_taken[0] + switch_taken[1] != SWITCH_COUNT)
      bench_error($sformatf("steering write: slice 1 took %0d from %0d, slice 2 took %0d from %0d, in order %0b",
                            switch_taken[0], switch_first[0], switch_taken[1], switch_first[1], switch_order_ok));
    for (int side = 0; side < 2; side++) begin
      ulc_slice_model slice;
      slice = model.slice[side + 1];
      slice.desc_count += switch_taken[side];
      slice.cmd_count += switch_taken[side];
      for (int b = 0; b < 2; b++)
        if (slice.bank[b].state == BANK_READY && slice.bank[b].tag == ident_of(34)) begin
          slice.bank[b].seen[0] = 1;
          slice.bank[b].current_start[0] = switch_first[side] + switch_taken[side] - 1;
        end
    end
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] value;
    bit [31:0] steer_value[32];
    bit [63:0] words[$];

    // Reset values
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_STATUS, 0, "STATUS");
    expect_reg(ADDR_STEER_SHIFT, 0, "STEER_SHIFT");
    expect_reg(ADDR_BIST_FAIL, 0, "BIST_FAIL");
    expect_reg(ADDR_LOAD_STATUS, 0, "LOAD_STATUS");
    expect_reg(ADDR_ING_DROP_STEER, 0, "ING_DROP_STEER");
    expect_reg(ADDR_ING_DROP_FORMAT, 0, "ING_DROP_FORMAT");
    expect_reg(ADDR_CP_DROP, 0, "CP_DROP");
    axi_read(ADDR_CONTROL, data, response);
    if (response != OKAY)
      bench_error($sformatf("read of CONTROL: response %0d", response));
    for (int k = 0; k < 32; k++)
      expect_reg(ADDR_STEER + 12'(4 * k), 0, $sformatf("STEER[%0d]", k));
    for (int c = 0; c < 16; c++)
      expect_reg(ADDR_CELL + 12'(4 * c), 0, $sformatf("CELL[%0d]", c));
    for (int s = 0; s < 6; s++) begin
      expect_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'hFF, $sformatf("slice %0d STREAM_ENABLE", s));
      expect_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), 4096, $sformatf("slice %0d RELEASE_TIMEOUT", s));
      for (int offset = 8; offset <= 12'h24; offset += 4)
        expect_reg(slice_reg(s, 12'(offset)), 0, $sformatf("slice %0d register 0x%02h", s, offset));
    end

    // Read-write registers with all strobes, unused bits read as zero
    for (int k = 0; k < 32; k++) begin
      steer_value[k] = draw();
      write_reg(ADDR_STEER + 12'(4 * k), steer_value[k]);
    end
    for (int k = 0; k < 32; k++)
      expect_reg(ADDR_STEER + 12'(4 * k), steer_value[k] & 32'h177, $sformatf("STEER[%0d]", k));
    for (int c = 0; c < 16; c++)
      write_reg(ADDR_CELL + 12'(4 * c), 32'hFFFFFFC0 | c * 3);
    for (int c = 0; c < 16; c++)
      expect_reg(ADDR_CELL + 12'(4 * c), (c * 3) & 32'h3F, $sformatf("CELL[%0d]", c));
    write_reg(ADDR_STEER_SHIFT, 32'hFFFFFFF5);
    expect_reg(ADDR_STEER_SHIFT, 32'h5, "STEER_SHIFT");
    for (int s = 0; s < 6; s++) begin
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'hFFFFFF00 | (8'h5A ^ s));
      write_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), 32'hFFFF0000 | (16'hA5C3 ^ s));
    end
    for (int s = 0; s < 6; s++) begin
      expect_reg(slice_reg(s, SLICE_STREAM_ENABLE), 8'h5A ^ s, $sformatf("slice %0d STREAM_ENABLE", s));
      expect_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), 16'hA5C3 ^ s, $sformatf("slice %0d RELEASE_TIMEOUT", s));
    end

    // Byte strobes
    write_reg(ADDR_STEER + 12'h10, 32'h0, 4'hF);
    write_reg(ADDR_STEER + 12'h10, 32'hFFFFFFFF, 4'h2);
    expect_reg(ADDR_STEER + 12'h10, 32'h100, "STEER[4] after a strobe on byte 1");
    write_reg(ADDR_STEER + 12'h10, 32'hFFFFFF55, 4'h1);
    expect_reg(ADDR_STEER + 12'h10, 32'h155, "STEER[4] after a strobe on byte 0");
    write_reg(ADDR_STEER + 12'h10, 32'h0, 4'h0);
    expect_reg(ADDR_STEER + 12'h10, 32'h155, "STEER[4] after a write without strobes");
    write_reg(slice_reg(2, SLICE_RELEASE_TIMEOUT), 32'h00001200, 4'h2);
    expect_reg(slice_reg(2, SLICE_RELEASE_TIMEOUT), 32'h12C1, "slice 2 RELEASE_TIMEOUT after a strobe on byte 1");
    write_reg(ADDR_STEER_SHIFT, 32'h3, 4'hE);
    expect_reg(ADDR_STEER_SHIFT, 32'h5, "STEER_SHIFT after a write without byte 0");

    // Every writable register after random data under each partial strobe
    for (int round = 0; round < 4; round++) begin
      bit [3:0] strobes[4];
      strobes = '{4'h1, 4'h2, 4'hD, 4'hE};
      for (int k = 0; k < 32; k++)
        write_reg(ADDR_STEER + 12'(4 * k), draw(), strobes[(k + round) % 4]);
      for (int c = 0; c < 16; c++)
        write_reg(ADDR_CELL + 12'(4 * c), draw(), strobes[(c + round) % 4]);
      write_reg(ADDR_STEER_SHIFT, draw(), strobes[round]);
      for (int s = 0; s < 6; s++) begin
        write_reg(slice_reg(s, SLICE_STREAM_ENABLE), draw(), strobes[(s + round) % 4]);
        write_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), draw(), strobes[(s + round + 1) % 4]);
      end
      check_writable($sformatf("strobe round %0d", round));
    end

    // Read-only registers ignore writes
    write_reg(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    write_reg(ADDR_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_STATUS, 0, "STATUS after a write");
    write_reg(ADDR_CP_DROP, 32'hFFFFFFFF);
    write_reg(slice_reg(1, SLICE_CMD_COUNT), 32'hFFFFFFFF);
    write_reg(slice_reg(1, SLICE_BANK_STATUS), 32'hFFFFFFFF);
    expect_reg(ADDR_CP_DROP, 0, "CP_DROP after a write");
    expect_reg(slice_reg(1, SLICE_CMD_COUNT), 0, "slice 1 CMD_COUNT after a write");
    expect_reg(slice_reg(1, SLICE_BANK_STATUS), 0, "slice 1 BANK_STATUS after a write");

    // Addresses outside the map
    expect_error(12'h024);
    expect_error(12'h07C);
    expect_error(12'h140);
    expect_error(12'h1FC);
    expect_error(12'h228);
    expect_error(12'h27C);
    expect_error(12'h380);
    expect_error(12'hFFC);
    expect_reg(ADDR_STEER + 12'h7C, 32'(model.steer[31]), "STEER[31] after unmapped writes");
    expect_reg(ADDR_CELL + 12'h3C, 32'(model.cell_mask[15]), "CELL[15] after unmapped writes");

    // Write and read in the same cycle: the write goes first
    begin
      bit write_seen;
      bit read_seen;
      bit [4:0] now;
      int waited;
      @(negedge axi_clk);
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = ADDR_STEER_SHIFT;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = 32'h9;
      s_axil_wstrb = 4'hF;
      s_axil_bready = 1'b1;
      s_axil_arvalid = 1'b1;
      s_axil_araddr = ADDR_STEER_SHIFT;
      s_axil_rready = 1'b1;
      write_seen = 0;
      read_seen = 0;
      waited = 0;
      while (!(write_seen && read_seen)) begin
        now = {s_axil_awvalid && s_axil_awready, s_axil_wvalid && s_axil_wready,
               s_axil_arvalid && s_axil_arready, s_axil_bvalid && s_axil_bready,
               s_axil_rvalid && s_axil_rready};
        if (now[1] && s_axil_bresp != OKAY)
          bench_error("write beside a read: response not OKAY");
        if (now[0] && s_axil_rdata != 32'h9)
          bench_error($sformatf("read beside a write of STEER_SHIFT returned 0x%0h, expected the written 0x9",
                                s_axil_rdata));
        @(negedge axi_clk);
        if (now[4])
          s_axil_awvalid = 1'b0;
        if (now[3])
          s_axil_wvalid = 1'b0;
        if (now[2])
          s_axil_arvalid = 1'b0;
        if (now[1]) begin
          s_axil_bready = 1'b0;
          write_seen = 1;
        end
        if (now[0]) begin
          s_axil_rready = 1'b0;
          read_seen = 1;
        end
        if (++waited > 1000)
          fail("write beside a read did not finish");
      end
    end
    model.steer_shift = 9;

    // Back to a working setup
    write_reg(ADDR_STEER_SHIFT, 32'h4);
    for (int k = 0; k < 32; k++)
      write_reg(ADDR_STEER + 12'(4 * k), 0);
    for (int c = 0; c < 16; c++)
      write_reg(ADDR_CELL + 12'(4 * c), 0);
    for (int s = 0; s < 6; s++) begin
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h1);
      write_reg(slice_reg(s, SLICE_RELEASE_TIMEOUT), 32'd60);
    end
    steer(1, 0, 0);
    steer(2, 6, 0);
    write_reg(ADDR_CELL + 4, 32'h01);
    // Cells that no header names point at other slices, so a header that took in a
    // wrong cell would load banks that BANK_STATUS shows
    for (int c = 0; c < 16; c++)
      if (!(c inside {1, 5, 6}))
        write_reg(ADDR_CELL + 12'(4 * c), 32'h3F);

    // Ingress drops: bad count, bad symbol, unused key, slice 6
    send_desc(0, make_desc(0, 16'h0010, 1, 0, 0, 15'h1));
    send_desc(0, {make_desc(0, 16'h0010, 2, 0, 1, 15'h1)} | (96'hE << 74));
    send_desc(0, make_desc(0, 16'h0030, 3, 0, 1, 15'h1));
    send_desc(0, make_desc(0, 16'h0020, 4, 0, 1, 15'h1));
    wait_idle(200, "with dropped descriptors");

    // Loader faults, one at a time
    words = '{make_header(20, 1), make_entry(0, 10, 5, 1, 1, 14'h3FFF), make_entry(0, 10, 20, 1, 2, 14'h3FFF),
              make_entry(0, 8, 20, 1, 3, 14'h3FFF), make_entry(1, 30, 40, 1, 4, 14'h3FFF),
              make_entry(0, 50, 60, 1, 5, 14'h3FFF)};
    send_words(words);
    wait_cplane(400, "for a list with faults");
    wait_cycles(10);
    expect_reg(ADDR_LOAD_STATUS, 32'h07, "LOAD_STATUS after format, order and no_header faults");
    write_reg(ADDR_LOAD_STATUS, 32'hFFFFFFFF, 4'hE);
    expect_reg(ADDR_LOAD_STATUS, 32'h07, "LOAD_STATUS after a clear without byte 0");
    write_reg(ADDR_LOAD_STATUS, 32'h02);
    expect_reg(ADDR_LOAD_STATUS, 32'h05, "LOAD_STATUS after clearing format");
    write_reg(ADDR_LOAD_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_LOAD_STATUS, 32'h00, "LOAD_STATUS after clearing every flag");

    words = '{make_header(21, 5, 1)};
    send_words(words);
    wait_cplane(400, "for a header with no target");
    wait_cycles(10);
    expect_reg(ADDR_LOAD_STATUS, 32'h10, "LOAD_STATUS after a header with no target");
    write_reg(ADDR_LOAD_STATUS, 32'h10);

    // Descriptors for symbol 20: one match, one older than the list, one that reaches the head in reverse order
    send_desc(0, make_desc(20, 16'h0010, 10, 12, 4, 1));
    send_desc(0, make_desc(20, 16'h0010, 11, 30, 4, 1));
    send_desc(0, make_desc(20, 16'h0010, 12, 10, 2, 1));
    send_desc(0, make_desc(19, 16'h0010, 13, 10, 2, 1));
    wait_idle(400, "with symbol 20");

    // A list of 257 entries overflows, and the next header truncates it
    words.delete();
    words.push_back(make_header(22, 1));
    for (int i = 0; i < 257; i++)
      words.push_back(make_entry(0, i, i + 2, 2, i, 14'h3FFF));
    send_words(words);
    send_desc(0, make_desc(22, 16'h0010, 20, 250, 10, 2), 300);
    words = '{make_header(23, 1), make_entry(1, 0, 10, 2, 1, 14'h3FFF)};
    send_words(words);
    wait_idle(2000, "with the overflowing list");
    wait_cplane(2000, "after the overflowing list");

    // A descriptor that finds no list waits and is dropped
    send_desc(0, make_desc(30, 16'h0010, 30, 0, 1, 2));
    wait_idle(400, "with a descriptor without a list");
    wait_cycles(200);
    check_counters();

    // A list whose last entry is dropped stays open, and its heads wait, until the next header closes it
    write_reg(ADDR_LOAD_STATUS, 32'h3F);
    words = '{make_header(31, 1), make_entry(0, 0, 9, 3, 41, 14'h3FFF), make_entry(0, 10, 19, 3, 42, 14'h3FFF),
              make_entry(1, 30, 20, 3, 43, 14'h3FFF)};
    send_words(words);
    send_desc(0, make_desc(31, 16'h0010, 50, 0, 5, 3), 20);
    send_desc(0, make_desc(31, 16'h0010, 51, 12, 4, 3));
    wait_cplane(400, "for a list with a dropped last entry");
    wait_cycles(60);
    if (model.slice[0].pending_descriptors() != 2)
      bench_error("model: the heads of a list with a dropped last entry did not wait");
    expect_banks(0, "with a list whose last entry was dropped");
    expect_reg(ADDR_LOAD_STATUS, 32'h02, "LOAD_STATUS after a dropped last entry");
    words = '{make_header(32, 1), make_entry(1, 0, 5, 3, 44, 14'h3FFF)};
    send_words(words);
    send_desc(0, make_desc(32, 16'h0010, 52, 2, 2, 3));
    wait_idle(400, "after the list was closed");
    expect_reg(ADDR_LOAD_STATUS, 32'h22, "LOAD_STATUS after the open list was truncated");
    write_reg(ADDR_LOAD_STATUS, 32'h3F);

    // The entries of a list with no target are dropped and counted, with no further flag
    value = 32'(model.cp_drop);
    words = '{make_header(33, 5), make_entry(0, 0, 9, 3, 45, 14'h3FFF), make_entry(0, 10, 19, 3, 46, 14'h3FFF),
              make_entry(1, 20, 29, 3, 47, 14'h3FFF)};
    send_words(words);
    wait_cplane(400, "for a list with no target");
    wait_cycles(10);
    if (model.cp_drop != value + 3)
      bench_error("model: the entries of a list with no target were not counted");
    expect_reg(ADDR_CP_DROP, 32'(model.cp_drop), "CP_DROP after a list with no target");
    expect_reg(ADDR_LOAD_STATUS, 32'h10, "LOAD_STATUS after a list with no target");
    write_reg(ADDR_LOAD_STATUS, 32'h10);

    clear_sweep();

    // Descriptors dropped for their format do not count as the newest symbol, so the
    // held list of symbol 32 sees no newer identity and its timer does not run
    for (int p = 0; p < 6; p++) begin
      send_desc(p, make_desc(40, 16'h0010, 0, 0, 0, 3));
      send_desc(p, {make_desc(40, 16'h0010, 0, 0, 1, 3)} | (96'hE << 74));
    end
    wait_idle(400, "with format drops");
    wait_cycles(150);
    expect_banks(0, "after format drops of a newer symbol");
    expect_reg(slice_reg(0, SLICE_TIMEOUT_RELEASES), 32'(model.slice[0].timeout_releases),
               "slice 0 TIMEOUT_RELEASES after format drops of a newer symbol");
    steering_switch();
    check_counters();

    // Counter clear
    write_reg(ADDR_LOAD_STATUS, 32'h3F);
    write_reg(ADDR_CONTROL, 32'h2);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // mbist: memory BIST started in mid-traffic, by the pin and by the register
  task automatic run_bist(bit by_register);
    int waited;
    int started_at;
    bit [31:0] data;
    bist_watch = 1;
    if (by_register) begin
      write_reg(ADDR_CONTROL, 32'h1);
    end else begin
      @(negedge core_clk);
      mbist_start = 1'b1;
      repeat (3)
        @(negedge core_clk);
      mbist_start = 1'b0;
    end
    // The sources keep offering words, and the ports must stay closed until the run ends
    waited = 0;
    while (mbist_done !== 1'b0) begin
      @(posedge core_clk);
      if (++waited > 200)
        fail("mbist_done did not fall at the start of a run");
    end
    wait_cycles(16);
    if (bist_watch)
      bench_error("cp_ready stayed high after a BIST start");
    bist_watch = 0;
    bist_closed = 1;
    started_at = cycle;
    read_reg(ADDR_STATUS, data);
    if (data[2:0] != 3'b001)
      bench_error($sformatf("STATUS reads 0x%0h during a run, expected running", data));
    while (mbist_done !== 1'b1) begin
      @(posedge core_clk);
      if (++waited > 20000)
        fail("memory BIST did not finish");
    end
    bist_closed = 0;
    for (int p = 0; p < 6; p++)
      ingress_enable[p] = 0;
    cplane_enable = 0;

    // March C- with two backgrounds needs 20 operations per word, one per cycle at most
    if (cycle - started_at < 20 * 256)
      bench_error($sformatf("memory BIST run took %0d cycles, under the %0d that March C- needs",
                            cycle - started_at, 20 * 256));
    if (mbist_fail !== 1'b0)
      bench_error("memory BIST failed");
    if (model.pending() != 0) begin
      for (int s = 0; s < 6; s++)
        if (model.slice[s].expected.size() != 0)
          bench_error($sformatf("slice %0d: %0d commands missing after the drain", s, model.slice[s].expected.size()));
    end
    model.bist_reset();
    expect_reg(ADDR_STATUS, 32'h2, "STATUS after a run");
    expect_reg(ADDR_BIST_FAIL, 0, "BIST_FAIL after a run");
    for (int p = 0; p < 6; p++)
      ingress_queue[p].delete();
  endtask

  task automatic run_mbist();
    work_setup(6'h3F);
    for (int n = 0; n < 2; n++)
      work_list(n, 0, 40);
    wait_cplane(1000, "before traffic");
    wait_cycles(40);
    for (int s = 0; s < 6; s++)
      work_traffic(s, 0, 2 * s, 2 * s + 1, 40);
    for (int s = 0; s < 6; s++)
      work_traffic(s, 1, 2 * s, 2 * s + 1, 40);
    wait_cycles(50);
    run_bist(0);

    // Resume from new lists
    for (int p = 0; p < 6; p++)
      ingress_enable[p] = 1;
    cplane_enable = 1;
    for (int n = 4; n < 6; n++)
      work_list(n, 0, 40);
    wait_cplane(1000, "after the first run");
    wait_cycles(40);
    for (int n = 4; n < 6; n++)
      for (int s = 0; s < 6; s++)
        work_traffic(s, n, 2 * s, 2 * s + 1, 40);
    wait_idle(6000, "after the first run");

    // Second run from CONTROL while list 6 is half loaded and its first sections
    // wait for it at the heads. The run closes the list, so they match what was loaded.
    work_list(6, 0, 200);
    for (int s = 0; s < 6; s++)
      work_traffic(s, 6, 2 * s, 2 * s + 1, 20);
    while (cplane_queue.size() > 100)
      @(posedge core_clk);
    run_bist(1);
    begin
      bit [63:0] rest[$];
      rest = cplane_queue;
      cplane_queue.delete();
      foreach (rest[i])
        if (!rest[i][63])
          cplane_queue.push_back(rest[i]);
    end
    for (int p = 0; p < 6; p++)
      ingress_enable[p] = 1;
    cplane_enable = 1;
    wait_cplane(1000, "with the cut list");
    for (int n = 7; n < 9; n++)
      work_list(n, 0, 40);
    wait_cplane(1000, "after the second run");
    wait_cycles(40);
    for (int n = 7; n < 9; n++)
      for (int s = 0; s < 6; s++)
        work_traffic(s, n, 2 * s, 2 * s + 1, 40);
    wait_idle(6000, "after the second run");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // backpressure: random cmd_ready, bursts and lists with several overlaps
  task automatic run_backpressure();
    int symbols;
    symbols = 4;
    for (int s = 0; s < 6; s++) begin
      steer(3 * s, s, 1);
      steer(3 * s + 1, s, 4);
      write_reg(slice_reg(s, SLICE_STREAM_ENABLE), 32'h12);
    end
    write_reg(ADDR_CELL + 28, 32'h3F);
    for (int n = 0; n < symbols; n++) begin
      bit [63:0] words[$];
      int start;
      int entries;
      entries = 40 + draw() % 40;
      words.push_back(make_header(n, 7));
      start = 0;
      for (int i = 0; i < entries; i++) begin
        start += draw() % 5;
        words.push_back(make_entry(i == entries - 1, start, start + draw() % 12, 15'h10 + draw() % 3,
                                   draw(), draw() | (1 << ident_of(n)[3:0])));
      end
      send_words(words);
    end
    for (int s = 0; s < 6; s++)
      ready_percent[s] = 50 + 8 * s;
    for (int n = 0; n < symbols; n++)
      for (int s = 0; s < 6; s++) begin
        int position[2];
        position = '{0, 0};
        // Stream 4 starts late, so its first section walks behind the window, and
        // stream 1 then jumps ahead of a window held by stream 4, so it walks beside it
        for (int j = 0; j < 60; j++) begin
          int which;
          which = j < 20 || j == 21 ? 0 : j == 20 ? 1 : draw() % 2;
          if (j == 21)
            position[0] += 40;
          else if (j != 20)
            position[which] += draw() % 4;
          send_desc(s, make_desc(n, 3 * s + which, draw(), position[which], 1 + draw() % 6,
                                 15'h10 + draw() % 3),
                    draw() % 8 == 0 ? draw() % 12 : 0);
        end
      end
    wait_idle(20000, "under back-pressure");
    for (int s = 0; s < 6; s++)
      ready_percent[s] = 100;
    check_counters(1);
    side_stall_scenarios(8);
    check_counters(1);
  endtask

  // Side walks stalled by cmd_ready. A window of live full-band intervals makes the
  // section on PRBs 100 to 104 walk beside it over entries 12 to 16, and entry 17
  // starts past the section. A section ahead of it overlaps the whole window while
  // cmd_ready is held low, so the command path is full when the walk runs. The port
  // of slice s is then held once more, s cycles after the start of each sweep step,
  // so the stalls meet every step of the walk, from the queue and from the SRAM. Each
  // step is played in both banks.
  task automatic side_stall_scenarios(int first_number);
    int number;
    number = first_number;
    for (int length = 1; length <= 3; length++)
      for (int base = 0; base < 18; base += 6)
        for (int bank = 0; bank < 2; bank++) begin
          bit [63:0] words[$];
          words.push_back(make_header(number, 7));
          for (int i = 0; i < WINDOW_DEPTH; i++)
            words.push_back(make_entry(0, 0, 272, SLOT_OTHER, 10 + i, 14'h3FFF));
          for (int i = 0; i < 5; i++)
            words.push_back(make_entry(0, 100 + i, 100 + i, SLOT_BEAM, 30 + i, 14'h3FFF));
          words.push_back(make_entry(0, 120, 121, SLOT_BEAM, 40, 14'h3FFF));
          words.push_back(make_entry(1, 122, 123, SLOT_BEAM, 41, 14'h3FFF));
          send_words(words);
          wait_cplane(1000, "for a stalled side walk list");
          wait_cycles(40);

          for (int s = 0; s < 6; s++) begin
            ready_hold[s] = 1;
            send_desc(s, make_desc(number, 3 * s + 1, 1, 0, 1, SLOT_OTHER));
            send_desc(s, make_desc(number, 3 * s, 2, 100, 5, SLOT_BEAM));
          end
          wait_cycles(24);

          for (int step = 0; step < base + 6 + length; step++) begin
            for (int s = 0; s < 6; s++)
              ready_hold[s] = step >= base + s && step < base + s + length;
            @(posedge core_clk);
          end
          for (int s = 0; s < 6; s++)
            ready_hold[s] = 0;
          wait_idle(1000, "in a stalled side walk");
          number++;
        end
  endtask

  // One process per run keeps each generated coroutine small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "overlaps") begin
      run_overlaps();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "far_streams") begin
      run_far_streams();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "late_stream") begin
      run_late_stream();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "boundary") begin
      run_boundary();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "silent") begin
      run_silent();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "mixed") begin
      run_mixed();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi_reset") begin
      run_axi_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      run_mbist();
      run_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1;
    end
  end

  //--------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($test$plusargs("trace"))
      ulc_log::trace = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int p = 0; p < 6; p++) begin
      ingress_enable[p] = 1;
      ready_percent[p] = 100;
    end

    if (!(test_name inside {"workload", "overlaps", "far_streams", "late_stream", "boundary", "silent",
                            "mixed", "core_reset", "axi_reset", "registers", "mbist", "backpressure"}))
      fail($sformatf("unknown test %s", test_name));
    start_block();
    started = 1;
    wait (run_done);
    wait_idle(20000, "at the end");
    finished = 1;
    $display("%s: %0d cycles, %0d commands, %0d latencies checked (at most %0d cycles)",
             test_name, cycle, commands_total, latency_checked, latency_max);
    if (ulc_log::error_count > 0)
      fail($sformatf("%0d errors", ulc_log::error_count));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
