// Lane token buffer that holds tokens against lane back-pressure.
module out_pack
  import fit_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  // TOKENS FROM THE READER
  input  logic                  token_valid,
  input  logic [TOKEN_BITS-1:0] token_data,
  output logic [2:0]            occupancy,        // buffer plus output register

  // LANE
  output logic                  lane_valid,
  output logic [TOKEN_BITS-1:0] lane_data,
  input  logic                  lane_ready,

  // TERMINAL TOKENS
  output logic                  context_release,
  output logic                  error_sent,
  output logic [7:0]            error_code,
  output logic [1:0]            error_level
);

  localparam int PW = $clog2(DEPTH);

  // BUFFER
  logic [TOKEN_BITS-1:0] buffer [DEPTH];
  logic [PW-1:0]         write_pointer;
  logic [PW-1:0]         read_pointer;
  logic [PW:0]           count;
  logic                  lane_taken;
  logic                  load_output;
  logic                  bypass;
  logic                  buffer_write;

  // A token goes straight to the lane register when nothing waits ahead of it.
  assign lane_taken   = lane_valid & lane_ready;
  assign load_output  = (count != '0) & (~lane_valid | lane_ready);
  assign bypass       = token_valid & (count == '0) & (~lane_valid | lane_ready);
  assign buffer_write = token_valid & ~bypass;

  always_ff @(posedge core_clk) begin
    if (buffer_write)
      buffer[write_pointer] <= token_data;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      lane_valid    <= 1'b0;
    end else begin
      if (buffer_write)
        write_pointer <= write_pointer + 1'b1;
      if (load_output)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (PW+1)'(buffer_write) - (PW+1)'(load_output);
      if (load_output || bypass)
        lane_valid <= 1'b1;
      else if (lane_taken)
        lane_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_output)
      lane_data <= buffer[read_pointer];
    else if (bypass)
      lane_data <= token_data;
  end

  assign occupancy = 3'(count) + 3'(lane_valid);

  // TERMINAL TOKENS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_release <= 1'b0;
      error_sent      <= 1'b0;
    end else begin
      context_release <= lane_taken & lane_data[1];
      error_sent      <= lane_taken & (lane_data[1:0] == TOKEN_ERROR);
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_taken && lane_data[1:0] == TOKEN_ERROR) begin
      error_code  <= lane_data[43:36];
      error_level <= lane_data[3:2];
    end
  end

endmodule
