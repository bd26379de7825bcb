`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD = 1.111;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         leg_valid = 1'b0;
  logic         leg_ready;
  logic [127:0] leg_data = '0;
  logic         strat_valid = 1'b0;
  logic         strat_ready;
  logic [127:0] strat_data = '0;
  logic         fill_valid;
  logic         fill_ready = 1'b1;
  logic [255:0] fill_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  integer cycle = 0;
  integer unknown = 0;
  logic   checking = 1'b0;

  leg_matcher dut (.*);

  // CLOCKS
  // One process makes both, so every axi_clk edge lands on a clk rising edge.
  initial begin
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking && $isunknown({leg_ready, strat_ready, fill_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                                s_axi_arready, s_axi_rvalid, scan_out})) begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        $display("cycle %0d: unknown control output: leg_ready %b strat_ready %b fill_valid %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %b",
                 cycle, leg_ready, strat_ready, fill_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                 s_axi_arready, s_axi_rvalid, scan_out);
      end
    end
  end

  // SEQUENCE
  // Both resets are held for 20 cycles; the outputs are judged from the eighth cycle of reset, once the core's
  // five synchronizer stages have filled, until 300 cycles after release, past the series-map sweep.
  initial begin
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (300) @(posedge clk);
    if (leg_ready !== 1'b1 || strat_ready !== 1'b1) begin
      $display("ports not ready 300 cycles after reset: leg_ready %b strat_ready %b", leg_ready, strat_ready);
      unknown = unknown + 1;
    end
    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
