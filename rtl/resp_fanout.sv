// Refill response buffer with credit return and a registered broadcast to the partitions.
module resp_fanout
  import fit_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     bist_mode,

  input  logic                     resp_valid,
  input  logic [TOP_TAG_BITS-1:0]  resp_tag,
  input  logic [BLOCK_BITS-1:0]    resp_data,
  output logic                     resp_credit,

  output logic [PARTITIONS-1:0]    part_resp_valid,  // one-hot, partition of the tag's [11:9]
  output logic [PART_TAG_BITS-1:0] part_resp_tag,
  output logic [BLOCK_BITS-1:0]    part_resp_data,
  input  logic [PARTITIONS-1:0]    part_resp_ready,

  output logic                     resp_buffered,    // pulse for RESP_COUNT
  output logic                     resp_dropped      // pulse for RESP_DROP_COUNT
);

  localparam int ENTRIES    = RESP_CREDITS;
  localparam int SLOT_LIMIT = SLOTS - 1;  // highest slot a partition has

  // The first credit must leave the output flop in the eighth cycle after
  // core_rst_n rises. Two cycles go to the reset synchronizer, so the
  // counter below holds the grants for four more.
  localparam int CREDIT_START_WAIT = 4;

  logic [ENTRIES-1:0]       entry_valid;
  logic [TOP_TAG_BITS-1:0]  entry_tag [ENTRIES];
  logic [BLOCK_BITS-1:0]    entry_data [ENTRIES];
  logic [ENTRIES-1:0]       older [ENTRIES];  // older[i][j]: entry i arrived before entry j

  logic [PARTITIONS-1:0]    send_valid;
  logic [PART_TAG_BITS-1:0] send_tag;
  logic [BLOCK_BITS-1:0]    send_data;

  // INPUT REGISTER
  // The response link is registered at the pins before anything decodes it:
  // a port path has half a cycle, and the store decision reaches every data
  // bit of the buffer. The register needs no enable and no reset for its data;
  // only a valid stored in it arrives, in the next cycle.
  logic                    in_valid;
  logic [TOP_TAG_BITS-1:0] in_tag;
  logic [BLOCK_BITS-1:0]   in_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= resp_valid;
  end

  always_ff @(posedge core_clk) begin
    in_tag  <= resp_tag;
    in_data <= resp_data;
  end

  // ARRIVAL
  logic               arrive;
  logic               slot_bad;
  logic               full;
  logic               store;
  logic [ENTRIES-1:0] store_select;

  assign arrive   = in_valid && !bist_mode;
  assign slot_bad = in_tag[8:3] > 6'(SLOT_LIMIT);
  assign full     = &entry_valid;
  assign store    = arrive && !slot_bad && !full;

  always_comb begin
    store_select = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry])
        store_select = ENTRIES'(1) << entry;
    end
    if (!store)
      store_select = '0;
  end

  // OLDEST ELIGIBLE ENTRY
  // The partitions' readies are registered here before they select an entry,
  // since they cross the strip. A ready seen a cycle late is still good when
  // the broadcast register has held nothing for that partition in either of
  // the last two cycles, because a partition lowers its ready only after it
  // takes a response. The landing buffer then gets two cycles to lower it.
  logic [PARTITIONS-1:0] ready_seen;   // part_resp_ready a cycle ago
  logic [PARTITIONS-1:0] sent_before;  // send_valid a cycle ago
  logic [ENTRIES-1:0]    eligible;
  logic [ENTRIES-1:0]    send_select;
  logic                  send_any;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen  <= '0;
      sent_before <= '0;
    end else begin
      ready_seen  <= part_resp_ready;
      sent_before <= send_valid;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = entry_valid[entry]
                      && ready_seen[entry_tag[entry][11:9]]
                      && !send_valid[entry_tag[entry][11:9]]
                      && !sent_before[entry_tag[entry][11:9]];
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_select[entry] = eligible[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && eligible[other] && older[other][entry])
          send_select[entry] = 1'b0;
      end
    end
  end

  // An offered response is always taken (see the assertion below), so the broadcast register
  // is free in every cycle and part_resp_ready reaches no enable in the cycle it arrives.
  assign send_any = eligible != '0;

  // BUFFER ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_tag[entry]   <= '0;
        entry_data[entry]  <= '0;
        older[entry]       <= '0;
      end else begin
        if (store_select[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_tag[entry]   <= in_tag;
          entry_data[entry]  <= in_data;
        end else if (send_select[entry]) begin
          entry_valid[entry] <= 1'b0;
        end

        // A new entry is younger than every other.
        for (int other = 0; other < ENTRIES; other++) begin
          if (store_select[entry])
            older[entry][other] <= 1'b0;
          else if (store_select[other])
            older[entry][other] <= 1'b1;
        end
      end
    end

  end

  // BROADCAST REGISTER
  logic [TOP_TAG_BITS-1:0] select_tag;
  logic [BLOCK_BITS-1:0]   select_data;

  always_comb begin
    select_tag  = '0;
    select_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select_tag  = select_tag  | ({TOP_TAG_BITS{send_select[entry]}} & entry_tag[entry]);
      select_data = select_data | ({BLOCK_BITS{send_select[entry]}} & entry_data[entry]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= '0;
      send_tag   <= '0;
      send_data  <= '0;
    end else begin
      send_valid <= send_any ? (PARTITIONS'(1) << select_tag[11:9]) : '0;
      if (send_any) begin
        send_tag  <= select_tag[PART_TAG_BITS-1:0];
        send_data <= select_data;
      end
    end
  end

  assign part_resp_valid = send_valid;
  assign part_resp_tag   = send_tag;
  assign part_resp_data  = send_data;

  // CREDITS
  // Credits owed to the fabric start at the full count, then gain one for
  // every entry sent and every response dropped for its slot.
  logic [2:0] start_count;
  logic       start_done;
  logic [3:0] owed;
  logic       grant;
  logic       credit;

  assign start_done = start_count == 3'(CREDIT_START_WAIT);
  assign grant      = start_done && (owed != '0) && !bist_mode;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      owed        <= 4'(RESP_CREDITS);
      credit      <= 1'b0;
    end else begin
      if (!start_done)
        start_count <= start_count + 3'd1;
      owed   <= owed + 4'(send_any) + 4'(arrive && slot_bad) - 4'(grant);
      credit <= grant;
    end
  end

  assign resp_credit = credit;

  // STATUS PULSES
  // A response with no free entry breaks the credit rule. It is dropped and
  // counted but earns no credit, so the fabric's count is not inflated.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_buffered <= 1'b0;
      resp_dropped  <= 1'b0;
    end else begin
      resp_buffered <= store;
      resp_dropped  <= arrive && (slot_bad || full);
    end
  end

  // ASSERTIONS
  // An offered response is always taken, so the broadcast register never holds one.
  always @(posedge core_clk) begin
    if (rst_n && send_valid != '0)
      assert ((send_valid & part_resp_ready) != '0);
  end

endmodule
