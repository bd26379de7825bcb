// AXI4-Lite slave on axi_clk that passes one register access at a time to csr.
module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        axi_early_n,
  input  logic        core_first_n,
  input  logic        core_ready,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [1:0]  req_wdata,
  output logic        req_strobe,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  localparam logic [1:0] RespOkay   = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_done;
  logic        read_done;
  logic        core_reset_seen;     // core reset noticed at this edge
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        aw_abort;
  logic        w_abort;
  logic        ar_abort;
  logic [11:0] aw_addr;
  logic [1:0]  w_data;
  logic        w_strobe;
  logic        unused_write_bits;
  logic [11:0] ar_addr;
  logic        idle;
  logic        issue_write;
  logic        issue;
  logic        issue_local;         // answered here with SLVERR, csr not asked
  logic        waiting;
  logic        waiting_next;
  logic        local_error;
  logic        finish;
  logic        finish_error;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        blocked;
  logic        blocked_next;
  logic        ready_dropped;
  logic        open_next;
  logic        idle_next;

  assign aw_accept  = s_axi_awvalid & s_axi_awready;
  assign w_accept   = s_axi_wvalid & s_axi_wready;
  assign ar_accept  = s_axi_arvalid & s_axi_arready;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done  = s_axi_rvalid & s_axi_rready;

  // CORE AVAILABILITY
  // core_first_n falls at least one axi_clk period before csr is cleared. After
  // it rises again, core_ready is only trusted once it has been seen low, since
  // after a short core reset it can still hold its old value for a few cycles.
  assign core_reset_seen = ~core_first_n;
  assign blocked_next    = core_reset_seen | (blocked & ~(ready_dropped & core_ready));
  assign open_next       = ~blocked_next;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      blocked       <= 1'b1;
      ready_dropped <= 1'b1;
    end else begin
      blocked       <= blocked_next;
      ready_dropped <= ~core_reset_seen & (ready_dropped | ~core_ready);
    end
  end

  // HELD CHANNELS
  // Each channel holds one accepted beat until its response has been taken.
  assign aw_held_next = aw_accept | (aw_held & ~write_done);
  assign w_held_next  = w_accept | (w_held & ~write_done);
  assign ar_held_next = ar_accept | (ar_held & ~read_done);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      ar_held  <= 1'b0;
      aw_abort <= 1'b0;
      w_abort  <= 1'b0;
      ar_abort <= 1'b0;
    end else begin
      aw_held  <= aw_held_next;
      w_held   <= w_held_next;
      ar_held  <= ar_held_next;
      aw_abort <= aw_held_next & (aw_abort | core_reset_seen);
      w_abort  <= w_held_next & (w_abort | core_reset_seen);
      ar_abort <= ar_held_next & (ar_abort | core_reset_seen);
    end
  end

  // HELD ADDRESS AND DATA
  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (aw_accept | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_accept | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (ar_accept | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= s_axi_awaddr;
  end

  // Only CONTROL is writable, and it takes wdata bits 1:0 under strobe bit 0.
  always_ff @(posedge w_clk) begin
    w_data   <= s_axi_wdata[1:0];
    w_strobe <= s_axi_wstrb[0];
  end

  assign unused_write_bits = ^{s_axi_wdata[31:2], s_axi_wstrb[3:1]};

  always_ff @(posedge ar_clk) begin
    ar_addr <= s_axi_araddr;
  end

  // ISSUE
  // A complete write goes ahead of a read held at the same time.
  assign idle        = ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;
  assign issue_write = idle & aw_held & w_held;
  assign issue       = issue_write | (idle & ar_held);
  assign issue_local = issue_write ? (aw_abort | w_abort | core_reset_seen)
                                   : (ar_abort | core_reset_seen);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      local_error <= 1'b0;
    end else begin
      req_valid <= issue & ~issue_local;
      if (issue) begin
        req_write   <= issue_write;
        local_error <= issue_local;
      end
    end
  end

  logic req_clk;

  clock_gate u_req_gate (
    .clk         (axi_clk),
    .enable      (issue | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_addr   <= issue_write ? aw_addr : ar_addr;
    req_wdata  <= w_data;
    req_strobe <= w_strobe;
  end

  // WAIT FOR CSR
  // A request still open when the core reset is noticed ends with SLVERR, and the
  // answer csr may still send for it is not looked at.
  assign finish       = waiting & (local_error | core_reset_seen | resp_valid);
  assign finish_error = local_error | core_reset_seen | resp_error;
  assign waiting_next = issue | (waiting & ~finish);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= waiting_next;
    end
  end

  // WRITE RESPONSE
  assign bvalid_next = (finish & req_write) | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RespOkay;
    end else begin
      s_axi_bvalid <= bvalid_next;
      if (finish && req_write) begin
        s_axi_bresp <= finish_error ? RespSlverr : RespOkay;
      end
    end
  end

  // READ RESPONSE
  assign rvalid_next = (finish & ~req_write) | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RespOkay;
    end else begin
      s_axi_rvalid <= rvalid_next;
      if (finish && !req_write) begin
        s_axi_rresp <= finish_error ? RespSlverr : RespOkay;
      end
    end
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      ((finish & ~req_write) | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!axi_reset_n || finish_error) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= resp_rdata;
    end
  end

  // CHANNEL READIES
  // Readies leave reset from axi_early_n, one stage ahead of the rest, and stay low
  // while any access is open or the core is unavailable.
  assign idle_next = ~waiting_next & ~bvalid_next & ~rvalid_next;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= axi_early_n & open_next & idle_next & ~aw_held_next;
      s_axi_wready  <= axi_early_n & open_next & idle_next & ~w_held_next;
      s_axi_arready <= axi_early_n & open_next & idle_next & ~ar_held_next;
    end
  end

endmodule
