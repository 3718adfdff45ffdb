// Mask SRAM port, dimension mask, popcount and the walker's next set bit.
module bitmap_pop (
  input  logic        core_clk,
  input  logic        rst_n,

  // WALKER READ
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  input  logic [6:0]  read_dim,
  input  logic        land_hold,           // a walker read may come this cycle

  // LANDING WRITE
  input  logic        land_request,
  input  logic [7:0]  land_address,
  output logic        land_grant,

  // SRAM PORT
  output logic        bmp_ce,
  output logic        bmp_we,
  output logic [7:0]  bmp_address,
  input  logic [63:0] bmp_rdata,

  // MASK RESULT
  output logic [63:0] mask,                // two cycles after the read
  output logic [6:0]  count,               // three cycles after the read

  // NEXT SET BIT OF THE WALKER
  input  logic [63:0] walk_mask,
  output logic [5:0]  walk_first,
  output logic [63:0] walk_rest
);

  // PORT
  // The walker reads only in a cycle without a landing grant.
  assign land_grant = land_request & ~land_hold;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bmp_ce <= 1'b0;
      bmp_we <= 1'b0;
    end else begin
      bmp_ce <= read_valid | land_grant;
      bmp_we <= land_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (land_grant)
      bmp_address <= land_address;
    else if (read_valid)
      bmp_address <= read_address;
  end

  // MASK REGISTER
  logic       pins_read;
  logic       data_read;
  logic [6:0] pins_dim;
  logic [6:0] data_dim;
  logic [63:0] dim_mask;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_read <= 1'b0;
      data_read <= 1'b0;
    end else begin
      pins_read <= read_valid;
      data_read <= pins_read;
    end
  end

  always_ff @(posedge core_clk) begin
    pins_dim <= read_dim;
    data_dim <= pins_dim;
  end

  always_comb begin
    for (int i = 0; i < 64; i++)
      dim_mask[i] = 7'(i) < data_dim;
  end

  always_ff @(posedge core_clk) begin
    if (data_read)
      mask <= bmp_rdata & dim_mask;
  end

  // POPCOUNT
  logic [6:0] ones;

  always_comb begin
    ones = 7'd0;
    for (int i = 0; i < 64; i++)
      ones = ones + 7'(mask[i]);
  end

  always_ff @(posedge core_clk) begin
    count <= ones;
  end

  // NEXT SET BIT
  always_comb begin
    walk_first = 6'd0;
    for (int i = 63; i >= 0; i--)
      if (walk_mask[i])
        walk_first = 6'(i);
  end

  assign walk_rest = walk_mask & (walk_mask - 64'd1);

endmodule
