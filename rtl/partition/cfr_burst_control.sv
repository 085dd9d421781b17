// Slot sequencing, symbol flags and the context registers of the partition.
module cfr_burst_control (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               scan_enable,
  input  logic               slot_active,
  input  logic               slot_keep,
  input  logic               ctx_load,
  input  logic [127:0]       ctx_load_data,
  input  logic               guard_arrives,        // first guard word enters E1 at this edge (G)
  input  logic               guard_start,          // first guard word is at E1
  input  logic               symbol_guard,         // flags of the symbol entering E2
  input  logic               symbol_burst,
  input  logic [23:0]        timing_phase,
  input  logic [23:0]        timing_integrator,
  input  logic [23:0]        carrier_phase,
  input  logic [23:0]        carrier_integrator,
  input  logic               timing_limit,
  input  logic signed [15:0] carrier_error,        // C2
  input  logic               carrier_update,       // C2
  input  logic [11:0]        metric_report,        // M >> 4
  input  logic               pilot_detected,
  output logic               live,
  output logic               save,                 // edge G+11
  output logic               guard_e7,
  output logic               burst_e7,
  output logic [5:0]         burst_index,          // j of the symbol at E7
  output logic               first_e7,
  output logic               track_e7,
  output logic               correct_e7,
  output logic               qpsk_rule,            // the symbol entering E7 is decided as QPSK
  output logic               state_load,           // live state takes load_word at this edge
  output logic [95:0]        load_word,            // loop fields of the state being loaded
  output logic [127:0]       ctx_save_data,
  output logic [15:0]        rpt_status
);

  logic [5:0]   guard_age;          // edges since G
  logic         resume;
  logic         active_port;
  logic         keep_port;
  logic         slot_active_held;
  logic         slot_keep_held;
  logic         next_clock;
  logic [127:0] ctx_next;
  logic         next_valid;
  logic         waiting;            // late hold
  logic         needs_state;
  logic         take_next;
  logic         take_port;
  logic         start_hold;
  logic [127:0] state_word;
  logic [7:2]   guard_flag;         // E2 to E7
  logic [7:2]   burst_flag;
  logic [5:0]   symbol_count;       // j of the next symbol after the guard to reach E7
  logic         burst_seen;
  logic [15:0]  lock_quality;
  logic         format;
  logic [8:0]   leaf;
  logic [5:0]   reserved;
  logic [15:0]  error_magnitude;
  logic         late;
  logic         limit_seen;
  logic         save_clock;

  // SLOT TIMING
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      guard_age <= '0;
    end else if (guard_start) begin
      guard_age <= 6'd1;
    end else if (guard_age == 6'd32) begin
      guard_age <= '0;
    end else if (guard_age != '0) begin
      guard_age <= guard_age + 6'd1;
    end
  end

  // A new guard cancels a save or resume that falls on its edge G or on the edge after,
  // since the age restarts only then.
  assign save   = guard_age == 6'd10 && !guard_arrives && !guard_start;   // G+11
  assign resume = guard_age == 6'd32 && !guard_arrives && !guard_start;   // G+33

  // SLOT INPUTS
  always_ff @(posedge clk_core) begin
    active_port <= slot_active;
    keep_port   <= slot_keep;
  end

  always_ff @(posedge clk_core) begin
    if (guard_start) begin
      slot_active_held <= active_port;
      slot_keep_held   <= keep_port;
    end
  end

  // NEXT CONTEXT
  cfr_clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (ctx_load),
    .test_enable (scan_enable),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    ctx_next <= ctx_load_data;
  end

  // RESUME AND LATE HOLD
  // A load that meets a late hold, or arrives at the resume edge with ctx_next empty, goes
  // straight into the live state. A hold that no load ends closes at the next guard.
  assign needs_state = slot_active_held & ~slot_keep_held;
  assign take_next   = resume & needs_state & next_valid;
  assign take_port   = ctx_load & (resume ? needs_state & ~next_valid : waiting & ~guard_arrives);
  assign start_hold  = resume & needs_state & ~next_valid & ~ctx_load;
  assign state_load  = take_next | take_port;
  assign state_word  = take_port ? ctx_load_data : ctx_next;
  assign load_word   = state_word[95:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      next_valid <= 1'b0;
      live       <= 1'b0;
      waiting    <= 1'b0;
    end else begin
      next_valid <= (ctx_load & ~take_port) | (next_valid & ~take_next);
      if (resume) begin
        live <= slot_active_held & ~start_hold;
      end else if (take_port) begin
        live <= 1'b1;
      end
      if (resume) begin
        waiting <= start_hold;
      end else if (guard_arrives || take_port) begin
        waiting <= 1'b0;
      end
    end
  end

  // SYMBOL FLAGS AND INDEX
  // j counts every symbol after the guard, held ones too, so that a late load keeps the pilot
  // in place.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      guard_flag   <= '0;
      burst_flag   <= '0;
      symbol_count <= '0;
      burst_index  <= '0;
      burst_seen   <= 1'b0;
    end else begin
      guard_flag <= {guard_flag[6:2], symbol_guard};
      burst_flag <= {burst_flag[6:2], symbol_burst};
      if (guard_flag[6]) begin
        symbol_count <= '0;
        burst_index  <= '0;
      end else begin
        symbol_count <= (symbol_count == 6'd63) ? symbol_count : symbol_count + 6'd1;
        burst_index  <= symbol_count;
      end
      if (guard_e7) begin
        burst_seen <= 1'b0;
      end else if (burst_e7) begin
        burst_seen <= 1'b1;
      end
    end
  end

  assign guard_e7   = guard_flag[7];
  assign burst_e7   = burst_flag[7];
  assign first_e7   = burst_e7 && !burst_seen;
  assign correct_e7 = burst_e7 && burst_index == 6'd32;
  assign track_e7   = burst_e7 && burst_index >= 6'd40;

  // Pilot symbols take the QPSK rule in either format, because their level lies on a 16-QAM
  // threshold.
  assign qpsk_rule = !format || guard_flag[6] || symbol_count < 6'd16;

  // LEAF FIELDS AND LOCK QUALITY
  assign error_magnitude = carrier_error[15] ? 16'(-carrier_error) : carrier_error;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lock_quality <= '0;
      format       <= 1'b0;
      leaf         <= '0;
      reserved     <= '0;
    end else if (state_load) begin
      lock_quality <= state_word[111:96];
      format       <= state_word[112];
      leaf         <= state_word[121:113];
      reserved     <= state_word[127:122];
    end else if (carrier_update) begin
      lock_quality <= lock_quality - (lock_quality >> 4) + (error_magnitude >> 4);
    end
  end

  // SLOT STATUS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || save) begin
      late       <= 1'b0;
      limit_seen <= 1'b0;
    end else begin
      late       <= late | start_hold;
      limit_seen <= limit_seen | timing_limit;
    end
  end

  // SAVE
  cfr_clock_gate u_save_gate (
    .clk         (clk_core),
    .enable      (save | ~rst_core_n),
    .test_enable (scan_enable),
    .gated_clk   (save_clock)
  );

  always_ff @(posedge save_clock) begin
    if (!rst_core_n) begin
      ctx_save_data <= '0;
      rpt_status    <= '0;
    end else begin
      ctx_save_data <= {reserved, leaf, format, lock_quality, carrier_integrator, carrier_phase, timing_integrator, timing_phase};
      rpt_status    <= {pilot_detected, late, limit_seen, format, metric_report};
    end
  end

endmodule
