// Bank queues, crossbar and load strobes of the context store.
module cfr_context_arbiter (
  input  logic          clk_core,
  input  logic          clk_div4,
  input  logic          rst_core_sync_n,
  input  logic          rst_div4_n,
  input  logic          scan_enable,
  input  logic [1:0]    div_phase,

  // SLOT TIMER, CLK_CORE REGISTERS
  input  logic [2:0]    guard_events,
  input  logic          guard_cut,         // the latest guard cancelled the save counted before it
  input  logic          guard_early,       // a guard was counted at the first clk_core edge of this cycle
  input  logic [2:0]    save_events,
  input  logic [2:0]    resume_events,

  // SCHEDULE
  input  logic          halt,
  input  logic          arm_busy,
  input  logic          timer_running,
  input  logic [7:0]    next_active,
  input  logic [7:0]    next_keep,
  input  logic [71:0]   next_leaf,
  input  logic [63:0]   next_match,
  input  logic          next_valid,
  input  logic          next_flush,
  input  logic [71:0]   current_leaf,
  input  logic [15:0]   named,
  input  logic          prefetch_launch,
  input  logic [7:0]    prefetch_mask,
  output logic [7:0]    flush_mask,
  output logic          save_done,
  output logic          quiet,

  // CONTEXT STORE
  output logic [3:0]    bank_enable,
  output logic [3:0]    bank_write,
  output logic [27:0]   bank_row,
  output logic [511:0]  bank_write_data,
  input  logic [511:0]  bank_read_data,

  // PARTITIONS
  output logic [7:0]    ctx_load,
  output logic [1023:0] ctx_load_data,
  input  logic [1023:0] ctx_save_data,

  // MAC REPORT
  output logic          capture,
  output logic [7:0]    capture_mask,

  // MAILBOX
  input  logic          mbx_request,
  input  logic          mbx_write,
  input  logic [8:0]    mbx_leaf,
  input  logic [127:0]  mbx_write_data,
  output logic          mbx_done,
  output logic          mbx_refused,
  output logic [127:0]  mbx_read_data,

  // STATUS
  output logic          clear_busy,
  input  logic          clear_bank_conflicts,
  output logic [31:0]   bank_conflicts
);

  // TIMER EVENTS
  // The counters are clk_core registers read as single-cycle paths, so guard_now
  // and resume_now arrive late in the cycle and only reach shallow logic. The
  // save count runs one clk_div4 cycle ahead of the partitions' save and is
  // registered here first. save_now is then a register in the cycle of the save,
  // which is the first cycle of the forwarding window.
  logic [2:0] guard_seen;
  logic [2:0] save_seen;
  logic [2:0] resume_seen;
  logic       guard_now;
  logic       save_now;
  logic       resume_now;

  assign guard_now = guard_events != guard_seen;
  assign resume_now = resume_events != resume_seen;

  // A stop guard whose G falls on G+11 cancels the save that was counted two
  // clk_core edges before the stop. Its guard event comes with save_now or one
  // clk_div4 cycle after it, before the MAC report captures, so the capture and
  // the report marks of that save are dropped here. Its write-backs are already
  // granted and write the previous save's word, which the stop guard's save then
  // writes over.
  logic save_cancel;

  assign save_cancel = guard_now && guard_cut;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      guard_seen <= '0;
      save_seen <= '0;
      resume_seen <= '0;
      save_now <= 1'b0;
    end else begin
      guard_seen <= guard_events;
      save_seen <= save_events;
      resume_seen <= resume_events;
      save_now <= save_events != save_seen;
    end
  end

  // PARTITION STATE
  // A copy of what each partition holds, kept from the events and the loads sent.
  logic [7:0]  open_active;     // slot opened by the latest guard
  logic [7:0]  open_keep;
  logic [71:0] open_leaf;
  logic        open_flush;
  logic [63:0] forward_match;   // bit 8q+p: leaf of q in the open slot ran on p
  logic [7:0]  live_valid;      // live state holds a leaf received for its slot
  logic [71:0] live_leaf;
  logic [7:0]  written;         // that leaf has been written back since it was taken
  logic [7:0]  reported;        // and reported to the MAC since it last resumed
  logic [7:0]  next_full;       // ctx_next valid flag
  logic [71:0] load_leaf;       // leaf of the latest load planned for ctx_next
  logic [7:0]  load_busy;       // a load is queued or on its way
  logic [7:0]  hold;            // late hold, waiting for its load
  logic [7:0]  stop_held;       // live state holds the leaf taken in a stop guard
  logic        settled;         // the latest guard's resume has passed
  logic        ran;             // the timer ran since ARM

  // QUEUES
  // One request bit per partition and kind. Each bank serves its own requests in
  // queue order: forwarded write-backs, other write-backs, then prefetches, which
  // are only queued after the guard's write-backs.
  logic [7:0]  writeback_request;
  logic [71:0] writeback_leaf;
  logic [7:0]  writeback_forward;
  logic [23:0] writeback_target;
  logic [7:0]  prefetch_request;
  logic [71:0] prefetch_leaf;
  logic [7:0]  prefetch_wait;        // launched, waiting for its partition
  logic [71:0] prefetch_wait_leaf;

  // SAVE
  logic        suppress;
  logic [7:0]  writeback_new;
  logic [7:0]  forward_new;
  logic [63:0] target_hit;     // bit 8p+q: p forwards to q
  logic [23:0] target_new;
  logic [7:0]  fallback;
  logic [7:0]  planned;
  logic [7:0]  forwarded_to;
  logic [71:0] forwarded_leaf;

  // A stop that cuts a guard before its resume leaves the old leaves live, and
  // the one-word gap before the stop guard is a burst symbol for them. The stop
  // guard's save therefore writes every live leaf back again. A save meets a
  // rising guard only when a stop cuts the slot, and halt is high then until the
  // stop guard has been seen, so guard_now is left out of the forwarding decision.
  assign suppress = halt || open_flush;
  assign planned = next_full | load_busy | prefetch_request | prefetch_wait;

  always_comb begin
    forwarded_to = '0;
    forwarded_leaf = '0;
    for (int p = 0; p < 8; p++) begin
      writeback_new[p] = save_now && live_valid[p] && !open_keep[p] && (!written[p] || open_flush)
                         && !writeback_request[p];
      target_new[3*p +: 3] = '0;
      for (int q = 0; q < 8; q++) begin
        target_hit[8*p + q] = writeback_new[p] && !suppress && q != p && forward_match[8*q + p]
                           && open_active[q] && !open_keep[q];
        if (target_hit[8*p + q]) begin
          target_new[3*p +: 3] = 3'(q);
          forwarded_to[q] = 1'b1;
          forwarded_leaf[9*q +: 9] = live_leaf[9*p +: 9];
        end
      end
      forward_new[p] = target_hit[8*p +: 8] != '0;
    end
  end

  // A leaf that should move but whose old partition never received it is read
  // from its bank instead, behind the guard's write-backs.
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      fallback[q] = save_now && !suppress && open_active[q] && !open_keep[q]
                    && !planned[q] && !forwarded_to[q];
    end
  end

  // WRITE-BACKS OF THIS CYCLE
  logic [7:0]  writeback_any;
  logic [71:0] writeback_leaf_any;
  logic [7:0]  writeback_forward_any;
  logic [23:0] writeback_target_any;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      writeback_any[p] = writeback_request[p] || writeback_new[p];
      writeback_leaf_any[9*p +: 9] = writeback_request[p] ? writeback_leaf[9*p +: 9] : live_leaf[9*p +: 9];
      writeback_forward_any[p] = writeback_request[p] ? writeback_forward[p] : forward_new[p];
      writeback_target_any[3*p +: 3] = writeback_request[p] ? writeback_target[3*p +: 3] : target_new[3*p +: 3];
    end
  end

  // MAILBOX TAKE
  logic       mbx_taken;             // held until mbx_request falls
  logic       mbx_queued;
  logic [7:0] mbx_ahead_writeback;
  logic [7:0] mbx_ahead_prefetch;
  logic       mbx_take;
  logic       in_service;

  assign mbx_take = mbx_request && !mbx_taken && !clear_busy;

  // Loads and prefetches carry leaves that the current or the next entry names,
  // and ctx_next holds one of those as well. An entry in error still names its
  // leaves.
  always_comb begin
    in_service = 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (named[p] && current_leaf[9*p +: 9] == mbx_leaf) begin
        in_service = 1'b1;
      end
      if (next_valid && named[8 + p] && next_leaf[9*p +: 9] == mbx_leaf) begin
        in_service = 1'b1;
      end
      if ((live_valid[p] || stop_held[p]) && live_leaf[9*p +: 9] == mbx_leaf) begin
        in_service = 1'b1;
      end
      if (writeback_any[p] && writeback_leaf_any[9*p +: 9] == mbx_leaf) begin
        in_service = 1'b1;
      end
    end
  end

  // BANK GRANTS
  // A queued mailbox access waits only for the requests that were queued before
  // it, and everything queued later waits for the mailbox.
  logic [3:0]  read_pending;       // the bank read in the last cycle
  logic [3:0]  read_mailbox;
  logic [11:0] read_target;
  logic [3:0]  grant_writeback;
  logic [3:0]  grant_prefetch;
  logic [3:0]  grant_mailbox;
  logic [11:0] grant_index;
  logic [7:0]  writeback_granted;
  logic [7:0]  prefetch_granted;
  logic [35:0] grant_leaf;

  always_comb begin
    writeback_granted = '0;
    prefetch_granted = '0;
    for (int b = 0; b < 4; b++) begin
      logic       mailbox_here;
      logic [7:0] forward_candidates;
      logic [7:0] writeback_candidates;
      logic [7:0] prefetch_candidates;

      mailbox_here = mbx_queued && mbx_leaf[1:0] == 2'(b);
      for (int p = 0; p < 8; p++) begin
        forward_candidates[p] = writeback_any[p] && writeback_forward_any[p]
                                && writeback_leaf_any[9*p +: 2] == 2'(b)
                                && (!mailbox_here || mbx_ahead_writeback[p]);
        writeback_candidates[p] = writeback_any[p] && !writeback_forward_any[p]
                                  && writeback_leaf_any[9*p +: 2] == 2'(b)
                                  && (!mailbox_here || mbx_ahead_writeback[p]);
        prefetch_candidates[p] = prefetch_request[p] && prefetch_leaf[9*p +: 2] == 2'(b)
                                 && (!mailbox_here || mbx_ahead_prefetch[p]);
      end

      grant_writeback[b] = 1'b0;
      grant_prefetch[b] = 1'b0;
      grant_mailbox[b] = 1'b0;
      grant_index[3*b +: 3] = '0;
      grant_leaf[9*b +: 9] = mbx_leaf;
      // The load path of a bank carries either its read data or its write data,
      // so a forward waits one cycle behind a read that returns now.
      if (!clear_busy && !(read_pending[b] && forward_candidates != '0)) begin
        if (forward_candidates != '0) begin
          grant_writeback[b] = 1'b1;
          for (int p = 7; p >= 0; p--) begin
            if (forward_candidates[p]) begin
              grant_index[3*b +: 3] = 3'(p);
            end
          end
        end else if (writeback_candidates != '0) begin
          grant_writeback[b] = 1'b1;
          for (int p = 7; p >= 0; p--) begin
            if (writeback_candidates[p]) begin
              grant_index[3*b +: 3] = 3'(p);
            end
          end
        end else if (prefetch_candidates != '0) begin
          grant_prefetch[b] = 1'b1;
          for (int p = 7; p >= 0; p--) begin
            if (prefetch_candidates[p]) begin
              grant_index[3*b +: 3] = 3'(p);
            end
          end
        end else if (mailbox_here) begin
          grant_mailbox[b] = 1'b1;
        end
      end

      if (grant_writeback[b]) begin
        grant_leaf[9*b +: 9] = writeback_leaf_any[9*(grant_index[3*b +: 3]) +: 9];
        writeback_granted[grant_index[3*b +: 3]] = 1'b1;
      end
      if (grant_prefetch[b]) begin
        grant_leaf[9*b +: 9] = prefetch_leaf[9*(grant_index[3*b +: 3]) +: 9];
        prefetch_granted[grant_index[3*b +: 3]] = 1'b1;
      end
    end
  end

  // CONTEXT CLEAR
  logic [6:0] clear_row;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // BANK PORTS
  logic [31:0] write_select;   // bit 8b+p: bank b writes ctx_save_data of p

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = clear_busy || grant_writeback[b] || grant_prefetch[b] || grant_mailbox[b];
      bank_write[b] = clear_busy || grant_writeback[b] || (grant_mailbox[b] && mbx_write);
      bank_row[7*b +: 7] = clear_busy ? clear_row : grant_leaf[9*b + 2 +: 7];
      for (int p = 0; p < 8; p++) begin
        write_select[8*b + p] = grant_writeback[b] && grant_index[3*b +: 3] == 3'(p);
      end
    end
  end

  // CROSSBAR ROWS
  // One slice beside each row of partitions, row r holding partitions 2r and
  // 2r+1. Banks 0 and 1 stand north of the clock zone and banks 2 and 3 south
  // of it. Each bank's write-back lane is an OR chain through the rows toward
  // its bank (rows 3, 2, 1 for the north banks, rows 0, 1, 2 for the south
  // ones), and the far row on the bank's side joins at the bank. Each load
  // lane passes every row. So 512 wires a direction cross the spine at any
  // height. Mailbox writes enter at row 3, beside the APB registers.
  logic [2047:0] row_write_in;    // row r at [512r +: 512], bank b at [128b +: 128] of it
  logic [2047:0] row_write_out;
  logic [511:0]  mailbox_lane;
  logic [511:0]  bank_load;
  logic [31:0]   load_select;     // bit 4q+b: the latest load of q came from bank b

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mailbox_lane[128*b +: 128] = (grant_mailbox[b] && mbx_write) ? mbx_write_data : '0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_lane
    if (b < 2) begin : g_north
      assign row_write_in[1536 + 128*b +: 128] = mailbox_lane[128*b +: 128];
      assign row_write_in[1024 + 128*b +: 128] = row_write_out[1536 + 128*b +: 128];
      assign row_write_in[512 + 128*b +: 128] = row_write_out[1024 + 128*b +: 128];
      assign row_write_in[128*b +: 128] = '0;
      assign bank_write_data[128*b +: 128] = row_write_out[512 + 128*b +: 128] | row_write_out[128*b +: 128];
    end else begin : g_south
      assign row_write_in[128*b +: 128] = '0;
      assign row_write_in[512 + 128*b +: 128] = row_write_out[128*b +: 128];
      assign row_write_in[1024 + 128*b +: 128] = row_write_out[512 + 128*b +: 128];
      assign row_write_in[1536 + 128*b +: 128] = mailbox_lane[128*b +: 128];
      assign bank_write_data[128*b +: 128] = row_write_out[1024 + 128*b +: 128] | row_write_out[1536 + 128*b +: 128];
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [7:0] row_write_select;
    logic [7:0] row_load_select;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 2; i++) begin
          row_write_select[2*b + i] = write_select[8*b + 2*r + i];
          row_load_select[4*i + b] = load_select[4*(2*r + i) + b];
        end
      end
    end

    cfr_crossbar_row u_row (
      .save_data    (ctx_save_data[256*r +: 256]),
      .write_select (row_write_select),
      .write_in     (row_write_in[512*r +: 512]),
      .write_out    (row_write_out[512*r +: 512]),
      .bank_load    (bank_load),
      .load_select  (row_load_select),
      .load_data    (ctx_load_data[256*r +: 256])
    );
  end

  // READS IN FLIGHT
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      read_pending <= '0;
      read_mailbox <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        read_pending[b] <= grant_prefetch[b] || (grant_mailbox[b] && !mbx_write);
        read_mailbox[b] <= grant_mailbox[b];
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    for (int b = 0; b < 4; b++) begin
      if (grant_prefetch[b]) begin
        read_target[3*b +: 3] <= grant_index[3*b +: 3];
      end
    end
  end

  // DELIVERIES
  // A forwarded write-back reaches its partition in the cycle of the write, a
  // read one cycle after it.
  logic [7:0]   deliver;
  logic [7:0]   load_fire;      // deliveries registered at the last edge
  logic [31:0]  deliver_bank;   // bit 4q+b: partition q loads from bank b
  logic [3:0]   forwarding;
  logic [511:0] bank_data;

  always_comb begin
    deliver = '0;
    deliver_bank = '0;
    for (int b = 0; b < 4; b++) begin
      forwarding[b] = grant_writeback[b] && writeback_forward_any[grant_index[3*b +: 3]];
      if (read_pending[b] && !read_mailbox[b]) begin
        deliver[read_target[3*b +: 3]] = 1'b1;
        deliver_bank[4*(read_target[3*b +: 3]) + b] = 1'b1;
      end
      if (forwarding[b]) begin
        deliver[writeback_target_any[3*(grant_index[3*b +: 3]) +: 3]] = 1'b1;
        deliver_bank[4*(writeback_target_any[3*(grant_index[3*b +: 3]) +: 3]) + b] = 1'b1;
      end
      bank_data[128*b +: 128] = forwarding[b] ? bank_write_data[128*b +: 128] : bank_read_data[128*b +: 128];
    end
  end

  // A load is late when the partition has passed its resume edge without it. A
  // guard that has risen since ends the hold, and the load then goes to ctx_next.
  // A guard that rises on the clk_div4 edge of the delivery or on the edge after
  // is seen only in the next cycle, although it reaches the partition before the
  // strobe. The load is then taken back from the live state into ctx_next.
  logic [7:0] late;
  logic [7:0] late_taken;     // the load of the last edge went to the live state
  logic [7:0] late_undone;
  logic [7:0] needs_state;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      needs_state[q] = open_active[q] && !open_keep[q];
      late[q] = deliver[q] && !guard_now && (hold[q] || (resume_now && needs_state[q] && !next_full[q]));
    end
  end

  assign late_taken = load_fire & ~next_full;
  assign late_undone = late_taken & {8{guard_now && guard_early}};

  // The late loads are registered and counted one cycle after they are
  // settled, to keep the count and the counter's adder off the paths from the
  // timer's counters.
  logic [7:0] late_counted;
  logic [3:0] late_count;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      late_counted <= '0;
    end else begin
      late_counted <= late_taken & ~late_undone & {8{!open_flush}};
    end
  end

  always_comb begin
    late_count = '0;
    for (int q = 0; q < 8; q++) begin
      late_count = late_count + 4'(late_counted[q]);
    end
  end

  cfr_event_counter #(
    .STEP_WIDTH (4)
  ) u_bank_conflicts (
    .clk   (clk_div4),
    .rst_n (rst_div4_n),
    .clear (clear_bank_conflicts),
    .step  (late_count),
    .count (bank_conflicts)
  );

  // LOAD REGISTERS
  // A bank delivers to one partition at a time, so the register of 128 bits is
  // kept per bank, and each partition reads the bank of its latest load. That
  // bank's register changes at its next delivery, at least one clk_div4 cycle
  // later, so the word is stable around the one-cycle ctx_load strobe.
  for (genvar b = 0; b < 4; b++) begin : g_load
    logic load_clock;

    cfr_clock_gate u_load_gate (
      .clk         (clk_div4),
      .enable      ((read_pending[b] && !read_mailbox[b]) || forwarding[b]),
      .test_enable (scan_enable),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      bank_load[128*b +: 128] <= bank_data[128*b +: 128];
    end
  end

  always_ff @(posedge clk_div4) begin
    for (int q = 0; q < 8; q++) begin
      if (deliver[q]) begin
        load_select[4*q +: 4] <= deliver_bank[4*q +: 4];
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      load_fire <= '0;
    end else begin
      load_fire <= deliver;
    end
  end

  // The strobe is taken in the first clk_core cycle of the clk_div4 cycle, so
  // each load reaches its partition once.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      ctx_load <= '0;
    end else begin
      ctx_load <= load_fire & {8{div_phase == 2'd0}};
    end
  end

  // STATE UPDATE
  // A partition that is idle in the open slot takes the next slot's prefetch
  // only once the resume has passed. Before it, a stop can still cut the guard,
  // and the stop guard would then have to use up a load of a slot that never runs.
  logic [7:0] free;
  logic [7:0] ready;

  assign free = ~(next_full | load_busy | prefetch_request | hold);
  assign ready = free & {8{settled}};

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      open_active <= '0;
      open_keep <= '0;
      open_flush <= 1'b0;
      forward_match <= '0;
      live_valid <= '0;
      written <= '0;
      reported <= '0;
      next_full <= '0;
      load_busy <= '0;
      hold <= '0;
      stop_held <= '0;
      settled <= 1'b1;
      ran <= 1'b0;
      writeback_request <= '0;
      writeback_forward <= '0;
      prefetch_request <= '0;
      prefetch_wait <= '0;
    end else begin
      if (timer_running) begin
        ran <= 1'b1;
      end else if (arm_busy) begin
        ran <= 1'b0;
      end

      if (guard_now) begin
        settled <= 1'b0;
      end else if (resume_now) begin
        settled <= 1'b1;
      end

      // guard: the partitions take the slot inputs and end any hold
      if (guard_now) begin
        open_active <= next_active;
        open_keep <= next_keep;
        open_flush <= next_flush;
        for (int q = 0; q < 8; q++) begin
          open_leaf[9*q +: 9] <= next_leaf[9*q +: 9];
          forward_match[8*q +: 8] <= next_match[8*q +: 8];
        end
      end

      for (int q = 0; q < 8; q++) begin
        // resume
        if (resume_now) begin
          reported[q] <= 1'b0;
          stop_held[q] <= 1'b0;
          if (!open_active[q]) begin
            live_valid[q] <= 1'b0;
            hold[q] <= 1'b0;
          end else if (needs_state[q] && next_full[q]) begin
            live_valid[q] <= !open_flush;
            stop_held[q] <= open_flush;
            live_leaf[9*q +: 9] <= load_leaf[9*q +: 9];
            written[q] <= 1'b0;
            next_full[q] <= 1'b0;
          end else if (needs_state[q]) begin
            live_valid[q] <= 1'b0;
            hold[q] <= 1'b1;
          end
        end

        // save
        if (writeback_new[q]) begin
          written[q] <= 1'b1;
        end
        if (save_cancel) begin
          reported[q] <= 1'b0;
        end else if (save_now) begin
          reported[q] <= 1'b1;
        end

        // delivery
        if (deliver[q]) begin
          load_busy[q] <= 1'b0;
          if (late[q]) begin
            live_valid[q] <= !open_flush;
            stop_held[q] <= open_flush;
            live_leaf[9*q +: 9] <= load_leaf[9*q +: 9];
            written[q] <= 1'b0;
            reported[q] <= 1'b0;
            hold[q] <= 1'b0;
          end else begin
            next_full[q] <= 1'b1;
          end
        end

        if (guard_now) begin
          hold[q] <= 1'b0;
        end
        if (late_undone[q]) begin
          live_valid[q] <= 1'b0;
          stop_held[q] <= 1'b0;
          next_full[q] <= 1'b1;
        end

        // loads planned: forwards at the save, prefetches when granted
        if (prefetch_granted[q]) begin
          load_busy[q] <= 1'b1;
          load_leaf[9*q +: 9] <= prefetch_leaf[9*q +: 9];
        end else if (forwarded_to[q]) begin
          load_busy[q] <= !deliver[q];
          load_leaf[9*q +: 9] <= forwarded_leaf[9*q +: 9];
        end

        // write-back queue
        if (writeback_granted[q]) begin
          writeback_request[q] <= 1'b0;
        end else if (writeback_new[q]) begin
          writeback_request[q] <= 1'b1;
          writeback_leaf[9*q +: 9] <= live_leaf[9*q +: 9];
          writeback_forward[q] <= forward_new[q];
          writeback_target[3*q +: 3] <= target_new[3*q +: 3];
        end

        // prefetch queue
        if (prefetch_granted[q] || halt) begin
          prefetch_request[q] <= 1'b0;
        end else if (fallback[q]) begin
          prefetch_request[q] <= 1'b1;
          prefetch_leaf[9*q +: 9] <= open_leaf[9*q +: 9];
        end else if (prefetch_launch && prefetch_mask[q] && ready[q]) begin
          prefetch_request[q] <= 1'b1;
          prefetch_leaf[9*q +: 9] <= next_leaf[9*q +: 9];
        end else if (prefetch_wait[q] && ready[q]) begin
          prefetch_request[q] <= 1'b1;
          prefetch_leaf[9*q +: 9] <= prefetch_wait_leaf[9*q +: 9];
        end

        if (halt) begin
          prefetch_wait[q] <= 1'b0;
        end else if (prefetch_launch && prefetch_mask[q] && !ready[q]) begin
          prefetch_wait[q] <= 1'b1;
          prefetch_wait_leaf[9*q +: 9] <= next_leaf[9*q +: 9];
        end else if (prefetch_wait[q] && ready[q]) begin
          prefetch_wait[q] <= 1'b0;
        end
      end
    end
  end

  // A resume seen in this cycle empties ctx_next before a stop guard opened
  // from this mask can rise, so its partitions get no slot_active there.
  assign flush_mask = (next_full & ~({8{resume_now}} & needs_state)) | load_busy;
  assign quiet = !clear_busy && settled && writeback_request == '0 && load_busy == '0
                 && prefetch_request == '0 && prefetch_wait == '0;

  // SAVE RESULTS
  // The MAC report takes the saved words one cycle after the last cycle in
  // which a stop guard can cancel the save, from registers alone. Its buffer's
  // clock gates stand beside every row of partitions, and the guard count from
  // the slot timer did not reach them within one clk_core cycle.
  logic       capture_save;
  logic [7:0] save_mask;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      save_done <= 1'b0;
      capture_save <= 1'b0;
      save_mask <= '0;
      capture <= 1'b0;
      capture_mask <= '0;
    end else begin
      save_done <= save_now;
      capture_save <= save_now && !save_cancel;
      save_mask <= live_valid & ~reported & {8{ran}};
      capture <= capture_save && !save_cancel;
      capture_mask <= save_mask;
    end
  end

  // MAILBOX
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      mbx_taken <= 1'b0;
      mbx_queued <= 1'b0;
      mbx_done <= 1'b0;
      mbx_refused <= 1'b0;
    end else begin
      mbx_done <= 1'b0;
      if (mbx_take) begin
        mbx_taken <= 1'b1;
      end else if (!mbx_request) begin
        mbx_taken <= 1'b0;
      end

      if (mbx_take) begin
        if (mbx_write && in_service) begin
          mbx_done <= 1'b1;
          mbx_refused <= 1'b1;
        end else begin
          mbx_queued <= 1'b1;
          mbx_refused <= 1'b0;
        end
      end

      // The read word stands at the bank's output for the whole cycle of mbx_done.
      for (int b = 0; b < 4; b++) begin
        if (grant_mailbox[b]) begin
          mbx_queued <= 1'b0;
          mbx_done <= 1'b1;
        end
      end
    end
  end

  // Accesses queued before the mailbox, and still queued, go before it.
  always_ff @(posedge clk_div4) begin
    if (mbx_take) begin
      mbx_ahead_writeback <= writeback_any & ~writeback_granted;
      mbx_ahead_prefetch <= prefetch_request & ~prefetch_granted;
    end else begin
      mbx_ahead_writeback <= mbx_ahead_writeback & ~writeback_granted;
      mbx_ahead_prefetch <= mbx_ahead_prefetch & ~prefetch_granted;
    end
  end

  logic [1:0] mailbox_bank;

  always_ff @(posedge clk_div4) begin
    if (mbx_take) begin
      mailbox_bank <= mbx_leaf[1:0];
    end
  end

  // The mailbox word is taken beside each SRAM group, and one 128-bit lane runs
  // from the north group to the south one and on to the APB registers.
  logic [127:0] mailbox_north;

  cfr_lane_merge #(
    .WIDTH (128)
  ) u_mailbox_north (
    .words    (bank_read_data[0 +: 256]),
    .select   ({mailbox_bank == 2'd1, mailbox_bank == 2'd0}),
    .lane_in  ('0),
    .lane_out (mailbox_north)
  );

  cfr_lane_merge #(
    .WIDTH (128)
  ) u_mailbox_south (
    .words    (bank_read_data[256 +: 256]),
    .select   ({mailbox_bank == 2'd3, mailbox_bank == 2'd2}),
    .lane_in  (mailbox_north),
    .lane_out (mbx_read_data)
  );

  // PROTOCOL CHECKS
`ifndef SYNTHESIS
  // The checks start once the reset has been seen at a clk_div4 edge, because
  // from a forced start rst_div4_n and the queues hold arbitrary values until
  // the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4_n && reset_seen) begin
      for (int q = 0; q < 8; q++) begin
        // A load never meets a full ctx_next.
        assert (!(deliver[q] && next_full[q]));

        // Every load was planned, and a partition gets one load at a time.
        assert (!deliver[q] || load_busy[q] || forwarded_to[q]);
        assert ((deliver_bank[4*q +: 4] & (deliver_bank[4*q +: 4] - 4'd1)) == '0);

        // A regular save never meets a write-back of the last guard still queued.
        assert (!(save_now && !open_flush && live_valid[q] && !written[q] && writeback_request[q]));

        // A prefetch goes only to a partition that has taken its state for the open slot.
        assert (!(prefetch_granted[q] && hold[q] && prefetch_leaf[9*q +: 9] != open_leaf[9*q +: 9]));

        // A late load's leaf was recorded before the cycle of its delivery.
        assert (!(deliver[q] && late[q] && forwarded_to[q]));

        // Outside a stop guard the load taken is the open slot's leaf.
        assert (!(resume_now && !open_flush && needs_state[q] && next_full[q]
                  && load_leaf[9*q +: 9] != open_leaf[9*q +: 9]));
        assert (!(deliver[q] && late[q] && !open_flush && load_leaf[9*q +: 9] != open_leaf[9*q +: 9]));
      end
    end
  end
`endif

endmodule
