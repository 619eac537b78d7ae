module prc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic func_n;
  logic test_n;

  prc_cell_inv u_select_inv (
    .a(test_mode),
    .y(test_mode_n)
  );

  // matched inverting pairs, so rise and fall see the same cells
  prc_cell_nand2 u_func_nand (
    .a(clk_func),
    .b(test_mode_n),
    .y(func_n)
  );

  prc_cell_nand2 u_test_nand (
    .a(clk_test),
    .b(test_mode),
    .y(test_n)
  );

  prc_cell_nand2 u_out_nand (
    .a(func_n),
    .b(test_n),
    .y(clk_out)
  );

endmodule
