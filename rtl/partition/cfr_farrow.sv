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

  logic [1:0] base;   // i + 2, index of W[i+2]
  logic [7:0] mu_e2;
  logic [7:0] mu_e3;
  logic [7:0] mu_e4;

  assign base = {~phase_integer[1], phase_integer[0]};

  always_ff @(posedge clk_core) begin
    mu_e2 <= mu;
    mu_e3 <= mu_e2;
    mu_e4 <= mu_e3;
  end

  // Filters 0 to 3 are on-time, 4 to 7 mid, each over streams X I, X Q, Y I, Y Q.
  for (genvar filter = 0; filter < 8; filter++) begin : g_filter
    localparam int Stream = filter % 4;
    localparam int Mid    = filter / 4;

    logic        [2:0]  first;
    logic signed [7:0]  sample_a;
    logic signed [7:0]  sample_b;
    logic signed [7:0]  sample_c;
    logic signed [7:0]  sample_e;
    logic signed [12:0] wide_a;
    logic signed [12:0] wide_b;
    logic signed [12:0] wide_c;
    logic signed [12:0] wide_e;
    logic signed [9:0]  d0_e2;
    logic signed [9:0]  d1_e2;
    logic signed [12:0] d2_e2;
    logic signed [12:0] d3_e2;
    logic signed [22:0] sum_e3;
    logic signed [13:0] h2_e3;
    logic signed [9:0]  d1_e3;
    logic signed [9:0]  d0_e3;
    logic signed [23:0] sum_e4;
    logic signed [13:0] h1_e4;
    logic signed [9:0]  d0_e4;
    logic signed [23:0] sum_e5;
    logic signed [14:0] h0;
    logic signed [9:0]  y_e5;

    // E2 WINDOW SELECT AND SUB-FILTERS
    assign first    = 3'(base) + 3'(1 - Mid);
    assign sample_a = window[Stream][first];
    assign sample_b = window[Stream][first + 3'd1];
    assign sample_c = window[Stream][first + 3'd2];
    assign sample_e = window[Stream][first + 3'd3];
    assign wide_a   = 13'(sample_a);
    assign wide_b   = 13'(sample_b);
    assign wide_c   = 13'(sample_c);
    assign wide_e   = 13'(sample_e);

    always_ff @(posedge clk_core) begin
      d0_e2 <= 10'(13'sd2 * wide_b);
      d1_e2 <= 10'(wide_c - wide_a);
      d2_e2 <= 13'sd2 * wide_a - 13'sd5 * wide_b + 13'sd4 * wide_c - wide_e;
      d3_e2 <= 13'sd3 * wide_b - wide_a - 13'sd3 * wide_c + wide_e;
    end

    // E3 TO E5 HORNER STEPS
    // d + ((h * mu) >>> 8) is formed as ((d <<< 8) + h * mu) >>> 8, which is the same number,
    // so that the addend joins the partial products.
    assign sum_e3 = (23'(d2_e2) <<< 8) + d3_e2 * signed'({1'b0, mu_e2});
    assign sum_e4 = (24'(d1_e3) <<< 8) + h2_e3 * signed'({1'b0, mu_e3});
    assign sum_e5 = (24'(d0_e4) <<< 8) + h1_e4 * signed'({1'b0, mu_e4});
    assign h0     = 15'(sum_e5 >>> 8);

    always_ff @(posedge clk_core) begin
      h2_e3 <= 14'(sum_e3 >>> 8);
      d1_e3 <= d1_e2;
      d0_e3 <= d0_e2;
      h1_e4 <= 14'(sum_e4 >>> 8);
      d0_e4 <= d0_e3;
      y_e5  <= (h0 > 15'sd511) ? 10'sd511 : (h0 < -15'sd512) ? -10'sd512 : h0[9:0];
    end

    if (Mid == 0) begin : g_on_time
      assign y[Stream] = y_e5;
    end else begin : g_mid
      assign y_mid[Stream] = y_e5;
    end
  end

endmodule
