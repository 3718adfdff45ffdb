// Descriptor intake: context queue, intake checks and root state load.
module desc_intake
  import fit_pkg::*;
#(
  parameter int CONTEXTS = fit_pkg::CONTEXTS,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   bist_mode,

  // DESCRIPTOR LINK
  input  logic                   desc_valid,
  input  logic [DESC_BITS-1:0]   desc_data,
  output logic                   desc_ready,

  // LEVEL REGISTERS
  input  logic [LEVELS*2-1:0]    level_format,
  input  logic [LEVELS*32-1:0]   level_dim,

  // CONTEXT QUEUE
  input  logic                   context_release,     // terminal token of the head left the lane
  output logic [CW-1:0]          head,
  output logic [CONTEXTS-1:0]    context_loaded,
  output logic [CONTEXTS*2-1:0]  context_last_level,  // levels - 1
  output logic [CONTEXTS*3-1:0]  context_error,
  output logic [CONTEXTS*32-1:0] context_fiber,

  // ROOT STATE WRITE, TAKEN BY THE STACK PORT IN THE SAME CYCLE
  output logic                   root_write,
  output logic [6:0]             root_address,
  output logic [63:0]            root_data,

  // STATUS
  output logic                   desc_accepted,
  output logic                   busy,
  output logic [3:0]             contexts_used
);

  // ACCEPT
  logic                 accept;
  logic                 intake_valid;
  logic [101:0]         intake_desc;
  logic [CW-1:0]        tail;
  logic [3:0]           used_next;

  assign accept = desc_valid & desc_ready;

  always_comb begin
    used_next = contexts_used;
    if (accept)
      used_next = used_next + 4'd1;
    if (context_release)
      used_next = used_next - 4'd1;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready    <= 1'b0;
      contexts_used <= 4'd0;
      intake_valid  <= 1'b0;
      desc_accepted <= 1'b0;
      busy          <= 1'b0;
    end else begin
      desc_ready    <= (used_next < 4'(CONTEXTS)) & ~bist_mode;
      contexts_used <= used_next;
      intake_valid  <= accept;
      desc_accepted <= accept;
      busy          <= used_next != 4'd0;
    end
  end

  // Reserved field kept as one flag
  logic intake_reserved;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      intake_desc     <= desc_data[101:0];
      intake_reserved <= |desc_data[127:102];
    end
  end

  // INTAKE CHECKS
  logic [31:0] root_lo;
  logic [31:0] root_hi;
  logic [2:0]  levels;
  logic [2:0]  check_error;
  logic        bad_desc;
  logic        bad_format;
  logic        bad_dim;

  assign root_lo = intake_desc[31:0];
  assign root_hi = intake_desc[63:32];
  assign levels  = intake_desc[101:99];

  assign bad_desc = (levels == 3'd0) | (levels > 3'd4) | intake_reserved;

  always_comb begin
    bad_format = level_format[1:0] == FMT_BITMAP;
    bad_dim    = 1'b0;
    for (int l = 0; l < LEVELS; l++) begin
      if (3'(l) < levels) begin
        if (level_format[2*l +: 2] == 2'd3)
          bad_format = 1'b1;
        if (level_format[2*l +: 2] == FMT_BITMAP && level_dim[32*l +: 32] > 32'd64)
          bad_dim = 1'b1;
      end
    end
  end

  always_comb begin
    if (bad_desc)
      check_error = ERR_BAD_DESC[2:0];
    else if (root_hi <= root_lo)
      check_error = ERR_EMPTY_RANGE[2:0];
    else if (bad_format)
      check_error = ERR_BAD_FORMAT[2:0];
    else if (bad_dim)
      check_error = ERR_BAD_DIM[2:0];
    else
      check_error = 3'd0;
  end

  // ROOT STATE
  // Level 0 state word is {hi, q}, the same layout that the walker pushes.
  assign root_write   = intake_valid;
  assign root_address = 7'({tail, 3'b000});
  assign root_data    = {root_hi, root_lo};

  // QUEUE POINTERS
  function automatic logic [CW-1:0] next_index(input logic [CW-1:0] index);
    return (index == CW'(CONTEXTS - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail           <= '0;
      head           <= '0;
      context_loaded <= '0;
    end else begin
      if (intake_valid)
        tail <= next_index(tail);
      if (context_release)
        head <= next_index(head);
      for (int c = 0; c < CONTEXTS; c++) begin
        if (intake_valid && tail == CW'(c))
          context_loaded[c] <= 1'b1;
        else if (context_release && head == CW'(c))
          context_loaded[c] <= 1'b0;
      end
    end
  end

  // CONTEXT STATE
  // Each context's fields are written once, at intake, on their own gated clock.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic        context_clk;
    logic [1:0]  last_level;
    logic [2:0]  error;
    logic [31:0] fiber;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (intake_valid & (tail == CW'(c))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      last_level <= 2'(levels - 3'd1);
      error      <= check_error;
      fiber      <= intake_desc[95:64];
    end

    assign context_last_level[2*c +: 2] = last_level;
    assign context_error[3*c +: 3]      = error;
    assign context_fiber[32*c +: 32]    = fiber;
  end

endmodule
