// Clock buffer with a fixed instance name, so that constraints can find its pin.
module cfr_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
