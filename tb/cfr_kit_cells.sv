// Zero-delay models of the four kit cells that the RTL instantiates, for Verilator runs outside sign-off.
module BUFx4_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule

module INVx2_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// The enable is latched while CLK is low, as in the kit's cell.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
