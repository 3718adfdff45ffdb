// Top level of the fiber walker: eight partitions and the strip logic along the south edge.
module fit_top
  import fit_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_n,

  input  logic                    desc_valid,
  input  logic [DESC_BITS-1:0]    desc_data,
  output logic                    desc_ready,

  output logic                    req_valid,
  output logic [ADDR_BITS-1:0]    req_addr,
  output logic [TOP_TAG_BITS-1:0] req_tag,
  input  logic                    req_ready,

  input  logic                    resp_valid,
  input  logic [TOP_TAG_BITS-1:0] resp_tag,
  input  logic [BLOCK_BITS-1:0]   resp_data,
  output logic                    resp_credit,

  output logic [7:0]              lane_valid,
  input  logic [7:0]              lane_ready,
  output logic [15:0]             lane_kind,
  output logic [15:0]             lane_level,
  output logic [255:0]            lane_crd,
  output logic [255:0]            lane_ref,

  input  logic                    ring_in_valid,
  input  logic [7:0]              ring_in_data,
  output logic                    ring_out_valid,
  output logic [7:0]              ring_out_data,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    bist_mode,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail,

  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int PAIRS = PARTITIONS / 2;

  // CLOCKS AND RESETS
  logic ring_clock;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  clock_mux u_ring_clock (
    .clk_func    (ring_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (ring_clock)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // PARTITION LINKS
  logic [PARTITIONS-1:0]               part_desc_valid;
  logic [DESC_BITS-1:0]                part_desc_data;
  logic [PARTITIONS-1:0]               part_desc_ready;

  logic [PARTITIONS-1:0]               part_req_valid;
  logic [PARTITIONS*ADDR_BITS-1:0]     part_req_addr;
  logic [PARTITIONS*PART_TAG_BITS-1:0] part_req_tag;
  logic [PARTITIONS-1:0]               part_req_ready;

  logic [PARTITIONS-1:0]               part_resp_valid;
  logic [PART_TAG_BITS-1:0]            part_resp_tag;
  logic [BLOCK_BITS-1:0]               part_resp_data;
  logic [PARTITIONS-1:0]               part_resp_ready;

  logic [PARTITIONS-1:0]               part_lane_valid;
  logic [PARTITIONS*TOKEN_BITS-1:0]    part_lane_data;
  logic [PARTITIONS-1:0]               part_lane_ready;

  logic [PARTITIONS:0]                 ring_valid;     // 0 from the top's node, k+1 from u_part<k>
  logic [7:0]                          ring_data [PARTITIONS+1];
  logic [SCAN_SEGMENTS-1:0]            scan_chain [PARTITIONS+1];

  logic [PAIRS-1:0]                    pair_valid;
  logic [2*PAIRS-1:0]                  pair_op;
  logic [8*PAIRS-1:0]                  pair_addr;
  logic [PAIRS-1:0]                    pair_invert;
  logic [PAIRS-1:0]                    pair_checker;
  logic [PARTITIONS-1:0]               part_bist_fail;

  // DESCRIPTORS
  desc_steer u_desc_steer (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .bist_mode       (bist_mode),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .part_desc_valid (part_desc_valid),
    .part_desc_data  (part_desc_data),
    .part_desc_ready (part_desc_ready)
  );

  // REFILL REQUESTS
  logic [PARTITIONS-1:0] arb_enable;

  refill_arb u_refill_arb (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .bist_mode      (bist_mode),
    .arb_enable     (arb_enable),
    .part_req_valid (part_req_valid),
    .part_req_addr  (part_req_addr),
    .part_req_tag   (part_req_tag),
    .part_req_ready (part_req_ready),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_ready      (req_ready)
  );

  // REFILL RESPONSES
  logic resp_buffered;
  logic resp_dropped;

  resp_fanout u_resp_fanout (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .bist_mode       (bist_mode),
    .resp_valid      (resp_valid),
    .resp_tag        (resp_tag),
    .resp_data       (resp_data),
    .resp_credit     (resp_credit),
    .part_resp_valid (part_resp_valid),
    .part_resp_tag   (part_resp_tag),
    .part_resp_data  (part_resp_data),
    .part_resp_ready (part_resp_ready),
    .resp_buffered   (resp_buffered),
    .resp_dropped    (resp_dropped)
  );

  // LANES
  lane_merge u_lane_merge (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .bist_mode       (bist_mode),
    .part_lane_valid (part_lane_valid),
    .part_lane_data  (part_lane_data),
    .part_lane_ready (part_lane_ready),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_kind       (lane_kind),
    .lane_level      (lane_level),
    .lane_crd        (lane_crd),
    .lane_ref        (lane_ref)
  );

  // REGISTER RING HEAD
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [2:0]  reg_status;

  ring_node u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  logic        bist_start_write;
  logic        bist_running;
  logic [15:0] bist_cycles;

  top_regs u_top_regs (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .reg_status       (reg_status),
    .bist_mode        (bist_mode),
    .bist_start_write (bist_start_write),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_running     (bist_running),
    .bist_cycles      (bist_cycles),
    .arb_enable       (arb_enable),
    .resp_buffered    (resp_buffered),
    .resp_dropped     (resp_dropped)
  );

  // BIST
  bist_ctrl u_bist_ctrl (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .start_write    (bist_start_write),
    .part_bist_fail (part_bist_fail),
    .pair_valid     (pair_valid),
    .pair_op        (pair_op),
    .pair_addr      (pair_addr),
    .pair_invert    (pair_invert),
    .pair_checker   (pair_checker),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_running   (bist_running),
    .bist_cycles    (bist_cycles)
  );

  // PARTITIONS
  // Chain segment k runs from scan_in[k] through u_part0 to u_part7.
  assign scan_chain[0] = scan_in[SCAN_SEGMENTS-1:0];

  fit_part u_part0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .desc_valid     (part_desc_valid[0]),
    .desc_data      (part_desc_data),
    .desc_ready     (part_desc_ready[0]),
    .req_valid      (part_req_valid[0]),
    .req_addr       (part_req_addr[0*ADDR_BITS +: ADDR_BITS]),
    .req_tag        (part_req_tag[0*PART_TAG_BITS +: PART_TAG_BITS]),
    .req_ready      (part_req_ready[0]),
    .resp_valid     (part_resp_valid[0]),
    .resp_tag       (part_resp_tag),
    .resp_data      (part_resp_data),
    .resp_ready     (part_resp_ready[0]),
    .lane_valid     (part_lane_valid[0]),
    .lane_data      (part_lane_data[0*TOKEN_BITS +: TOKEN_BITS]),
    .lane_ready     (part_lane_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .bist_mode      (bist_mode),
    .bist_valid     (pair_valid[0]),
    .bist_op        (pair_op[0 +: 2]),
    .bist_addr      (pair_addr[0 +: 8]),
    .bist_invert    (pair_invert[0]),
    .bist_checker   (pair_checker[0]),
    .bist_fail      (part_bist_fail[0])
  );

  fit_part u_part1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .desc_valid     (part_desc_valid[1]),
    .desc_data      (part_desc_data),
    .desc_ready     (part_desc_ready[1]),
    .req_valid      (part_req_valid[1]),
    .req_addr       (part_req_addr[1*ADDR_BITS +: ADDR_BITS]),
    .req_tag        (part_req_tag[1*PART_TAG_BITS +: PART_TAG_BITS]),
    .req_ready      (part_req_ready[1]),
    .resp_valid     (part_resp_valid[1]),
    .resp_tag       (part_resp_tag),
    .resp_data      (part_resp_data),
    .resp_ready     (part_resp_ready[1]),
    .lane_valid     (part_lane_valid[1]),
    .lane_data      (part_lane_data[1*TOKEN_BITS +: TOKEN_BITS]),
    .lane_ready     (part_lane_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .bist_mode      (bist_mode),
    .bist_valid     (pair_valid[0]),
    .bist_op        (pair_op[0 +: 2]),
    .bist_addr      (pair_addr[0 +: 8]),
    .bist_invert    (pair_invert[0]),
    .bist_checker   (pair_checker[0]),
    .bist_fail      (part_bist_fail[1])
  );

  fit_part u_part2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .desc_valid     (part_desc_valid[2]),
    .desc_data      (part_desc_data),
    .desc_ready     (part_desc_ready[2]),
    .req_valid      (part_req_valid[2]),
    .req_addr       (part_req_addr[2*ADDR_BITS +: ADDR_BITS]),
    .req_tag        (part_req_tag[2*PART_TAG_BITS +: PART_TAG_BITS]),
    .req_ready      (part_req_ready[2]),
    .resp_valid     (part_resp_valid[2]),
    .resp_tag       (part_resp_tag),
    .resp_data      (part_resp_data),
    .resp_ready     (part_resp_ready[2]),
    .lane_valid     (part_lane_valid[2]),
    .lane_data      (part_lane_data[2*TOKEN_BITS +: TOKEN_BITS]),
    .lane_ready     (part_lane_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .bist_mode      (bist_mode),
    .bist_valid     (pair_valid[1]),
    .bist_op        (pair_op[2 +: 2]),
    .bist_addr      (pair_addr[8 +: 8]),
    .bist_invert    (pair_invert[1]),
    .bist_checker   (pair_checker[1]),
    .bist_fail      (part_bist_fail[2])
  );

  fit_part u_part3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .desc_valid     (part_desc_valid[3]),
    .desc_data      (part_desc_data),
    .desc_ready     (part_desc_ready[3]),
    .req_valid      (part_req_valid[3]),
    .req_addr       (part_req_addr[3*ADDR_BITS +: ADDR_BITS]),
    .req_tag        (part_req_tag[3*PART_TAG_BITS +: PART_TAG_BITS]),
    .req_ready      (part_req_ready[3]),
    .resp_valid     (part_resp_valid[3]),
    .resp_tag       (part_resp_tag),
    .resp_data      (part_resp_data),
    .resp_ready     (part_resp_ready[3]),
    .lane_valid     (part_lane_valid[3]),
    .lane_data      (part_lane_data[3*TOKEN_BITS +: TOKEN_BITS]),
    .lane_ready     (part_lane_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .bist_mode      (bist_mode),
    .bist_valid     (pair_valid[1]),
    .bist_op        (pair_op[2 +: 2]),
    .bist_addr      (pair_addr[8 +: 8]),
    .bist_invert    (pair_invert[1]),
    .bist_checker   (pair_checker[1]),
    .bist_fail      (part_bist_fail[3])
  );

  fit_part u_part4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .desc_valid     (part_desc_valid[4]),
    .desc_data      (part_desc_data),
    .desc_ready     (part_desc_ready[4]),
    .req_valid      (part_req_valid[4]),
    .req_addr       (part_req_addr[4*ADDR_BITS +: ADDR_BITS]),
    .req_tag        (part_req_tag[4*PART_TAG_BITS +: PART_TAG_BITS]),
    .req_ready      (part_req_ready[4]),
    .resp_valid     (part_resp_valid[4]),
    .resp_tag       (part_resp_tag),
    .resp_data      (part_resp_data),
    .resp_ready     (part_resp_ready[4]),
    .lane_valid     (part_lane_valid[4]),
    .lane_data      (part_lane_data[4*TOKEN_BITS +: TOKEN_BITS]),
    .lane_ready     (part_lane_ready[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .bist_mode      (bist_mode),
    .bist_valid     (pair_valid[2]),
    .bist_op        (pair_op[4 +: 2]),
    .bist_addr      (pair_addr[16 +: 8]),
    .bist_invert    (pair_invert[2]),
    .bist_checker   (pair_checker[2]),
    .bist_fail      (part_bist_fail[4])
  );

  fit_part u_part5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .desc_valid     (part_desc_valid[5]),
    .desc_data      (part_desc_data),
    .desc_ready     (part_desc_ready[5]),
    .req_valid      (part_req_valid[5]),
    .req_addr       (part_req_addr[5*ADDR_BITS +: ADDR_BITS]),
    .req_tag        (part_req_tag[5*PART_TAG_BITS +: PART_TAG_BITS]),
    .req_ready      (part_req_ready[5]),
    .resp_valid     (part_resp_valid[5]),
    .resp_tag       (part_resp_tag),
    .resp_data      (part_resp_data),
    .resp_ready     (part_resp_ready[5]),
    .lane_valid     (part_lane_valid[5]),
    .lane_data      (part_lane_data[5*TOKEN_BITS +: TOKEN_BITS]),
    .lane_ready     (part_lane_ready[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .bist_mode      (bist_mode),
    .bist_valid     (pair_valid[2]),
    .bist_op        (pair_op[4 +: 2]),
    .bist_addr      (pair_addr[16 +: 8]),
    .bist_invert    (pair_invert[2]),
    .bist_checker   (pair_checker[2]),
    .bist_fail      (part_bist_fail[5])
  );

  fit_part u_part6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .desc_valid     (part_desc_valid[6]),
    .desc_data      (part_desc_data),
    .desc_ready     (part_desc_ready[6]),
    .req_valid      (part_req_valid[6]),
    .req_addr       (part_req_addr[6*ADDR_BITS +: ADDR_BITS]),
    .req_tag        (part_req_tag[6*PART_TAG_BITS +: PART_TAG_BITS]),
    .req_ready      (part_req_ready[6]),
    .resp_valid     (part_resp_valid[6]),
    .resp_tag       (part_resp_tag),
    .resp_data      (part_resp_data),
    .resp_ready     (part_resp_ready[6]),
    .lane_valid     (part_lane_valid[6]),
    .lane_data      (part_lane_data[6*TOKEN_BITS +: TOKEN_BITS]),
    .lane_ready     (part_lane_ready[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .bist_mode      (bist_mode),
    .bist_valid     (pair_valid[3]),
    .bist_op        (pair_op[6 +: 2]),
    .bist_addr      (pair_addr[24 +: 8]),
    .bist_invert    (pair_invert[3]),
    .bist_checker   (pair_checker[3]),
    .bist_fail      (part_bist_fail[6])
  );

  fit_part u_part7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .desc_valid     (part_desc_valid[7]),
    .desc_data      (part_desc_data),
    .desc_ready     (part_desc_ready[7]),
    .req_valid      (part_req_valid[7]),
    .req_addr       (part_req_addr[7*ADDR_BITS +: ADDR_BITS]),
    .req_tag        (part_req_tag[7*PART_TAG_BITS +: PART_TAG_BITS]),
    .req_ready      (part_req_ready[7]),
    .resp_valid     (part_resp_valid[7]),
    .resp_tag       (part_resp_tag),
    .resp_data      (part_resp_data),
    .resp_ready     (part_resp_ready[7]),
    .lane_valid     (part_lane_valid[7]),
    .lane_data      (part_lane_data[7*TOKEN_BITS +: TOKEN_BITS]),
    .lane_ready     (part_lane_ready[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .bist_mode      (bist_mode),
    .bist_valid     (pair_valid[3]),
    .bist_op        (pair_op[6 +: 2]),
    .bist_addr      (pair_addr[24 +: 8]),
    .bist_invert    (pair_invert[3]),
    .bist_checker   (pair_checker[3]),
    .bist_fail      (part_bist_fail[7])
  );

  // RING RETURN
  // The ring comes back from u_part7 at the east end to the west pins, so
  // the return is registered in the top like every other output.
  logic       ring_return_valid;
  logic [7:0] ring_return_data;

  always_ff @(posedge ring_clock or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_return_valid <= 1'b0;
      ring_return_data  <= '0;
    end else begin
      ring_return_valid <= ring_valid[PARTITIONS];
      ring_return_data  <= ring_data[PARTITIONS];
    end
  end

  assign ring_out_valid = ring_return_valid;
  assign ring_out_data  = ring_return_data;

  // SCAN OUTPUTS
  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_SEGMENTS-1:0]           = scan_chain[PARTITIONS];
  assign scan_out[SCAN_CHAINS-1:SCAN_SEGMENTS] = '0;

endmodule
