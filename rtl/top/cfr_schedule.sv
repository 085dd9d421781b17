// Schedule store and sequencer: reads and checks the entries ahead of the slot timer.
module cfr_schedule (
  input  logic         clk_div4,
  input  logic         pclk,
  input  logic         rst_div4_n,

  // COMMITS, PCLK REGISTERS
  input  logic         sched_commit,
  input  logic [6:0]   sched_commit_entry,
  input  logic [127:0] sched_commit_data,

  // CONTROL
  input  logic [6:0]   cfg_sched_last,
  input  logic         ctrl_arm,
  input  logic         ctrl_stop,
  input  logic         clear_sched_errors,

  // SLOT TIMER
  input  logic [2:0]   guard_events,       // clk_core registers
  input  logic         guard_stop,
  input  logic         timer_run,
  output logic         start_ready,
  output logic         stop_request,
  output logic [7:0]   next_active,
  output logic [7:0]   next_keep,
  output logic [15:0]  next_length,

  // ARBITER
  input  logic [7:0]   flush_mask,         // partitions with a load in flight or in ctx_next
  input  logic         save_done,          // write-backs of the latest guard are queued
  input  logic         quiet,              // no write-back or load outstanding
  output logic         halt,
  output logic [71:0]  next_leaf,
  output logic [63:0]  next_match,         // bit 8q+p: leaf of q in the next slot runs on p now
  output logic         next_valid,
  output logic         next_flush,
  output logic [71:0]  current_leaf,
  output logic [15:0]  named,              // active bits of next and current as written, for the mailbox
  output logic         prefetch_launch,
  output logic [7:0]   prefetch_mask,

  // STATUS
  output logic         timer_running,
  output logic         timer_armed,        // the timer waits for eq_slot_start
  output logic         arm_busy,           // ARM taken, the timer does not wait yet
  output logic [6:0]   status_entry,       // entry of the slot that the timer's count names
  output logic [6:0]   entry_gray,
  output logic [31:0]  sched_errors
);

  localparam logic [15:0] MIN_LENGTH = 16'd128;

  // SCHEDULE MACROS
  logic         read;
  logic [6:0]   read_address;
  logic [127:0] read_data;

  cfr_sram_2clk u_entry_low (
    .write_clk     (pclk),
    .write         (sched_commit),
    .write_address (sched_commit_entry),
    .write_data    (sched_commit_data[63:0]),
    .read_clk      (clk_div4),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  cfr_sram_2clk u_entry_high (
    .write_clk     (pclk),
    .write         (sched_commit),
    .write_address (sched_commit_entry),
    .write_data    (sched_commit_data[127:64]),
    .read_clk      (clk_div4),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  // ENTRY CHECK
  // An entry in error runs with every partition idle for max(length, 128) words.
  logic [15:0] fetch_length;
  logic [7:0]  fetch_active;
  logic [71:0] fetch_leaf;
  logic        fetch_duplicate;
  logic        fetch_error;

  always_comb begin
    fetch_length = read_data[15:0];
    for (int p = 0; p < 8; p++) begin
      fetch_leaf[9*p +: 9] = read_data[16 + 10*p +: 9];
      fetch_active[p] = read_data[16 + 10*p + 9];
    end
    fetch_duplicate = 1'b0;
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        if (fetch_active[p] && fetch_active[q] && fetch_leaf[9*p +: 9] == fetch_leaf[9*q +: 9]) begin
          fetch_duplicate = 1'b1;
        end
      end
    end
    fetch_error = fetch_duplicate || fetch_length < MIN_LENGTH;
  end

  logic [7:0] current_active;

  // CONTROL STATE
  logic       armed;
  logic       arm_pending;           // ARM waits for the arbiter to be quiet
  logic       stopping;
  logic       arm_accept;
  logic       stop_accept;
  logic [2:0] guard_seen;
  logic       guard_now;
  logic       guard_pair;            // two guards counted since the last edge
  logic       guard_open;            // a guard of the schedule rose (first or regular)
  logic       guard_closing;         // the stop guard rose
  logic       start_ready_taken;     // the first guard has risen since ARM

  assign arm_accept = arm_pending && quiet && !ctrl_stop;
  assign stop_accept = ctrl_stop && (armed || timer_running) && !stopping;
  assign halt = stop_accept || stopping;
  assign guard_now = guard_events != guard_seen;

  // A slot's guard that rises on a clk_div4 edge is counted one clk_core edge
  // later, and a stop that meets it drops it and raises the stop guard within
  // the same clk_div4 cycle. guard_stop describes only the later of the two, so
  // the slot's guard is recognized by the count.
  assign guard_pair = guard_events != guard_seen + 3'd1;
  assign guard_open = guard_now && (!guard_stop || guard_pair);
  assign guard_closing = guard_now && guard_stop;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      guard_seen <= '0;
      arm_pending <= 1'b0;
      armed <= 1'b0;
      stopping <= 1'b0;
      stop_request <= 1'b0;
      timer_running <= 1'b0;
      timer_armed <= 1'b0;
      arm_busy <= 1'b0;
    end else begin
      guard_seen <= guard_events;
      timer_running <= timer_run;
      timer_armed <= armed && start_ready_taken && !timer_run;
      arm_busy <= arm_pending || (armed && !start_ready_taken);
      if (ctrl_arm && !armed && !timer_running && !stopping) begin
        arm_pending <= 1'b1;
      end else if (arm_accept || ctrl_stop) begin
        arm_pending <= 1'b0;
      end
      if (arm_accept) begin
        armed <= 1'b1;
      end else if (stop_accept || timer_run) begin
        armed <= 1'b0;
      end
      if (stop_accept) begin
        stopping <= 1'b1;
      end else if (guard_closing) begin
        stopping <= 1'b0;
      end
      if (guard_closing) begin
        stop_request <= 1'b0;
      end else if (stopping) begin
        stop_request <= 1'b1;
      end
    end
  end

  // ENTRY PIPELINE
  // current is the slot opened by the latest guard and next the one the timer
  // opens next. The entry after next is read when a guard moves next to current,
  // and its data arrives one cycle later.
  logic         fetch_valid;
  logic [6:0]   fetch_index;
  logic [6:0]   read_index;
  logic [7:0]   next_active_raw;
  logic [7:0]   next_named;
  logic [7:0]   current_named;
  logic         next_error;
  logic [6:0]   next_index;
  logic         next_load;
  logic         flush_load;
  logic         fetch_to_next;
  logic         sequencing;

  function automatic logic [6:0] after(input logic [6:0] index, input logic [6:0] last);
    return (index >= last) ? 7'd0 : index + 7'd1;
  endfunction

  assign sequencing = (armed || timer_running) && !halt;
  assign read = arm_accept || (sequencing && !fetch_valid && (!next_valid || guard_open));
  assign read_address = arm_accept ? 7'd0 : read_index;
  assign fetch_to_next = fetch_valid && sequencing;
  assign flush_load = stopping && !stop_request;
  assign next_load = guard_open || fetch_to_next || flush_load || arm_accept;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      fetch_valid <= 1'b0;
      fetch_index <= '0;
      read_index <= '0;
    end else begin
      fetch_valid <= read;
      if (read) begin
        fetch_index <= read_address;
        read_index <= after(read_address, cfg_sched_last);
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      next_valid <= 1'b0;
      next_flush <= 1'b0;
      current_active <= '0;
      current_named <= '0;
    end else begin
      if (arm_accept) begin
        current_active <= '0;
        current_named <= '0;
      end else if (guard_now) begin
        current_active <= next_flush ? '0 : next_active_raw;
        current_named <= next_named;
      end

      if (arm_accept) begin
        next_valid <= 1'b0;
        next_flush <= 1'b0;
      end else if (flush_load) begin
        next_valid <= 1'b1;
        next_flush <= 1'b1;
      end else if (fetch_to_next) begin
        next_valid <= 1'b1;
      end else if (guard_open) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (guard_now) begin
      current_leaf <= next_leaf;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      next_active_raw <= '0;
      next_named <= '0;
      next_length <= MIN_LENGTH;
      next_error <= 1'b0;
    end else if (flush_load) begin
      next_active_raw <= flush_mask;
      next_named <= '0;
      next_length <= MIN_LENGTH;
    end else if (fetch_to_next) begin
      next_active_raw <= fetch_error ? '0 : fetch_active;
      next_named <= fetch_active;
      next_leaf <= fetch_leaf;
      next_length <= fetch_length < MIN_LENGTH ? MIN_LENGTH : fetch_length;
      next_error <= fetch_error;
      next_index <= fetch_index;
    end
  end

  assign next_active = next_active_raw;
  assign named = {next_named, current_named};

  // LEAF MATCHES
  // Computed one cycle after next changes. The diagonal is slot_keep, a row with
  // no match needs a prefetch, and the rest are forwarded write-backs.
  logic [63:0] match;
  logic        match_valid;
  logic [7:0]  keep;
  logic [7:0]  prefetch_need;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int p = 0; p < 8; p++) begin
        match[8*q + p] = next_active_raw[q] && current_active[p]
                         && next_leaf[9*q +: 9] == current_leaf[9*p +: 9];
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= next_valid && !next_load;
    end
  end

  always_ff @(posedge clk_div4) begin
    next_match <= match;
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      keep[q] = next_match[9*q];
      prefetch_need[q] = next_active_raw[q] && next_match[8*q +: 8] == '0;
    end
  end

  assign next_keep = next_flush ? '0 : keep;
  assign prefetch_mask = prefetch_need;

  // PREFETCH LAUNCH
  // The next slot's prefetches go out once the latest guard's write-backs are queued.
  logic launched;
  logic saved;

  assign prefetch_launch = match_valid && !launched && saved && sequencing && !next_flush;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      launched <= 1'b0;
      saved <= 1'b1;
      start_ready <= 1'b0;
    end else begin
      if (next_load) begin
        launched <= 1'b0;
      end else if (prefetch_launch) begin
        launched <= 1'b1;
      end
      if (guard_now) begin
        saved <= 1'b0;
      end else if (save_done) begin
        saved <= 1'b1;
      end
      start_ready <= armed && !halt && !guard_now && launched && !next_load && !start_ready_taken;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      start_ready_taken <= 1'b0;
    end else if (arm_accept) begin
      start_ready_taken <= 1'b0;
    end else if (guard_now) begin
      start_ready_taken <= 1'b1;
    end
  end

  // CURRENT ENTRY
  // The slot count has moved by the time the guard is seen, so STATUS takes the
  // entry that the register takes at this edge.
  logic [6:0] current_entry;

  assign status_entry = guard_open ? next_index : current_entry;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      current_entry <= '0;
      entry_gray <= '0;
    end else if (arm_accept) begin
      current_entry <= '0;
      entry_gray <= '0;
    end else if (guard_open) begin
      current_entry <= next_index;
      entry_gray <= next_index ^ (next_index >> 1);
    end
  end

  // SCHED_ERRORS
  // An entry in error is counted one cycle after its guard, to keep the
  // counter's adder off the paths from the timer's guard count. A flush keeps
  // next_error, because a slot's guard that rose on the edge of the flush ran
  // the entry before it and is seen together with the stop guard.
  logic error_step;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      error_step <= 1'b0;
    end else begin
      error_step <= guard_open && next_error && (!next_flush || guard_pair);
    end
  end

  cfr_event_counter u_sched_errors (
    .clk   (clk_div4),
    .rst_n (rst_div4_n),
    .clear (clear_sched_errors),
    .step  (error_step),
    .count (sched_errors)
  );

endmodule
