// AXI4-Lite slave on axi_clk, passing one access at a time to the core-domain registers.
// Address, data and read address are taken into holding registers on their own channels. A held
// write goes to the core before a held read, and a read waits while any part of a write is held.
// Each access crosses as a four-phase level handshake in which every signal is a register, and
// an access that meets a closed core domain is completed here with SLVERR.
module ulc_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_open,

  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic [2:0]  awprot,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  input  logic [2:0]  arprot,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Protection bits are ignored
  logic unused_prot;

  assign unused_prot = ^{awprot, arprot};

  // Channel handshakes
  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic write_done;
  logic read_done;

  assign aw_accept = awvalid & awready;
  assign w_accept = wvalid & wready;
  assign ar_accept = arvalid & arready;
  assign write_done = bvalid & bready;
  assign read_done = rvalid & rready;

  // Holding registers
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [11:0] ar_addr;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  assign aw_held_next = (aw_held & ~write_done) | aw_accept;
  assign w_held_next = (w_held & ~write_done) | w_accept;
  assign ar_held_next = (ar_held & ~read_done) | ar_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  // The held flags qualify these, so they have no reset
  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_addr <= awaddr;
    end
    if (w_accept) begin
      w_data <= wdata;
      w_strb <= wstrb;
    end
    if (ar_accept) begin
      ar_addr <= araddr;
    end
  end

  // Ready registers, low while the core domain is closed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      awready <= core_open & ~aw_held_next;
      wready <= core_open & ~w_held_next;
      arready <= core_open & ~ar_held_next;
    end
  end

  // Access selection
  logic idle;
  logic write_waiting;
  logic read_waiting;
  logic write_start;
  logic read_start;
  logic write_refuse;
  logic read_refuse;

  assign idle = ~req_valid & ~bvalid & ~rvalid;
  assign write_waiting = idle & aw_held & w_held;
  assign read_waiting = idle & ar_held & ~aw_held & ~w_held;
  assign write_start = write_waiting & core_open & ~resp_valid;
  assign read_start = read_waiting & core_open & ~resp_valid;
  assign write_refuse = write_waiting & ~core_open;
  assign read_refuse = read_waiting & ~core_open;

  // Request to the core
  logic request_closed;
  logic request_answered;

  assign request_closed = req_valid & ~core_open;
  assign request_answered = req_valid & core_open & resp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
    end else if (write_start) begin
      req_valid <= 1'b1;
      req_write <= 1'b1;
    end else if (read_start) begin
      req_valid <= 1'b1;
      req_write <= 1'b0;
    end else if (request_closed || request_answered) begin
      req_valid <= 1'b0;
    end
  end

  // The core samples these only while req_valid is high
  always_ff @(posedge clk) begin
    if (write_start) begin
      req_addr <= aw_addr;
      req_wdata <= w_data;
      req_wstrb <= w_strb;
    end else if (read_start) begin
      req_addr <= ar_addr;
      req_wdata <= '0;
      req_wstrb <= '0;
    end
  end

  // Responses
  logic response_error;

  assign response_error = request_closed | resp_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      bresp <= OKAY;
    end else if (write_refuse) begin
      bvalid <= 1'b1;
      bresp <= SLVERR;
    end else if ((request_closed || request_answered) && req_write) begin
      bvalid <= 1'b1;
      bresp <= response_error ? SLVERR : OKAY;
    end else if (write_done) begin
      bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
    end else if (read_refuse) begin
      rvalid <= 1'b1;
      rresp <= SLVERR;
      rdata <= '0;
    end else if ((request_closed || request_answered) && !req_write) begin
      rvalid <= 1'b1;
      rresp <= response_error ? SLVERR : OKAY;
      rdata <= response_error ? 32'd0 : resp_rdata;
    end else if (read_done) begin
      rvalid <= 1'b0;
    end
  end

endmodule
