// Static clock select, built from kit cells so that the tree sees one known gate.
module cfr_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,   // scan_mode, static in every mode
  output logic clk_out
);

  logic select_func;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
