// Carrier phase accumulator and the cosine and sine table stage.
module cfr_phase_nco (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic signed [23:0] rate,
  input  logic               correct,         // add the pilot angle in place of the rate
  input  logic [23:0]        pilot_angle,
  input  logic               load,
  input  logic [23:0]        load_phase,
  output logic [23:0]        carrier_phase,
  output logic signed [8:0]  cosine,          // table stage, beside E5
  output logic signed [8:0]  sine
);

  logic [23:0]       step;
  logic [1:0]        quadrant;
  logic [7:0]        magnitude_cosine;
  logic [7:0]        magnitude_sine;
  logic signed [8:0] table_cosine;
  logic signed [8:0] table_sine;

  // PHASE ACCUMULATOR
  assign step = correct ? pilot_angle : rate;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      carrier_phase <= '0;
    end else if (load) begin
      carrier_phase <= load_phase;
    end else begin
      carrier_phase <= carrier_phase + step;
    end
  end

  // TABLE STAGE
  assign quadrant = carrier_phase[23:22];

  cfr_phase_table u_table (
    .index  (carrier_phase[21:16]),
    .cosine (magnitude_cosine),
    .sine   (magnitude_sine)
  );

  always_comb begin
    case (quadrant)
      2'd0: begin
        table_cosine = 9'(magnitude_cosine);
        table_sine   = 9'(magnitude_sine);
      end
      2'd1: begin
        table_cosine = -9'(magnitude_sine);
        table_sine   = 9'(magnitude_cosine);
      end
      2'd2: begin
        table_cosine = -9'(magnitude_cosine);
        table_sine   = -9'(magnitude_sine);
      end
      default: begin
        table_cosine = 9'(magnitude_sine);
        table_sine   = -9'(magnitude_cosine);
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    cosine <= table_cosine;
    sine   <= table_sine;
  end

endmodule
