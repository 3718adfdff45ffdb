// One Bernau-FIT partition: a lane's walker with its SRAMs, ring node and registers.
module fit_part
  import fit_pkg::*;
#(
  parameter int CONTEXTS = fit_pkg::CONTEXTS,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_SEGMENTS-1:0] scan_in,
  output logic [SCAN_SEGMENTS-1:0] scan_out,

  input  logic                     desc_valid,
  input  logic [DESC_BITS-1:0]     desc_data,
  output logic                     desc_ready,

  output logic                     req_valid,
  output logic [ADDR_BITS-1:0]     req_addr,
  output logic [PART_TAG_BITS-1:0] req_tag,
  input  logic                     req_ready,

  input  logic                     resp_valid,
  input  logic [PART_TAG_BITS-1:0] resp_tag,
  input  logic [BLOCK_BITS-1:0]    resp_data,
  output logic                     resp_ready,

  output logic                     lane_valid,
  output logic [TOKEN_BITS-1:0]    lane_data,
  input  logic                     lane_ready,

  input  logic                     ring_in_valid,
  input  logic [7:0]               ring_in_data,
  output logic                     ring_out_valid,
  output logic [7:0]               ring_out_data,

  input  logic                     bist_mode,
  input  logic                     bist_valid,
  input  logic [1:0]               bist_op,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_invert,
  input  logic                     bist_checker,
  output logic                     bist_fail
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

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

  // BIST MODE
  // bist_mode is registered once and only the flop fans out to the collar muxes, so the
  // SRAM inputs see a flop-to-SRAM path. It has no reset and follows the pin in reset too,
  // so the mode is current when the core reset is released.
  logic mode_bist;

  always_ff @(posedge core_clk)
    mode_bist <= bist_mode;

  // BIST COMMAND REGISTER
  logic       command_valid;
  logic [1:0] command_op;
  logic [7:0] command_addr;
  logic       command_invert;
  logic       command_checker;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n)
      command_valid <= 1'b0;
    else
      command_valid <= bist_valid;
  end

  always_ff @(posedge core_clk) begin
    command_op      <= bist_op;
    command_addr    <= bist_addr;
    command_invert  <= bist_invert;
    command_checker <= bist_checker;
  end

  // REGISTERS AND RING
  logic                  reg_valid;
  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_done;
  logic [31:0]           reg_rdata;
  logic [2:0]            reg_status;
  logic [LEVELS*2-1:0]   level_format;
  logic [LEVELS*32-1:0]  level_dim;
  logic [LEVELS*48-1:0]  level_pos_base;
  logic [LEVELS*48-1:0]  level_crd_base;
  logic [LEVELS*48-1:0]  level_mask_base;
  logic                  busy;
  logic [3:0]            contexts_used;
  logic                  desc_accepted;
  logic                  error_sent;
  logic [7:0]            error_code;
  logic [1:0]            error_level;
  logic                  stale_response;
  logic [5:0]            collar_fail;
  logic [5:0]            collar_compared;
  logic [47:0]           collar_first_fail;

  ring_node u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  part_regs #(.CONTEXTS(CONTEXTS)) u_part_regs (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .level_format    (level_format),
    .level_dim       (level_dim),
    .level_pos_base  (level_pos_base),
    .level_crd_base  (level_crd_base),
    .level_mask_base (level_mask_base),
    .busy            (busy),
    .contexts_used   (contexts_used),
    .desc_accepted   (desc_accepted),
    .error_sent      (error_sent),
    .error_code      (error_code),
    .error_level     (error_level),
    .stale_response  (stale_response),
    .bist_mode       (mode_bist),
    .bist_fail       (collar_fail),
    .bist_compared   (collar_compared),
    .bist_first_fail (collar_first_fail)
  );

  // DESCRIPTOR INTAKE
  logic                   context_release;
  logic [CW-1:0]          head;
  logic [CONTEXTS-1:0]    context_loaded;
  logic [CONTEXTS*2-1:0]  context_last_level;
  logic [CONTEXTS*3-1:0]  context_error;
  logic [CONTEXTS*32-1:0] context_fiber;
  logic                   root_write;
  logic [6:0]             root_address;
  logic [63:0]            root_data;

  desc_intake #(.CONTEXTS(CONTEXTS)) u_desc_intake (
    .core_clk           (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .bist_mode          (mode_bist),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .level_format       (level_format),
    .level_dim          (level_dim),
    .context_release    (context_release),
    .head               (head),
    .context_loaded     (context_loaded),
    .context_last_level (context_last_level),
    .context_error      (context_error),
    .context_fiber      (context_fiber),
    .root_write         (root_write),
    .root_address       (root_address),
    .root_data          (root_data),
    .desc_accepted      (desc_accepted),
    .busy               (busy),
    .contexts_used      (contexts_used)
  );

  // LEVEL SEQUENCER
  // Slot tags keep group bits [35:8] of the address. A stream never leaves the 2^35 bytes
  // above its level base (8-byte masks at 2^32 positions), so 28 bits tell its groups apart
  // while the level registers stand.
  localparam int TAG_BITS = 28;

  logic               stack_ce;
  logic               stack_we;
  logic [6:0]         stack_address;
  logic [63:0]        stack_wdata;
  logic [63:0]        stack_rdata;
  logic [63:0]        land_wdata;
  logic [7:0]         land_address;
  logic [1:0]         land_ptr_request;
  logic [1:0]         land_crd_request;
  logic               land_bmp_request;
  logic               land_ptr_grant;
  logic               land_crd_grant;
  logic               land_bmp_grant;
  logic               ptr_read_valid;
  logic               ptr_read_bank;
  logic [7:0]         ptr_read_address;
  logic               ptr_land_hold;
  logic               bounds_valid;
  logic               bounds_lo_held;
  logic [31:0]        bounds_held_lo;
  logic               bounds_lo_upper;
  logic               bounds_hi_held;
  logic [31:0]        bounds_held_hi;
  logic               bounds_hi_live;
  logic               bounds_hi_upper;
  logic [47:0]        bounds_crd_base;
  logic [31:0]        bounds_lo;
  logic [31:0]        bounds_hi;
  logic               bounds_bad;
  logic               bounds_empty;
  logic [47:0]        bounds_lo_address;
  logic [47:0]        bounds_hi_address;
  logic               bmp_read_valid;
  logic [7:0]         bmp_read_address;
  logic               bmp_land_hold;
  logic [6:0]         bmp_read_dim;
  logic [63:0]        bmp_mask;
  logic [6:0]         bmp_count;
  logic [63:0]        walk_mask;
  logic [5:0]         walk_first;
  logic [63:0]        walk_rest;
  logic               push_valid;
  logic               push_bypass;
  logic [1:0]         leaf_kind;
  logic [1:0]         leaf_level;
  logic [31:0]        leaf_a;
  logic [31:0]        leaf_b;
  logic [63:0]        leaf_c;
  logic               push_leaf;
  logic [1:0]         push_kind;
  logic [1:0]         push_level;
  logic [CW-1:0]      push_context;
  logic               push_pending;
  logic [31:0]        push_a;
  logic [31:0]        push_b;
  logic [63:0]        push_c;
  logic               queue_full;
  logic               crd_read_valid;
  logic               crd_read_bank;
  logic [7:0]         crd_read_address;
  logic               crd_read_upper;
  logic               crd_early_hold;
  logic               crd_early_valid;
  logic               crd_early_bank;
  logic [7:0]         crd_early_address;
  logic               crd_early_upper;
  logic [15:0]        crd_slot_valid;
  logic [31:0]        crd_slot_level;
  logic [16*TAG_BITS-1:0] crd_slot_group;
  logic [16*8-1:0]    crd_slot_resident;
  logic [16*8-1:0]    crd_slot_outstanding;
  logic               demand_valid;
  logic [1:0]         demand_level;
  logic [42:0]        demand_block;
  logic [CW-1:0]      demand_context;
  logic               reader_hold_valid;
  logic [3:0]         reader_hold_slot;
  logic [CW-1:0]      reader_hold_context;
  logic               reader_release_valid;
  logic [3:0]         reader_release_slot;
  logic [CW-1:0]      reader_release_context;
  logic               streamer_idle;
  logic               reader_stalled;
  logic               leaf_first_read;

  level_seq #(.CONTEXTS(CONTEXTS), .TAG_BITS(TAG_BITS)) u_level_seq (
    .core_clk               (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .bist_mode              (mode_bist),
    .level_format           (level_format),
    .level_dim              (level_dim),
    .level_pos_base         (level_pos_base),
    .level_crd_base         (level_crd_base),
    .level_mask_base        (level_mask_base),
    .head                   (head),
    .context_loaded         (context_loaded),
    .context_last_level     (context_last_level),
    .context_error          (context_error),
    .context_fiber          (context_fiber),
    .context_release        (context_release),
    .root_write             (root_write),
    .root_address           (root_address),
    .root_data              (root_data),
    .stack_ce               (stack_ce),
    .stack_we               (stack_we),
    .stack_address          (stack_address),
    .stack_wdata            (stack_wdata),
    .stack_rdata            (stack_rdata),
    .req_valid              (req_valid),
    .req_addr               (req_addr),
    .req_tag                (req_tag),
    .req_ready              (req_ready),
    .resp_valid             (resp_valid),
    .resp_tag               (resp_tag),
    .resp_data              (resp_data),
    .resp_ready             (resp_ready),
    .stale_response         (stale_response),
    .land_wdata             (land_wdata),
    .land_address           (land_address),
    .land_ptr_request       (land_ptr_request),
    .land_crd_request       (land_crd_request),
    .land_bmp_request       (land_bmp_request),
    .land_ptr_grant         (land_ptr_grant),
    .land_crd_grant         (land_crd_grant),
    .land_bmp_grant         (land_bmp_grant),
    .ptr_read_valid         (ptr_read_valid),
    .ptr_read_bank          (ptr_read_bank),
    .ptr_read_address       (ptr_read_address),
    .ptr_land_hold          (ptr_land_hold),
    .bounds_valid           (bounds_valid),
    .bounds_lo_held         (bounds_lo_held),
    .bounds_held_lo         (bounds_held_lo),
    .bounds_lo_upper        (bounds_lo_upper),
    .bounds_hi_held         (bounds_hi_held),
    .bounds_held_hi         (bounds_held_hi),
    .bounds_hi_live         (bounds_hi_live),
    .bounds_hi_upper        (bounds_hi_upper),
    .bounds_crd_base        (bounds_crd_base),
    .bounds_lo              (bounds_lo),
    .bounds_hi              (bounds_hi),
    .bounds_bad             (bounds_bad),
    .bounds_empty           (bounds_empty),
    .bounds_lo_address      (bounds_lo_address),
    .bounds_hi_address      (bounds_hi_address),
    .bmp_read_valid         (bmp_read_valid),
    .bmp_read_address       (bmp_read_address),
    .bmp_land_hold          (bmp_land_hold),
    .bmp_read_dim           (bmp_read_dim),
    .bmp_mask               (bmp_mask),
    .bmp_count              (bmp_count),
    .walk_mask              (walk_mask),
    .walk_first             (walk_first),
    .walk_rest              (walk_rest),
    .push_valid             (push_valid),
    .push_bypass            (push_bypass),
    .leaf_kind              (leaf_kind),
    .leaf_level             (leaf_level),
    .leaf_a                 (leaf_a),
    .leaf_b                 (leaf_b),
    .leaf_c                 (leaf_c),
    .push_leaf              (push_leaf),
    .push_kind              (push_kind),
    .push_level             (push_level),
    .push_context           (push_context),
    .push_pending           (push_pending),
    .push_a                 (push_a),
    .push_b                 (push_b),
    .push_c                 (push_c),
    .queue_full             (queue_full),
    .crd_read_valid         (crd_read_valid),
    .crd_read_bank          (crd_read_bank),
    .crd_read_address       (crd_read_address),
    .crd_read_upper         (crd_read_upper),
    .crd_early_hold         (crd_early_hold),
    .crd_early_valid        (crd_early_valid),
    .crd_early_bank         (crd_early_bank),
    .crd_early_address      (crd_early_address),
    .crd_early_upper        (crd_early_upper),
    .crd_slot_valid         (crd_slot_valid),
    .crd_slot_level         (crd_slot_level),
    .crd_slot_group         (crd_slot_group),
    .crd_slot_resident      (crd_slot_resident),
    .crd_slot_outstanding   (crd_slot_outstanding),
    .demand_valid           (demand_valid),
    .demand_level           (demand_level),
    .demand_block           (demand_block),
    .demand_context         (demand_context),
    .reader_hold_valid      (reader_hold_valid),
    .reader_hold_slot       (reader_hold_slot),
    .reader_hold_context    (reader_hold_context),
    .reader_release_valid   (reader_release_valid),
    .reader_release_slot    (reader_release_slot),
    .reader_release_context (reader_release_context),
    .streamer_idle          (streamer_idle),
    .reader_stalled         (reader_stalled),
    .leaf_first_read        (leaf_first_read)
  );

  // POINTER PORT AND BOUNDS
  logic        ptr0_ce;
  logic        ptr0_we;
  logic [7:0]  ptr0_address;
  logic [63:0] ptr0_rdata;
  logic        ptr1_ce;
  logic        ptr1_we;
  logic [7:0]  ptr1_address;
  logic [63:0] ptr1_rdata;

  ptr_bounds u_ptr_bounds (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .read_valid        (ptr_read_valid),
    .read_bank         (ptr_read_bank),
    .read_address      (ptr_read_address),
    .land_hold         (ptr_land_hold),
    .land_request      (land_ptr_request),
    .land_address      (land_address),
    .land_grant        (land_ptr_grant),
    .ptr0_ce           (ptr0_ce),
    .ptr0_we           (ptr0_we),
    .ptr0_address      (ptr0_address),
    .ptr0_rdata        (ptr0_rdata),
    .ptr1_ce           (ptr1_ce),
    .ptr1_we           (ptr1_we),
    .ptr1_address      (ptr1_address),
    .ptr1_rdata        (ptr1_rdata),
    .bounds_valid      (bounds_valid),
    .lo_held           (bounds_lo_held),
    .held_lo           (bounds_held_lo),
    .lo_upper          (bounds_lo_upper),
    .hi_held           (bounds_hi_held),
    .held_hi           (bounds_held_hi),
    .hi_live           (bounds_hi_live),
    .hi_upper          (bounds_hi_upper),
    .crd_base          (bounds_crd_base),
    .result_valid      (),
    .result_lo         (bounds_lo),
    .result_hi         (bounds_hi),
    .result_bad        (bounds_bad),
    .result_empty      (bounds_empty),
    .result_lo_address (bounds_lo_address),
    .result_hi_address (bounds_hi_address)
  );

  // COORDINATE READER
  logic                  crd0_ce;
  logic                  crd0_we;
  logic [7:0]            crd0_address;
  logic [63:0]           crd0_rdata;
  logic                  crd1_ce;
  logic                  crd1_we;
  logic [7:0]            crd1_address;
  logic [63:0]           crd1_rdata;
  logic [2:0]            pack_occupancy;
  logic                  token_valid;
  logic [TOKEN_BITS-1:0] token_data;

  crd_reader #(.CONTEXTS(CONTEXTS), .TAG_BITS(TAG_BITS)) u_crd_reader (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .push_valid          (push_valid),
    .push_bypass         (push_bypass),
    .leaf_kind           (leaf_kind),
    .leaf_level          (leaf_level),
    .leaf_a              (leaf_a),
    .leaf_b              (leaf_b),
    .leaf_c              (leaf_c),
    .push_leaf           (push_leaf),
    .push_kind           (push_kind),
    .push_level          (push_level),
    .push_context        (push_context),
    .push_pending        (push_pending),
    .push_a              (push_a),
    .push_b              (push_b),
    .push_c              (push_c),
    .queue_full          (queue_full),
    .walker_read_valid   (crd_read_valid),
    .walker_read_bank    (crd_read_bank),
    .walker_read_address (crd_read_address),
    .walker_read_upper   (crd_read_upper),
    .early_hold          (crd_early_hold),
    .early_read_valid    (crd_early_valid),
    .early_read_bank     (crd_early_bank),
    .early_read_address  (crd_early_address),
    .early_read_upper    (crd_early_upper),
    .slot_valid          (crd_slot_valid),
    .slot_level          (crd_slot_level),
    .slot_group          (crd_slot_group),
    .slot_resident       (crd_slot_resident),
    .slot_outstanding    (crd_slot_outstanding),
    .land_request        (land_crd_request),
    .land_address        (land_address),
    .land_grant          (land_crd_grant),
    .crd0_ce             (crd0_ce),
    .crd0_we             (crd0_we),
    .crd0_address        (crd0_address),
    .crd0_rdata          (crd0_rdata),
    .crd1_ce             (crd1_ce),
    .crd1_we             (crd1_we),
    .crd1_address        (crd1_address),
    .crd1_rdata          (crd1_rdata),
    .context_fiber       (context_fiber),
    .pack_occupancy      (pack_occupancy),
    .token_valid         (token_valid),
    .token_data          (token_data),
    .demand_valid        (demand_valid),
    .demand_level        (demand_level),
    .demand_block        (demand_block),
    .demand_context      (demand_context),
    .hold_valid          (reader_hold_valid),
    .hold_slot           (reader_hold_slot),
    .hold_context        (reader_hold_context),
    .release_valid       (reader_release_valid),
    .release_slot        (reader_release_slot),
    .release_context     (reader_release_context),
    .streamer_idle       (streamer_idle),
    .reader_stalled      (reader_stalled),
    .leaf_first_read     (leaf_first_read)
  );

  // MASK PORT
  logic        bmp_ce;
  logic        bmp_we;
  logic [7:0]  bmp_address;
  logic [63:0] bmp_rdata;

  bitmap_pop u_bitmap_pop (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .read_valid   (bmp_read_valid),
    .read_address (bmp_read_address),
    .read_dim     (bmp_read_dim),
    .land_hold    (bmp_land_hold),
    .land_request (land_bmp_request),
    .land_address (land_address),
    .land_grant   (land_bmp_grant),
    .bmp_ce       (bmp_ce),
    .bmp_we       (bmp_we),
    .bmp_address  (bmp_address),
    .bmp_rdata    (bmp_rdata),
    .mask         (bmp_mask),
    .count        (bmp_count),
    .walk_mask    (walk_mask),
    .walk_first   (walk_first),
    .walk_rest    (walk_rest)
  );

  // OUTPUT PACKER
  out_pack u_out_pack (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .token_valid     (token_valid),
    .token_data      (token_data),
    .occupancy       (pack_occupancy),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_ready      (lane_ready),
    .context_release (context_release),
    .error_sent      (error_sent),
    .error_code      (error_code),
    .error_level     (error_level)
  );

  // SRAMS
  sram_256x64 u_ptr0 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .ce              (ptr0_ce),
    .we              (ptr0_we),
    .addr            (ptr0_address),
    .wdata           (land_wdata),
    .rdata           (ptr0_rdata),
    .bist_mode       (mode_bist),
    .bist_valid      (command_valid),
    .bist_op         (command_op),
    .bist_addr       (command_addr),
    .bist_invert     (command_invert),
    .bist_checker    (command_checker),
    .bist_fail       (collar_fail[0]),
    .bist_compared   (collar_compared[0]),
    .bist_first_fail (collar_first_fail[0 +: 8])
  );

  sram_256x64 u_ptr1 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .ce              (ptr1_ce),
    .we              (ptr1_we),
    .addr            (ptr1_address),
    .wdata           (land_wdata),
    .rdata           (ptr1_rdata),
    .bist_mode       (mode_bist),
    .bist_valid      (command_valid),
    .bist_op         (command_op),
    .bist_addr       (command_addr),
    .bist_invert     (command_invert),
    .bist_checker    (command_checker),
    .bist_fail       (collar_fail[1]),
    .bist_compared   (collar_compared[1]),
    .bist_first_fail (collar_first_fail[8 +: 8])
  );

  sram_256x64 u_crd0 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .ce              (crd0_ce),
    .we              (crd0_we),
    .addr            (crd0_address),
    .wdata           (land_wdata),
    .rdata           (crd0_rdata),
    .bist_mode       (mode_bist),
    .bist_valid      (command_valid),
    .bist_op         (command_op),
    .bist_addr       (command_addr),
    .bist_invert     (command_invert),
    .bist_checker    (command_checker),
    .bist_fail       (collar_fail[2]),
    .bist_compared   (collar_compared[2]),
    .bist_first_fail (collar_first_fail[16 +: 8])
  );

  sram_256x64 u_crd1 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .ce              (crd1_ce),
    .we              (crd1_we),
    .addr            (crd1_address),
    .wdata           (land_wdata),
    .rdata           (crd1_rdata),
    .bist_mode       (mode_bist),
    .bist_valid      (command_valid),
    .bist_op         (command_op),
    .bist_addr       (command_addr),
    .bist_invert     (command_invert),
    .bist_checker    (command_checker),
    .bist_fail       (collar_fail[3]),
    .bist_compared   (collar_compared[3]),
    .bist_first_fail (collar_first_fail[24 +: 8])
  );

  sram_256x64 u_bmp (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .ce              (bmp_ce),
    .we              (bmp_we),
    .addr            (bmp_address),
    .wdata           (land_wdata),
    .rdata           (bmp_rdata),
    .bist_mode       (mode_bist),
    .bist_valid      (command_valid),
    .bist_op         (command_op),
    .bist_addr       (command_addr),
    .bist_invert     (command_invert),
    .bist_checker    (command_checker),
    .bist_fail       (collar_fail[4]),
    .bist_compared   (collar_compared[4]),
    .bist_first_fail (collar_first_fail[32 +: 8])
  );

  sram_128x64 u_stack (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .ce              (stack_ce),
    .we              (stack_we),
    .addr            (stack_address),
    .wdata           (stack_wdata),
    .rdata           (stack_rdata),
    .bist_mode       (mode_bist),
    .bist_valid      (command_valid),
    .bist_op         (command_op),
    .bist_addr       (command_addr),
    .bist_invert     (command_invert),
    .bist_checker    (command_checker),
    .bist_fail       (collar_fail[5]),
    .bist_compared   (collar_compared[5]),
    .bist_first_fail (collar_first_fail[40 +: 8])
  );

  // BIST FAIL
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n)
      bist_fail <= 1'b0;
    else
      bist_fail <= |collar_fail;
  end

endmodule
