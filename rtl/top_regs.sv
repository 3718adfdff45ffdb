// Top register block behind the hop 0 ring node.
module top_regs
  import fit_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_done,
  output logic [31:0]           reg_rdata,
  output logic [2:0]            reg_status,

  input  logic                  bist_mode,
  output logic                  bist_start_write,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic                  bist_running,
  input  logic [15:0]           bist_cycles,

  output logic [PARTITIONS-1:0] arb_enable,

  input  logic                  resp_buffered,
  input  logic                  resp_dropped
);

  localparam logic [2:0] STATUS_OK          = 3'(RING_OK);
  localparam logic [2:0] STATUS_REFUSED     = 3'(RING_REFUSED);
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'(RING_BAD_ADDRESS);

  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 4'(PARTITIONS), 4'd0, 8'(CONTEXTS)};

  logic [PARTITIONS-1:0] enable;
  logic [31:0]           drop_count;
  logic [31:0]           resp_count;

  // ACCESS DECODE
  logic [31:0] read_value;
  logic [2:0]  status;
  logic        start_allowed;

  assign start_allowed = bist_mode && !bist_running;

  always_comb begin
    read_value = '0;
    status     = STATUS_OK;
    case (reg_addr)
      REG_ID:              read_value = ID_VALUE;
      REG_BIST_CTRL:       read_value = '0;
      REG_BIST_STATUS:     read_value = {bist_cycles, 13'd0, bist_running, bist_fail, bist_done};
      REG_ARB_ENABLE:      read_value = 32'(enable);
      REG_RESP_DROP_COUNT: read_value = drop_count;
      REG_RESP_COUNT:      read_value = resp_count;
      default:             status = STATUS_BAD_ADDRESS;
    endcase

    // write status
    if (reg_write) begin
      case (reg_addr)
        REG_BIST_CTRL:  status = (reg_wdata[0] && !start_allowed) ? STATUS_REFUSED : STATUS_OK;
        REG_ARB_ENABLE: status = STATUS_OK;
        default:        status = STATUS_BAD_ADDRESS;
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done   <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= STATUS_OK;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_rdata  <= read_value;
        reg_status <= status;
      end
    end
  end

  // WRITABLE REGISTERS
  logic write_arb;
  logic write_start;

  assign write_arb   = reg_valid && reg_write && (reg_addr == REG_ARB_ENABLE);
  assign write_start = reg_valid && reg_write && (reg_addr == REG_BIST_CTRL) && reg_wdata[0] && start_allowed;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable           <= '1;
      bist_start_write <= 1'b0;
    end else begin
      if (write_arb)
        enable <= reg_wdata[PARTITIONS-1:0];
      bist_start_write <= write_start;
    end
  end

  assign arb_enable = enable;

  // COUNTERS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      resp_count <= '0;
    end else begin
      if (resp_dropped)
        drop_count <= drop_count + 32'd1;
      if (resp_buffered)
        resp_count <= resp_count + 32'd1;
    end
  end

endmodule
