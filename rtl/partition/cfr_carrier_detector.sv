// Decision-directed carrier phase detector over both polarizations.
module cfr_carrier_detector (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic [3:0][9:0]    z,                 // E7
  input  logic [3:0][2:0]    levels,            // E7
  input  logic               track_e7,          // burst symbol with j of 40 or more
  input  logic               correct_e7,        // burst symbol with j of 32
  input  logic               pilot_detected,
  output logic signed [15:0] carrier_error,     // C2
  output logic               carrier_update,    // C2
  output logic               phase_correct      // C2
);

  logic signed [12:0] quadrature_level [2];   // C1, zQ kI
  logic signed [12:0] in_phase_level [2];     // C1, zI kQ
  logic               track_c1;
  logic               correct_c1;
  logic signed [15:0] sum;

  // C1 PRODUCTS
  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    logic signed [9:0] z_in_phase;
    logic signed [9:0] z_quadrature;
    logic signed [2:0] level_in_phase;
    logic signed [2:0] level_quadrature;

    assign z_in_phase       = z[2*polarization];
    assign z_quadrature     = z[2*polarization+1];
    assign level_in_phase   = levels[2*polarization];
    assign level_quadrature = levels[2*polarization+1];

    always_ff @(posedge clk_core) begin
      quadrature_level[polarization] <= z_quadrature * level_in_phase;
      in_phase_level[polarization]   <= z_in_phase * level_quadrature;
    end
  end

  // C2 SUM
  // Four products of at most 1536 each cannot reach the s16 limits, so no saturation is built.
  assign sum = 16'(quadrature_level[0]) - 16'(in_phase_level[0]) + 16'(quadrature_level[1]) - 16'(in_phase_level[1]);

  always_ff @(posedge clk_core) begin
    carrier_error <= sum;
  end

  // LOOP FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      track_c1       <= 1'b0;
      correct_c1     <= 1'b0;
      carrier_update <= 1'b0;
      phase_correct  <= 1'b0;
    end else begin
      track_c1       <= track_e7;
      correct_c1     <= correct_e7;
      carrier_update <= track_c1;
      phase_correct  <= correct_c1 & pilot_detected;
    end
  end

endmodule
