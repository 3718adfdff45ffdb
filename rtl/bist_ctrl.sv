// March C- sequencer for every memory collar, with its command pipeline along the strip.
module bist_ctrl
  import fit_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        bist_mode,
  input  logic                        bist_start,     // asynchronous pin
  input  logic                        start_write,    // BIST_CTRL[0] written with 1

  input  logic [PARTITIONS-1:0]       part_bist_fail,

  // command for each pair of partitions, pair p drives u_part(2p) and u_part(2p+1)
  output logic [PARTITIONS/2-1:0]     pair_valid,
  output logic [2*(PARTITIONS/2)-1:0] pair_op,        // pair p at [2p+1:2p]
  output logic [8*(PARTITIONS/2)-1:0] pair_addr,      // pair p at [8p+7:8p]
  output logic [PARTITIONS/2-1:0]     pair_invert,
  output logic [PARTITIONS/2-1:0]     pair_checker,

  output logic                        bist_done,
  output logic                        bist_fail,
  output logic                        bist_running,
  output logic [15:0]                 bist_cycles
);

  localparam int PAIRS        = PARTITIONS / 2;
  localparam int COMMAND_BITS = 13;  // {valid, op, addr, invert, checker}
  localparam int LAST_ADDRESS = 255;

  // The last command needs the strip stages, the partition's input register,
  // the macro read, the collar compare, the sticky flag and the partition's
  // fail register before the fail flags settle. Sixteen cycles covers that
  // with room for one more register inside a partition.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  // START
  logic start_sync;
  logic start_seen;
  logic start;

  sync_2ff #(.RESET_VALUE(1'b0)) u_start_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (bist_start),
    .q     (start_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      start_seen <= 1'b0;
    else
      start_seen <= start_sync;
  end

  state_t state;

  assign start = bist_mode && (state == IDLE) && ((start_sync && !start_seen) || start_write);

  // SEQUENCER
  logic       checkerboard;  // pass 0 solid, pass 1 checkerboard
  logic [2:0] element;
  logic [7:0] address;
  logic       second;        // second operation of a read-write pair
  logic [4:0] drain_count;
  logic       paired;
  logic       down;
  logic       address_end;

  assign paired      = (element != 3'd0) && (element != 3'd5);
  assign down        = (element == 3'd3) || (element == 3'd4);
  assign address_end = down ? (address == 8'd0) : (address == 8'(LAST_ADDRESS));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      checkerboard <= 1'b0;
      element      <= '0;
      address      <= '0;
      second       <= 1'b0;
      drain_count  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= CLEAR;
        end

        CLEAR: begin
          state        <= MARCH;
          checkerboard <= 1'b0;
          element      <= '0;
          address      <= '0;
          second       <= 1'b0;
        end

        MARCH: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!address_end) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              element      <= '0;
              address      <= '0;
              checkerboard <= 1'b1;
              if (checkerboard) begin
                state       <= DRAIN;
                drain_count <= '0;
              end
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'(LAST_ADDRESS) : 8'd0;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'(DRAIN_CYCLES - 1))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // COMMAND
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  logic [COMMAND_BITS-1:0] command;
  logic [1:0]              command_op;
  logic                    command_invert;

  always_comb begin
    if (second) begin
      command_op     = BIST_WRITE;
      command_invert = (element == 3'd1) || (element == 3'd3);
    end else begin
      command_op     = (element == 3'd0) ? BIST_WRITE : BIST_COMPARE;
      command_invert = (element == 3'd2) || (element == 3'd4);
    end
  end

  always_comb begin
    case (state)
      CLEAR:   command = {1'b1, BIST_CLEAR, 8'd0, 1'b0, 1'b0};
      MARCH:   command = {1'b1, command_op, address, command_invert, checkerboard};
      default: command = {1'b0, BIST_NONE, 8'd0, 1'b0, 1'b0};
    endcase
  end

  // STRIP PIPELINE
  // Every command is complete in itself, so each pair may sit one stage
  // further down the strip than the pair before it.
  logic [COMMAND_BITS-1:0] command_out;
  logic [COMMAND_BITS-1:0] stage [PAIRS];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_out <= '0;
      for (int pair = 0; pair < PAIRS; pair++)
        stage[pair] <= '0;
    end else begin
      command_out <= command;
      stage[0]    <= command_out;
      for (int pair = 1; pair < PAIRS; pair++)
        stage[pair] <= stage[pair-1];
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    assign pair_valid[pair]       = stage[pair][12];
    assign pair_op[2*pair +: 2]   = stage[pair][11:10];
    assign pair_addr[8*pair +: 8] = stage[pair][9:2];
    assign pair_invert[pair]      = stage[pair][1];
    assign pair_checker[pair]     = stage[pair][0];
  end

  // RESULT
  logic [PARTITIONS-1:0] fail_seen;
  logic                  done;
  logic                  fail;
  logic [15:0]           cycles;
  logic                  finish;

  assign finish = (state == DRAIN) && (drain_count == 5'(DRAIN_CYCLES - 1));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen <= '0;
      done      <= 1'b0;
      fail      <= 1'b0;
      cycles    <= '0;
    end else begin
      fail_seen <= part_bist_fail;
      if (start) begin
        done   <= 1'b0;
        fail   <= 1'b0;
        cycles <= '0;
      end else if (state != IDLE) begin
        cycles <= cycles + 16'd1;
      end
      if (finish) begin
        done <= 1'b1;
        fail <= |fail_seen;
      end
    end
  end

  assign bist_done    = done;
  assign bist_fail    = fail;
  assign bist_running = state != IDLE;
  assign bist_cycles  = cycles;

endmodule
