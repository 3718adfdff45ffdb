// 128x64 single-port SRAM with its BIST collar and scan bypass.
module sram_128x64
  import fit_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // FUNCTIONAL PORT
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,           // read issued in the previous cycle

  // BIST COMMAND
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,

  // BIST RESULT
  output logic        bist_fail,
  output logic        bist_compared,
  output logic [7:0]  bist_first_fail
);

  // COMMAND DECODE
  logic command_taken;
  logic bist_write;
  logic bist_read;
  logic bist_clear;

  // Addresses 128 and above do not exist in this macro, so their commands
  // are dropped whole, clears included.
  assign command_taken = bist_mode & bist_valid & ~bist_addr[7];
  assign bist_write    = command_taken & (bist_op == BIST_WRITE);
  assign bist_read     = command_taken & (bist_op == BIST_COMPARE);
  assign bist_clear    = command_taken & (bist_op == BIST_CLEAR);

  // PATTERN
  // Checkerboard words are 0x5555... at even and 0xAAAA... at odd addresses,
  // so every even bit and every odd bit of a word share one value.
  logic        even_bits;
  logic        odd_bits;
  logic [63:0] bist_pattern;

  assign even_bits    = (bist_checker & ~bist_addr[0]) ^ bist_invert;
  assign odd_bits     = (bist_checker & bist_addr[0]) ^ bist_invert;
  assign bist_pattern = {32{odd_bits, even_bits}};

  // MACRO
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  assign macro_ce    = bist_mode ? (bist_write | bist_read) : ce;
  assign macro_we    = bist_mode ? bist_write : we;
  assign macro_addr  = bist_mode ? bist_addr[6:0] : addr;
  assign macro_wdata = bist_mode ? bist_pattern : wdata;

  fakeram7_128x64 u_macro (
    .clk     (core_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // SCAN BYPASS
  logic [63:0] bypass_data;

  // Loaded on every access, not only in test_mode: with test_mode held low the flops would
  // lose their clock gate's clock and leave the scan path behind them untimed.
  always_ff @(posedge core_clk) begin
    if (ce)
      bypass_data <= wdata;
  end

  assign rdata = test_mode ? bypass_data : macro_rdata;

  // COMPARE PIPELINE
  // Clears travel through the same stages as reads, so a clear never
  // overtakes the result of a read issued before it.
  logic       compare_pending;
  logic       clear_pending;
  logic [6:0] compare_address;
  logic       expected_even;
  logic       expected_odd;
  logic       mismatch;
  logic       mismatch_seen;
  logic       compare_done;
  logic       clear_done;
  logic [7:0] mismatch_address;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      clear_pending   <= 1'b0;
      mismatch_seen   <= 1'b0;
      compare_done    <= 1'b0;
      clear_done      <= 1'b0;
    end else begin
      compare_pending <= bist_read;
      clear_pending   <= bist_clear;
      mismatch_seen   <= mismatch;
      compare_done    <= compare_pending;
      clear_done      <= clear_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bist_read) begin
      compare_address <= bist_addr[6:0];
      expected_even   <= even_bits;
      expected_odd    <= odd_bits;
    end
  end

  assign mismatch = compare_pending & (macro_rdata != {32{expected_odd, expected_even}});

  always_ff @(posedge core_clk) begin
    if (compare_pending)
      mismatch_address <= {1'b0, compare_address};
  end

  // STICKY RESULT
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail       <= 1'b0;
      bist_compared   <= 1'b0;
      bist_first_fail <= 8'd0;
    end else if (clear_done) begin
      bist_fail       <= 1'b0;
      bist_compared   <= 1'b0;
      bist_first_fail <= 8'd0;
    end else begin
      if (compare_done)
        bist_compared <= 1'b1;
      if (mismatch_seen && !bist_fail) begin
        bist_fail       <= 1'b1;
        bist_first_fail <= mismatch_address;
      end
    end
  end

endmodule
