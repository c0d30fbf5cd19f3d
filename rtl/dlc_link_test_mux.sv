// clk_link test mux, two matched NAND stages
module dlc_link_test_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic func_n;
  logic test_n;

  // test_mode is static, so its inverter stays off the clock path and each
  // clock passes two NAND stages of the same size.
  sky130_fd_sc_hd__inv_1 u_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  // Functional clock
  sky130_fd_sc_hd__nand2_4 u_func_nand (
    .A(clk_func),
    .B(test_mode_n),
    .Y(func_n)
  );

  // Scan clock
  sky130_fd_sc_hd__nand2_4 u_test_nand (
    .A(clk_test),
    .B(test_mode),
    .Y(test_n)
  );

  // Output
  // The functional leg enters on A. From A the kit's nand2_4 gives rise
  // and fall delays that differ by 0.5 ps (ss) to 4 ps (tt, ff) less than
  // from B at this load, and that difference is duty-cycle error on
  // clk_link, whose phases may not fall under 8.0 ns.
  sky130_fd_sc_hd__nand2_4 u_out_nand (
    .A(func_n),
    .B(test_n),
    .Y(clk_out)
  );

endmodule
