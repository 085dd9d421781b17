// Pilot correlation, burst detection and the pilot phase by a sequential CORDIC.
module cfr_pilot_correlator (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              scan_enable,
  input  logic [15:0]       cfg_pilot_threshold,
  input  logic [3:0][9:0]   z,                  // E7
  input  logic              guard_e7,
  input  logic              burst_e7,
  input  logic [5:0]        burst_index,        // j of the symbol at E7
  input  logic              save,
  output logic [11:0]       metric_report,      // M >> 4
  output logic              pilot_detected,
  output logic [23:0]       pilot_angle
);

  localparam logic [15:0] PILOT_I = 16'hB38F;
  localparam logic [15:0] PILOT_Q = 16'h6A1D;

  logic [15:0]        threshold;
  logic [15:0]        pilot_metric;            // M
  logic               accumulate;
  logic               correlator_clock;
  logic               sign_a;                  // aj is -1
  logic               sign_b;                  // bj is -1
  logic signed [9:0]  z_in_phase [2];
  logic signed [9:0]  z_quadrature [2];
  logic signed [17:0] step_in_phase;
  logic signed [17:0] step_quadrature;
  logic signed [17:0] correlation_in_phase;    // CI
  logic signed [17:0] correlation_quadrature;  // CQ
  logic               pilot_ready;
  logic               cordic_busy;
  logic [3:0]         cordic_step;
  logic               cordic_clock;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [23:0]        step_angle;              // round(atan(2^-i) / (2 pi) * 2^24)
  logic [17:0]        magnitude_in_phase;
  logic [17:0]        magnitude_quadrature;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]        magnitude_sum;           // bits 1:0 fall out of M
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic signed [17:0] term(input logic signed [9:0] value, input logic negate);
    logic signed [9:0] flipped;
    flipped = value ^ {10{negate}};
    return 18'(flipped);
  endfunction

  // THRESHOLD PORT REGISTER
  always_ff @(posedge clk_core) begin
    threshold <= cfg_pilot_threshold;
  end

  // CORRELATION
  // A negated term is added as its complement, and the ones are added as one constant, so that
  // the four terms and the accumulator form a single adder tree.
  assign accumulate      = burst_e7 && burst_index < 6'd16;
  assign sign_a          = PILOT_I[burst_index[3:0]];
  assign sign_b          = PILOT_Q[burst_index[3:0]];
  assign z_in_phase[0]   = z[0];
  assign z_quadrature[0] = z[1];
  assign z_in_phase[1]   = z[2];
  assign z_quadrature[1] = z[3];

  assign step_in_phase   = term(z_in_phase[0], sign_a) + term(z_in_phase[1], sign_a)
                         + term(z_quadrature[0], sign_b) + term(z_quadrature[1], sign_b)
                         + 18'({sign_a, 1'b0}) + 18'({sign_b, 1'b0});
  assign step_quadrature = term(z_quadrature[0], sign_a) + term(z_quadrature[1], sign_a)
                         + term(z_in_phase[0], ~sign_b) + term(z_in_phase[1], ~sign_b)
                         + 18'({sign_a, 1'b0}) + 18'({~sign_b, 1'b0});

  cfr_clock_gate u_correlator_gate (
    .clk         (clk_core),
    .enable      (accumulate | guard_e7),
    .test_enable (scan_enable),
    .gated_clk   (correlator_clock)
  );

  always_ff @(posedge correlator_clock) begin
    if (guard_e7) begin
      correlation_in_phase   <= '0;
      correlation_quadrature <= '0;
    end else begin
      correlation_in_phase   <= correlation_in_phase + step_in_phase;
      correlation_quadrature <= correlation_quadrature + step_quadrature;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || save) begin
      pilot_ready <= 1'b0;
      cordic_busy <= 1'b0;
      cordic_step <= '0;
    end else begin
      pilot_ready <= accumulate && burst_index == 6'd15;
      if (pilot_ready) begin
        cordic_busy <= 1'b1;
        cordic_step <= '0;
      end else if (cordic_busy) begin
        cordic_busy <= cordic_step != 4'd9;
        cordic_step <= cordic_step + 4'd1;
      end
    end
  end

  // METRIC AND DETECTION
  assign magnitude_in_phase   = correlation_in_phase[17] ? 18'(-correlation_in_phase) : 18'(correlation_in_phase);
  assign magnitude_quadrature = correlation_quadrature[17] ? 18'(-correlation_quadrature) : 18'(correlation_quadrature);
  assign magnitude_sum        = 19'(magnitude_in_phase) + 19'(magnitude_quadrature);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || save) begin
      pilot_metric   <= '0;
      pilot_detected <= 1'b0;
    end else begin
      if (pilot_ready) begin
        pilot_metric <= (magnitude_sum[18:2] > 17'd65535) ? 16'hffff : magnitude_sum[17:2];
      end
      if (cordic_busy && cordic_step == 4'd0) begin
        pilot_detected <= pilot_metric >= threshold;
      end
    end
  end

  assign metric_report = pilot_metric[15:4];

  // CORDIC
  cfr_clock_gate u_cordic_gate (
    .clk         (clk_core),
    .enable      (pilot_ready | cordic_busy),
    .test_enable (scan_enable),
    .gated_clk   (cordic_clock)
  );

  always_comb begin
    case (cordic_step)
      4'd0:    step_angle = 24'd2097152;
      4'd1:    step_angle = 24'd1238021;
      4'd2:    step_angle = 24'd654136;
      4'd3:    step_angle = 24'd332050;
      4'd4:    step_angle = 24'd166669;
      4'd5:    step_angle = 24'd83416;
      4'd6:    step_angle = 24'd41718;
      4'd7:    step_angle = 24'd20860;
      4'd8:    step_angle = 24'd10430;
      default: step_angle = 24'd5215;
    endcase
  end

  assign x_shifted = cordic_x >>> cordic_step;
  assign y_shifted = cordic_y >>> cordic_step;

  always_ff @(posedge cordic_clock) begin
    if (pilot_ready) begin
      cordic_x    <= correlation_in_phase[17] ? -20'(correlation_in_phase) : 20'(correlation_in_phase);
      cordic_y    <= correlation_in_phase[17] ? -20'(correlation_quadrature) : 20'(correlation_quadrature);
      pilot_angle <= correlation_in_phase[17] ? 24'h800000 : 24'h000000;
    end else if (!cordic_y[19]) begin
      cordic_x    <= cordic_x + y_shifted;
      cordic_y    <= cordic_y - x_shifted;
      pilot_angle <= pilot_angle + step_angle;
    end else begin
      cordic_x    <= cordic_x - y_shifted;
      cordic_y    <= cordic_y + x_shifted;
      pilot_angle <= pilot_angle - step_angle;
    end
  end

endmodule
