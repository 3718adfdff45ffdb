`timescale 1ns/10ps

module scan_shift_tb;

  localparam int    CHAINS       = `SCAN_CHAINS;
  localparam int    CHECKED_BITS = 72;
  localparam real   PERIOD       = 10.0;  // shift clock, 100 MHz
  localparam string CHAIN_FILE   = `CHAIN_FILE;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Shift holds test_mode and scan_en high and both resets released. Every other input is
  // driven low, as the tester would.
`ifdef LEVEL_TOP
  fit_top dut (
    .core_clk      (core_clk),
    .ring_clk      (1'b0),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .req_ready     (1'b0),
    .resp_valid    (1'b0),
    .resp_tag      ('0),
    .resp_data     ('0),
    .lane_ready    ('0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .test_mode     (`SHIFT_TEST_MODE),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_start    (1'b0)
  );
`else
  fit_part dut (
    .core_clk      (core_clk),
    .ring_clk      (1'b0),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .req_ready     (1'b0),
    .resp_valid    (1'b0),
    .resp_tag      ('0),
    .resp_data     ('0),
    .lane_ready    (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .test_mode     (`SHIFT_TEST_MODE),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_valid    (1'b0),
    .bist_op       ('0),
    .bist_addr     ('0),
    .bist_invert   (1'b0),
    .bist_checker  (1'b0)
  );
`endif

  always #(PERIOD / 2) core_clk = ~core_clk;

  // CHAIN TABLE
  int lengths [CHAINS];
  bit inverts [CHAINS];
  int longest;

  initial begin
    int file;
    int index;
    int length;
    int inverted;
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = -1;
    file = $fopen(CHAIN_FILE, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot open %s", CHAIN_FILE);
    while ($fscanf(file, "%d %d %d\n", index, length, inverted) == 3) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "scan shift: chain %0d is outside the %0d scan ports", index, CHAINS);
      lengths[index] = length;
      inverts[index] = inverted[0];
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0)
        $fatal(1, "scan shift: chain %0d has no flops", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
  end

  // PATTERN
  // 0011 0101 opens the sequence and a 16-bit LFSR continues it, so a chain one flop too
  // long or too short shows as a mismatch.
  localparam logic [7:0] PREAMBLE = 8'b0011_0101;

  bit pattern [$];

  function automatic void build_pattern(int length);
    logic [15:0] lfsr = 16'hACE1;
    pattern.delete();
    for (int i = 0; i < length; i++) begin
      if (i < 8) begin
        pattern.push_back(PREAMBLE[7 - i]);
      end else begin
        pattern.push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // Bit n enters at rising edge n. Just before edge m, chain k shows bit m - length(k),
  // inverted where the chain has an odd number of inversions.
  int compared;
  int mismatches;

  initial begin
    int cycles;
    int bit_index;
    logic expected;
    compared = 0;
    mismatches = 0;
    #1;
    cycles = longest + CHECKED_BITS;
    build_pattern(cycles + 1);

    for (int edge_index = 1; edge_index <= cycles + 1; edge_index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[edge_index - 1];
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = edge_index - lengths[chain];
        if (bit_index < 1)
          continue;
        expected = pattern[bit_index - 1] ^ inverts[chain];
        compared++;
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (mismatches <= 20)
            $display("scan shift: chain %0d bit %0d is %b, expected %b", chain, bit_index, scan_out[chain], expected);
        end
      end
    end

    $display("scan shift: %0d chains of up to %0d flops, %0d bits compared, %0d mismatches",
             CHAINS, longest, compared, mismatches);
    if (mismatches != 0)
      $fatal(1, "scan shift: FAIL");
    $display("scan shift: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "scan shift: timeout");
  end

endmodule
