// Slot sequencing, symbol flags and the context registers of the partition.
module cfr_burst_control (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               scan_enable,
  input  logic               slot_active,
  input  logic               slot_keep,
  input  logic               ctx_load,
  input  logic [127:0]       ctx_load_data,
  input  logic               guard_start,          // first guard word is at E1
  input  logic               symbol_burst,         // flag of the symbol entering E2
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
  output logic               burst_e7,
  output logic [5:0]         burst_index,          // j of the symbol at E7
  output logic               first_e7,
  output logic               track_e7,
  output logic               correct_e7,
  output logic               slot_clear,
  output logic               state_load,           // live state takes ctx_next at this edge
  output logic [95:0]        load_word,            // loop fields of ctx_next
  output logic               format,
  output logic [127:0]       ctx_save_data,
  output logic [15:0]        rpt_status
);

  logic [5:0]  guard_age;        // edges since the first guard word entered E1
  logic        save;
  logic        resume;
  logic        active_port;
  logic        keep_port;
  logic        slot_active_held;
  logic        slot_keep_held;
  logic        next_clock;
  logic        next_valid;
  logic        waiting;
  logic        needs_state;
  logic        start_hold;
  logic [7:2]  burst_flag;       // E2 to E7
  logic [15:0] lock_quality;
  logic [8:0]  leaf;
  logic [5:0]  reserved;
  logic [15:0] error_magnitude;
  logic        late;
  logic        limit_seen;
  logic        save_clock;
  logic [127:0] ctx_next;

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

  assign save       = guard_age == 6'd10;   // edge G+11
  assign resume     = guard_age == 6'd32;   // edge G+33
  assign slot_clear = resume;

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
  // ctx_next is the input register of ctx_load_data. A load that meets a late hold reaches the
  // live state one edge after it is taken here.
  cfr_clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (ctx_load),
    .test_enable (scan_enable),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    ctx_next <= ctx_load_data;
  end

  assign load_word = ctx_next[95:0];

  // RESUME AND LATE HOLD
  // A kept leaf that is still waiting for a late load goes on waiting.
  assign needs_state = slot_active_held & (~slot_keep_held | waiting);
  assign state_load  = next_valid & (resume ? needs_state : waiting);
  assign start_hold  = resume & needs_state & ~next_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      next_valid <= 1'b0;
      live       <= 1'b0;
      waiting    <= 1'b0;
    end else begin
      next_valid <= ctx_load | (next_valid & ~state_load);
      if (resume) begin
        live    <= slot_active_held & ~start_hold;
        waiting <= start_hold;
      end else if (state_load) begin
        live    <= 1'b1;
        waiting <= 1'b0;
      end
    end
  end

  // SYMBOL FLAGS AND BURST INDEX
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      burst_flag  <= '0;
      burst_index <= '0;
    end else begin
      burst_flag <= {burst_flag[6:2], symbol_burst};
      if (slot_clear) begin
        burst_index <= '0;
      end else if (burst_e7 && burst_index != 6'd63) begin
        burst_index <= burst_index + 6'd1;
      end
    end
  end

  assign burst_e7   = burst_flag[7];
  assign first_e7   = burst_e7 && burst_index == 6'd0;
  assign correct_e7 = burst_e7 && burst_index == 6'd32;
  assign track_e7   = burst_e7 && burst_index >= 6'd40;

  // LEAF FIELDS AND LOCK QUALITY
  assign error_magnitude = carrier_error[15] ? 16'(-carrier_error) : carrier_error;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lock_quality <= '0;
      format       <= 1'b0;
      leaf         <= '0;
      reserved     <= '0;
    end else if (state_load) begin
      lock_quality <= ctx_next[111:96];
      format       <= ctx_next[112];
      leaf         <= ctx_next[121:113];
      reserved     <= ctx_next[127:122];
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
