// Pointer SRAM port and the one-cycle pointer-pair-to-bounds stage.
module ptr_bounds
  import fit_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // WALKER READ
  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  input  logic        land_hold,           // a walker read may come this cycle

  // LANDING WRITE
  input  logic [1:0]  land_request,        // bank 0 and bank 1
  input  logic [7:0]  land_address,
  output logic        land_grant,

  // SRAM PORTS
  output logic        ptr0_ce,
  output logic        ptr0_we,
  output logic [7:0]  ptr0_address,
  input  logic [63:0] ptr0_rdata,
  output logic        ptr1_ce,
  output logic        ptr1_we,
  output logic [7:0]  ptr1_address,
  input  logic [63:0] ptr1_rdata,

  // BOUNDS STAGE CONTROL
  input  logic        bounds_valid,
  input  logic        lo_held,
  input  logic [31:0] held_lo,
  input  logic        lo_upper,
  input  logic        hi_held,
  input  logic [31:0] held_hi,
  input  logic        hi_live,
  input  logic        hi_upper,
  input  logic [47:0] crd_base,

  // BOUNDS RESULT
  output logic        result_valid,
  output logic [31:0] result_lo,
  output logic [31:0] result_hi,
  output logic        result_bad,
  output logic        result_empty,
  output logic [47:0] result_lo_address,
  output logic [47:0] result_hi_address
);

  // PORT ARBITRATION
  // The walker holds landings off in the cycle that it may read, and otherwise reads
  // only in a cycle without a landing, so the grant needs no lookup result.
  logic land_bank;
  logic land_ok;

  assign land_bank  = land_request[1];
  assign land_ok    = (|land_request) & ~land_hold;
  assign land_grant = land_ok;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr0_ce <= 1'b0;
      ptr0_we <= 1'b0;
      ptr1_ce <= 1'b0;
      ptr1_we <= 1'b0;
    end else begin
      ptr0_ce <= (read_valid & ~read_bank) | (land_ok & ~land_bank);
      ptr0_we <= land_ok & ~land_bank;
      ptr1_ce <= (read_valid & read_bank) | (land_ok & land_bank);
      ptr1_we <= land_ok & land_bank;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid && !read_bank)
      ptr0_address <= read_address;
    else if (land_ok && !land_bank)
      ptr0_address <= land_address;
    if (read_valid && read_bank)
      ptr1_address <= read_address;
    else if (land_ok && land_bank)
      ptr1_address <= land_address;
  end

  // READ DATA
  logic        pins_read;
  logic        pins_bank;
  logic        data_read;
  logic        data_bank;
  logic [63:0] live_word;
  logic [63:0] held_word;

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
    pins_bank <= read_bank;
    data_bank <= pins_bank;
  end

  assign live_word = data_bank ? ptr1_rdata : ptr0_rdata;

  always_ff @(posedge core_clk) begin
    if (data_read)
      held_word <= live_word;
  end

  // BOUNDS
  // The second word of a pair that straddles two words arrives in this cycle
  // and is used straight from the SRAM, only for the hi compare.
  logic [31:0] lo;
  logic [31:0] hi;

  always_comb begin
    if (lo_held)
      lo = held_lo;
    else if (lo_upper)
      lo = held_word[63:32];
    else
      lo = held_word[31:0];

    if (hi_held)
      hi = held_hi;
    else if (hi_live)
      hi = live_word[31:0];
    else if (hi_upper)
      hi = held_word[63:32];
    else
      hi = held_word[31:0];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= bounds_valid;
  end

  // The hi address is formed after the result register, away from the SRAM output. The
  // walker holds crd_base steady into the next cycle, where the address is used.
  always_ff @(posedge core_clk) begin
    if (bounds_valid) begin
      result_lo         <= lo;
      result_hi         <= hi;
      result_bad        <= hi < lo;
      result_empty      <= hi == lo;
      result_lo_address <= {crd_base[47:2] + 46'(lo), 2'b00};
    end
  end

  assign result_hi_address = {crd_base[47:2] + 46'(result_hi), 2'b00};

  // ASSERTIONS
  // The result follows the bounds stage by exactly one cycle.
  logic bounds_seen;

  always @(posedge core_clk) begin
    bounds_seen <= rst_n & bounds_valid;
    if (rst_n && bounds_seen)
      assert (result_valid);
  end

endmodule
