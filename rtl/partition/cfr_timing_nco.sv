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

  logic signed [23:0] sum;
  logic signed [23:0] limit;
  logic signed [23:0] phase_next;

  // The sum overflows only when both operands have the same sign and the sum's sign differs, and
  // the clamp then takes the operands' sign, so the clamp value does not wait for the carry chain.
  assign sum         = timing_phase + rate;
  assign limit       = {timing_phase[23], {23{~timing_phase[23]}}};
  assign phase_limit = (timing_phase[23] == rate[23]) && (sum[23] != timing_phase[23]);
  assign phase_next  = phase_limit ? limit : sum;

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
