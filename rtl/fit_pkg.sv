// Shared sizes, codes and register addresses of Bernau-FIT.
package fit_pkg;

  // SIZING
  localparam int CONTEXTS        = 4;   // in-flight fiber contexts per partition, 4 to 12
  localparam int PARTITIONS      = 8;
  localparam int LEVELS          = 4;
  localparam int SCAN_SEGMENTS   = 96;  // chain segments per partition
  localparam int SCAN_TOP_CHAINS = 7;   // chains of the top's own flops
  localparam int SCAN_CHAINS     = SCAN_SEGMENTS + SCAN_TOP_CHAINS;

  // LINK WIDTHS
  localparam int DESC_BITS      = 128;
  localparam int ADDR_BITS      = 48;
  localparam int PART_TAG_BITS  = 9;
  localparam int TOP_TAG_BITS   = 12;
  localparam int BLOCK_BITS     = 256;
  localparam int TOKEN_BITS     = 68;
  localparam int RESP_CREDITS   = 8;

  // SLOT POOL
  localparam int PTR_SLOTS   = 16;
  localparam int CRD_SLOTS   = 16;
  localparam int BMP_SLOTS   = 8;
  localparam int SLOTS       = PTR_SLOTS + CRD_SLOTS + BMP_SLOTS;
  localparam int SLOT_BLOCKS = 8;
  localparam int BLOCK_WORDS = 4;

  // LEVEL FORMATS
  localparam logic [1:0] FMT_COMPRESSED = 2'd0;
  localparam logic [1:0] FMT_BITMAP     = 2'd1;
  localparam logic [1:0] FMT_DENSE      = 2'd2;

  // TOKEN KINDS
  localparam logic [1:0] TOKEN_COORD = 2'd0;
  localparam logic [1:0] TOKEN_STOP  = 2'd1;
  localparam logic [1:0] TOKEN_DONE  = 2'd2;
  localparam logic [1:0] TOKEN_ERROR = 2'd3;

  // ERROR CODES
  localparam logic [7:0] ERR_BAD_DESC     = 8'd1;
  localparam logic [7:0] ERR_EMPTY_RANGE  = 8'd2;
  localparam logic [7:0] ERR_BAD_FORMAT   = 8'd3;
  localparam logic [7:0] ERR_BAD_DIM      = 8'd4;
  localparam logic [7:0] ERR_POS_OVERFLOW = 8'd5;
  localparam logic [7:0] ERR_BAD_POINTERS = 8'd6;

  // RING COMMANDS AND STATUS
  localparam logic [1:0] RING_NOP   = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ  = 2'd2;
  localparam logic [1:0] RING_FETCH = 2'd3;

  localparam logic [7:0] RING_OK          = 8'd0;
  localparam logic [7:0] RING_BUSY        = 8'd1;
  localparam logic [7:0] RING_CORE_RESET  = 8'd2;
  localparam logic [7:0] RING_REFUSED     = 8'd3;
  localparam logic [7:0] RING_BAD_ADDRESS = 8'd4;
  localparam logic [7:0] RING_NOTHING     = 8'd5;

  localparam logic [15:0] ID_MAGIC = 16'hF17A;

  // PARTITION REGISTERS
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h01;
  localparam logic [7:0] REG_DESC_COUNT  = 8'h02;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h03;
  localparam logic [7:0] REG_STALE_COUNT = 8'h04;
  localparam logic [7:0] REG_LAST_ERROR  = 8'h05;
  localparam logic [7:0] REG_LEVEL_BASE  = 8'h10;  // level l at 0x10 + 8*l
  localparam logic [7:0] REG_BIST_RESULT = 8'h40;  // macro m at 0x40 + m

  // TOP REGISTERS
  localparam logic [7:0] REG_BIST_CTRL       = 8'h01;
  localparam logic [7:0] REG_BIST_STATUS     = 8'h02;
  localparam logic [7:0] REG_ARB_ENABLE      = 8'h03;
  localparam logic [7:0] REG_RESP_DROP_COUNT = 8'h04;
  localparam logic [7:0] REG_RESP_COUNT      = 8'h05;

  // BIST COMMANDS
  localparam logic [1:0] BIST_NONE    = 2'd0;
  localparam logic [1:0] BIST_WRITE   = 2'd1;
  localparam logic [1:0] BIST_COMPARE = 2'd2;
  localparam logic [1:0] BIST_CLEAR   = 2'd3;

  localparam int MACROS_PER_PART = 6;

endpackage
