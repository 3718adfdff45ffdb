// Command queue and leaf streamer: coordinate SRAM reads, one token a cycle.
module crd_reader
  import fit_pkg::*;
#(
  parameter int CONTEXTS = fit_pkg::CONTEXTS,
  parameter int DEPTH    = 8,
  parameter int TAG_BITS = 28,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                   core_clk,
  input  logic                   rst_n,

  // COMMAND PUSH
  input  logic                   push_valid,
  input  logic                   push_bypass,      // leaf command allowed past an empty queue
  input  logic [1:0]             leaf_kind,        // its fields
  input  logic [1:0]             leaf_level,
  input  logic [31:0]            leaf_a,
  input  logic [31:0]            leaf_b,
  input  logic [63:0]            leaf_c,
  input  logic                   push_leaf,
  input  logic [1:0]             push_kind,        // token kind, or leaf format
  input  logic [1:0]             push_level,
  input  logic [CW-1:0]          push_context,
  input  logic                   push_pending,     // coordinate comes from the walker read
  input  logic [31:0]            push_a,
  input  logic [31:0]            push_b,
  input  logic [63:0]            push_c,
  output logic                   queue_full,

  // WALKER READ, ALREADY REGISTERED BY THE WALKER
  input  logic                   walker_read_valid,
  input  logic                   walker_read_bank,
  input  logic [7:0]             walker_read_address,
  input  logic                   walker_read_upper,

  // FIRST READ OF A DESCENT, NOT REGISTERED
  input  logic                   early_hold,       // a first read may come in this cycle
  input  logic                   early_read_valid,
  input  logic                   early_read_bank,
  input  logic [7:0]             early_read_address,
  input  logic                   early_read_upper,

  // COORDINATE SLOT TAGS
  input  logic [15:0]            slot_valid,
  input  logic [31:0]            slot_level,
  input  logic [16*TAG_BITS-1:0] slot_group,
  input  logic [16*8-1:0]        slot_resident,
  input  logic [16*8-1:0]        slot_outstanding,

  // LANDING WRITE
  input  logic [1:0]             land_request,
  input  logic [7:0]             land_address,
  output logic                   land_grant,

  // SRAM PORTS
  output logic                   crd0_ce,
  output logic                   crd0_we,
  output logic [7:0]             crd0_address,
  input  logic [63:0]            crd0_rdata,
  output logic                   crd1_ce,
  output logic                   crd1_we,
  output logic [7:0]             crd1_address,
  input  logic [63:0]            crd1_rdata,

  // CONTEXTS
  input  logic [CONTEXTS*32-1:0] context_fiber,

  // TOKENS
  input  logic [2:0]             pack_occupancy,
  output logic                   token_valid,
  output logic [TOKEN_BITS-1:0]  token_data,

  // DEMAND REFILL
  output logic                   demand_valid,
  output logic [1:0]             demand_level,
  output logic [42:0]            demand_block,
  output logic [CW-1:0]          demand_context,

  // HOLDS
  output logic                   hold_valid,
  output logic [3:0]             hold_slot,
  output logic [CW-1:0]          hold_context,
  output logic                   release_valid,
  output logic [3:0]             release_slot,
  output logic [CW-1:0]          release_context,

  // STATUS
  output logic                   streamer_idle,
  output logic                   reader_stalled,
  output logic                   leaf_first_read
);

  localparam int PW        = $clog2(DEPTH);
  localparam int PACK_ROOM = 5;

  // COMMAND QUEUE
  // Fields: leaf, kind, level, context, pending, a, b, c.
  logic              entry_leaf    [DEPTH];
  logic [1:0]        entry_kind    [DEPTH];
  logic [1:0]        entry_level   [DEPTH];
  logic [CW-1:0]     entry_context [DEPTH];
  logic              entry_pending [DEPTH];
  logic [31:0]       entry_a       [DEPTH];
  logic [31:0]       entry_b       [DEPTH];
  logic [63:0]       entry_c       [DEPTH];
  logic [PW-1:0]     write_pointer;
  logic [PW-1:0]     read_pointer;
  logic [PW:0]       count;
  logic [PW-1:0]     fill_pointer;
  logic              pop;
  logic              queue_empty;
  logic              queue_write;
  logic              queue_read;

  // Head view, with the pushed entry passed straight through when the queue is empty.
  logic              head_valid;
  logic              head_leaf;
  logic [1:0]        head_kind;
  logic [1:0]        head_level;
  logic [CW-1:0]     head_context;
  logic              head_pending;
  logic [31:0]       head_a;
  logic [31:0]       head_b;
  logic [63:0]       head_c;
  logic              bypass;

  assign queue_full  = count == (PW+1)'(DEPTH);
  assign bypass      = queue_empty & push_bypass;

  always_comb begin
    if (bypass) begin
      head_valid   = 1'b1;
      head_leaf    = 1'b1;
      head_kind    = leaf_kind;
      head_level   = leaf_level;
      head_context = push_context;
      head_pending = 1'b0;
      head_a       = leaf_a;
      head_b       = leaf_b;
      head_c       = leaf_c;
    end else begin
      head_valid   = ~queue_empty;
      head_leaf    = entry_leaf[read_pointer];
      head_kind    = entry_kind[read_pointer];
      head_level   = entry_level[read_pointer];
      head_context = entry_context[read_pointer];
      head_pending = entry_pending[read_pointer];
      head_a       = entry_a[read_pointer];
      head_b       = entry_b[read_pointer];
      head_c       = entry_c[read_pointer];
    end
  end

  // WALKER READ PIPELINE
  // The word of a first read fills only the entry pushed in the cycle after it, which is
  // the child's first element. Otherwise the element reads again later and the word is dropped.
  logic        walker_pins_valid;
  logic        walker_pins_early;
  logic        walker_pins_bank;
  logic        walker_pins_upper;
  logic        walker_data_valid;
  logic        walker_data_bank;
  logic        walker_data_upper;
  logic [63:0] walker_word;
  logic [31:0] fill_value;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_pins_valid <= 1'b0;
      walker_pins_early <= 1'b0;
      walker_data_valid <= 1'b0;
    end else begin
      walker_pins_valid <= walker_read_valid | early_read_valid;
      walker_pins_early <= early_read_valid;
      walker_data_valid <= walker_pins_valid & (~walker_pins_early | (push_valid & push_pending));
    end
  end

  always_ff @(posedge core_clk) begin
    walker_pins_bank  <= early_hold ? early_read_bank : walker_read_bank;
    walker_pins_upper <= early_hold ? early_read_upper : walker_read_upper;
    walker_data_bank  <= walker_pins_bank;
    walker_data_upper <= walker_pins_upper;
  end

  assign walker_word = walker_data_bank ? crd1_rdata : crd0_rdata;
  assign fill_value  = walker_data_upper ? walker_word[63:32] : walker_word[31:0];

  // QUEUE STORAGE
  assign queue_write = push_valid & ~(bypass & pop);
  assign queue_read  = pop & ~bypass;

  always_ff @(posedge core_clk) begin
    if (queue_write) begin
      entry_leaf[write_pointer]    <= push_leaf;
      entry_kind[write_pointer]    <= push_kind;
      entry_level[write_pointer]   <= push_level;
      entry_context[write_pointer] <= push_context;
      entry_a[write_pointer]       <= push_a;
      entry_b[write_pointer]       <= push_b;
      entry_c[write_pointer]       <= push_c;
    end
    if (walker_data_valid)
      entry_a[fill_pointer] <= fill_value;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      queue_empty   <= 1'b1;
      fill_pointer  <= '0;
      for (int e = 0; e < DEPTH; e++)
        entry_pending[e] <= 1'b0;
    end else begin
      if (queue_write)
        write_pointer <= write_pointer + 1'b1;
      if (queue_read)
        read_pointer <= read_pointer + 1'b1;
      count       <= count + (PW+1)'(queue_write) - (PW+1)'(queue_read);
      queue_empty <= (count + (PW+1)'(queue_write) - (PW+1)'(queue_read)) == '0;
      if (push_valid && push_pending)
        fill_pointer <= write_pointer;
      for (int e = 0; e < DEPTH; e++) begin
        if (queue_write && write_pointer == PW'(e))
          entry_pending[e] <= push_pending;
        else if (walker_data_valid && fill_pointer == PW'(e))
          entry_pending[e] <= 1'b0;
      end
    end
  end

  // CURRENT JOB
  logic              job_active;
  logic [1:0]        job_format;
  logic [1:0]        job_level;
  logic [CW-1:0]     job_context;
  logic [32:0]       job_a;            // index, or bitmap position
  logic [31:0]       job_b;            // end index
  logic [63:0]       job_c;            // byte address, dense base or remaining mask
  logic              job_reuse;        // the word of the next coordinate is the held one

  // Source of this cycle: the current job, or a leaf command at the queue head.
  logic              source_valid;
  logic              source_start;
  logic [1:0]        source_format;
  logic [1:0]        source_level;
  logic [CW-1:0]     source_context;
  logic [32:0]       source_a;
  logic [31:0]       source_b;
  logic [63:0]       source_c;
  logic              source_reuse;

  always_comb begin
    source_start = ~job_active & head_valid & head_leaf;
    if (job_active) begin
      source_valid   = 1'b1;
      source_format  = job_format;
      source_level   = job_level;
      source_context = job_context;
      source_a       = job_a;
      source_b       = job_b;
      source_c       = job_c;
      source_reuse   = job_reuse;
    end else begin
      source_valid   = source_start;
      source_format  = head_kind;
      source_level   = head_level;
      source_context = head_context;
      source_a       = {1'b0, head_a};
      source_b       = head_b;
      source_c       = head_c;
      source_reuse   = 1'b0;
    end
  end

  // SLOT LOOKUP
  logic [15:0] hit_vector;
  logic [3:0]  hit_slot;
  logic        hit_resident;
  logic        hit_outstanding;

  always_comb begin
    hit_slot        = 4'd0;
    hit_resident    = 1'b0;
    hit_outstanding = 1'b0;
    for (int s = 0; s < 16; s++) begin
      hit_vector[s]   = slot_valid[s] & (slot_level[2*s +: 2] == source_level)
                      & (slot_group[TAG_BITS*s +: TAG_BITS] == source_c[8 +: TAG_BITS]);
      hit_slot        = hit_slot | (hit_vector[s] ? 4'(s) : 4'd0);
      hit_resident    = hit_resident | (hit_vector[s] & slot_resident[8*s + 32'(source_c[7:5])]);
      hit_outstanding = hit_outstanding | (hit_vector[s] & slot_outstanding[8*s + 32'(source_c[7:5])]);
    end
  end

  // ISSUE
  logic              credit;
  logic              issue;
  logic              issue_read;
  logic              job_end;
  logic              stall;
  logic              land_bank;
  logic              land_ok;
  logic [TOKEN_BITS-1:0] issue_token;
  logic              issue_from_read;
  logic              issue_upper;
  logic [33:0]       dense_position;
  logic [5:0]        leaf_first;
  logic [63:0]       leaf_rest;
  logic [31:0]       fiber;
  logic              p1_valid;
  logic              p2_valid;

  assign credit = (4'(pack_occupancy) + 4'(p1_valid) + 4'(p2_valid) + 4'(token_valid)) < 4'(PACK_ROOM);
  assign fiber  = context_fiber[32*source_context +: 32];
  assign dense_position = {1'b0, source_c[32:0]} + {2'b00, source_a[31:0]};

  always_comb begin
    leaf_first = 6'd0;
    for (int i = 63; i >= 0; i--)
      if (source_c[i])
        leaf_first = 6'(i);
  end

  assign leaf_rest = source_c & (source_c - 64'd1);

  always_comb begin
    issue_token     = '0;
    issue_read      = 1'b0;
    issue_from_read = 1'b0;
    issue_upper     = source_c[2];
    job_end         = 1'b0;
    stall           = 1'b0;
    if (source_valid) begin
      case (source_format)
        FMT_COMPRESSED: begin
          if (source_a[31:0] == source_b) begin
            issue_token = {32'd0, 32'd0, source_level, TOKEN_STOP};
            job_end     = 1'b1;
          end else begin
            issue_token     = {source_a[31:0], 32'd0, source_level, TOKEN_COORD};
            issue_from_read = 1'b1;
            issue_read      = ~source_reuse;
            // A coordinate of the word already held needs no read, and so no resident
            // block. Its slot may have been allocated again since that word was read.
            stall           = issue_read & (~hit_resident | early_hold
                                           | (walker_read_valid & (walker_read_bank == hit_slot[3]))
                                           | (land_ok & (land_bank == hit_slot[3])));
          end
        end
        FMT_DENSE: begin
          if (source_a[31:0] == source_b) begin
            issue_token = {32'd0, 32'd0, source_level, TOKEN_STOP};
            job_end     = 1'b1;
          end else if (|dense_position[33:32]) begin
            issue_token = {32'(ERR_POS_OVERFLOW), fiber, source_level, TOKEN_ERROR};
            job_end     = 1'b1;
          end else begin
            issue_token = {dense_position[31:0], source_a[31:0], source_level, TOKEN_COORD};
          end
        end
        default: begin
          if (source_c == 64'd0) begin
            issue_token = {32'd0, 32'd0, source_level, TOKEN_STOP};
            job_end     = 1'b1;
          end else if (source_a[32]) begin
            issue_token = {32'(ERR_POS_OVERFLOW), fiber, source_level, TOKEN_ERROR};
            job_end     = 1'b1;
          end else begin
            issue_token = {source_a[31:0], 26'd0, leaf_first, source_level, TOKEN_COORD};
          end
        end
      endcase
    end
  end

  // A token command at the head goes down the same pipeline, to keep order.
  logic token_issue;

  // Tokens never pass the queue, so they are taken from the queue entry itself.
  assign token_issue = ~job_active & ~queue_empty & ~entry_leaf[read_pointer] & ~entry_pending[read_pointer] & credit;
  assign issue       = source_valid & ~stall & credit;
  assign pop         = token_issue | (source_start & issue);
  assign leaf_first_read = source_start & issue & issue_read;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_reuse  <= 1'b0;
    end else if (issue) begin
      job_active <= ~job_end;
      job_reuse  <= issue_read & ~source_c[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      job_format  <= source_format;
      job_level   <= source_level;
      job_context <= source_context;
      job_b       <= source_b;
      case (source_format)
        FMT_COMPRESSED: begin
          job_a <= source_a + 33'd1;
          job_c <= {source_c[63:48], source_c[47:0] + 48'd4};
        end
        FMT_DENSE: begin
          job_a <= source_a + 33'd1;
          job_c <= source_c;
        end
        default: begin
          job_a <= source_a + 33'd1;
          job_c <= leaf_rest;
        end
      endcase
    end
  end

  // DEMAND REFILL
  // A block that the stream needs and that is neither resident nor outstanding
  // is asked for again, since the prefetch cursor has passed it: its slot was
  // taken by the oldest context, or it was freed before this context held it.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      demand_valid <= 1'b0;
    else
      demand_valid <= source_valid & (source_format == FMT_COMPRESSED) & (source_a[31:0] != source_b)
                    & ~source_reuse & ~hit_resident & ~hit_outstanding;
  end

  always_ff @(posedge core_clk) begin
    demand_level   <= source_level;
    demand_block   <= source_c[47:5];
    demand_context <= source_context;
  end

  // SRAM PORTS
  // The walker read was registered a cycle ago and always goes first, then the
  // streamer, then a landing. A first read of a descent comes unregistered, in a cycle
  // in which the streamer makes no read and no landing is granted. Both address flops
  // take its address in that cycle, so their enables do not wait for the walker's
  // lookup, and the chip enable of the other bank stays low. The landing grant is
  // judged without the streamer's lookup: a landing waits while the streamer may read
  // its bank, which is the bank of the last read while the stream stays in its group.
  // A streamer that could not issue in the last cycle lets a landing go first, since it
  // may be waiting for that very block, and stalls on a bank that the landing took.
  logic       read_bank;
  logic       streamer_read;
  logic [7:0] read_address;
  logic       stream_bank;
  logic       stream_bank_valid;
  logic       stream_waiting;
  logic       stream_bank_known;
  logic       stream_may_read;

  assign streamer_read     = issue & issue_read;
  assign read_bank         = hit_slot[3];
  assign read_address      = {hit_slot[2:0], source_c[7:3]};
  assign land_bank         = land_request[1];
  assign stream_bank_known = job_active & stream_bank_valid & (job_c[7:3] != 5'd0);
  assign stream_may_read   = source_valid & (source_format == FMT_COMPRESSED) & ~source_reuse & ~stream_waiting
                           & (~stream_bank_known | (stream_bank == land_bank));
  assign land_ok           = (|land_request) & ~early_hold
                           & ~(walker_read_valid & (walker_read_bank == land_bank))
                           & ~stream_may_read;
  assign land_grant        = land_ok;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_bank_valid <= 1'b0;
      stream_waiting    <= 1'b0;
    end else begin
      stream_waiting <= source_valid & ~issue;
      if (streamer_read)
        stream_bank_valid <= 1'b1;
      else if (issue && !job_active)
        stream_bank_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (streamer_read)
      stream_bank <= read_bank;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      crd0_ce <= 1'b0;
      crd0_we <= 1'b0;
      crd1_ce <= 1'b0;
      crd1_we <= 1'b0;
    end else begin
      crd0_ce <= (walker_read_valid & ~walker_read_bank) | (streamer_read & ~read_bank) | (land_ok & ~land_bank)
               | (early_read_valid & ~early_read_bank);
      crd0_we <= land_ok & ~land_bank;
      crd1_ce <= (walker_read_valid & walker_read_bank) | (streamer_read & read_bank) | (land_ok & land_bank)
               | (early_read_valid & early_read_bank);
      crd1_we <= land_ok & land_bank;
    end
  end

  always_ff @(posedge core_clk) begin
    if (walker_read_valid && !walker_read_bank)
      crd0_address <= walker_read_address;
    else if (streamer_read && !read_bank)
      crd0_address <= read_address;
    else if (land_ok && !land_bank)
      crd0_address <= land_address;
    else if (early_hold)
      crd0_address <= early_read_address;
    if (walker_read_valid && walker_read_bank)
      crd1_address <= walker_read_address;
    else if (streamer_read && read_bank)
      crd1_address <= read_address;
    else if (land_ok && land_bank)
      crd1_address <= land_address;
    else if (early_hold)
      crd1_address <= early_read_address;
  end

  // TOKEN PIPELINE
  logic                  p1_read;
  logic                  p1_from_read;
  logic                  p1_upper;
  logic                  p1_bank;
  logic [TOKEN_BITS-1:0] p1_token;
  logic                  p2_read;
  logic                  p2_from_read;
  logic                  p2_upper;
  logic                  p2_bank;
  logic [TOKEN_BITS-1:0] p2_token;
  logic [63:0]           stream_word;
  logic [63:0]           live_word;
  logic [63:0]           coordinate_word;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_read  <= 1'b0;
      p2_valid <= 1'b0;
      p2_read  <= 1'b0;
    end else begin
      p1_valid <= issue | token_issue;
      p1_read  <= streamer_read;
      p2_valid <= p1_valid;
      p2_read  <= p1_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue || token_issue) begin
      p1_token     <= token_issue ? {entry_b[read_pointer], entry_a[read_pointer], entry_level[read_pointer], entry_kind[read_pointer]}
                                  : issue_token;
      p1_from_read <= issue & issue_from_read;
      p1_upper     <= issue_upper;
      p1_bank      <= read_bank;
    end
    if (p1_valid) begin
      p2_token     <= p1_token;
      p2_from_read <= p1_from_read;
      p2_upper     <= p1_upper;
      p2_bank      <= p1_bank;
    end
    if (p2_read)
      stream_word <= live_word;
  end

  assign live_word       = p2_bank ? crd1_rdata : crd0_rdata;
  assign coordinate_word = p2_read ? live_word : stream_word;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      token_valid <= 1'b0;
    else
      token_valid <= p2_valid;
  end

  always_ff @(posedge core_clk) begin
    if (p2_valid) begin
      token_data <= p2_token;
      if (p2_from_read)
        token_data[35:4] <= p2_upper ? coordinate_word[63:32] : coordinate_word[31:0];
    end
  end

  // HOLDS
  // Every read holds its slot for its context, so a slot that the stream reads ahead
  // of the prefetch cursor is not freed under it. The hold reaches the slot table a
  // cycle after the read, together with the release of the slot read before.
  logic          held_valid;
  logic [3:0]    held_slot;
  logic [CW-1:0] held_context;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid    <= 1'b0;
      held_valid    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      hold_valid    <= streamer_read;
      release_valid <= streamer_read & held_valid & ((held_slot != hit_slot) | (held_context != source_context));
      if (streamer_read)
        held_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    hold_slot       <= hit_slot;
    hold_context    <= source_context;
    release_slot    <= held_slot;
    release_context <= held_context;
    if (streamer_read) begin
      held_slot    <= hit_slot;
      held_context <= source_context;
    end
  end

  // Idle means no leaf in progress and nothing queued ahead of the parent's own token,
  // which is all that the descent bound allows for.
  assign streamer_idle  = ~job_active & (count <= (PW+1)'(1));
  assign reader_stalled = ~job_active & head_valid & ~head_pending & ~pop;

  // ASSERTIONS
  // A first read of a descent meets no other read or landing, since the walker sends no
  // registered read in the cycle of S_ACT.
  always @(posedge core_clk)
    if (rst_n && early_read_valid)
      assert (early_hold && !walker_read_valid && !streamer_read && !land_ok);

endmodule
