// Gardner timing error detector over both polarizations.
module cfr_timing_detector (
  input  logic               clk_core,
  input  logic [3:0][9:0]    y,              // on-time interpolant of symbol n, E5
  input  logic [3:0][9:0]    y_mid,          // mid interpolant of symbol n, E5
  output logic signed [15:0] timing_error    // D2
);

  logic [3:0][9:0]    y_previous;
  logic signed [20:0] product [4];   // D1
  logic signed [22:0] sum;
  logic signed [16:0] scaled;

  always_ff @(posedge clk_core) begin
    y_previous <= y;
  end

  // D1 PRODUCTS
  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic signed [9:0]  on_time;
    logic signed [9:0]  earlier;
    logic signed [9:0]  middle;
    logic signed [10:0] difference;

    assign on_time    = y[stream];
    assign earlier    = y_previous[stream];
    assign middle     = y_mid[stream];
    assign difference = 11'(earlier - on_time);

    always_ff @(posedge clk_core) begin
      product[stream] <= middle * difference;
    end
  end

  // D2 SUM
  assign sum    = 23'(product[0]) + 23'(product[1]) + 23'(product[2]) + 23'(product[3]);
  assign scaled = 17'(sum >>> 6);

  always_ff @(posedge clk_core) begin
    timing_error <= (scaled > 17'sd32767) ? 16'sh7fff : (scaled < -17'sd32768) ? 16'sh8000 : scaled[15:0];
  end

endmodule
