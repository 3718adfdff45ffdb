// Descriptor register that offers each descriptor to the partition it names.
module desc_steer
  import fit_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,

  input  logic                  desc_valid,
  input  logic [DESC_BITS-1:0]  desc_data,
  output logic                  desc_ready,

  output logic [PARTITIONS-1:0] part_desc_valid,  // one-hot, lane field of part_desc_data
  output logic [DESC_BITS-1:0]  part_desc_data,
  input  logic [PARTITIONS-1:0] part_desc_ready
);

  localparam int LANE_LSB = 96;

  logic                  ready;
  logic [PARTITIONS-1:0] offer_valid;
  logic                  skid_valid;
  logic [DESC_BITS-1:0]  skid_data;

  logic                  accept;
  logic                  launch;
  logic                  skid_next;
  logic [DESC_BITS-1:0]  load_data;
  logic [2:0]            load_lane;

  // LANE READINESS
  // The partitions' readies cross the strip, so they are registered here before they decide an
  // offer. A ready seen a cycle late is still good when no offer was made to
  // that partition in either of the last two cycles, because a partition lowers its ready only
  // after it takes a descriptor, or on bist_mode, which also stops every offer here. The
  // partition then gets two cycles to lower its ready, and an offered descriptor is always taken.
  logic [PARTITIONS-1:0] ready_seen;      // part_desc_ready a cycle ago
  logic [PARTITIONS-1:0] offered_before;  // offer_valid a cycle ago
  logic [PARTITIONS-1:0] lane_open;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen     <= '0;
      offered_before <= '0;
    end else begin
      ready_seen     <= part_desc_ready;
      offered_before <= offer_valid;
    end
  end

  assign lane_open = ready_seen & ~offer_valid & ~offered_before;

  // HANDSHAKES
  // A held descriptor goes first, so the link keeps its order. Ready is low whenever the skid
  // register is full, so a descriptor is accepted only into an empty skid register.
  assign accept    = desc_valid && ready;
  assign load_data = skid_valid ? skid_data : desc_data;
  assign load_lane = load_data[LANE_LSB +: 3];
  assign launch    = (skid_valid || accept) && lane_open[load_lane] && !bist_mode;
  assign skid_next = (skid_valid || accept) && !launch;

  // OFFER
  // Each offer lasts one cycle. Its data is the skid register's: that register takes the link in
  // every cycle in which it is empty, so after each cycle it holds the descriptor just loaded,
  // held or new, which is the one offered. A partition reads the data only with its valid.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      offer_valid <= '0;
    else
      offer_valid <= launch ? PARTITIONS'(1) << load_lane : '0;
  end

  // SKID REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      skid_valid <= skid_next;
      if (!skid_valid)
        skid_data <= desc_data;
    end
  end

  // Ready is registered for the pin budget, so it follows the skid register
  // and not the partition's ready in the same cycle.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= !skid_next && !bist_mode;
  end

  assign desc_ready      = ready;
  assign part_desc_valid = offer_valid;
  assign part_desc_data  = skid_data;

  // ASSERTIONS
  // An offered descriptor is always taken.
  always @(posedge core_clk) begin
    if (rst_n && offer_valid != '0)
      assert ((offer_valid & part_desc_ready) != '0);
  end

endmodule
