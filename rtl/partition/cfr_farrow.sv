// Cubic Farrow interpolator for the on-time and mid interpolants of both polarizations.
module cfr_farrow #(
  parameter int TAPS = 4
) (
  input  logic                 clk_core,
  input  logic [3:0][7:0][7:0] window,
  input  logic [1:0]           phase_integer,   // timing_phase[23:22]
  input  logic [7:0]           mu,              // timing_phase[21:14]
  output logic [3:0][9:0]      y,               // on-time, E5
  output logic [3:0][9:0]      y_mid            // mid, E5
);

  // Only the four-tap window and sub-filters are built.
  initial assert (TAPS == 4);

  logic [1:0]         base;                 // i + 2, index of W[i+2]
  logic [7:0]         mu_e2;
  logic [7:0]         mu_e3;
  logic [7:0]         mu_e4;
  logic signed [7:0]  center [4][5];        // b of the sub-filters at W[position]
  logic signed [8:0]  d1 [4][5];
  logic signed [11:0] d2 [4][5];
  logic signed [10:0] d3 [4][5];

  assign base = {~phase_integer[1], phase_integer[0]};

  always_ff @(posedge clk_core) begin
    mu_e2 <= mu;
    mu_e3 <= mu_e2;
    mu_e4 <= mu_e3;
  end

  // E2 SUB-FILTERS AT EVERY POSITION
  // Coefficients are formed at all five start positions and the base select comes last, so the
  // timing phase drives only a 4:1 mux. On-time filters start at positions 1 to 4 and mid filters
  // at 0 to 3. The positions share the sample differences, with d1 = delta(p) + delta(p+1),
  // d2 = 2 sigma(p) - sigma(p+1) and d3 = sigma(p+1) - sigma(p).
  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic signed [8:0] delta [7];   // W[k+1] - W[k]
    logic signed [9:0] sigma [6];   // delta(k+1) - delta(k)

    for (genvar k = 0; k < 7; k++) begin : g_delta
      assign delta[k] = 9'(signed'(window[stream][k+1])) - 9'(signed'(window[stream][k]));
    end

    for (genvar k = 0; k < 6; k++) begin : g_sigma
      assign sigma[k] = 10'(delta[k+1]) - 10'(delta[k]);
    end

    // Eight-bit samples bound d1 to 255, d2 to 1530 and d3 to 1020, so these widths hold them.
    for (genvar position = 0; position < 5; position++) begin : g_position
      assign center[stream][position] = window[stream][position+1];
      assign d1[stream][position]     = delta[position] + delta[position+1];
      assign d2[stream][position]     = 12'sd2 * 12'(sigma[position]) - 12'(sigma[position+1]);
      assign d3[stream][position]     = 11'(sigma[position+1]) - 11'(sigma[position]);
    end
  end

  // Filters 0 to 3 are on-time, 4 to 7 mid, each over streams X I, X Q, Y I, Y Q.
  for (genvar filter = 0; filter < 8; filter++) begin : g_filter
    localparam int Stream = filter % 4;
    localparam int First  = 1 - filter / 4;   // position at base 0

    logic signed [7:0]  center_choice [4];
    logic signed [8:0]  d1_choice [4];
    logic signed [11:0] d2_choice [4];
    logic signed [10:0] d3_choice [4];
    logic signed [7:0]  center_e2;            // d0 is twice this sample
    logic signed [8:0]  d1_e2;
    logic signed [11:0] d2_e2;
    logic signed [10:0] d3_e2;
    logic signed [11:0] h2_e3;
    logic signed [8:0]  d1_e3;
    logic signed [7:0]  center_e3;
    logic signed [10:0] h1_e4;
    logic signed [7:0]  center_e4;
    logic signed [9:0]  y_e5;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [19:0] sum_e3;               // bits 7:0 fall below h2, h1 and y
    logic signed [18:0] sum_e4;
    logic signed [17:0] sum_e5;
    /* verilator lint_on UNUSEDSIGNAL */

    // E2 BASE SELECT
    for (genvar choice = 0; choice < 4; choice++) begin : g_choice
      assign center_choice[choice] = center[Stream][First+choice];
      assign d1_choice[choice]     = d1[Stream][First+choice];
      assign d2_choice[choice]     = d2[Stream][First+choice];
      assign d3_choice[choice]     = d3[Stream][First+choice];
    end

    always_ff @(posedge clk_core) begin
      center_e2 <= center_choice[base];
      d1_e2     <= d1_choice[base];
      d2_e2     <= d2_choice[base];
      d3_e2     <= d3_choice[base];
    end

    // E3 TO E5 HORNER STEPS
    // d + ((h * mu) >>> 8) is formed as ((d <<< 8) + h * mu) >>> 8, which is the same number,
    // so that the addend joins the partial products.
    // With eight-bit samples h2 stays within 1531, h1 within 597 and h0 within 322, so each sum
    // is built only as wide as its result and sat_10 never clamps. The output is h0 itself.
    assign sum_e3 = (20'(d2_e2) <<< 8) + d3_e2 * signed'({1'b0, mu_e2});
    assign sum_e4 = (19'(d1_e3) <<< 8) + h2_e3 * signed'({1'b0, mu_e3});
    assign sum_e5 = (18'(center_e4) <<< 9) + h1_e4 * signed'({1'b0, mu_e4});

    always_ff @(posedge clk_core) begin
      h2_e3     <= sum_e3[19:8];
      d1_e3     <= d1_e2;
      center_e3 <= center_e2;
      h1_e4     <= sum_e4[18:8];
      center_e4 <= center_e3;
      y_e5      <= sum_e5[17:8];
    end

    if (First == 1) begin : g_on_time
      assign y[Stream] = y_e5;
    end else begin : g_mid
      assign y_mid[Stream] = y_e5;
    end
  end

endmodule
