// Series map with its reset sweep, scan reads for updates and read-modify-write for entries and removals.
module series_map (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         scan_read,
  input  logic [5:0]   scan_series,
  output logic         port_busy,
  input  logic         rmw_request,
  input  logic [5:0]   rmw_series,
  input  logic [7:0]   rmw_slot,
  input  logic         rmw_set,
  output logic         rmw_done,
  output logic [255:0] row,
  output logic         row_valid,       // row holds a scan read this cycle
  output logic         ready
);

  typedef enum logic [1:0] {
    RmwIdle,
    RmwRead,
    RmwData,
    RmwWrite
  } rmw_state_t;

  rmw_state_t   state;
  logic         sweeping;
  logic [5:0]   sweep_row;
  logic         rmw_read;
  logic         rmw_write;
  logic         read_issued;
  logic         read_was_scan;
  logic         row_clk;
  logic [255:0] slot_bit;
  logic [255:0] modified_row;
  logic [255:0] rdata;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_address;
  logic [255:0] macro_wdata;

  // SWEEP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping  <= sweep_row != 6'd63;
      sweep_row <= sweep_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~sweeping;
    end
  end

  // READ-MODIFY-WRITE
  // A read that lost the port to a scan read makes the port busy for the next cycle, so scan reads cannot starve
  // an entry.
  assign rmw_read  = (state == RmwRead) & ~sweeping & ~scan_read;
  assign rmw_write = state == RmwWrite;
  assign rmw_done  = rmw_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= RmwIdle;
    end else begin
      case (state)
        RmwIdle: begin
          if (rmw_request) begin
            state <= RmwRead;
          end
        end
        RmwRead: begin
          if (rmw_read) begin
            state <= RmwData;
          end
        end
        RmwData: begin
          state <= RmwWrite;
        end
        default: begin
          state <= RmwIdle;
        end
      endcase
    end
  end

  // Busy covers the sweep, the cycle of the write and a read that waited.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_busy <= 1'b1;
    end else begin
      port_busy <= (sweeping & (sweep_row != 6'd63)) | (state == RmwData) | ((state == RmwRead) & ~rmw_read);
    end
  end

  // MACRO
  assign slot_bit     = 256'(1) << rmw_slot;
  assign modified_row = rmw_set ? (row | slot_bit) : (row & ~slot_bit);

  always_comb begin
    macro_ce      = 1'b0;
    macro_we      = 1'b0;
    macro_address = scan_series;
    macro_wdata   = modified_row;
    if (sweeping) begin
      macro_ce      = 1'b1;
      macro_we      = 1'b1;
      macro_address = sweep_row;
      macro_wdata   = '0;
    end else if (rmw_write) begin
      macro_ce      = 1'b1;
      macro_we      = 1'b1;
      macro_address = rmw_series;
    end else if (scan_read) begin
      macro_ce      = 1'b1;
    end else if (rmw_read) begin
      macro_ce      = 1'b1;
      macro_address = rmw_series;
    end
  end

  sram_64x256 u_rows (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (macro_wdata),
    .rdata (rdata)
  );

  // ROW REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued   <= 1'b0;
      read_was_scan <= 1'b0;
      row_valid     <= 1'b0;
    end else begin
      read_issued   <= macro_ce & ~macro_we;
      read_was_scan <= ~sweeping & ~rmw_write & scan_read;
      row_valid     <= read_issued & read_was_scan;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (read_issued | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= rdata;
  end

endmodule
