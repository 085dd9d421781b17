// Proportional-integral loop filter with power-of-two gains.
module cfr_loop_filter (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic [3:0]         cfg_kp,
  input  logic [3:0]         cfg_ki,
  input  logic signed [15:0] error,
  input  logic               update,
  input  logic               load,
  input  logic [23:0]        load_integrator,
  output logic signed [23:0] rate,
  output logic signed [23:0] integrator
);

  logic [3:0]         kp;
  logic [3:0]         ki;
  logic signed [23:0] error_scaled;
  logic signed [24:0] rate_sum;
  logic signed [24:0] integrator_sum;
  logic signed [23:0] rate_next;
  logic signed [23:0] integrator_next;

  // GAIN PORT REGISTERS
  always_ff @(posedge clk_core) begin
    kp <= cfg_kp;
    ki <= cfg_ki;
  end

  // PROPORTIONAL AND INTEGRAL PATHS
  assign error_scaled   = {error, 8'd0};
  assign rate_sum       = (25'(error_scaled) >>> kp) + 25'(integrator);
  assign integrator_sum = 25'(integrator) + (25'(error_scaled) >>> ki);

  assign rate_next       = (rate_sum[24] == rate_sum[23]) ? rate_sum[23:0] : {rate_sum[24], {23{~rate_sum[24]}}};
  assign integrator_next = (integrator_sum[24] == integrator_sum[23]) ? integrator_sum[23:0] : {integrator_sum[24], {23{~integrator_sum[24]}}};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rate       <= '0;
      integrator <= '0;
    end else begin
      rate <= update ? rate_next : '0;
      if (load) begin
        integrator <= load_integrator;
      end else if (update) begin
        integrator <= integrator_next;
      end
    end
  end

endmodule
