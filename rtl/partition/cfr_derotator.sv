// Complex derotation of both polarizations by the conjugate carrier phasor.
module cfr_derotator (
  input  logic                clk_core,
  input  logic [3:0][9:0]     y,                // E5
  input  logic signed [8:0]   cosine,           // table stage, beside E5
  input  logic signed [8:0]   sine,
  output logic [3:0][9:0]     z_next,           // input of the E7 register
  output logic [3:0][9:0]     z,                // E7
  output logic [3:0][9:0]     y_delayed,        // E7
  output logic signed [8:0]   cosine_delayed,   // E7
  output logic signed [8:0]   sine_delayed
);

  logic [3:0][9:0]   y_e6;
  logic signed [8:0] cosine_e6;
  logic signed [8:0] sine_e6;

  // INTERPOLANT AND PHASOR DELAY
  always_ff @(posedge clk_core) begin
    y_e6           <= y;
    y_delayed      <= y_e6;
    cosine_e6      <= cosine;
    cosine_delayed <= cosine_e6;
    sine_e6        <= sine;
    sine_delayed   <= sine_e6;
  end

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    logic signed [9:0]  in_phase;
    logic signed [9:0]  quadrature;
    logic signed [18:0] in_phase_cosine;      // E6
    logic signed [18:0] quadrature_sine;
    logic signed [18:0] quadrature_cosine;
    logic signed [18:0] in_phase_sine;
    logic signed [11:0] real_part;
    logic signed [11:0] imaginary_part;

    assign in_phase   = y[2*polarization];
    assign quadrature = y[2*polarization+1];

    // E6 PRODUCTS
    always_ff @(posedge clk_core) begin
      in_phase_cosine   <= in_phase * cosine;
      quadrature_sine   <= quadrature * sine;
      quadrature_cosine <= quadrature * cosine;
      in_phase_sine     <= in_phase * sine;
    end

    // E7 SUMS
    assign real_part      = 12'((20'(in_phase_cosine) + 20'(quadrature_sine)) >>> 8);
    assign imaginary_part = 12'((20'(quadrature_cosine) - 20'(in_phase_sine)) >>> 8);

    assign z_next[2*polarization]   = (real_part > 12'sd511) ? 10'h1ff : (real_part < -12'sd512) ? 10'h200 : real_part[9:0];
    assign z_next[2*polarization+1] = (imaginary_part > 12'sd511) ? 10'h1ff : (imaginary_part < -12'sd512) ? 10'h200 : imaginary_part[9:0];
  end

  always_ff @(posedge clk_core) begin
    z <= z_next;
  end

endmodule
