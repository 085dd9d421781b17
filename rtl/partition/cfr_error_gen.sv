// Symbol decisions, the error in the equalizer's frame and the symbol to the gearbox.
module cfr_error_gen (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic [3:0][9:0]   z_next,           // input of the E7 register
  input  logic [3:0][9:0]   z,                // E7
  input  logic [3:0][9:0]   y_delayed,        // E7
  input  logic signed [8:0] cosine_delayed,   // E7
  input  logic signed [8:0] sine_delayed,
  input  logic              qpsk_rule,        // the symbol entering E7 is decided as QPSK
  input  logic              burst_e7,
  input  logic              first_e7,
  output logic [3:0][2:0]   levels,           // E7, decision k of each real value
  output logic [39:0]       eq_error,         // E8
  output logic [15:0]       sym_data,
  output logic              sym_valid,
  output logic              sym_burst_start
);

  logic [39:0] error_word;
  logic [15:0] symbol_word;

  // E7 DECISIONS
  for (genvar stream = 0; stream < 4; stream++) begin : g_decision
    logic signed [9:0] value;

    assign value = z_next[stream];

    always_ff @(posedge clk_core) begin
      if (qpsk_rule) begin
        levels[stream] <= (value >= 0) ? 3'sd2 : -3'sd2;
      end else if (value >= 10'sd128) begin
        levels[stream] <= 3'sd3;
      end else if (value >= 0) begin
        levels[stream] <= 3'sd1;
      end else if (value >= -10'sd128) begin
        levels[stream] <= -3'sd1;
      end else begin
        levels[stream] <= -3'sd3;
      end
    end
  end

  // E8 ERROR AND SOFT SYMBOL
  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_error
    logic signed [2:0]  level_in_phase;
    logic signed [2:0]  level_quadrature;
    logic signed [9:0]  y_in_phase;
    logic signed [9:0]  y_quadrature;
    logic signed [13:0] sum_in_phase;
    logic signed [13:0] sum_quadrature;
    logic signed [11:0] error_in_phase;
    logic signed [11:0] error_quadrature;

    assign level_in_phase   = levels[2*polarization];
    assign level_quadrature = levels[2*polarization+1];
    assign y_in_phase       = y_delayed[2*polarization];
    assign y_quadrature     = y_delayed[2*polarization+1];

    // The decision turned back by the phasor is r = (k (c + js)) >>> 2. y - (d >>> 2) is formed as
    // (4y - d + 3) >>> 2, the same number, so that one adder tree serves the whole stage.
    assign sum_in_phase     = 14'sd4 * 14'(y_in_phase) - 14'(level_in_phase) * 14'(cosine_delayed) + 14'(level_quadrature) * 14'(sine_delayed) + 14'sd3;
    assign sum_quadrature   = 14'sd4 * 14'(y_quadrature) - 14'(level_in_phase) * 14'(sine_delayed) - 14'(level_quadrature) * 14'(cosine_delayed) + 14'sd3;
    assign error_in_phase   = 12'(sum_in_phase >>> 2);
    assign error_quadrature = 12'(sum_quadrature >>> 2);

    assign error_word[20*polarization +: 10]    = (error_in_phase > 12'sd511) ? 10'h1ff : (error_in_phase < -12'sd512) ? 10'h200 : error_in_phase[9:0];
    assign error_word[20*polarization+10 +: 10] = (error_quadrature > 12'sd511) ? 10'h1ff : (error_quadrature < -12'sd512) ? 10'h200 : error_quadrature[9:0];
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_symbol
    logic signed [9:0] value;
    logic signed [4:0] coarse;

    assign value  = z[stream];
    assign coarse = 5'(value >>> 5);

    assign symbol_word[4*stream +: 4] = (coarse > 5'sd7) ? 4'h7 : (coarse < -5'sd8) ? 4'h8 : coarse[3:0];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      eq_error        <= '0;
      sym_data        <= '0;
      sym_valid       <= 1'b0;
      sym_burst_start <= 1'b0;
    end else begin
      eq_error        <= burst_e7 ? error_word : '0;
      sym_data        <= burst_e7 ? symbol_word : '0;
      sym_valid       <= burst_e7;
      sym_burst_start <= first_e7;
    end
  end

endmodule
