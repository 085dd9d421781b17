// Timing phase accumulator, saturating at both ends of its range.
module cfr_timing_nco (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic signed [23:0] rate,
  input  logic               load,
  input  logic [23:0]        load_phase,
  output logic signed [23:0] timing_phase,   // 22 fraction bits
  output logic               phase_limit     // the saturation clamps the sum at this edge
);

  logic signed [24:0] sum;
  logic signed [23:0] phase_next;

  assign sum = 25'(timing_phase + rate);

  assign phase_next  = (sum[24] == sum[23]) ? sum[23:0] : {sum[24], {23{~sum[24]}}};
  assign phase_limit = sum[24] != sum[23];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      timing_phase <= '0;
    end else if (load) begin
      timing_phase <= load_phase;
    end else begin
      timing_phase <= phase_next;
    end
  end

endmodule
