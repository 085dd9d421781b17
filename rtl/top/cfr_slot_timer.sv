// Slot timer: counts words at E0 and drives the slot inputs of the partitions.
module cfr_slot_timer (
  input  logic        clk_core,
  input  logic        clk_div4,
  input  logic        rst_core_sync_n,
  input  logic        rst_div4_n,
  input  logic [1:0]  div_phase,

  input  logic        slot_start,         // eq_slot_start at E0

  // SCHEDULE, CLK_DIV4 REGISTERS
  input  logic        start_ready,        // entry 0 checked and its prefetches queued
  input  logic        stop_request,       // open a stop guard
  input  logic [15:0] next_length,

  // PARTITIONS
  // The slot registers of each partition stand in its cfr_partition_drive.
  output logic        slot_guard_next,    // guard flag of the word entering E0
  output logic        slot_open,          // the partitions take the next slot's inputs

  // EVENTS FOR CLK_DIV4
  output logic [2:0]  guard_events,
  output logic        guard_stop,         // the latest guard was opened by a stop
  output logic        guard_cut,          // and its edge G cancelled a save already counted
  output logic        guard_early,        // a guard was counted at the first edge of this clk_div4 cycle
  output logic [2:0]  save_events,        // counted at G+7 for the save at G+11
  output logic [2:0]  resume_events,      // counted at G+31 for a resume at G+33
  output logic        running,
  output logic [15:0] slot_count,
  output logic [3:0]  report_slot,        // slot whose leaves the partitions hold

  // ALIGN_ERRORS
  input  logic        clear_align_errors,
  output logic [31:0] align_errors
);

  typedef enum logic [1:0] {
    STOPPED,
    WAITING,
    RUNNING
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic        guard;               // guard flag of the word at E0
  logic        guard_next;
  logic        rise_pending;        // a guard opens after a one-word gap
  logic        rise_pending_stop;
  logic        pending_next;
  logic        pending_stop_next;
  logic        stop_taken;
  logic        stop_now;
  logic        rise;
  logic        rise_stop;
  logic        slot_begin;
  logic        first_slot;
  logic [15:0] words_left;          // words of the slot after the one at E0
  logic [15:0] words_left_next;
  logic [4:0]  guard_left;          // guard words after the one at E0
  logic [4:0]  guard_left_next;
  logic        first_word;          // the word at E0 opens a running slot
  logic        first_word_next;
  logic [15:0] first_length;
  logic [5:0]  since_rise;
  logic        guard_e1;
  logic        guard_h1;
  logic [5:0]  partition_age;
  logic        save_edge;
  logic        resume_edge;
  logic        misaligned;
  logic [2:0]  align_events;

  // SEQUENCING
  // A guard must rise to open a slot, because the partitions take slot_active
  // and slot_keep with a rising guard flag only. A stop or a start that finds the
  // guard high drops it for one word first.
  assign stop_now = stop_request && !stop_taken;

  always_comb begin
    mode_next = mode;
    guard_next = guard;
    pending_next = rise_pending;
    pending_stop_next = rise_pending_stop;
    rise = 1'b0;
    rise_stop = 1'b0;
    slot_begin = 1'b0;
    first_slot = 1'b0;
    words_left_next = words_left;
    guard_left_next = guard_left;
    first_word_next = 1'b0;

    if (stop_now) begin
      mode_next = STOPPED;
      if (guard) begin
        guard_next = 1'b0;
        pending_next = 1'b1;
        pending_stop_next = 1'b1;
      end else begin
        rise = 1'b1;
        rise_stop = 1'b1;
        pending_next = 1'b0;
      end
    end else if (rise_pending) begin
      rise = 1'b1;
      rise_stop = rise_pending_stop;
      pending_next = 1'b0;
    end else begin
      case (mode)
        STOPPED: begin
          if (start_ready && !stop_request) begin
            mode_next = WAITING;
            if (guard) begin
              guard_next = 1'b0;
              pending_next = 1'b1;
              pending_stop_next = 1'b0;
            end else begin
              rise = 1'b1;
            end
          end
        end
        WAITING: begin
          // The guard has been high since the prefetch of entry 0, so the
          // word carrying eq_slot_start is already a guard word.
          if (slot_start && guard) begin
            mode_next = RUNNING;
            slot_begin = 1'b1;
            first_slot = 1'b1;
            words_left_next = first_length - 16'd2;
            guard_left_next = 5'd30;
          end
        end
        RUNNING: begin
          if (words_left == '0) begin
            rise = 1'b1;
            slot_begin = 1'b1;
            words_left_next = next_length - 16'd1;
            guard_left_next = 5'd31;
            first_word_next = 1'b1;
          end else begin
            words_left_next = words_left - 16'd1;
            guard_next = guard_left != '0;
            if (guard_left != '0) begin
              guard_left_next = guard_left - 5'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end

    if (rise) begin
      guard_next = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      mode <= STOPPED;
      guard <= 1'b0;
      rise_pending <= 1'b0;
      rise_pending_stop <= 1'b0;
      stop_taken <= 1'b0;
      words_left <= '0;
      guard_left <= '0;
      first_word <= 1'b0;
      running <= 1'b0;
    end else begin
      mode <= mode_next;
      guard <= guard_next;
      rise_pending <= pending_next;
      rise_pending_stop <= pending_stop_next;
      stop_taken <= stop_request && (stop_taken || stop_now);
      words_left <= words_left_next;
      guard_left <= guard_left_next;
      first_word <= first_word_next;
      // A first slot that begins on a clk_div4 edge runs from the edge after, with its count.
      running <= mode_next == RUNNING && !(first_slot && div_phase == 2'd3);
    end
  end

  // SLOT INPUTS
  assign slot_guard_next = guard_next;
  assign slot_open = rise;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      first_length <= 16'd128;
    end else if (rise && !rise_stop) begin
      first_length <= next_length;
    end
  end

  // SAVE AND RESUME EDGES
  // The partition's own guard age is repeated here, so that a guard cut short by
  // a stop gives a save exactly when the partitions take one.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      guard_e1 <= 1'b0;
      guard_h1 <= 1'b0;
      partition_age <= '0;
      since_rise <= '0;
    end else begin
      guard_e1 <= guard;
      guard_h1 <= guard_e1;
      if (guard_e1 && !guard_h1) begin
        partition_age <= 6'd1;
      end else if (partition_age == 6'd32) begin
        partition_age <= '0;
      end else if (partition_age != '0) begin
        partition_age <= partition_age + 6'd1;
      end
      if (rise) begin
        since_rise <= '0;
      end else if (since_rise != '1) begin
        since_rise <= since_rise + 6'd1;
      end
    end
  end

  // The resume is reported two edges early, so that clk_div4 sees it exactly when
  // a load it registers can no longer reach the partition by G+33. A guard that
  // rises in this cycle or the next puts the new G on G+32 or G+33 and cancels
  // the resume, so it is not reported. A stop in the next cycle that finds the
  // guard low is not known yet, and its resume is dropped at the count below.
  assign resume_edge = since_rise == 6'd31 && !rise && !pending_next;

  // The save is reported four edges early, and the arbiter registers it for one
  // clk_div4 cycle before acting on it in the cycle of the save. An age of 6
  // reaches 10 unless the guard rises again within four edges, which can only
  // follow a drop that is under way, so the guard must be high in all three
  // stages and stay high.
  assign save_edge = partition_age == 6'd6 && guard_next && guard && guard_e1 && guard_h1;

  // A rise at age 9 puts the new G on G+11, which cancels a save that was
  // reported two edges before the stop arrived. The flag travels with the guard
  // event so that the arbiter and the MAC report drop that save.
  logic rise_cuts_save;

  assign rise_cuts_save = rise && partition_age == 6'd9;

  // EVENTS
  // An event that falls on a clk_div4 edge is counted one clk_core edge later.
  // clk_div4 sees it at the same edge either way, and a simulation, in which the
  // divided clock rises after the clk_core registers have changed, agrees.
  logic div4_edge;
  logic guard_late;
  logic guard_late_stop;
  logic guard_late_cut;
  logic save_late;
  logic resume_late;
  logic guard_count;
  logic save_count;
  logic resume_count;
  logic save_cut;
  logic resume_cut;

  // A drop in the cycle after the save is reported rises at age 8, puts the new
  // G on G+10 and cancels the save. Stops and ARM act only in the first clk_core
  // cycle of a clk_div4 cycle, so that save is always counted late, in the cycle
  // of the drop, and its count is dropped there.
  assign save_cut = save_late && pending_next;

  // A stop that finds the guard low after word 31 rises at once, one cycle after
  // the resume is reported, and puts the new G on G+33. The resume is counted
  // late for the same reason, so it is dropped in the cycle of the rise. The
  // arbiter then keeps the live leaves, and report_slot keeps their slot.
  assign resume_cut = resume_late && rise;

  assign div4_edge = div_phase == 2'd3;
  assign guard_count = (rise && !div4_edge) || guard_late;
  assign save_count = (save_edge && !div4_edge) || (save_late && !save_cut);
  assign resume_count = (resume_edge && !div4_edge) || (resume_late && !resume_cut);

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      guard_late <= 1'b0;
      guard_late_stop <= 1'b0;
      guard_late_cut <= 1'b0;
      save_late <= 1'b0;
      resume_late <= 1'b0;
      guard_events <= '0;
      guard_stop <= 1'b0;
      guard_cut <= 1'b0;
      save_events <= '0;
      resume_events <= '0;
    end else begin
      guard_late <= rise && div4_edge;
      guard_late_stop <= rise_stop;
      guard_late_cut <= rise_cuts_save;
      save_late <= save_edge && div4_edge;
      resume_late <= resume_edge && div4_edge;
      if (guard_count) begin
        guard_events <= guard_events + 3'd1;
        guard_stop <= guard_late ? guard_late_stop : rise_stop;
        guard_cut <= guard_late ? guard_late_cut : rise_cuts_save;
      end
      if (save_count) begin
        save_events <= save_events + 3'd1;
      end
      if (resume_count) begin
        resume_events <= resume_events + 3'd1;
      end
    end
  end

  // A guard counted at the first clk_core edge of a clk_div4 cycle rose at that
  // edge or at the clk_div4 edge before it. It reaches the partitions before the
  // strobe of a load launched from that clk_div4 edge, which then goes to ctx_next.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      guard_early <= 1'b0;
    end else if (div_phase == 2'd0) begin
      guard_early <= guard_count;
    end
  end

  // SLOT COUNT
  // The count restarts when the first guard after ARM rises, and the first slot is slot 1.
  // A slot that begins on a clk_div4 edge is counted one edge later, as its guard is,
  // so that clk_div4 never samples the count as it changes and sees it move with the
  // guard count.
  logic slot_late;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      slot_count <= '0;
      slot_late <= 1'b0;
      report_slot <= '0;
    end else begin
      slot_late <= slot_begin && div4_edge;
      if (mode == STOPPED && mode_next == WAITING) begin
        slot_count <= '0;
      end else if ((slot_begin && !div4_edge) || slot_late) begin
        slot_count <= slot_count + 16'd1;
      end
      if (first_slot) begin
        report_slot <= 4'd1;
      end else if (resume_count) begin
        report_slot <= slot_count[3:0];
      end
    end
  end

  // ALIGNMENT
  assign misaligned = mode == RUNNING && slot_start && !first_word;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      align_events <= '0;
    end else if (misaligned) begin
      align_events <= align_events + 3'd1;
    end
  end

  logic [2:0] align_seen;
  logic [2:0] align_step;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      align_seen <= '0;
    end else begin
      align_seen <= align_events;
    end
  end

  assign align_step = align_events - align_seen;

  cfr_event_counter #(
    .STEP_WIDTH (3)
  ) u_align_errors (
    .clk   (clk_div4),
    .rst_n (rst_div4_n),
    .clear (clear_align_errors),
    .step  (align_step),
    .count (align_errors)
  );

endmodule
