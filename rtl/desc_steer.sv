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
  logic [DESC_BITS-1:0]  offer_data;
  logic                  skid_valid;
  logic [DESC_BITS-1:0]  skid_data;

  logic                  accept;
  logic                  offer_taken;
  logic                  offer_free;
  logic                  skid_next;
  logic [DESC_BITS-1:0]  load_data;
  logic [PARTITIONS-1:0] load_target;

  // HANDSHAKES
  assign accept      = desc_valid && ready;
  assign offer_taken = |(offer_valid & part_desc_ready);
  assign offer_free  = (offer_valid == '0) || offer_taken;

  // A held descriptor goes first, so the link keeps its order.
  assign load_data = skid_valid ? skid_data : desc_data;

  always_comb begin
    load_target = '0;
    load_target[load_data[LANE_LSB +: 3]] = skid_valid || accept;
  end

  assign skid_next = offer_free ? 1'b0 : (skid_valid || accept);

  // OFFER REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_data  <= '0;
    end else if (offer_free) begin
      offer_valid <= load_target;
      offer_data  <= load_data;
    end
  end

  // SKID REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      skid_valid <= skid_next;
      if (accept && !offer_free)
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
  assign part_desc_data  = offer_data;

endmodule
