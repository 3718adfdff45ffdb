`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  wire         desc_ready;
  wire         req_valid;
  wire         resp_credit;
  wire [7:0]   lane_valid;
  wire         ring_out_valid;
  wire         bist_done;
  wire         bist_fail;
  wire [47:0]  req_addr;
  wire [11:0]  req_tag;
  wire [15:0]  lane_kind;
  wire [15:0]  lane_level;
  wire [255:0] lane_crd;
  wire [255:0] lane_ref;
  wire [7:0]   ring_out_data;

  // DESIGN
  // Functional mode with every input at a known idle value and the lanes ready.
  fit_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (1'b0),
    .desc_data      (128'd0),
    .desc_ready     (desc_ready),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_ready      (1'b1),
    .resp_valid     (1'b0),
    .resp_tag       (12'd0),
    .resp_data      (256'd0),
    .resp_credit    (resp_credit),
    .lane_valid     (lane_valid),
    .lane_ready     (8'hFF),
    .lane_kind      (lane_kind),
    .lane_level     (lane_level),
    .lane_crd       (lane_crd),
    .lane_ref       (lane_ref),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_in        ('0),
    .scan_out       ()
  );

  // The ring clock starts a third of a core period late, so its edges never meet the core's.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(CORE_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  wire [14:0] control = {desc_ready, req_valid, resp_credit, lane_valid, ring_out_valid, bist_done, bist_fail};

  bit checking = 1'b0;
  int samples  = 0;
  int unknown  = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("reset xcheck: %t desc_ready %b req_valid %b resp_credit %b lane_valid %b ring_out_valid %b bist_done %b bist_fail %b",
                   $realtime, desc_ready, req_valid, resp_credit, lane_valid, ring_out_valid, bist_done, bist_fail);
      end
    end
  end

  // RESET SEQUENCE
  // The resets start unknown and fall shortly after power-up, so that the asynchronous
  // resets see an edge. Both are then released, and each is asserted again alone. Outputs are
  // checked from two core cycles after the first assertion to the end.
  initial begin
    $timeformat(-9, 2, " ns", 10);
    #(CORE_PERIOD / 10);
`ifdef NO_CORE_RESET
    core_rst_n = 1'b1;
`else
    core_rst_n = 1'b0;
`endif
    ring_rst_n = 1'b0;
    #(2 * CORE_PERIOD);
    checking = 1'b1;
    #(3 * RING_PERIOD);
    core_rst_n = 1'b1;
    #(RING_PERIOD);
    ring_rst_n = 1'b1;
    #(40 * CORE_PERIOD);

    core_rst_n = 1'b0;
    #(8 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(40 * CORE_PERIOD);

    ring_rst_n = 1'b0;
    #(2 * RING_PERIOD);
    ring_rst_n = 1'b1;
    #(6 * RING_PERIOD);

    $display("reset xcheck: %0d samples of 15 control outputs, %0d with an unknown value", samples, unknown);
    if (unknown != 0)
      $fatal(1, "reset xcheck: FAIL");
    $display("reset xcheck: PASS");
    $finish;
  end

  initial begin
    #(1000 * RING_PERIOD);
    $fatal(1, "reset xcheck: timeout");
  end

endmodule
