// Timing phase accumulator, saturating at both ends of its range.
module cfr_timing_nco (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic signed [23:0] rate,
  input  logic               load,
  input  logic [23:0]        load_phase,
  output logic signed [23:0] timing_phase,   // 22 fraction bits
  output logic               phase_limit     // this edge leaves timing_phase at an end of its range
);

  logic signed [24:0] sum;
  logic signed [23:0] phase_next;

  assign sum = 25'(timing_phase + rate);

  assign phase_next = (sum[24] == sum[23]) ? sum[23:0] : {sum[24], {23{~sum[24]}}};

  assign phase_limit = (rate != '0) && (phase_next == 24'h7fffff || phase_next == 24'h800000);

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
