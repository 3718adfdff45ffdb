// Behavioural model of the fakeram7_128x64 macro with a stuck-at fault hook.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
  string       instance_path;

  initial instance_path = $sformatf("%m");

  // FAULT SELECTION
  function automatic bit fault_selected();
    string target;
    int    start;
    target = sram_fault_pkg::fault_instance;
    if (target.len() == 0)
      return 1'b0;
    if (instance_path == target)
      return 1'b1;
    start = instance_path.len() - target.len() - 1;
    if (start < 0)
      return 1'b0;
    return instance_path.substr(start, instance_path.len() - 1) == {".", target};
  endfunction

  function automatic logic [63:0] read_word(input logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    if (fault_selected() && int'(address) == sram_fault_pkg::fault_address)
      word[sram_fault_pkg::fault_bit] = sram_fault_pkg::fault_value;
    return word;
  endfunction

  // ACCESS
  // A write stores the data and leaves rd_out as it was.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= read_word(addr_in);
    end
  end

endmodule
