// Recovery partition for one subcarrier, hardened once and placed eight times.
module cfr_subcarrier #(
  parameter int TAPS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [63:0]  eq_sample,
  output logic [39:0]  eq_error,
  input  logic         slot_guard,
  input  logic         slot_active,
  input  logic         slot_keep,
  input  logic         ctx_load,
  input  logic [127:0] ctx_load_data,
  output logic [127:0] ctx_save_data,
  output logic [15:0]  sym_data,
  output logic         sym_valid,
  output logic         sym_burst_start,
  output logic [15:0]  rpt_status,
  input  logic [3:0]   cfg_timing_kp,
  input  logic [3:0]   cfg_timing_ki,
  input  logic [3:0]   cfg_carrier_kp,
  input  logic [3:0]   cfg_carrier_ki,
  input  logic [15:0]  cfg_pilot_threshold,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,         // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic [3:0][7:0][7:0] window;
  logic                 guard_arrives;
  logic                 guard_start;
  logic                 symbol_guard;
  logic                 symbol_burst;
  logic                 live;
  logic [3:0][9:0]      y;
  logic [3:0][9:0]      y_mid;
  logic signed [15:0]   timing_error;
  logic signed [23:0]   timing_rate;
  logic signed [23:0]   timing_integrator;
  logic signed [23:0]   timing_phase;
  logic                 timing_limit;
  logic signed [23:0]   carrier_rate;
  logic signed [23:0]   carrier_integrator;
  logic [23:0]          carrier_phase;
  logic signed [8:0]    cosine;
  logic signed [8:0]    sine;
  logic [3:0][9:0]      z_next;
  logic [3:0][9:0]      z;
  logic [3:0][9:0]      y_delayed;
  logic signed [8:0]    cosine_delayed;
  logic signed [8:0]    sine_delayed;
  logic [3:0][2:0]      levels;
  logic signed [15:0]   carrier_error;
  logic                 carrier_update;
  logic                 phase_correct;
  logic [11:0]          metric_report;
  logic                 pilot_detected;
  logic [23:0]          pilot_angle;
  logic                 save;
  logic                 guard_e7;
  logic                 burst_e7;
  logic [5:0]           burst_index;
  logic                 first_e7;
  logic                 track_e7;
  logic                 correct_e7;
  logic                 qpsk_rule;
  logic                 state_load;
  logic [95:0]          load_word;

  assign scan_out = '0;

  // INTERPOLATOR
  cfr_sample_window u_sample_window (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .eq_sample     (eq_sample),
    .slot_guard    (slot_guard),
    .live          (live),
    .window        (window),
    .guard_arrives (guard_arrives),
    .guard_start   (guard_start),
    .symbol_guard  (symbol_guard),
    .symbol_burst  (symbol_burst)
  );

  cfr_farrow #(
    .TAPS (TAPS)
  ) u_farrow (
    .clk_core      (clk_core),
    .window        (window),
    .phase_integer (timing_phase[23:22]),
    .mu            (timing_phase[21:14]),
    .y             (y),
    .y_mid         (y_mid)
  );

  // TIMING LOOP
  cfr_timing_detector u_timing_detector (
    .clk_core     (clk_core),
    .y            (y),
    .y_mid        (y_mid),
    .timing_error (timing_error)
  );

  cfr_loop_filter u_timing_filter (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .cfg_kp          (cfg_timing_kp),
    .cfg_ki          (cfg_timing_ki),
    .error           (timing_error),
    .update          (burst_e7),
    .load            (state_load),
    .load_integrator (load_word[47:24]),
    .rate            (timing_rate),
    .integrator      (timing_integrator)
  );

  cfr_timing_nco u_timing_nco (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rate         (timing_rate),
    .load         (state_load),
    .load_phase   (load_word[23:0]),
    .timing_phase (timing_phase),
    .phase_limit  (timing_limit)
  );

  // CARRIER PATH
  cfr_phase_nco u_phase_nco (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rate          (carrier_rate),
    .correct       (phase_correct),
    .pilot_angle   (pilot_angle),
    .load          (state_load),
    .load_phase    (load_word[71:48]),
    .carrier_phase (carrier_phase),
    .cosine        (cosine),
    .sine          (sine)
  );

  cfr_derotator u_derotator (
    .clk_core       (clk_core),
    .y              (y),
    .cosine         (cosine),
    .sine           (sine),
    .z_next         (z_next),
    .z              (z),
    .y_delayed      (y_delayed),
    .cosine_delayed (cosine_delayed),
    .sine_delayed   (sine_delayed)
  );

  cfr_error_gen u_error_gen (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .z_next          (z_next),
    .z               (z),
    .y_delayed       (y_delayed),
    .cosine_delayed  (cosine_delayed),
    .sine_delayed    (sine_delayed),
    .qpsk_rule       (qpsk_rule),
    .burst_e7        (burst_e7),
    .first_e7        (first_e7),
    .levels          (levels),
    .eq_error        (eq_error),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_burst_start (sym_burst_start)
  );

  cfr_carrier_detector u_carrier_detector (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .z              (z),
    .levels         (levels),
    .track_e7       (track_e7),
    .correct_e7     (correct_e7),
    .pilot_detected (pilot_detected),
    .carrier_error  (carrier_error),
    .carrier_update (carrier_update),
    .phase_correct  (phase_correct)
  );

  cfr_loop_filter u_carrier_filter (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .cfg_kp          (cfg_carrier_kp),
    .cfg_ki          (cfg_carrier_ki),
    .error           (carrier_error),
    .update          (carrier_update),
    .load            (state_load),
    .load_integrator (load_word[95:72]),
    .rate            (carrier_rate),
    .integrator      (carrier_integrator)
  );

  // ACQUISITION AND CONTROL
  cfr_pilot_correlator u_pilot_correlator (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_enable         (scan_enable),
    .cfg_pilot_threshold (cfg_pilot_threshold),
    .z                   (z),
    .guard_e7            (guard_e7),
    .burst_e7            (burst_e7),
    .burst_index         (burst_index),
    .save                (save),
    .metric_report       (metric_report),
    .pilot_detected      (pilot_detected),
    .pilot_angle         (pilot_angle)
  );

  cfr_burst_control u_burst_control (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_enable        (scan_enable),
    .slot_active        (slot_active),
    .slot_keep          (slot_keep),
    .ctx_load           (ctx_load),
    .ctx_load_data      (ctx_load_data),
    .guard_arrives      (guard_arrives),
    .guard_start        (guard_start),
    .symbol_guard       (symbol_guard),
    .symbol_burst       (symbol_burst),
    .timing_phase       (timing_phase),
    .timing_integrator  (timing_integrator),
    .carrier_phase      (carrier_phase),
    .carrier_integrator (carrier_integrator),
    .timing_limit       (timing_limit),
    .carrier_error      (carrier_error),
    .carrier_update     (carrier_update),
    .metric_report      (metric_report),
    .pilot_detected     (pilot_detected),
    .live               (live),
    .save               (save),
    .guard_e7           (guard_e7),
    .burst_e7           (burst_e7),
    .burst_index        (burst_index),
    .first_e7           (first_e7),
    .track_e7           (track_e7),
    .correct_e7         (correct_e7),
    .qpsk_rule          (qpsk_rule),
    .state_load         (state_load),
    .load_word          (load_word),
    .ctx_save_data      (ctx_save_data),
    .rpt_status         (rpt_status)
  );

endmodule
