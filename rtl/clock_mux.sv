// Static clock select between the functional and the test clock.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_func;

endmodule
