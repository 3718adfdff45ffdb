// Partition configuration and status registers behind the ring node.
module part_regs #(
  parameter int CONTEXTS = fit_pkg::CONTEXTS
) (
  input  logic                            core_clk,
  input  logic                            rst_n,

  // REGISTER ACCESS
  input  logic                            reg_valid,
  input  logic                            reg_write,
  input  logic [7:0]                      reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_done,
  output logic [31:0]                     reg_rdata,
  output logic [2:0]                      reg_status,

  // LEVEL REGISTERS
  output logic [fit_pkg::LEVELS*2-1:0]    level_format,         // level l at [2l+1:2l]
  output logic [fit_pkg::LEVELS*32-1:0]   level_dim,
  output logic [fit_pkg::LEVELS*48-1:0]   level_pos_base,
  output logic [fit_pkg::LEVELS*48-1:0]   level_crd_base,
  output logic [fit_pkg::LEVELS*48-1:0]   level_mask_base,

  // WALKER STATUS
  input  logic                            busy,
  input  logic [3:0]                      contexts_used,
  input  logic                            desc_accepted,
  input  logic                            error_sent,
  input  logic [7:0]                      error_code,
  input  logic [1:0]                      error_level,
  input  logic                            stale_response,

  // BIST RESULTS
  input  logic                            bist_mode,
  input  logic [5:0]                      bist_fail,
  input  logic [5:0]                      bist_compared,
  input  logic [47:0]                     bist_first_fail
);

  import fit_pkg::*;

  localparam logic [2:0] STATUS_OK          = RING_OK[2:0];
  localparam logic [2:0] STATUS_REFUSED     = RING_REFUSED[2:0];
  localparam logic [2:0] STATUS_BAD_ADDRESS = RING_BAD_ADDRESS[2:0];

  // ADDRESS DECODE
  logic       level_hit;
  logic [1:0] level_index;
  logic [2:0] level_field;
  logic       bist_hit;
  logic [2:0] macro_index;

  assign level_hit   = (reg_addr >= REG_LEVEL_BASE) & (reg_addr < REG_LEVEL_BASE + 8'(8 * LEVELS));
  assign level_index = 2'(reg_addr[5:3] - REG_LEVEL_BASE[5:3]);
  assign level_field = reg_addr[2:0];
  assign bist_hit    = (reg_addr[7:3] == REG_BIST_RESULT[7:3]) & (reg_addr[2:0] < 3'(MACROS_PER_PART));
  assign macro_index = reg_addr[2:0];

  // LEVEL REGISTERS
  // A write that meets a descriptor acceptance is refused as well, since the
  // descriptor takes the values standing when it was accepted.
  logic        level_refused;
  logic        level_write;
  logic [1:0]  format_reg    [LEVELS];
  logic [31:0] dim_reg       [LEVELS];
  logic [47:0] pos_base_reg  [LEVELS];
  logic [47:0] crd_base_reg  [LEVELS];
  logic [47:0] mask_base_reg [LEVELS];

  assign level_refused = busy | desc_accepted | bist_mode;
  assign level_write   = reg_valid & reg_write & level_hit & ~level_refused;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LEVELS; l++) begin
        format_reg[l]    <= FMT_COMPRESSED;
        dim_reg[l]       <= 32'd0;
        pos_base_reg[l]  <= 48'd0;
        crd_base_reg[l]  <= 48'd0;
        mask_base_reg[l] <= 48'd0;
      end
    end else if (level_write) begin
      case (level_field)
        3'd0: format_reg[level_index]           <= reg_wdata[1:0];
        3'd1: dim_reg[level_index]              <= reg_wdata;
        3'd2: pos_base_reg[level_index][31:0]   <= reg_wdata;
        3'd3: pos_base_reg[level_index][47:32]  <= reg_wdata[15:0];
        3'd4: crd_base_reg[level_index][31:0]   <= reg_wdata;
        3'd5: crd_base_reg[level_index][47:32]  <= reg_wdata[15:0];
        3'd6: mask_base_reg[level_index][31:0]  <= reg_wdata;
        3'd7: mask_base_reg[level_index][47:32] <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      level_format[2*l +: 2]     = format_reg[l];
      level_dim[32*l +: 32]      = dim_reg[l];
      level_pos_base[48*l +: 48] = pos_base_reg[l];
      level_crd_base[48*l +: 48] = crd_base_reg[l];
      level_mask_base[48*l +: 48] = mask_base_reg[l];
    end
  end

  // COUNTERS
  logic [31:0] desc_count;
  logic [31:0] error_count;
  logic [31:0] stale_count;
  logic [9:0]  last_error;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count  <= 32'd0;
      error_count <= 32'd0;
      stale_count <= 32'd0;
      last_error  <= 10'd0;
    end else begin
      if (desc_accepted)
        desc_count <= desc_count + 32'd1;
      if (error_sent) begin
        error_count <= error_count + 32'd1;
        last_error  <= {error_level, error_code};
      end
      if (stale_response)
        stale_count <= stale_count + 32'd1;
    end
  end

  // READ DATA
  logic [1:0]  selected_format;
  logic [31:0] selected_dim;
  logic [47:0] selected_pos_base;
  logic [47:0] selected_crd_base;
  logic [47:0] selected_mask_base;
  logic [31:0] read_data;
  logic        address_known;
  logic        address_writable;

  assign selected_format    = format_reg[level_index];
  assign selected_dim       = dim_reg[level_index];
  assign selected_pos_base  = pos_base_reg[level_index];
  assign selected_crd_base  = crd_base_reg[level_index];
  assign selected_mask_base = mask_base_reg[level_index];

  always_comb begin
    read_data        = 32'd0;
    address_known    = 1'b1;
    address_writable = 1'b0;
    if (level_hit) begin
      address_writable = 1'b1;
      case (level_field)
        3'd0: read_data = {30'd0, selected_format};
        3'd1: read_data = selected_dim;
        3'd2: read_data = selected_pos_base[31:0];
        3'd3: read_data = {16'd0, selected_pos_base[47:32]};
        3'd4: read_data = selected_crd_base[31:0];
        3'd5: read_data = {16'd0, selected_crd_base[47:32]};
        3'd6: read_data = selected_mask_base[31:0];
        3'd7: read_data = {16'd0, selected_mask_base[47:32]};
        default: ;
      endcase
    end else if (bist_hit) begin
      read_data = {16'd0, bist_first_fail[8*macro_index +: 8], 6'd0, bist_compared[macro_index], bist_fail[macro_index]};
    end else begin
      case (reg_addr)
        REG_ID:          read_data = {ID_MAGIC, 4'd4, 4'd1, 8'(CONTEXTS)};
        REG_STATUS:      read_data = {22'd0, |bist_fail, bist_mode, contexts_used, 3'd0, busy};
        REG_DESC_COUNT:  read_data = desc_count;
        REG_ERROR_COUNT: read_data = error_count;
        REG_STALE_COUNT: read_data = stale_count;
        REG_LAST_ERROR:  read_data = {22'd0, last_error};
        default:         address_known = 1'b0;
      endcase
    end
  end

  // RESPONSE
  logic [2:0] access_status;

  always_comb begin
    if (!address_known || (reg_write && !address_writable))
      access_status = STATUS_BAD_ADDRESS;
    else if (reg_write && level_refused)
      access_status = STATUS_REFUSED;
    else
      access_status = STATUS_OK;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done   <= 1'b0;
      reg_status <= STATUS_OK;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid)
        reg_status <= access_status;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_valid)
      reg_rdata <= read_data;
  end

endmodule
