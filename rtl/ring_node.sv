// Register ring node with its request and acknowledge crossing into core_clk.
module ring_node
  import fit_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // REGISTER ACCESS
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [2:0]  reg_status
);

  localparam logic [2:0] STATUS_OK         = RING_OK[2:0];
  localparam logic [2:0] STATUS_BUSY       = RING_BUSY[2:0];
  localparam logic [2:0] STATUS_CORE_RESET = RING_CORE_RESET[2:0];
  localparam logic [2:0] STATUS_NOTHING    = RING_NOTHING[2:0];

  // Ring-domain handshake state
  logic        request;
  logic        request_write;                  // payload, held while request is high
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        ring_reset_flag;
  logic        core_reset_ack;

  // Core-domain handshake state
  logic        acknowledge;
  logic [31:0] core_rdata;                     // result, held while acknowledge is high
  logic [2:0]  core_status;
  logic        core_reset_flag;
  logic        ring_reset_ack;
  logic        request_seen_low;
  logic        access_busy;

  // SYNCHRONIZERS INTO RING_CLK
  logic acknowledge_sync;
  logic core_reset_flag_sync;
  logic ring_reset_ack_sync;

  // The acknowledge reads as high until seen, so a ring that leaves reset
  // waits for the core side to be idle.
  sync_2ff #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_core_reset_flag_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_reset_flag),
    .q     (core_reset_flag_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_ring_reset_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ring_reset_ack),
    .q     (ring_reset_ack_sync)
  );

  // SYNCHRONIZERS INTO CORE_CLK
  logic request_sync;
  logic ring_reset_flag_sync;
  logic core_reset_ack_sync;

  // The request reads as high until seen, so request_seen_low is only set
  // by a request that is really low.
  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_ring_reset_flag_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_reset_flag),
    .q     (ring_reset_flag_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_core_reset_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_reset_ack),
    .q     (core_reset_ack_sync)
  );

  // FRAME ALIGNMENT
  // A frame that is already running when the ring reset ends is dropped
  // whole, so its tail is never parsed as a new frame. previous_valid has no
  // reset, since it must follow ring_in_valid during the reset.
  logic previous_valid;
  logic aligned;
  logic byte_valid;

  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      aligned <= 1'b0;
    else if (!previous_valid)
      aligned <= 1'b1;
  end

  assign byte_valid = ring_in_valid & (aligned | ~previous_valid);

  // FRAME POSITION
  logic [2:0] byte_index;
  logic       frame_target;
  logic [1:0] frame_command;
  logic       first_byte;
  logic [3:0] hop;
  logic [1:0] command;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      byte_index <= 3'd0;
    else if (!byte_valid || byte_index == 3'd6)
      byte_index <= 3'd0;
    else
      byte_index <= byte_index + 3'd1;
  end

  assign first_byte = byte_valid & (byte_index == 3'd0);
  assign hop        = ring_in_data[3:0];
  assign command    = ring_in_data[7:6];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_target  <= 1'b0;
      frame_command <= RING_NOP;
    end else if (first_byte) begin
      frame_target  <= (hop == 4'd0) & (command != RING_NOP);
      frame_command <= command;
    end
  end

  // BYTES OF A TARGET FRAME
  logic target_byte;
  logic fetch_frame;
  logic address_byte;
  logic data_byte;
  logic last_data_byte;
  logic status_byte;

  assign target_byte    = byte_valid & frame_target;
  assign fetch_frame    = frame_command == RING_FETCH;
  assign address_byte   = target_byte & (byte_index == 3'd1);
  assign data_byte      = target_byte & (byte_index >= 3'd2) & (byte_index <= 3'd5);
  assign last_data_byte = target_byte & (byte_index == 3'd5);
  assign status_byte    = target_byte & (byte_index == 3'd6);

  // FRAME FIELDS
  // A write frame keeps its address and first data bytes here until byte 5,
  // so the request payload of an earlier access stays untouched.
  logic [7:0]  frame_address;
  logic [23:0] frame_data;

  always_ff @(posedge ring_clk) begin
    if (address_byte && frame_command == RING_WRITE)
      frame_address <= ring_in_data;
    // Bytes are placed by a case rather than a part-select at a variable offset. Yosys writes
    // that select out as a part-select with a negative base, which Verilator evaluates wrongly.
    if (data_byte && frame_command == RING_WRITE) begin
      case (byte_index)
        3'd2: frame_data[7:0]   <= ring_in_data;
        3'd3: frame_data[15:8]  <= ring_in_data;
        3'd4: frame_data[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ACCESS START
  // A read is decided at its address byte and a write at its last data byte.
  // An access that finds the previous one complete but its acknowledge not
  // yet low is taken and waits in request_pending, and its request rises once
  // the handshake is idle.
  logic       request_pending;
  logic       core_blocked;
  logic       reset_clearing;
  logic       handshake_idle;
  logic       access_open;
  logic [2:0] start_status;
  logic [2:0] frame_status;
  logic       decision_byte;
  logic       start_read;
  logic       start_write;
  logic       start_access;

  assign core_blocked   = core_reset_flag_sync | core_reset_ack;
  assign reset_clearing = ring_reset_flag | ring_reset_ack_sync;
  assign handshake_idle = ~request & ~acknowledge_sync & ~reset_clearing;
  assign access_open    = request_pending | (request & ~acknowledge_sync);

  always_comb begin
    if (core_blocked)
      start_status = STATUS_CORE_RESET;
    else if (reset_clearing || access_open)
      start_status = STATUS_BUSY;
    else
      start_status = STATUS_OK;
  end

  assign decision_byte = (address_byte & (frame_command == RING_READ)) | (last_data_byte & (frame_command == RING_WRITE));
  assign start_read    = address_byte & (frame_command == RING_READ) & (start_status == STATUS_OK);
  assign start_write   = last_data_byte & (frame_command == RING_WRITE) & (start_status == STATUS_OK);
  assign start_access  = start_read | start_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      frame_status <= STATUS_OK;
    else if (decision_byte)
      frame_status <= start_status;
  end

  // PAYLOAD
  // No reset here, so a request caught by the core side just as the ring
  // resets still carries its own address and data. A new payload may be
  // loaded in the cycle in which the previous request falls, because the core
  // side's acknowledge is still high then and keeps reg_valid low.
  always_ff @(posedge ring_clk) begin
    if (start_read) begin
      request_write   <= 1'b0;
      request_address <= ring_in_data;
    end
    if (start_write) begin
      request_write   <= 1'b1;
      request_address <= frame_address;
      request_data    <= {ring_in_data, frame_data};
    end
  end

  // REQUEST AND RESULT
  logic        last_was_read;
  logic [2:0]  last_status;
  logic [31:0] last_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request         <= 1'b0;
      request_pending <= 1'b0;
      last_was_read   <= 1'b0;
      last_status     <= STATUS_NOTHING;
      last_data       <= 32'd0;
    end else if (start_access) begin
      request         <= handshake_idle;
      request_pending <= ~handshake_idle;
      last_was_read   <= start_read;
      last_status     <= STATUS_BUSY;
    end else if ((request || request_pending) && core_reset_flag_sync) begin
      request         <= 1'b0;
      request_pending <= 1'b0;
      last_status     <= STATUS_CORE_RESET;
    end else if (request && acknowledge_sync) begin
      request         <= 1'b0;
      last_status     <= core_status;
      last_data       <= core_rdata;
    end else if (request_pending && handshake_idle) begin
      request         <= 1'b1;
      request_pending <= 1'b0;
    end
  end

  // RESET FLAGS, RING SIDE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_reset_flag <= 1'b1;
      core_reset_ack  <= 1'b0;
    end else begin
      if (ring_reset_ack_sync)
        ring_reset_flag <= 1'b0;
      core_reset_ack <= core_reset_flag_sync;
    end
  end

  // FETCH RESULT
  // Read data leaves from byte 2 on, the status at byte 6. A read that
  // completes in between is reported as still busy, since its data missed the
  // frame.
  logic       read_result_ready;
  logic       fetch_data_taken;
  logic       send_read_data;
  logic [2:0] fetch_status;

  assign read_result_ready = last_was_read & (last_status == STATUS_OK);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      fetch_data_taken <= 1'b0;
    else if (target_byte && byte_index == 3'd2)
      fetch_data_taken <= read_result_ready;
  end

  assign send_read_data = fetch_frame & data_byte & ((byte_index == 3'd2) ? read_result_ready : fetch_data_taken);

  always_comb begin
    if (read_result_ready && !fetch_data_taken)
      fetch_status = STATUS_BUSY;
    else
      fetch_status = last_status;
  end

  // OUTPUT BYTE
  logic [7:0] next_data;

  always_comb begin
    next_data = ring_in_data;
    if (first_byte) begin
      if (hop != 4'hF)
        next_data[3:0] = hop - 4'd1;
    end else if (send_read_data) begin
      next_data = last_data[8*(byte_index - 3'd2) +: 8];
    end else if (status_byte) begin
      next_data = {5'd0, fetch_frame ? fetch_status : frame_status};
    end
    if (!byte_valid)
      next_data = 8'd0;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data  <= next_data;
    end
  end

  // CORE SIDE
  // reg_valid is decoded from flops rather than registered, so a write
  // caught as the ring resets is performed by the third core_clk edge.
  logic core_ready;
  logic access_finish;

  assign core_ready    = ~core_reset_flag & ~core_reset_ack_sync & ~ring_reset_flag_sync & ~ring_reset_ack & request_seen_low;
  assign reg_valid     = core_ready & request_sync & ~access_busy & ~acknowledge;
  assign access_finish = (access_busy | reg_valid) & reg_done;

  assign reg_write = request_write;
  assign reg_addr  = request_address;
  assign reg_wdata = request_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_busy      <= 1'b0;
      acknowledge      <= 1'b0;
      request_seen_low <= 1'b0;
    end else begin
      if (reg_valid && !reg_done)
        access_busy <= 1'b1;
      else if (reg_done)
        access_busy <= 1'b0;
      if (access_finish && request_sync && !ring_reset_flag_sync)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
      if (!request_sync)
        request_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_finish) begin
      core_rdata  <= reg_rdata;
      core_status <= reg_status;
    end
  end

  // RESET FLAGS, CORE SIDE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
      ring_reset_ack  <= 1'b0;
    end else begin
      if (core_reset_ack_sync)
        core_reset_flag <= 1'b0;
      ring_reset_ack <= ring_reset_flag_sync;
    end
  end

endmodule
