// Lane output registers that spread each partition's token over the field-ordered pins.
module lane_merge
  import fit_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             bist_mode,

  input  logic [PARTITIONS-1:0]            part_lane_valid,
  input  logic [PARTITIONS*TOKEN_BITS-1:0] part_lane_data,   // lane k at [68k+67:68k]
  output logic [PARTITIONS-1:0]            part_lane_ready,

  output logic [PARTITIONS-1:0]            lane_valid,
  input  logic [PARTITIONS-1:0]            lane_ready,
  output logic [2*PARTITIONS-1:0]          lane_kind,
  output logic [2*PARTITIONS-1:0]          lane_level,
  output logic [32*PARTITIONS-1:0]         lane_crd,
  output logic [32*PARTITIONS-1:0]         lane_ref
);

  for (genvar lane = 0; lane < PARTITIONS; lane++) begin : gen_lane

    logic                  ready;
    logic                  out_valid;
    logic [TOKEN_BITS-1:0] out_data;
    logic                  skid_valid;
    logic [TOKEN_BITS-1:0] skid_data;

    logic                  accept;
    logic                  out_free;
    logic                  skid_next;
    logic [TOKEN_BITS-1:0] in_data;

    assign in_data   = part_lane_data[lane*TOKEN_BITS +: TOKEN_BITS];
    assign accept    = part_lane_valid[lane] && ready;
    assign out_free  = !out_valid || lane_ready[lane];
    assign skid_next = out_free ? 1'b0 : (skid_valid || accept);

    // PIN REGISTER
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_data  <= '0;
      end else if (out_free) begin
        out_valid <= skid_valid || accept;
        out_data  <= skid_valid ? skid_data : in_data;
      end
    end

    // SKID REGISTER
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
        skid_data  <= '0;
      end else begin
        skid_valid <= skid_next;
        if (accept && !out_free)
          skid_data <= in_data;
      end
    end

    // The partition sees a registered ready, so lane_ready never crosses
    // the strip in the cycle that it arrives.
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n)
        ready <= 1'b0;
      else
        ready <= !skid_next && !bist_mode;
    end

    // FIELD ORDER
    assign part_lane_ready[lane]       = ready;
    assign lane_valid[lane]            = out_valid;
    assign lane_kind[2*lane +: 2]      = out_data[1:0];
    assign lane_level[2*lane +: 2]     = out_data[3:2];
    assign lane_crd[32*lane +: 32]     = out_data[35:4];
    assign lane_ref[32*lane +: 32]     = out_data[67:36];

  end

endmodule
