// Level-context sequencer: walk, slot pool, refill requests, landing and stack.
module level_seq
  import fit_pkg::*;
#(
  parameter int CONTEXTS = fit_pkg::CONTEXTS,
  parameter int TAG_BITS = 28,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   bist_mode,

  // LEVEL REGISTERS
  input  logic [LEVELS*2-1:0]    level_format,
  input  logic [LEVELS*32-1:0]   level_dim,
  input  logic [LEVELS*48-1:0]   level_pos_base,
  input  logic [LEVELS*48-1:0]   level_crd_base,
  input  logic [LEVELS*48-1:0]   level_mask_base,

  // CONTEXTS
  input  logic [CW-1:0]          head,
  input  logic [CONTEXTS-1:0]    context_loaded,
  input  logic [CONTEXTS*2-1:0]  context_last_level,
  input  logic [CONTEXTS*3-1:0]  context_error,
  input  logic [CONTEXTS*32-1:0] context_fiber,
  input  logic                   context_release,

  // ROOT STATE WRITE
  input  logic                   root_write,
  input  logic [6:0]             root_address,
  input  logic [63:0]            root_data,

  // STACK SRAM
  output logic                   stack_ce,
  output logic                   stack_we,
  output logic [6:0]             stack_address,
  output logic [63:0]            stack_wdata,
  input  logic [63:0]            stack_rdata,

  // REFILL REQUESTS
  output logic                   req_valid,
  output logic [ADDR_BITS-1:0]   req_addr,
  output logic [PART_TAG_BITS-1:0] req_tag,
  input  logic                   req_ready,

  // REFILL RESPONSES
  input  logic                   resp_valid,
  input  logic [PART_TAG_BITS-1:0] resp_tag,
  input  logic [BLOCK_BITS-1:0]  resp_data,
  output logic                   resp_ready,
  output logic                   stale_response,

  // LANDING WRITES
  output logic [63:0]            land_wdata,
  output logic [7:0]             land_address,
  output logic [1:0]             land_ptr_request,
  output logic [1:0]             land_crd_request,
  output logic                   land_bmp_request,
  input  logic                   land_ptr_grant,
  input  logic                   land_crd_grant,
  input  logic                   land_bmp_grant,

  // POINTER READS AND BOUNDS
  output logic                   ptr_read_valid,
  output logic                   ptr_read_bank,
  output logic [7:0]             ptr_read_address,
  output logic                   ptr_land_hold,
  output logic                   bounds_valid,
  output logic                   bounds_lo_held,
  output logic [31:0]            bounds_held_lo,
  output logic                   bounds_lo_upper,
  output logic                   bounds_hi_held,
  output logic [31:0]            bounds_held_hi,
  output logic                   bounds_hi_live,
  output logic                   bounds_hi_upper,
  output logic [47:0]            bounds_crd_base,
  input  logic [31:0]            bounds_lo,
  input  logic [31:0]            bounds_hi,
  input  logic                   bounds_bad,
  input  logic                   bounds_empty,
  input  logic [47:0]            bounds_lo_address,
  input  logic [47:0]            bounds_hi_address,

  // MASK READS
  output logic                   bmp_read_valid,
  output logic [7:0]             bmp_read_address,
  output logic                   bmp_land_hold,
  output logic [6:0]             bmp_read_dim,
  input  logic [63:0]            bmp_mask,
  input  logic [6:0]             bmp_count,
  output logic [63:0]            walk_mask,
  input  logic [5:0]             walk_first,
  input  logic [63:0]            walk_rest,

  // COMMANDS TO THE READER
  output logic                   push_valid,
  output logic                   push_bypass,      // a leaf command that may pass an empty queue
  output logic [1:0]             leaf_kind,
  output logic [1:0]             leaf_level,
  output logic [31:0]            leaf_a,
  output logic [31:0]            leaf_b,
  output logic [63:0]            leaf_c,
  output logic                   push_leaf,
  output logic [1:0]             push_kind,
  output logic [1:0]             push_level,
  output logic [CW-1:0]          push_context,
  output logic                   push_pending,
  output logic [31:0]            push_a,
  output logic [31:0]            push_b,
  output logic [63:0]            push_c,
  input  logic                   queue_full,

  // WALKER COORDINATE READ, REGISTERED
  output logic                   crd_read_valid,
  output logic                   crd_read_bank,
  output logic [7:0]             crd_read_address,
  output logic                   crd_read_upper,

  // FIRST COORDINATE READ OF A DESCENT, NOT REGISTERED
  output logic                   crd_early_hold,   // a first read may come in this cycle
  output logic                   crd_early_valid,
  output logic                   crd_early_bank,
  output logic [7:0]             crd_early_address,
  output logic                   crd_early_upper,

  // COORDINATE SLOT TAGS FOR THE READER
  output logic [15:0]            crd_slot_valid,
  output logic [31:0]            crd_slot_level,
  output logic [16*TAG_BITS-1:0] crd_slot_group,
  output logic [16*8-1:0]        crd_slot_resident,
  output logic [16*8-1:0]        crd_slot_outstanding,

  // READER DEMAND AND STATUS
  input  logic                   demand_valid,
  input  logic [1:0]             demand_level,
  input  logic [42:0]            demand_block,
  input  logic [CW-1:0]          demand_context,
  input  logic                   reader_hold_valid,
  input  logic [3:0]             reader_hold_slot,
  input  logic [CW-1:0]          reader_hold_context,
  input  logic                   reader_release_valid,
  input  logic [3:0]             reader_release_slot,
  input  logic [CW-1:0]          reader_release_context,
  input  logic                   streamer_idle,
  input  logic                   reader_stalled,
  input  logic                   leaf_first_read
);

  localparam int NS = SLOTS;

  localparam logic [1:0] ARRAY_POS  = 2'd0;
  localparam logic [1:0] ARRAY_CRD  = 2'd1;
  localparam logic [1:0] ARRAY_MASK = 2'd2;

  // LEVEL REGISTER VIEWS
  function automatic logic [1:0] format_of(input logic [1:0] level);
    return level_format[2*level +: 2];
  endfunction

  function automatic logic [31:0] dim_of(input logic [1:0] level);
    return level_dim[32*level +: 32];
  endfunction

  function automatic logic [47:0] pos_base_of(input logic [1:0] level);
    return level_pos_base[48*level +: 48];
  endfunction

  function automatic logic [47:0] crd_base_of(input logic [1:0] level);
    return level_crd_base[48*level +: 48];
  endfunction

  function automatic logic [47:0] mask_base_of(input logic [1:0] level);
    return level_mask_base[48*level +: 48];
  endfunction

  // SLOT TABLE
  logic [NS-1:0]       slot_valid;
  logic [1:0]          slot_level       [NS];
  logic [TAG_BITS-1:0] slot_group       [NS];
  logic [NS-1:0]       slot_stale;        // left from before an idle period, never hit
  logic [7:0]          slot_resident    [NS];
  logic [7:0]          slot_outstanding [NS];
  logic [CONTEXTS-1:0] slot_hold        [NS];   // walker, streamer and demand holds
  logic [CONTEXTS-1:0] slot_prefetch    [16];   // prefetch cursor holds on coordinate slots
  logic [3:0]          prefetch_fiber   [16];   // leaf fiber of the latest prefetch hold
  logic [CONTEXTS-1:0] slot_holder      [NS];   // held or prefetched
  logic [NS-1:0]       slot_busy;         // held, outstanding, or a hold on its way

  for (genvar s = 0; s < NS; s++) begin : g_holder
    if (s >= 16 && s < 32)
      assign slot_holder[s] = slot_hold[s] | slot_prefetch[s-16];
    else
      assign slot_holder[s] = slot_hold[s];
  end

  for (genvar j = 0; j < 16; j++) begin : g_crd_tags
    assign crd_slot_valid[j]             = slot_valid[16+j] & ~slot_stale[16+j];
    assign crd_slot_level[2*j +: 2]      = slot_level[16+j];
    assign crd_slot_group[TAG_BITS*j +: TAG_BITS] = slot_group[16+j];
    assign crd_slot_resident[8*j +: 8]   = slot_resident[16+j];
    assign crd_slot_outstanding[8*j +: 8] = slot_outstanding[16+j];
  end

  function automatic logic [5:0] array_slot(input logic [1:0] array, input logic [3:0] index);
    case (array)
      ARRAY_POS: return {2'b00, index};
      ARRAY_CRD: return {2'b01, index};
      default:   return {3'b100, index[2:0]};
    endcase
  endfunction

  // WALKER LOOKUP UNITS
  // Pointer unit: position slots. Data unit: coordinate or mask slots.
  logic [47:0] pointer_lookup_address;
  logic [1:0]  pointer_lookup_level;
  logic        pointer_hit;
  logic [5:0]  pointer_slot;
  logic        pointer_resident;
  logic        pointer_outstanding;

  logic [1:0]  data_lookup_array;
  logic [47:0] data_lookup_address;
  logic [1:0]  data_lookup_level;
  logic        data_hit;
  logic [5:0]  data_slot;
  logic        data_resident;
  logic        data_outstanding;

  // Matches are one-hot, since a group is held by one slot at most, so the slot
  // number and block state are OR-reduced instead of priority-encoded.
  always_comb begin
    pointer_hit         = 1'b0;
    pointer_slot        = 6'd0;
    pointer_resident    = 1'b0;
    pointer_outstanding = 1'b0;
    for (int j = 0; j < 16; j++) begin
      logic match;
      match = slot_valid[j] & ~slot_stale[j] & (slot_level[j] == pointer_lookup_level)
              & (slot_group[j] == pointer_lookup_address[8 +: TAG_BITS]);
      pointer_hit         = pointer_hit | match;
      pointer_slot        = pointer_slot | (match ? 6'(j) : 6'd0);
      pointer_resident    = pointer_resident | (match & slot_resident[j][pointer_lookup_address[7:5]]);
      pointer_outstanding = pointer_outstanding | (match & slot_outstanding[j][pointer_lookup_address[7:5]]);
    end
  end

  always_comb begin
    data_hit         = 1'b0;
    data_slot        = 6'd0;
    data_resident    = 1'b0;
    data_outstanding = 1'b0;
    for (int j = 0; j < 16; j++) begin
      logic crd;
      logic valid;
      logic [1:0] tag_level;
      logic [TAG_BITS-1:0] tag_group;
      logic [7:0] resident;
      logic [7:0] pending;
      logic match;
      crd = data_lookup_array == ARRAY_CRD;
      valid = crd ? slot_valid[16+j] & ~slot_stale[16+j]
              : (j < 8) & slot_valid[32 + (j % 8)] & ~slot_stale[32 + (j % 8)];
      tag_level = crd ? slot_level[16+j] : slot_level[32 + (j % 8)];
      tag_group = crd ? slot_group[16+j] : slot_group[32 + (j % 8)];
      resident = crd ? slot_resident[16+j] : slot_resident[32 + (j % 8)];
      pending = crd ? slot_outstanding[16+j] : slot_outstanding[32 + (j % 8)];
      match = valid & (tag_level == data_lookup_level)
              & (tag_group == data_lookup_address[8 +: TAG_BITS]);
      data_hit         = data_hit | match;
      data_slot        = data_slot | (match ? array_slot(data_lookup_array, 4'(j)) : 6'd0);
      data_resident    = data_resident | (match & resident[data_lookup_address[7:5]]);
      data_outstanding = data_outstanding | (match & pending[data_lookup_address[7:5]]);
    end
  end

  // WALKER STATE
  typedef enum logic [4:0] {
    S_IDLE,
    S_ROOT_READ,
    S_ROOT_WAIT,
    S_RESTORE,
    S_ELEMENT,
    S_ADDRESS,
    S_DESCEND,
    S_SECOND,
    S_PINS,
    S_FLIGHT,
    S_BOUNDS,
    S_PRODUCT,
    S_SUM,
    S_ACT,
    S_POP_READ,
    S_POP_WAIT,
    S_DONE,
    S_FINISH
  } walk_state_t;

  walk_state_t   state;
  logic [CW-1:0] walk_context;
  logic [CONTEXTS-1:0] walked;
  logic [1:0]    level;              // current non-leaf level
  logic [1:0]    last_level;
  logic [32:0]   current_a;          // q, i, or bitmap position
  logic [31:0]   current_b;          // hi or limit
  logic [63:0]   current_c;          // remaining mask or dense base
  logic [47:0]   crd_address;        // coordinate of current_a
  logic [32:0]   parent_position;
  logic [47:0]   pos_address;        // pos[parent]
  logic [47:0]   pos_next_address;   // pos[parent + 1]
  logic [47:0]   mask_address;
  logic          lo_is_held;
  logic          lo_held_now;
  logic          straddle;
  logic          act_root;
  logic          restore_root;
  logic          crd_advance;
  logic [19:0]   crd_group_low_next;
  logic [19:0]   crd_group_high_next;
  logic          crd_group_low_full;
  logic          pop_second;
  logic          pop_first_seen;
  logic [32:0]   dense_base;

  // Pointer held from the previous pair, reused by the next sibling.
  logic          held_valid;
  logic [1:0]    held_level;
  logic [32:0]   held_index;
  logic [31:0]   held_value;

  logic [1:0]    child_level;
  logic [1:0]    child_format;       // registered views, see LEVEL VIEWS
  logic [1:0]    level_fmt;
  logic          child_is_leaf;
  logic [31:0]   walk_fiber;
  logic [2:0]    walk_error;

  assign child_level   = level + 2'd1;

  // LEVEL VIEWS
  // The level register fields that the walker reads are registered every cycle. A
  // descent in S_ACT loads the views of the new level ahead, and every other change of
  // level is followed by S_RESTORE, so the views are current wherever they are used.
  logic        view_descend;
  logic [1:0]  view_select;
  logic [47:0] child_pos_base;
  logic [47:0] child_crd_base;
  logic [47:0] child_mask_base;
  logic [31:0] child_dim;
  logic [1:0]  root_format;

  assign view_select = view_descend ? child_level : level;

  always_ff @(posedge core_clk) begin
    root_format     <= format_of(2'd0);
    level_fmt       <= format_of(view_select);
    child_format    <= format_of(view_select + 2'd1);
    child_is_leaf   <= (view_select + 2'd1) == last_level;
    child_pos_base  <= pos_base_of(view_select + 2'd1);
    child_crd_base  <= crd_base_of(view_select + 2'd1);
    child_mask_base <= mask_base_of(view_select + 2'd1);
    child_dim       <= dim_of(view_select + 2'd1);
  end
  assign walk_fiber    = context_fiber[32*walk_context +: 32];
  assign walk_error    = context_error[3*walk_context +: 3];
  assign walk_mask     = current_c;

  // STACK PORT
  // Root writes from intake go first; walker pushes wait in a two-word buffer.
  logic        push_buffer_valid [2];
  logic [6:0]  push_buffer_address [2];
  logic [63:0] push_buffer_data [2];
  logic        stack_read_request;
  logic [6:0]  stack_read_address;
  logic        stack_read_grant;
  logic        stack_write_grant;
  logic        stack_pins_read;
  logic        stack_data_read;
  logic        push_store;
  logic        push_store_request;
  logic [63:0] push_word0;
  logic [63:0] push_word1;

  assign stack_write_grant = ~root_write & push_buffer_valid[0];
  assign stack_read_grant  = ~root_write & ~push_buffer_valid[0] & ~push_buffer_valid[1] & stack_read_request;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_ce        <= 1'b0;
      stack_we        <= 1'b0;
      stack_pins_read <= 1'b0;
      stack_data_read <= 1'b0;
    end else begin
      stack_ce        <= root_write | stack_write_grant | stack_read_grant;
      stack_we        <= root_write | stack_write_grant;
      stack_pins_read <= stack_read_grant;
      stack_data_read <= stack_pins_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (root_write) begin
      stack_address <= root_address;
      stack_wdata   <= root_data;
    end else if (stack_write_grant) begin
      stack_address <= push_buffer_address[0];
      stack_wdata   <= push_buffer_data[0];
    end else if (stack_read_grant) begin
      stack_address <= stack_read_address;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_buffer_valid[0] <= 1'b0;
      push_buffer_valid[1] <= 1'b0;
    end else if (push_store) begin
      push_buffer_valid[0] <= 1'b1;
      push_buffer_valid[1] <= 1'b1;
    end else if (stack_write_grant) begin
      push_buffer_valid[0] <= push_buffer_valid[1];
      push_buffer_valid[1] <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_store) begin
      push_buffer_address[0] <= 7'({walk_context, level, 1'b0});
      push_buffer_data[0]    <= push_word0;
      push_buffer_address[1] <= 7'({walk_context, level, 1'b1});
      push_buffer_data[1]    <= push_word1;
    end else if (stack_write_grant) begin
      // The odd entry always holds a 1 in its low bit, which synthesis keeps as a constant, so the
      // move writes that constant and the moved address equals the netlist's before any push.
      push_buffer_address[0] <= {push_buffer_address[1][6:1], 1'b1};
      push_buffer_data[0]    <= push_buffer_data[1];
    end
  end

  // Level state words: {hi, q} or {limit, i}, bitmap {position bit 32, position};
  // second word the remaining mask or the dense base.
  always_comb begin
    if (level_fmt == FMT_BITMAP)
      push_word0 = {31'd0, current_a};
    else
      push_word0 = {current_b, current_a[31:0]};
    push_word1 = (level_fmt == FMT_COMPRESSED) ? {16'd0, crd_address} : current_c;
  end

  // WALKER REQUEST CLIENT
  logic        walker_request_start;
  logic [1:0]  walker_request_array;
  logic [1:0]  walker_request_level;
  logic [47:0] walker_request_address;
  logic [31:0] walker_request_entries;
  logic        client_walker_valid;
  logic [1:0]  client_walker_array;
  logic [1:0]  client_walker_level;
  logic [39:0] client_walker_group;
  logic [2:0]  client_walker_block;
  logic [2:0]  client_walker_last;
  logic        client_walker_done;

  // The last block is worked out from the registered entry count, since a fill of
  // more than 64 entries always runs to the end of the group.
  logic [31:0] client_walker_entries;
  logic [5:0]  client_walker_offset;
  logic        client_walker_single;
  logic [7:0]  fill_end;

  assign fill_end           = {2'b00, client_walker_offset} + {1'b0, client_walker_entries[6:0]} - 8'd1;
  assign client_walker_last = client_walker_single ? client_walker_offset[5:3]
                            : ((client_walker_entries > 32'd64) || fill_end > 8'd63) ? 3'd7 : fill_end[5:3];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      client_walker_valid <= 1'b0;
    end else if (walker_request_start && !client_walker_valid) begin
      client_walker_valid <= 1'b1;
    end else if (client_walker_done && client_walker_block == client_walker_last) begin
      client_walker_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (walker_request_start && !client_walker_valid) begin
      client_walker_array <= walker_request_array;
      client_walker_level <= walker_request_level;
      client_walker_group <= walker_request_address[47:8];
      client_walker_block <= walker_request_address[7:5];
      client_walker_entries <= walker_request_entries;
      client_walker_offset  <= walker_request_address[7:2];
      client_walker_single  <= walker_request_array == ARRAY_MASK;
    end else if (client_walker_done && client_walker_block != client_walker_last) begin
      client_walker_block <= client_walker_block + 3'd1;
    end
  end

  // LEAF PREFETCH CURSOR
  localparam int RANGES = 3;

  logic              range_push;
  logic              range_full;
  logic              range_valid   [RANGES];
  logic [CW-1:0]     range_context [RANGES];
  logic [1:0]        range_level   [RANGES];
  logic [47:0]       range_start   [RANGES];
  logic [47:0]       range_end     [RANGES];
  logic [3:0]        range_fiber   [RANGES];
  logic              cursor_valid;
  logic [CW-1:0]     cursor_context;
  logic [3:0]        cursor_fiber;
  logic [1:0]        cursor_level;
  logic [42:0]       cursor_block;
  logic [47:0]       cursor_end;
  logic              client_cursor_done;
  logic              cursor_load;
  logic [42:0]       cursor_next_block;
  logic              cursor_finished;
  logic              cursor_end_aligned;

  // LEAF FIBER NUMBERS
  // Compressed leaf fibers are numbered as the walker pushes their ranges, and again as the
  // streamer makes their first reads, in the same order. A prefetch hold names the fiber that
  // it was made for. At most four such fibers wait in the command queue and the cursor is at
  // most three behind the streamer, so four bits tell the fibers in flight apart.
  logic [3:0] fibers_pushed;
  logic [3:0] fibers_streamed;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fibers_pushed   <= 4'd0;
      fibers_streamed <= 4'd0;
    end else begin
      if (range_push)
        fibers_pushed <= fibers_pushed + 4'd1;
      if (leaf_first_read)
        fibers_streamed <= fibers_streamed + 4'd1;
    end
  end

  assign range_full        = range_valid[RANGES-1];
  // The cursor is on its last block when it reaches the block of the range end, or
  // the one before it when the end is block aligned. Equality is enough, since the
  // cursor moves one block at a time from a block at or before the last.
  assign cursor_finished = cursor_end_aligned ? (cursor_next_block == cursor_end[47:5])
                                              : (cursor_block == cursor_end[47:5]);
  assign cursor_load       = range_valid[0] & (~cursor_valid | (client_cursor_done & cursor_finished));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < RANGES; r++)
        range_valid[r] <= 1'b0;
      cursor_valid <= 1'b0;
    end else begin
      // Shift out on load, append on push.
      for (int r = 0; r < RANGES; r++) begin
        logic shifted_valid;
        logic previous_valid;
        shifted_valid = cursor_load ? ((r + 1 < RANGES) ? range_valid[r+1] : 1'b0) : range_valid[r];
        previous_valid = (r == 0) ? 1'b1 : (cursor_load ? range_valid[r] : range_valid[r-1]);
        range_valid[r] <= shifted_valid | (range_push & ~shifted_valid & previous_valid);
      end
      if (cursor_load)
        cursor_valid <= 1'b1;
      else if (client_cursor_done && cursor_finished)
        cursor_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < RANGES; r++) begin
      logic shifted_valid;
      logic previous_valid;
      shifted_valid = cursor_load ? ((r + 1 < RANGES) ? range_valid[r+1] : 1'b0) : range_valid[r];
      previous_valid = (r == 0) ? 1'b1 : (cursor_load ? range_valid[r] : range_valid[r-1]);
      if (range_push && !shifted_valid && previous_valid) begin
        range_context[r] <= walk_context;
        range_level[r]   <= act_root ? 2'd0 : child_level;
        range_start[r]   <= bounds_lo_address;
        range_end[r]     <= bounds_hi_address;
        range_fiber[r]   <= fibers_pushed + 4'd1;
      end else if (cursor_load && r + 1 < RANGES) begin
        range_context[r] <= range_context[r+1];
        range_level[r]   <= range_level[r+1];
        range_start[r]   <= range_start[r+1];
        range_end[r]     <= range_end[r+1];
        range_fiber[r]   <= range_fiber[r+1];
      end
    end
    if (cursor_load) begin
      cursor_context  <= range_context[0];
      cursor_fiber    <= range_fiber[0];
      cursor_level    <= range_level[0];
      cursor_block    <= range_start[0][47:5];
      cursor_end         <= range_end[0];
      cursor_end_aligned <= range_end[0][4:2] == 3'd0;
      cursor_next_block  <= range_start[0][47:5] + 43'd1;
    end else if (client_cursor_done) begin
      cursor_block      <= cursor_next_block;
      cursor_next_block <= cursor_next_block + 43'd1;
    end
  end

  // REQUEST PORT
  // Two cycles a request: evaluate from registered state, then commit.
  logic              port_commit;
  logic [1:0]        port_client;         // 0 walker, 1 cursor, 2 reader demand
  logic [1:0]        port_last;
  logic              select_walker;
  logic              select_cursor;
  logic              select_demand;
  logic              select_any;
  logic [1:0]        select_array;
  logic [1:0]        select_level;
  logic [39:0]       select_group;
  logic [2:0]        select_block;
  logic [CW-1:0]     select_context;
  logic [1:0]        r_array;
  logic [1:0]        r_level;
  logic [39:0]       r_group;
  logic [2:0]        r_block;
  logic [CW-1:0]     r_context;
  logic [3:0]        r_fiber;
  logic              r_hit;
  logic              r_hit_free;
  logic              r_need;
  logic [5:0]        r_hit_slot;
  logic              r_free_any;
  logic [5:0]        r_free_slot;
  logic              r_steal_any;
  logic [5:0]        r_steal_slot;
  logic [5:0]        alloc_slot;
  logic              alloc_steal;
  logic              r_under_share;
  logic              r_under_cap;
  logic              r_reserve_ok;
  logic              r_is_head;
  logic              r_head_moved;
  logic              head_moved;
  logic [2:0]        bank_toggle;

  // Round robin, starting after the client served last.
  always_comb begin
    logic [2:0] valid;
    logic [1:0] pick;
    valid = {demand_valid, cursor_valid, client_walker_valid};
    pick = 2'd3;
    for (int k = 3; k >= 1; k--) begin
      int c;
      c = (int'(port_last) + k) % 3;
      if (valid[c])
        pick = 2'(c);
    end
    select_walker = ~port_commit & (pick == 2'd0);
    select_cursor = ~port_commit & (pick == 2'd1);
    select_demand = ~port_commit & (pick == 2'd2);
  end

  assign select_any     = select_walker | select_cursor | select_demand;
  assign select_array   = select_walker ? client_walker_array : ARRAY_CRD;
  assign select_level   = select_walker ? client_walker_level : select_demand ? demand_level : cursor_level;
  assign select_group   = select_walker ? client_walker_group : select_demand ? demand_block[42:3] : cursor_block[42:3];
  assign select_block   = select_walker ? client_walker_block : select_demand ? demand_block[2:0] : cursor_block[2:0];
  assign select_context = select_walker ? walk_context : select_demand ? demand_context : cursor_context;

  // Array view of 16 slots.
  logic [15:0]         view_present;
  logic [15:0]         view_valid;
  logic [1:0]          view_level [16];
  logic [CONTEXTS-1:0] view_hold  [16];
  logic [NS-1:0]       port_match;
  logic [5:0]          port_slot;
  logic                port_need;
  logic [15:0]         view_empty;
  logic [15:0]         view_free;          // allocated, but neither held nor outstanding
  logic [15:0]         view_free_level;
  logic [15:0]         view_candidate;
  logic [15:0]         view_busy;
  logic [15:0]         view_held;
  logic [15:0]         view_idle;          // no block outstanding
  logic [15:0]         view_steal;
  logic [5:0]          view_slot  [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      view_slot[j] = array_slot(select_array, 4'(j));
      case (select_array)
        ARRAY_POS: begin
          view_present[j] = 1'b1;
          view_valid[j]   = slot_valid[j];
          view_level[j]   = slot_level[j];
          view_hold[j]    = slot_holder[j];
          view_idle[j]    = slot_outstanding[j] == 8'd0;
          view_busy[j]    = slot_busy[j];
        end
        ARRAY_CRD: begin
          view_present[j] = 1'b1;
          view_valid[j]   = slot_valid[16+j];
          view_level[j]   = slot_level[16+j];
          view_hold[j]    = slot_holder[16+j];
          view_idle[j]    = slot_outstanding[16+j] == 8'd0;
          view_busy[j]    = slot_busy[16+j];
        end
        default: begin
          view_present[j] = j < 8;
          view_valid[j]   = (j < 8) & slot_valid[32 + (j % 8)];
          view_level[j]   = slot_level[32 + (j % 8)];
          view_hold[j]    = slot_holder[32 + (j % 8)];
          view_idle[j]    = slot_outstanding[32 + (j % 8)] == 8'd0;
          view_busy[j]    = (j < 8) & slot_busy[32 + (j % 8)];
        end
      endcase
      view_empty[j] = view_present[j] & ~view_valid[j];
      view_free[j]  = view_valid[j] & ~view_busy[j];
      view_free_level[j] = view_free[j] & (view_level[j] == select_level);
      view_held[j]  = view_valid[j] & (view_level[j] == select_level) & view_hold[j][select_context];
      view_steal[j] = view_valid[j] & view_idle[j] & ~view_hold[j][head];
    end
  end

  // Port lookup over all slots
  always_comb begin
    port_slot = 6'd0;
    port_need = 1'b0;
    for (int s = 0; s < NS; s++) begin
      logic [1:0] array;
      array = (s < 16) ? ARRAY_POS : (s < 32) ? ARRAY_CRD : ARRAY_MASK;
      port_match[s] = slot_valid[s] & ~slot_stale[s] & (array == select_array) & (slot_level[s] == select_level)
                    & (slot_group[s] == select_group[TAG_BITS-1:0]);
      port_slot     = port_slot | (port_match[s] ? 6'(s) : 6'd0);
      port_need     = port_need | (port_match[s] & ~slot_resident[s][select_block] & ~slot_outstanding[s][select_block]);
    end
  end

  // Free slot, preferring the bank away from the last allocation.
  logic [3:0] free_index;
  logic       free_any;
  logic [4:0] free_count;
  logic [4:0] held_count;
  logic       prefer_high;

  // A free slot still holds the blocks of its group and can be hit, so an empty
  // slot goes first, then a free slot of the requesting level, then any free slot.
  always_comb begin
    if (|view_empty)
      view_candidate = view_empty;
    else if (|view_free_level)
      view_candidate = view_free_level;
    else
      view_candidate = view_free;
    prefer_high = bank_toggle[select_array] & (select_array != ARRAY_MASK);
    free_any    = |view_candidate;
    free_index  = 4'd0;
    for (int j = 15; j >= 0; j--)
      if (view_candidate[j])
        free_index = 4'(j);
    if (prefer_high && |view_candidate[15:8]) begin
      for (int j = 15; j >= 8; j--)
        if (view_candidate[j])
          free_index = 4'(j);
    end
    held_count = 5'd0;
    for (int j = 0; j < 16; j++)
      held_count = held_count + 5'(view_held[j]);
  end

  // Quota of the requesting stream, and what the head still lacks of its
  // guarantee in this array.
  logic [1:0] select_last;
  logic       select_leaf;
  logic [1:0] head_last;
  logic [4:0] lack;
  logic [2:0] share;
  logic [2:0] cap;

  assign select_last = context_last_level[2*select_context +: 2];
  assign select_leaf = select_level == select_last;
  assign head_last   = context_last_level[2*head +: 2];

  always_comb begin
    share = (select_array == ARRAY_POS) ? 3'd2 : 3'd1;
    if (select_context == head)
      cap = (select_array == ARRAY_CRD && select_leaf) ? 3'd4 : share;
    else
      cap = select_leaf ? 3'd3 : 3'd1;
  end

  // The head's lack and the free count of every array are registered a cycle ahead
  // of the request that uses them. The free count is corrected for an allocation
  // made in the cycle in which it was counted.
  logic [4:0] array_lack [3];
  logic [4:0] array_free [3];
  logic [4:0] lack_count [3];
  logic [4:0] free_count_early [3];
  logic       alloc_seen;
  logic [1:0] alloc_seen_array;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      int first;
      int size;
      first = (a == 0) ? 0 : (a == 1) ? 16 : 32;
      size = (a == 2) ? 8 : 16;
      array_free[a] = 5'd0;
      array_lack[a] = 5'd0;
      for (int j = 0; j < size; j++)
        array_free[a] = array_free[a] + 5'(~slot_valid[first + j] | ~slot_busy[first + j]);
      // A stream's share is one or two slots, so it is enough to know whether the
      // head holds none, one or more in each level.
      if (context_loaded[head] && context_error[3*head +: 3] == 3'd0) begin
        for (int l = 0; l < LEVELS; l++) begin
          logic [1:0] fmt;
          logic needed;
          logic one;
          logic two;
          fmt = level_format[2*l +: 2];
          needed = 1'b0;
          one = 1'b0;
          two = 1'b0;
          if (2'(l) <= head_last) begin
            case (a)
              1:       needed = fmt == FMT_COMPRESSED;
              0:       needed = l > 0 && (fmt == FMT_COMPRESSED || fmt == FMT_BITMAP);
              default: needed = l > 0 && fmt == FMT_BITMAP;
            endcase
          end
          for (int j = 0; j < size; j++) begin
            logic held;
            held = slot_valid[first + j] & (slot_level[first + j] == 2'(l)) & slot_holder[first + j][head];
            two = two | (one & held);
            one = one | held;
          end
          if (needed)
            array_lack[a] = array_lack[a] + ((a == 0) ? (one ? (two ? 5'd0 : 5'd1) : 5'd2) : (one ? 5'd0 : 5'd1));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int a = 0; a < 3; a++) begin
      lack_count[a]       <= array_lack[a];
      free_count_early[a] <= array_free[a];
    end
    alloc_seen_array <= r_array;
  end

  assign lack       = lack_count[select_array];
  assign free_count = free_count_early[select_array] - 5'(alloc_seen & (alloc_seen_array == select_array));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_commit   <= 1'b0;
      port_client   <= 2'd0;
      r_head_moved  <= 1'b0;
      head_moved    <= 1'b0;
    end else begin
      port_commit  <= select_any;
      // The reserve figures lag the head by a cycle, so reserve allocations wait two.
      head_moved   <= context_release;
      r_head_moved <= context_release | head_moved;
      if (select_any)
        port_client <= select_demand ? 2'd2 : select_cursor ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_any) begin
      r_array       <= select_array;
      r_level       <= select_level;
      r_group       <= select_group;
      r_block       <= select_block;
      r_context     <= select_context;
      r_fiber       <= cursor_fiber;
      r_hit         <= |port_match;
      r_hit_slot    <= port_slot;
      r_hit_free    <= ~slot_busy[port_slot];
      r_need        <= port_need;
      r_free_any    <= free_any;
      r_free_slot   <= array_slot(select_array, free_index);
      r_steal_any   <= |view_steal;
      r_steal_slot  <= 6'd0;
      for (int j = 0; j < 16; j++)
        if (view_steal[j])
          r_steal_slot <= view_slot[j];
      r_under_share <= held_count < 5'(share);
      r_under_cap   <= held_count < 5'(cap);
      r_reserve_ok  <= free_count > lack;
      r_is_head     <= select_context == head;
    end
  end

  // COMMIT
  logic        fifo_space;
  logic        commit_hit;
  logic        commit_need;
  logic        commit_alloc;
  logic        commit_done;
  logic        commit_request;
  logic [5:0]  commit_slot;
  logic        quota_ok;
  logic        free_still;
  logic        head_demand;

  always_comb begin
    // The streamer asks only for a block that it reads next, so a demand of the oldest
    // context needs no quota and no reserve. It may find its stream at the cap, with
    // every slot prefetched for later groups, when a slot that it still needed was
    // taken or freed before the stream reached it.
    head_demand  = (port_client == 2'd2) & r_is_head & ~r_head_moved;
    // A hit on a free slot takes it back into use, so it needs the quota and the
    // reserve of an allocation.
    quota_ok     = head_demand | (r_under_cap & ~r_head_moved & ((r_is_head & r_under_share) | r_reserve_ok));
    commit_hit   = port_commit & r_hit & (~r_hit_free | quota_ok);
    // Only a commit makes a block outstanding, so the need found by the lookup
    // still holds at the commit.
    commit_need  = commit_hit & r_need;
    // With no slot free, the oldest context takes one within its share that
    // only younger contexts hold and that has nothing outstanding. They look
    // the group up again when they reach it. No block can become outstanding
    // between the two cycles of a request, so the candidate needs no second check.
    alloc_steal  = ~r_free_any & r_steal_any & r_is_head & (r_under_share | head_demand);
    alloc_slot   = alloc_steal ? r_steal_slot : r_free_slot;
    // A free slot may have been hit since the lookup, so it is checked again.
    free_still   = ~slot_valid[r_free_slot] | ~slot_busy[r_free_slot];
    commit_alloc = port_commit & ~r_hit & fifo_space & ((r_under_cap & ~r_head_moved) | head_demand)
                 & ((r_free_any & free_still & ((r_is_head & r_under_share) | r_reserve_ok | head_demand)) | alloc_steal);
    commit_done  = (commit_hit & (~commit_need | fifo_space)) | commit_alloc;
    commit_request = (commit_need & fifo_space) | commit_alloc;
    commit_slot  = commit_hit ? r_hit_slot : alloc_slot;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      alloc_seen <= 1'b0;
    else
      alloc_seen <= commit_alloc;
  end

  // A client whose commit found the request queue full keeps its turn. Otherwise the
  // cursor, which asks all the time, could take every place that frees in the queue.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      port_last <= 2'd0;
    else if (port_commit && (commit_done || fifo_space))
      port_last <= port_client;
  end

  assign client_walker_done = commit_done & (port_client == 2'd0);
  assign client_cursor_done = commit_done & (port_client == 2'd1);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      bank_toggle <= 3'd0;
    else if (commit_alloc)
      bank_toggle[r_array] <= ~alloc_slot[3];
  end

  // REQUEST FIFO
  logic        skid_valid;
  logic [42:0] skid_block;
  logic [8:0]  skid_tag;
  logic        request_taken;

  assign request_taken = req_valid & req_ready;
  assign fifo_space    = ~skid_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!req_valid || request_taken) begin
        req_valid  <= skid_valid | commit_request;
        skid_valid <= skid_valid & commit_request;
      end else if (commit_request) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!req_valid || request_taken) begin
      if (skid_valid) begin
        req_addr   <= {skid_block, 5'd0};
        req_tag    <= skid_tag;
        skid_block <= {r_group, r_block};
        skid_tag   <= {commit_slot, r_block};
      end else begin
        req_addr <= {r_group, r_block, 5'd0};
        req_tag  <= {commit_slot, r_block};
      end
    end else if (commit_request) begin
      skid_block <= {r_group, r_block};
      skid_tag   <= {commit_slot, r_block};
    end
  end

  // LANDING BUFFER
  logic [1:0]   entry_valid;
  logic [8:0]   entry_tag  [2];
  logic [255:0] entry_data [2];
  logic         land_oldest;          // entry that lands next
  logic         land_take;
  logic         land_slot_entry;      // entry that takes the response
  logic [1:0]   land_word;
  logic [1:0]   entry_checked;        // passed its check, may land
  logic [5:0]   land_slot;
  logic [2:0]   land_block;
  logic         land_stale;
  logic         check_entry;          // entry in its first cycle
  logic [5:0]   check_slot;
  logic [2:0]   check_block;
  logic         land_grant;
  logic         land_finish;
  logic [1:0]   entry_valid_next;

  assign land_take       = resp_valid & resp_ready;
  assign land_slot_entry = entry_valid[land_oldest] ? ~land_oldest : land_oldest;
  assign land_slot       = entry_tag[land_oldest][8:3];
  assign land_block      = entry_tag[land_oldest][2:0];
  // The fourth word of a block updates the table a cycle after its grant, so a block
  // that landed in the cycle before is no longer outstanding here.
  logic       land_done;
  logic [5:0] land_done_slot;
  logic [2:0] land_done_block;

  // Each entry is checked in its first cycle, also while the older entry still
  // writes, so back-to-back blocks land in four cycles each when the bank is
  // free. A younger entry with the older one's tag is a second response for
  // one block, and is stale.
  assign check_entry = entry_valid[land_oldest] & ~entry_checked[land_oldest] ? land_oldest : ~land_oldest;
  assign check_slot  = entry_tag[check_entry][8:3];
  assign check_block = entry_tag[check_entry][2:0];
  assign land_stale  = entry_valid[check_entry] & ~entry_checked[check_entry]
                     & (~(slot_valid[check_slot] & slot_outstanding[check_slot][check_block])
                        | (land_done & (land_done_slot == check_slot) & (land_done_block == check_block))
                        | ((check_entry != land_oldest) & entry_valid[land_oldest]
                           & (entry_tag[land_oldest] == entry_tag[check_entry])));

  // Data of each entry on its own gated clock.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [8:0]   tag;
    logic [255:0] data;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (land_take & (land_slot_entry == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag  <= resp_tag;
      data <= resp_data;
    end

    assign entry_tag[e]  = tag;
    assign entry_data[e] = data;
  end

  always_comb begin
    land_ptr_request = 2'b00;
    land_crd_request = 2'b00;
    land_bmp_request = 1'b0;
    if (entry_valid[land_oldest] && entry_checked[land_oldest]) begin
      if (land_slot < 6'd16)
        land_ptr_request[land_slot[3]] = 1'b1;
      else if (land_slot < 6'd32)
        land_crd_request[land_slot[3]] = 1'b1;
      else
        land_bmp_request = 1'b1;
    end
  end

  assign land_address = {land_slot[2:0], land_block, land_word};
  assign land_grant   = (|land_ptr_request & land_ptr_grant)
                      | (|land_crd_request & land_crd_grant)
                      | (land_bmp_request & land_bmp_grant);
  assign land_finish  = land_grant & (land_word == 2'd3);

  always_ff @(posedge core_clk) begin
    land_wdata      <= entry_data[land_oldest][64*land_word +: 64];
    land_done_slot  <= land_slot;
    land_done_block <= land_block;
  end

  always_comb begin
    entry_valid_next = entry_valid;
    if (land_finish)
      entry_valid_next[land_oldest] = 1'b0;
    if (land_stale)
      entry_valid_next[check_entry] = 1'b0;
    if (land_take)
      entry_valid_next[land_slot_entry] = 1'b1;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= 2'b00;
      land_done      <= 1'b0;
      land_oldest    <= 1'b0;
      land_word      <= 2'd0;
      entry_checked  <= 2'b00;
      resp_ready     <= 1'b0;
      stale_response <= 1'b0;
    end else begin
      entry_valid    <= entry_valid_next;
      land_done      <= land_finish;
      resp_ready     <= ~bist_mode & (entry_valid_next != 2'b11);
      stale_response <= land_stale;
      if (land_finish || (land_stale && check_entry == land_oldest)) begin
        land_oldest  <= ~land_oldest;
        land_word    <= 2'd0;
      end else if (land_grant) begin
        land_word    <= land_word + 2'd1;
      end
      for (int e = 0; e < 2; e++) begin
        if (!entry_valid_next[e])
          entry_checked[e] <= 1'b0;
        else if (entry_valid[e] && 1'(e) == check_entry)
          entry_checked[e] <= 1'b1;
      end
    end
  end

  // WALKER
  logic [33:0] dense_position;
  logic        has_element;
  logic        walker_hold_valid  [2];
  logic [5:0]  walker_hold_slot   [2];
  logic [1:0]  walker_hold_array  [2];
  logic [1:0]  walker_hold_level  [2];
  logic        walk_finish;
  logic [47:0] restore_crd_address;

  logic [32:0] leaf_limit;

  // Last slot read by each walker stream, released when the stream moves on.
  logic        last_valid [3][LEVELS];
  logic [5:0]  last_slot  [3][LEVELS];

  // Dense element position
  always_ff @(posedge core_clk) begin
    if (state == S_RESTORE)
      dense_position <= {1'b0, current_c[32:0]} + {2'b00, current_a[31:0]};
    else if (view_descend)
      dense_position <= {1'b0, dense_base};
    else if (state == S_ELEMENT && !queue_full)
      dense_position <= dense_position + 34'd1;
  end

  // Pointer word index of the parent: the element itself on a compressed
  // level, the registered parent position otherwise.
  logic [45:0] pointer_index;

  assign pointer_index = child_pos_base[47:2]
                       + 46'((state == S_ELEMENT) ? current_a[31:0] : parent_position[31:0]);
  assign restore_crd_address = {level_crd_base[47:2] + 46'(current_a[31:0]), 2'b00};

  always_comb begin
    case (level_fmt)
      FMT_BITMAP: has_element = current_c != 64'd0;
      // Indices count up to their end exactly, so equality is enough.
      default:    has_element = current_a[31:0] != current_b;
    endcase
  end

  // Lookup addresses of each state.
  always_comb begin
    pointer_lookup_level   = child_level;
    pointer_lookup_address = (state == S_SECOND || (state == S_DESCEND && lo_held_now)) ? pos_next_address : pos_address;
    data_lookup_array      = (state == S_ELEMENT || state == S_ACT) ? ARRAY_CRD : ARRAY_MASK;
    data_lookup_level      = (state == S_ELEMENT) ? level : child_level;
    data_lookup_address    = (state == S_ELEMENT) ? crd_address : (state == S_ACT) ? bounds_lo_address : mask_address;
  end

  // Resident reads of this cycle.
  logic element_read;
  logic descend_pointer_read;
  logic descend_mask_read;
  logic second_read;
  logic descend_ready;

  assign element_read = state == S_ELEMENT && has_element && level_fmt == FMT_COMPRESSED
                      && data_resident && !queue_full;
  // A walker read takes its SRAM first in the cycle it reaches a state. While it waits on
  // a miss the landing goes first, so the landing grant never waits for the lookup.
  logic walker_waiting;

  assign ptr_land_hold = ((state == S_DESCEND) | (state == S_SECOND)) & ~walker_waiting;
  assign bmp_land_hold = (state == S_DESCEND) & (child_format == FMT_BITMAP) & ~walker_waiting;

  assign descend_ready = ~land_ptr_grant & pointer_resident
                       & ((child_format == FMT_COMPRESSED) | (data_resident & ~land_bmp_grant));
  assign descend_pointer_read = state == S_DESCEND && child_format != FMT_DENSE && descend_ready;
  assign descend_mask_read    = state == S_DESCEND && child_format == FMT_BITMAP && descend_ready;
  assign second_read          = state == S_SECOND && pointer_resident && !land_ptr_grant;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      walker_waiting <= 1'b0;
    else
      walker_waiting <= ((state == S_DESCEND) & ~descend_pointer_read) | ((state == S_SECOND) & ~second_read);
  end

  assign ptr_read_valid   = descend_pointer_read | second_read;
  assign ptr_read_bank    = pointer_slot[3];
  assign ptr_read_address = {pointer_slot[2:0], pointer_lookup_address[7:3]};
  assign bmp_read_valid   = descend_mask_read;
  assign bmp_read_address = {data_slot[2:0], mask_address[7:3]};
  assign bmp_read_dim     = child_dim[6:0];

  // A descent into a compressed level above the leaf reads the child's first coordinate
  // in S_ACT, from the lookup of the registered lo address, and passes that read to the
  // reader's SRAM address flops unregistered. The reader gives it the cycle: the streamer
  // does not read and a landing waits in any cycle in which such a read may come. The
  // child's first element then takes the word of that read in S_ELEMENT, without a read
  // of its own, so the read is at the SRAM in cycle 5 of the descent.
  logic early_done;

  assign crd_early_hold    = (state == S_ACT) & ~act_wait & ~act_root & ~child_is_leaf
                           & (child_format == FMT_COMPRESSED) & ~bounds_bad & ~bounds_empty;
  assign crd_early_valid   = crd_early_hold & data_resident;
  assign crd_early_bank    = data_slot[3];
  assign crd_early_address = {data_slot[2:0], bounds_lo_address[7:3]};
  assign crd_early_upper   = bounds_lo_address[2];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      crd_read_valid <= 1'b0;
      early_done     <= 1'b0;
    end else begin
      crd_read_valid <= element_read & ~early_done;
      early_done     <= crd_early_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    crd_read_bank    <= data_slot[3];
    crd_read_address <= {data_slot[2:0], crd_address[7:3]};
    crd_read_upper   <= crd_address[2];
  end

  // Refill start for a block that is neither resident nor outstanding. While the
  // walker waits on an element, for its coordinate block or for queue room, the
  // pointer blocks of the element and its remaining siblings are asked for ahead,
  // if the child's pointer stream holds no slot yet.
  logic pointer_ahead;
  logic pointer_ahead_start;

  assign pointer_ahead_start = state == S_ELEMENT && has_element && level_fmt == FMT_COMPRESSED
                             && !element_read && (data_resident || data_outstanding)
                             && child_format != FMT_DENSE && !last_valid[ARRAY_POS][child_level]
                             && !pointer_ahead;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      pointer_ahead <= 1'b0;
    else if (state != S_ELEMENT)
      pointer_ahead <= 1'b0;
    else if (pointer_ahead_start && !client_walker_valid)
      pointer_ahead <= 1'b1;
  end

  always_comb begin
    walker_request_start   = 1'b0;
    walker_request_array   = ARRAY_POS;
    walker_request_level   = child_level;
    walker_request_address = pointer_lookup_address;
    walker_request_entries = 32'd1;
    case (state)
      S_ELEMENT: begin
        if (has_element && level_fmt == FMT_COMPRESSED && !data_resident && !data_outstanding) begin
          walker_request_start   = 1'b1;
          walker_request_array   = ARRAY_CRD;
          walker_request_level   = level;
          walker_request_address = crd_address;
          walker_request_entries = current_b - current_a[31:0];
        end else if (pointer_ahead_start) begin
          walker_request_start   = 1'b1;
          walker_request_address = {pointer_index, 2'b00};
          walker_request_entries = current_b - current_a[31:0] + ((child_format == FMT_COMPRESSED) ? 32'd1 : 32'd0);
        end
      end
      S_DESCEND: begin
        if (child_format != FMT_DENSE && !pointer_resident && !pointer_outstanding) begin
          // A held lo starts the request at pos[q+1], one entry later.
          walker_request_start   = 1'b1;
          if (level_fmt == FMT_BITMAP)
            walker_request_entries = (child_format == FMT_COMPRESSED) ? 32'd2 - 32'(lo_held_now) : 32'd1;
          else
            walker_request_entries = current_b - current_a[31:0]
                                   + ((child_format == FMT_COMPRESSED) ? 32'd2 - 32'(lo_held_now) : 32'd1);
        end else if (child_format == FMT_BITMAP && !data_resident && !data_outstanding) begin
          walker_request_start   = 1'b1;
          walker_request_array   = ARRAY_MASK;
          walker_request_address = mask_address;
        end
      end
      S_SECOND: begin
        if (!pointer_resident && !pointer_outstanding) begin
          walker_request_start   = 1'b1;
          walker_request_entries = 32'd1;
        end
      end
      default: ;
    endcase
  end

  // Holds of walker streams: the slot read is held, the one before it is let go.
  always_comb begin
    walker_hold_valid[0] = 1'b0;
    walker_hold_slot[0]  = pointer_slot;
    walker_hold_array[0] = ARRAY_POS;
    walker_hold_level[0] = child_level;
    walker_hold_valid[1] = 1'b0;
    walker_hold_slot[1]  = data_slot;
    walker_hold_array[1] = (state == S_ELEMENT) ? ARRAY_CRD : ARRAY_MASK;
    walker_hold_level[1] = (state == S_ELEMENT) ? level : child_level;
    if (descend_pointer_read || second_read)
      walker_hold_valid[0] = 1'b1;
    if (element_read || descend_mask_read)
      walker_hold_valid[1] = 1'b1;
    // A miss lets the stream's old slot go first, so the stream never needs
    // more than its quota.
    if (walker_request_start && !client_walker_valid && !(state == S_SECOND) && !pointer_ahead_start) begin
      if (walker_request_array == ARRAY_POS) begin
        walker_hold_valid[0] = 1'b1;
        walker_hold_slot[0]  = pointer_hit ? pointer_slot : 6'd63;
      end else begin
        walker_hold_valid[1] = 1'b1;
        walker_hold_slot[1]  = data_hit ? data_slot : 6'd63;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    crd_group_low_next  <= crd_address[27:8] + 20'd1;
    crd_group_high_next <= crd_address[47:28] + 20'd1;
    crd_group_low_full  <= &crd_address[27:8];
  end

  // Leaf limit for the overflow check of a dense or bitmap leaf.
  always_comb begin
    if (child_format == FMT_DENSE)
      leaf_limit = dense_base + 33'(child_dim);
    else
      leaf_limit = {1'b0, bounds_lo} + 33'(bmp_count);
  end

  // Leaf command of S_ACT, from registered bounds and level registers only, so that it
  // can pass an empty queue without a path from the walker's lookups.
  always_comb begin
    leaf_level = act_root ? 2'd0 : child_level;
    leaf_kind  = act_root ? root_format : child_format;
    leaf_a     = bounds_lo;
    leaf_b     = bounds_hi;
    leaf_c     = {16'd0, bounds_lo_address};
    case (leaf_kind)
      FMT_DENSE: begin
        leaf_a = act_root ? current_a[31:0] : 32'd0;
        leaf_b = act_root ? current_b : child_dim;
        leaf_c = act_root ? 64'd0 : {31'd0, dense_base};
      end
      FMT_BITMAP: begin
        leaf_b = 32'd0;
        leaf_c = bmp_mask;
      end
      default: ;
    endcase
  end

  // Commands of this cycle.
  always_comb begin
    push_valid   = 1'b0;
    push_leaf    = 1'b0;
    push_kind    = TOKEN_COORD;
    push_level   = level;
    push_context = walk_context;
    push_pending = 1'b0;
    push_a       = 32'd0;
    push_b       = 32'd0;
    push_c       = 64'd0;
    bounds_valid    = 1'b0;
    bounds_lo_held  = 1'b0;
    bounds_held_lo  = held_value;
    bounds_lo_upper = pos_address[2];
    bounds_hi_held  = 1'b0;
    bounds_held_hi  = current_b;
    bounds_hi_live  = 1'b0;
    bounds_hi_upper = 1'b1;
    bounds_crd_base = act_root ? level_crd_base[47:0] : child_crd_base;
    range_push      = 1'b0;
    push_store_request = 1'b0;
    stack_read_request = 1'b0;
    stack_read_address = 7'({walk_context, 3'b000});

    case (state)
      S_IDLE: begin
        if (context_loaded[walk_context] && !walked[walk_context] && walk_error != 3'd0 && !queue_full) begin
          push_valid = 1'b1;
          push_kind  = TOKEN_ERROR;
          push_level = 2'd0;
          push_a     = walk_fiber;
          push_b     = 32'(walk_error);
        end
      end

      S_ROOT_READ: begin
        stack_read_request = 1'b1;
      end

      S_ELEMENT: begin
        if (!has_element) begin
          if (!queue_full) begin
            push_valid = 1'b1;
            push_kind  = TOKEN_STOP;
          end
        end else begin
          case (level_fmt)
            FMT_COMPRESSED: begin
              if (element_read) begin
                push_valid   = 1'b1;
                push_pending = 1'b1;
                push_b       = current_a[31:0];
              end
            end
            FMT_DENSE: begin
              if (!queue_full) begin
                push_valid = 1'b1;
                if (|dense_position[33:32]) begin
                  push_kind = TOKEN_ERROR;
                  push_a    = walk_fiber;
                  push_b    = 32'(ERR_POS_OVERFLOW);
                end else begin
                  push_a = current_a[31:0];
                  push_b = dense_position[31:0];
                end
              end
            end
            default: begin
              if (!queue_full) begin
                push_valid = 1'b1;
                if (current_a[32]) begin
                  push_kind = TOKEN_ERROR;
                  push_a    = walk_fiber;
                  push_b    = 32'(ERR_POS_OVERFLOW);
                end else begin
                  push_a = 32'(walk_first);
                  push_b = current_a[31:0];
                end
              end
            end
          endcase
        end
      end

      S_BOUNDS: begin
        bounds_valid = 1'b1;
        if (act_root) begin
          bounds_lo_held = 1'b1;
          bounds_held_lo = current_a[31:0];
          bounds_hi_held = 1'b1;
          bounds_held_hi = current_b;
        end else begin
          bounds_lo_held  = lo_is_held;
          bounds_lo_upper = pos_address[2];
          bounds_hi_live  = straddle;
          bounds_hi_upper = lo_is_held ? pos_next_address[2] : 1'b1;
        end
      end

      S_ACT: begin
        if (!queue_full) begin
          if (act_root) begin
            if (root_format == FMT_DENSE) begin
              push_valid = 1'b1;
              push_leaf  = 1'b1;
              push_kind  = leaf_kind;
              push_level = leaf_level;
              push_a     = leaf_a;
              push_b     = leaf_b;
              push_c     = leaf_c;
            end else if (!range_full) begin
              push_valid = 1'b1;
              push_leaf  = 1'b1;
              push_kind  = leaf_kind;
              push_level = leaf_level;
              push_a     = leaf_a;
              push_b     = leaf_b;
              push_c     = leaf_c;
              range_push = 1'b1;
            end
          end else begin
            case (child_format)
              FMT_COMPRESSED: begin
                if (bounds_bad) begin
                  push_valid = 1'b1;
                  push_kind  = TOKEN_ERROR;
                  push_level = child_level;
                  push_a     = walk_fiber;
                  push_b     = 32'(ERR_BAD_POINTERS);
                end else if (child_is_leaf) begin
                  if (!range_full || bounds_empty) begin
                    push_valid = 1'b1;
                    push_leaf  = 1'b1;
                    push_kind  = leaf_kind;
                    push_level = leaf_level;
                    push_a     = leaf_a;
                    push_b     = leaf_b;
                    push_c     = leaf_c;
                    range_push = ~bounds_empty;
                  end
                end else begin
                  push_store_request = 1'b1;
                end
              end
              FMT_BITMAP: begin
                if (child_is_leaf) begin
                  push_valid = 1'b1;
                  push_leaf  = 1'b1;
                  push_kind  = leaf_kind;
                  push_level = leaf_level;
                  push_a     = leaf_a;
                  push_b     = leaf_b;
                  push_c     = leaf_c;
                end else begin
                  push_store_request = 1'b1;
                end
              end
              default: begin
                if (child_is_leaf) begin
                  push_valid = 1'b1;
                  push_leaf  = 1'b1;
                  push_kind  = leaf_kind;
                  push_level = leaf_level;
                  push_a     = leaf_a;
                  push_b     = leaf_b;
                  push_c     = leaf_c;
                end else begin
                  push_store_request = 1'b1;
                end
              end
            endcase
          end
        end
      end

      S_POP_READ: begin
        stack_read_request = 1'b1;
        stack_read_address = 7'({walk_context, level - 2'd1, pop_second});
      end

      S_DONE: begin
        if (!queue_full) begin
          push_valid = 1'b1;
          push_kind  = TOKEN_DONE;
          push_level = 2'd0;
          push_a     = walk_fiber;
        end
      end

      default: ;
    endcase
  end

  // State transitions.
  logic act_wait;

  assign act_wait = queue_full
                  | (act_root & root_format != FMT_DENSE & range_full)
                  | (~act_root & child_format == FMT_COMPRESSED & ~bounds_bad & child_is_leaf & range_full & ~bounds_empty)
                  | (push_store_request & (push_buffer_valid[0] | push_buffer_valid[1]));

  assign push_store = push_store_request & ~act_wait;

  assign view_descend = (state == S_ACT) & ~act_wait & ~act_root & ~child_is_leaf
                      & ~((child_format == FMT_COMPRESSED) & bounds_bad);

  // Queue bypass of leaf commands
  assign push_bypass = (state == S_ACT) & ~act_wait
                     & (act_root | (child_is_leaf & ~((child_format == FMT_COMPRESSED) & bounds_bad)));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      walk_context <= '0;
      walked       <= '0;
      level        <= 2'd0;
      held_valid   <= 1'b0;
      act_root     <= 1'b0;
      restore_root <= 1'b0;
      crd_advance  <= 1'b0;
      pop_second   <= 1'b0;
      pop_first_seen <= 1'b0;
      lo_is_held   <= 1'b0;
      lo_held_now  <= 1'b0;
      straddle     <= 1'b0;
    end else begin
      if (context_release)
        walked[head] <= 1'b0;

      // A compressed element is always followed by its descent, so the coordinate
      // address moves on in the next cycle, off the lookup path. The group part takes
      // the incremented halves registered in the cycle before.
      crd_advance <= 1'b0;
      if (crd_advance) begin
        crd_address[7:2] <= crd_address[7:2] + 6'd1;
        if (&crd_address[7:2]) begin
          crd_address[27:8] <= crd_group_low_next;
          if (crd_group_low_full)
            crd_address[47:28] <= crd_group_high_next;
        end
      end

      case (state)
        S_IDLE: begin
          if (context_loaded[walk_context] && !walked[walk_context]) begin
            if (walk_error != 3'd0) begin
              if (!queue_full)
                state <= S_FINISH;
            end else begin
              state <= S_ROOT_READ;
            end
          end
        end

        S_ROOT_READ: begin
          if (stack_read_grant)
            state <= S_ROOT_WAIT;
        end

        S_ROOT_WAIT: begin
          if (stack_data_read) begin
            level      <= 2'd0;
            last_level <= context_last_level[2*walk_context +: 2];
            current_a  <= {1'b0, stack_rdata[31:0]};
            current_b  <= stack_rdata[63:32];
            current_c  <= 64'd0;
            if (context_last_level[2*walk_context +: 2] == 2'd0) begin
              act_root <= 1'b1;
              state    <= walk_state_t'((root_format == FMT_DENSE) ? S_ACT : S_BOUNDS);
            end else begin
              restore_root <= 1'b1;
              state        <= S_RESTORE;
            end
          end
        end

        // A compressed level pops its coordinate address from the stack, so only the
        // root forms it here.
        S_RESTORE: begin
          restore_root <= 1'b0;
          if (restore_root)
            crd_address <= restore_crd_address;
          state       <= S_ELEMENT;
        end

        S_ELEMENT: begin
          // Pair reuse is judged a cycle ahead, from the element about to be taken.
          lo_held_now <= held_valid & (held_level == child_level) & (held_index == current_a)
                       & (child_format == FMT_COMPRESSED);
          if (!has_element) begin
            if (!queue_full)
              state <= walk_state_t'((level == 2'd0) ? S_DONE : S_POP_READ);
            pop_second <= 1'b0;
          end else begin
            case (level_fmt)
              FMT_COMPRESSED: begin
                if (element_read) begin
                  parent_position  <= current_a;
                  pos_address      <= {pointer_index, 2'b00};
                  pos_next_address <= {pointer_index + 46'd1, 2'b00};
                  current_a        <= current_a + 33'd1;
                  crd_advance      <= 1'b1;
                  state            <= walk_state_t'((child_format == FMT_DENSE) ? S_PRODUCT
                                                  : (child_format == FMT_BITMAP) ? S_ADDRESS : S_DESCEND);
                end
              end
              FMT_DENSE: begin
                if (!queue_full) begin
                  parent_position <= dense_position[32:0];
                  current_a       <= current_a + 33'd1;
                  state           <= walk_state_t'((|dense_position[33:32]) ? S_FINISH
                                                 : (child_format == FMT_DENSE) ? S_PRODUCT : S_ADDRESS);
                end
              end
              default: begin
                if (!queue_full) begin
                  parent_position <= current_a;
                  current_a       <= current_a + 33'd1;
                  current_c       <= walk_rest;
                  state           <= walk_state_t'(current_a[32] ? S_FINISH
                                                 : (child_format == FMT_DENSE) ? S_PRODUCT : S_ADDRESS);
                end
              end
            endcase
          end
        end

        S_ADDRESS: begin
          lo_held_now      <= held_valid & (held_level == child_level) & (held_index == parent_position)
                            & (child_format == FMT_COMPRESSED);
          pos_address      <= {pointer_index, 2'b00};
          pos_next_address <= {pointer_index + 46'd1, 2'b00};
          mask_address     <= {child_mask_base[47:3] + 45'(parent_position[31:0]), 3'b000};
          state            <= S_DESCEND;
        end

        S_DESCEND: begin
          lo_is_held <= lo_held_now;
          if (descend_pointer_read) begin
            straddle <= child_format == FMT_COMPRESSED && !lo_held_now && pos_address[2];
            state    <= walk_state_t'((child_format == FMT_COMPRESSED && !lo_held_now && pos_address[2]) ? S_SECOND : S_PINS);
          end
        end

        S_SECOND: begin
          if (second_read)
            state <= S_FLIGHT;
        end

        S_PINS: state <= S_FLIGHT;

        S_FLIGHT: state <= S_BOUNDS;

        S_BOUNDS: state <= S_ACT;

        S_PRODUCT: state <= S_SUM;

        S_SUM: state <= S_ACT;

        S_ACT: begin
          if (!act_wait) begin
            if (act_root) begin
              state <= S_DONE;
            end else begin
              case (child_format)
                FMT_COMPRESSED: begin
                  held_valid <= 1'b1;
                  held_level <= child_level;
                  held_index <= parent_position + 33'd1;
                  held_value <= bounds_hi;
                  if (bounds_bad) begin
                    state <= S_FINISH;
                  end else if (child_is_leaf) begin
                    state <= S_ELEMENT;
                  end else begin
                    level       <= child_level;
                    current_a   <= {1'b0, bounds_lo};
                    current_b   <= bounds_hi;
                    current_c   <= 64'd0;
                    crd_address <= bounds_lo_address;
                    state       <= S_ELEMENT;
                  end
                end
                FMT_BITMAP: begin
                  if (child_is_leaf) begin
                    state <= walk_state_t'((bmp_count != 7'd0 && leaf_limit[32] && leaf_limit != 33'h1_0000_0000) ? S_FINISH : S_ELEMENT);
                  end else begin
                    level     <= child_level;
                    current_a <= {1'b0, bounds_lo};
                    current_b <= 32'd0;
                    current_c <= bmp_mask;
                    state     <= S_ELEMENT;
                  end
                end
                default: begin
                  if (child_is_leaf) begin
                    state <= walk_state_t'((child_dim != 32'd0 && leaf_limit[32] && leaf_limit != 33'h1_0000_0000) ? S_FINISH : S_ELEMENT);
                  end else begin
                    level     <= child_level;
                    current_a <= 33'd0;
                    current_b <= child_dim;
                    current_c <= {31'd0, dense_base};
                    state     <= S_ELEMENT;
                  end
                end
              endcase
            end
          end
        end

        S_POP_READ, S_POP_WAIT: begin
          if (stack_read_grant) begin
            pop_second <= 1'b1;
            if (pop_second)
              state <= S_POP_WAIT;
          end
          if (stack_data_read) begin
            if (!pop_first_seen) begin
              pop_first_seen <= 1'b1;
              if (format_of(level - 2'd1) == FMT_BITMAP) begin
                current_a <= stack_rdata[32:0];
                current_b <= 32'd0;
              end else begin
                current_a <= {1'b0, stack_rdata[31:0]};
                current_b <= stack_rdata[63:32];
              end
            end else begin
              pop_first_seen <= 1'b0;
              level          <= level - 2'd1;
              current_c      <= stack_rdata;
              crd_address    <= stack_rdata[47:0];
              state          <= S_RESTORE;
            end
          end
        end

        S_DONE: begin
          if (!queue_full)
            state <= S_FINISH;
        end

        S_FINISH: begin
          walked[walk_context] <= 1'b1;
          walk_context         <= (walk_context == CW'(CONTEXTS - 1)) ? '0 : walk_context + 1'b1;
          held_valid           <= 1'b0;
          act_root             <= 1'b0;
          state                <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign walk_finish = state == S_FINISH;

  // DENSE PRODUCT
  // p*dim over two cycles, kept to 33 bits. Factors with 31 or more leading
  // zeros between them give a product that fits in 33 bits, and one of them is
  // then below 2^16, so a single 32 x 16 multiplier is enough. Larger products
  // are told by the leading zeros and saturate at 2^32.
  logic [31:0] product_dim;
  logic [31:0] product_wide;
  logic [15:0] product_narrow;
  logic [32:0] product;
  logic        product_large;
  logic [5:0]  position_zeros;
  logic [5:0]  dim_zeros;

  assign product_dim    = child_dim;
  assign product_wide   = (product_dim[31:16] == 16'd0) ? parent_position[31:0] : product_dim;
  assign product_narrow = (product_dim[31:16] == 16'd0) ? product_dim[15:0] : parent_position[15:0];

  always_comb begin
    position_zeros = 6'd32;
    dim_zeros      = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (parent_position[i])
        position_zeros = 6'(31 - i);
      if (product_dim[i])
        dim_zeros = 6'(31 - i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == S_PRODUCT) begin
      product       <= 33'(product_wide) * 33'(product_narrow);
      product_large <= (parent_position[31:0] != 32'd0) && (product_dim != 32'd0)
                    && (7'(position_zeros) + 7'(dim_zeros) < 7'd31);
    end
    if (state == S_SUM)
      dense_base <= (product_large || product[32]) ? 33'h1_0000_0000 : product;
  end

  // WALKER STREAM SLOTS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 3; a++)
        for (int l = 0; l < LEVELS; l++)
          last_valid[a][l] <= 1'b0;
    end else if (walk_finish) begin
      for (int a = 0; a < 3; a++)
        for (int l = 0; l < LEVELS; l++)
          last_valid[a][l] <= 1'b0;
    end else begin
      for (int u = 0; u < 2; u++)
        if (walker_hold_valid[u])
          last_valid[walker_hold_array[u]][walker_hold_level[u]] <= walker_hold_slot[u] != 6'd63;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int u = 0; u < 2; u++)
      if (walker_hold_valid[u])
        last_slot[walker_hold_array[u]][walker_hold_level[u]] <= walker_hold_slot[u];
  end

  // SLOT TABLE UPDATE
  // Walker and reader holds reach the table a cycle after their read, so no lookup
  // feeds the table in the same cycle. A slot is free once its last hold clears and its
  // last block lands, but keeps its tag and blocks and stays valid until it is allocated
  // again. A hold on its way to it keeps it busy for that cycle.
  logic                walker_release_valid [2];
  logic [5:0]          walker_release_slot  [2];
  logic                hold_request         [2];
  logic [5:0]          hold_request_slot    [2];
  logic                release_request      [2];
  logic [5:0]          release_request_slot [2];
  logic [CW-1:0]       request_context;
  logic [1:0]          walk_leaf_level;

  assign walk_leaf_level = last_level;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      walker_release_valid[u] = walker_hold_valid[u]
                              & last_valid[walker_hold_array[u]][walker_hold_level[u]]
                              & (last_slot[walker_hold_array[u]][walker_hold_level[u]] != walker_hold_slot[u]);
      walker_release_slot[u]  = last_slot[walker_hold_array[u]][walker_hold_level[u]];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 2; u++) begin
        hold_request[u]    <= 1'b0;
        release_request[u] <= 1'b0;
      end
    end else begin
      for (int u = 0; u < 2; u++) begin
        hold_request[u]    <= walker_hold_valid[u] & (walker_hold_slot[u] != 6'd63);
        release_request[u] <= walker_release_valid[u];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int u = 0; u < 2; u++) begin
      hold_request_slot[u]    <= walker_hold_slot[u];
      release_request_slot[u] <= walker_release_slot[u];
    end
    request_context <= walk_context;
  end

  logic [CONTEXTS-1:0] hold_next        [NS];
  logic [CONTEXTS-1:0] prefetch_next    [16];
  logic [3:0]          prefetch_fiber_next [16];
  logic [7:0]          outstanding_next [NS];
  logic [7:0]          resident_next    [NS];
  logic                cursor_commit;

  // Decoded sources
  function automatic logic [NS-1:0] slot_vector(input logic valid, input logic [5:0] slot);
    logic [NS-1:0] vector;
    vector = '0;
    for (int j = 0; j < NS; j++)
      vector[j] = valid & (slot == 6'(j));
    return vector;
  endfunction

  function automatic logic [CONTEXTS-1:0] context_vector(input logic [CW-1:0] context_index);
    logic [CONTEXTS-1:0] vector;
    for (int c = 0; c < CONTEXTS; c++)
      vector[c] = context_index == CW'(c);
    return vector;
  endfunction

  logic [NS-1:0]       walker_release_slots;
  logic [NS-1:0]       walker_hold_slots;
  logic [NS-1:0]       reader_release_slots;
  logic [NS-1:0]       reader_hold_slots;
  logic [NS-1:0]       commit_slots;
  logic [NS-1:0]       request_slots;
  logic [NS-1:0]       alloc_slots;
  logic [NS-1:0]       landed_slots;
  logic [CONTEXTS-1:0] request_contexts;
  logic [CONTEXTS-1:0] reader_release_contexts;
  logic [CONTEXTS-1:0] reader_hold_contexts;
  logic [CONTEXTS-1:0] walk_contexts;
  logic [CONTEXTS-1:0] head_contexts;
  logic [CONTEXTS-1:0] commit_contexts;
  logic [7:0]          commit_blocks;
  logic [7:0]          landed_blocks;

  assign walker_release_slots    = slot_vector(release_request[0], release_request_slot[0])
                                 | slot_vector(release_request[1], release_request_slot[1]);
  assign walker_hold_slots       = slot_vector(hold_request[0], hold_request_slot[0])
                                 | slot_vector(hold_request[1], hold_request_slot[1]);
  assign reader_release_slots    = slot_vector(reader_release_valid, {2'b01, reader_release_slot});
  assign reader_hold_slots       = slot_vector(reader_hold_valid, {2'b01, reader_hold_slot});
  assign commit_slots            = slot_vector(commit_done, commit_slot);
  assign request_slots           = slot_vector(commit_request, commit_slot);
  assign alloc_slots             = slot_vector(commit_alloc, alloc_slot);
  assign landed_slots            = slot_vector(land_done, land_done_slot);
  assign request_contexts        = context_vector(request_context);
  assign reader_release_contexts = context_vector(reader_release_context);
  assign reader_hold_contexts    = context_vector(reader_hold_context);
  assign walk_contexts           = context_vector(walk_context);
  assign head_contexts           = context_vector(head);
  assign commit_contexts         = context_vector(r_context);
  assign commit_blocks           = 8'(1) << r_block;
  assign landed_blocks           = 8'(1) << land_done_block;
  assign cursor_commit           = port_client == 2'd1;

  always_comb begin
    for (int s = 0; s < NS; s++) begin
      logic leaf_slot;
      logic [CONTEXTS-1:0] clear;
      logic [CONTEXTS-1:0] set;
      leaf_slot = (s >= 16) && (s < 32) && (slot_level[s] == walk_leaf_level);

      clear = ({CONTEXTS{walker_release_slots[s]}} & request_contexts)
            | ({CONTEXTS{reader_release_slots[s]}} & reader_release_contexts)
            | ({CONTEXTS{walk_finish & ~leaf_slot}} & walk_contexts)
            | ({CONTEXTS{context_release}} & head_contexts);
      set   = ({CONTEXTS{walker_hold_slots[s]}} & request_contexts)
            | ({CONTEXTS{commit_slots[s] & ~cursor_commit}} & commit_contexts)
            | ({CONTEXTS{reader_hold_slots[s]}} & reader_hold_contexts);

      if (alloc_slots[s]) begin
        hold_next[s]        = cursor_commit ? '0 : commit_contexts;
        outstanding_next[s] = commit_blocks;
        resident_next[s]    = 8'd0;
      end else begin
        hold_next[s]        = (slot_hold[s] & ~clear) | set;
        outstanding_next[s] = (slot_outstanding[s] & ~({8{landed_slots[s]}} & landed_blocks))
                            | ({8{request_slots[s]}} & commit_blocks);
        resident_next[s]    = slot_resident[s] | ({8{landed_slots[s]}} & landed_blocks);
      end

      slot_busy[s] = walker_hold_slots[s] | reader_hold_slots[s]
                   | (slot_holder[s] != '0) | (slot_outstanding[s] != 8'd0);
    end
  end

  // PREFETCH HOLDS
  // A prefetch hold lasts until the streamer reads the slot in the fiber that the hold
  // was made for, or starts a later fiber. It is kept apart from the streamer's own
  // hold, so the streamer leaving a group does not clear the hold that the cursor has
  // already set for a later fiber of the same context that reads the group again.
  // Holds of several fibers on one slot last until the latest of them ends.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic behind;
      logic read;
      logic expire;
      logic [3:0] distance;
      distance = prefetch_fiber[j] - fibers_streamed;
      behind   = distance[3];
      read     = reader_hold_valid & (reader_hold_slot == 4'(j)) & (distance == 4'd0);
      expire   = behind | read;

      if (alloc_slots[16+j]) begin
        prefetch_next[j]       = cursor_commit ? commit_contexts : '0;
        prefetch_fiber_next[j] = r_fiber;
      end else begin
        prefetch_next[j]       = (slot_prefetch[j] & ~{CONTEXTS{expire}} & ~({CONTEXTS{context_release}} & head_contexts))
                               | ({CONTEXTS{commit_slots[16+j] & cursor_commit}} & commit_contexts);
        prefetch_fiber_next[j] = (commit_slots[16+j] && cursor_commit) ? r_fiber : prefetch_fiber[j];
      end
    end
  end

  // Only the valid bits are reset. Every other field of a slot is written whole when
  // the slot is allocated and is never read while the slot is invalid.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < NS; s++) begin
        if (alloc_slots[s])
          slot_valid[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NS; s++) begin
      slot_hold[s]        <= hold_next[s];
      slot_outstanding[s] <= outstanding_next[s];
      slot_resident[s]    <= resident_next[s];
      if (alloc_slots[s]) begin
        slot_level[s] <= r_level;
        slot_group[s] <= r_group[TAG_BITS-1:0];
      end
      if (alloc_slots[s])
        slot_stale[s] <= 1'b0;
      else if (!(|context_loaded))
        slot_stale[s] <= 1'b1;
    end
    for (int j = 0; j < 16; j++) begin
      slot_prefetch[j]  <= prefetch_next[j];
      prefetch_fiber[j] <= prefetch_fiber_next[j];
    end
  end

  // ASSERTIONS
  // Immediate assertions, so that every simulator of the project reads them.
  always @(posedge core_clk) begin
    if (rst_n) begin
      // No slot is allocated again while one of its blocks is outstanding.
      if (commit_alloc)
        assert (!slot_valid[alloc_slot] || slot_outstanding[alloc_slot] == 8'd0);

      // A landing writes only a block that is outstanding; any other is counted stale.
      if (land_grant)
        assert (slot_valid[land_slot] && slot_outstanding[land_slot][land_block]);

      // Leaf fibers pushed and not yet started stay within the window of the fiber numbers.
      assert (4'(fibers_pushed - fibers_streamed) < 4'd8);
    end
  end

  // Descent of resident data: parent accepted (cycle 0) to the cycle in which the first
  // child coordinate read is at the SRAM. crd_reader loads its SRAM address flops with a
  // walker read in the cycle in which the read reaches it and with a leaf's first read in
  // the cycle of its issue, so the read is at the SRAM in the cycle after.
  logic       descent_watch;
  logic       descent_leaf;
  logic       descent_issued;
  logic [3:0] descent_cycles;
  logic       descent_clean;
  logic       descent_wasted;
  logic       child_read_issued;

  assign descent_clean = !(state == S_SECOND && !second_read) && !(state == S_ACT && act_wait)
                       && !(!descent_leaf && crd_early_hold && !data_resident)
                       && !(!descent_leaf && state == S_ELEMENT && !element_read && descent_cycles != 4'd0)
                       && !(descent_leaf && (reader_stalled || !streamer_idle));
  assign child_read_issued = descent_leaf ? leaf_first_read : (crd_read_valid | crd_early_valid);
  // The word of a first read is dropped when the element cannot take it in the next cycle.
  assign descent_wasted    = !descent_leaf && early_done && !element_read;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      descent_watch  <= 1'b0;
      descent_leaf   <= 1'b0;
      descent_issued <= 1'b0;
      descent_cycles <= 4'd0;
    end else begin
      if (descend_pointer_read && child_format == FMT_COMPRESSED && (!child_is_leaf || streamer_idle)) begin
        descent_watch  <= 1'b1;
        descent_leaf   <= child_is_leaf;
        descent_issued <= 1'b0;
        descent_cycles <= 4'd1;
      end else if (descent_watch) begin
        if (descent_issued || !descent_clean || (state == S_ACT && (bounds_empty || bounds_bad))) begin
          descent_watch  <= 1'b0;
          descent_issued <= 1'b0;
          descent_cycles <= 4'd0;
        end else begin
          descent_issued <= child_read_issued;
          descent_cycles <= descent_cycles + 4'd1;
        end
      end
    end
  end

  // The read is at the SRAM in cycle 5 at the latest, so its address flops are loaded
  // before cycle 5.
  always @(posedge core_clk)
    if (rst_n && descent_watch) begin
      if (descent_issued) begin
        if (!descent_wasted)
          assert (descent_cycles <= 4'd5);
      end else if (descent_clean) begin
        assert (descent_cycles <= 4'd4);
      end
    end

endmodule
