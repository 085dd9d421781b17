module jaslo_cfr_tb;
  import cfr_tb_pkg::*;
  import cfr_tb_monitor_pkg::*;
  import cfr_tb_partition_pkg::*;
  import cfr_channel_pkg::cfr_leaf_transmitter;

  // PORTS
  logic         clk_core = 0;
  logic         rst_core_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic [511:0] eq_sample = '0;
  logic         eq_slot_start = 0;
  logic [319:0] eq_error;
  logic         fec_clk;
  logic [255:0] fec_data;
  logic [15:0]  fec_symbol_valid;
  logic [7:0]   fec_burst_start;
  logic         fec_valid;
  logic         fec_ready = 1;
  logic         mac_clk;
  logic [63:0]  mac_report;
  logic         mac_valid;
  logic         mac_ready = 1;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode = 0;
  logic         scan_enable = 0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  jaslo_cfr dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .eq_sample        (eq_sample),
    .eq_slot_start    (eq_slot_start),
    .eq_error         (eq_error),
    .fec_clk          (fec_clk),
    .fec_data         (fec_data),
    .fec_symbol_valid (fec_symbol_valid),
    .fec_burst_start  (fec_burst_start),
    .fec_valid        (fec_valid),
    .fec_ready        (fec_ready),
    .mac_clk          (mac_clk),
    .mac_report       (mac_report),
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  cfr_tb_apb apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // RUN SETTINGS
  string test;
  int seed;
  real period_ns;
  real pclk_phase_ns;
  cfr_tb_random rng;

  localparam real WATCHDOG_NS = 400_000.0;
  localparam int SAVE_WORD = 12;          // steps after the first guard word: G+11 has been applied
  localparam int LOAD_WORD = 33;          // on-time loads are given to the model here
  localparam int RESUME_WORD = 34;        // the resume edge G+33 ends this step
  localparam int LATE_FORWARDS = 3;       // forwarded write-backs in one bank that may push a load late
  localparam int WRITE_BACK_CYCLES = 160; // clk_core cycles in which a queued write-back is surely done
  localparam int READ_MARGIN = 80;        // clk_core cycles around a core access for its capture

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    rng = new(longint'(seed));
    pclk_phase_ns = real'(rng.range(0, 9999)) / 1000.0;
    test_name = test;
  end

  // CLOCKS
  // Edges are placed on an absolute time grid so that rounding to the time precision does not
  // accumulate into the period.
  initial begin
    real edge_time = 0.0;
    #0.001;
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.002;
    #(pclk_phase_ns);
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  always @(posedge clk_core)
    core_cycle++;

  // BENCH STATE
  cfr_tb_context_store store = new();
  cfr_tb_fec_monitor fec = new();
  cfr_tb_mac_monitor mac = new();
  cfr_tb_partition partition [PARTITIONS];
  cfr_leaf_transmitter transmitter [LEAVES];
  bit leaf_format [LEAVES];

  entry_t schedule [ENTRIES];
  int sched_last = 0;
  int timing_gain = int'(TIMING_GAIN_RESET);
  int carrier_gain = int'(CARRIER_GAIN_RESET);
  int pilot_threshold = int'(PILOT_THRESHOLD_RESET);

  cfr_tb_history bank_conflicts = new("BANK_CONFLICTS", 0);
  cfr_tb_history fec_drops = new("FEC_DROPS", 0);
  cfr_tb_history mac_drops = new("MAC_DROPS", 0);
  cfr_tb_history sched_errors = new("SCHED_ERRORS", 0);
  cfr_tb_history align_errors = new("ALIGN_ERRORS", 0);
  cfr_tb_history status = new("STATUS", 0);      // RUNNING, ARMED and the entry
  cfr_tb_history slot_count = new("slot count", 0);
  int late_loads_seen = 0;
  int fec_drops_seen = 0;
  int mac_drops_seen = 0;

  // Slot timer as the bench runs it
  bit timer_armed = 0;
  bit timer_running = 0;
  bit start_request = 0;
  bit misplaced_request = 0;
  bit omit_slot_start = 0;
  int entry_index = 0;
  int word_index = 0;
  int slot_words = 0;
  int slot_number = 0;
  entry_t slot_entry;
  longint slot_first_cycle = 0;
  longint slot_start_cycles [$];
  int slot_entries [$];

  // Per-partition plan of the current slot
  int ran_leaf [PARTITIONS];              // leaf run in the slot before, -1 when idle
  bit plan_active [PARTITIONS];
  bit plan_keep [PARTITIONS];
  int plan_source [PARTITIONS];           // partition that forwards the load, -1 for a prefetch
  bit plan_late [PARTITIONS];
  logic [127:0] saved_word [PARTITIONS];

  // Reset bookkeeping
  bit core_reset_seen = 0;
  int edges_in_reset = 0;
  int edges_since_release = 0;
  real core_fall_ns = -1.0e9;
  real core_rise_ns = -1.0e9;
  real pclk_fall_ns = -1.0e9;
  real pclk_rise_ns = -1.0e9;
  longint clear_start_cycle = -100000;

  // Divider
  int divider_phase = -1;
  bit divider_left_stop = 1;

  // Figures
  int max_latency = -1;
  int latency_words = 0;
  int burst_cycles [$];                   // burst words of each slot in which partition 0 ran
  bit measure_symbols = 0;

  // FEC pairing needs every partition's symbols for a cycle before it can pair them.
  symbol_t pending_symbols [PARTITIONS][$];
  bit pending_levels [$];
  longint pending_cycles [$];

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      partition[p] = new(p);
      ran_leaf[p] = -1;
      plan_active[p] = 0;
      plan_keep[p] = 0;
      plan_source[p] = -1;
      plan_late[p] = 0;
    end
    for (int e = 0; e < ENTRIES; e++)
      schedule[e] = idle_entry(0);
    slot_entry = idle_entry(0);
    store.clear(0);
  end

  // ENGINE
  // Runs between clk_core edges: checks the outputs of the cycle, chooses the inputs that the
  // next edge takes, and steps the partition models through that edge.
  always @(negedge clk_core)
    engine();

  function automatic void engine();
    logic [63:0] words [PARTITIONS];
    bit guard;
    bit slot_start;

    check_divider();
    fec.sample(fec_clk, fec_valid, fec_ready, fec_data, fec_symbol_valid, fec_burst_start, !rst_core_n);
    mac.sample(mac_clk, mac_valid, mac_ready, mac_report, !rst_core_n);
    fec_drops.set(core_cycle, longint'(fec.dropped - fec_drops_seen));
    mac_drops.set(core_cycle, longint'(mac.dropped_slots - mac_drops_seen));

    if (!rst_core_n) begin
      if (fec_valid !== 1'b0 || mac_valid !== 1'b0)
        fail($sformatf("fec_valid %b and mac_valid %b during the core reset", fec_valid, mac_valid));
      if (edges_in_reset >= 2 && eq_error !== '0)
        check_value($sformatf("eq_error in core reset, edge %0d", edges_in_reset), '0, 512'(eq_error));
      eq_sample = noise_words();
      eq_slot_start = rng.chance(5);
      return;
    end

    // TIMER
    slot_start = 0;
    if (timer_running) begin
      word_index++;
      if (word_index == slot_words) begin
        entry_index = (entry_index >= sched_last) ? 0 : entry_index + 1;
        begin_slot();
        slot_start = 1;
      end
    end else if (timer_armed && start_request) begin
      timer_armed = 0;
      start_request = 0;
      timer_running = 1;
      entry_index = 0;
      begin_slot();
      slot_start = 1;
    end

    eq_slot_start = slot_start && !omit_slot_start;
    if (misplaced_request && !slot_start) begin
      eq_slot_start = 1;
      misplaced_request = 0;
      if (timer_running)
        align_errors.add(core_cycle);
    end

    // SAMPLES
    guard = timer_running && word_index < GUARD_WORDS;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (timer_running && !entry_has_error(slot_entry) && slot_entry.active[p])
        words[p] = transmitter_word(slot_entry.leaf[p]);
      else
        words[p] = noise_word();
      eq_sample[64 * p +: 64] = words[p];
    end

    // SAVE, LOADS AND RESUME
    if (timer_running && word_index == LOAD_WORD)
      prepare_loads();

    for (int p = 0; p < PARTITIONS; p++) begin
      bit load_now = timer_running && word_index == LOAD_WORD && plan_active[p] && !plan_keep[p];
      logic [127:0] load_word = load_now ? load_for(p) : '0;
      logic [39:0] expected;
      logic [39:0] seen = eq_error[40 * p +: 40];
      partition[p].step(words[p], guard, guard && plan_active[p], guard && plan_keep[p], load_now,
                        load_word, core_cycle);
      if (!partition[p].check(seen, core_cycle, expected))
        fail($sformatf("eq_error[%0d] (bits %0d:%0d) expected 0x%010h, seen 0x%010h", p, 40 * p + 39,
                       40 * p, expected, seen));
    end

    if (timer_running && word_index == SAVE_WORD)
      save_slot();
    if (timer_running && word_index == RESUME_WORD)
      for (int p = 0; p < PARTITIONS; p++)
        if (plan_late[p])
          partition[p].start_spawning();

    collect_symbols();
    count_late_loads();
  endfunction

  function automatic logic [63:0] noise_word();
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = 8'(rng.range(-6, 6));
    return word;
  endfunction

  function automatic logic [511:0] noise_words();
    logic [511:0] words;
    for (int p = 0; p < PARTITIONS; p++)
      words[64 * p +: 64] = noise_word();
    return words;
  endfunction

  function automatic logic [63:0] transmitter_word(int leaf);
    if (transmitter[leaf] == null)
      return noise_word();
    if (word_index == 0)
      transmitter[leaf].start_slot(core_cycle, slot_words);
    return transmitter[leaf].next_word();
  endfunction

  // The slot that begins with the word chosen in this step.
  function automatic void begin_slot();
    int forwards [4];
    slot_entry = schedule[entry_index];
    slot_words = entry_words(slot_entry);
    word_index = 0;
    slot_number++;
    slot_first_cycle = core_cycle;
    slot_start_cycles.push_back(core_cycle);
    slot_entries.push_back(entry_index);
    if (slot_start_cycles.size() > 64) begin
      void'(slot_start_cycles.pop_front());
      void'(slot_entries.pop_front());
    end
    status.set(core_cycle, {entry_index[6:0], 8'h01});
    slot_count.set(core_cycle, slot_number);
    if (entry_has_error(slot_entry))
      sched_errors.add(core_cycle);

    for (int b = 0; b < 4; b++)
      forwards[b] = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      plan_active[p] = entry_runs(slot_entry, p);
      plan_keep[p] = plan_active[p] && ran_leaf[p] == slot_entry.leaf[p];
      plan_source[p] = -1;
      plan_late[p] = 0;
      if (plan_active[p] && !plan_keep[p])
        for (int r = 0; r < PARTITIONS; r++)
          if (r != p && ran_leaf[r] == slot_entry.leaf[p]) begin
            plan_source[p] = r;
            forwards[slot_entry.leaf[p] % 4]++;
          end
    end
    for (int p = 0; p < PARTITIONS; p++)
      plan_late[p] = plan_source[p] >= 0 && forwards[slot_entry.leaf[p] % 4] >= LATE_FORWARDS;

    if (plan_active[0])
      burst_cycles.push_back(slot_words - GUARD_WORDS);
  endfunction

  // G+11: every partition that ran a leaf in the slot before has saved it. The bench writes it
  // back, keeps it for forwarding and builds the slot's MAC report.
  function automatic void save_slot();
    mac_group_t group;
    group.slot = slot_number - 1;
    group.cycle = core_cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [127:0] save;
      logic [15:0] report_status;
      if (ran_leaf[p] < 0)
        continue;
      partition[p].settle("the save of the next guard");
      save = partition[p].model().ctx_save;
      report_status = partition[p].model().rpt_status;
      saved_word[p] = save;
      group.words.push_back({4'(group.slot), 3'(p), save[121:113], save[95:80], save[111:96], report_status});
      if (!plan_keep[p])
        store.write(ran_leaf[p], save, core_cycle, core_cycle + WRITE_BACK_CYCLES);
    end
    mac.add_group(group);
    for (int p = 0; p < PARTITIONS; p++)
      ran_leaf[p] = plan_active[p] ? slot_entry.leaf[p] : -1;
  endfunction

  function automatic void prepare_loads();
    for (int p = 0; p < PARTITIONS; p++)
      if (plan_late[p])
        partition[p].fork_late(load_for(p));
  endfunction

  function automatic logic [127:0] load_for(int p);
    if (plan_source[p] >= 0)
      return saved_word[plan_source[p]];
    return store.latest_word(slot_entry.leaf[p]);
  endfunction

  function automatic void count_late_loads();
    int total = 0;
    for (int p = 0; p < PARTITIONS; p++)
      total += partition[p].late_loads;
    while (late_loads_seen < total) begin
      late_loads_seen++;
      bank_conflicts.add(core_cycle);
    end
  endfunction

  // Pairs the partitions' symbols with the fec_clk level of their cycle for the FEC monitor.
  function automatic void collect_symbols();
    symbol_t symbols [$];
    longint latencies [$];
    pending_levels.push_back(fec_clk);
    pending_cycles.push_back(core_cycle);
    for (int p = 0; p < PARTITIONS; p++)
      if (partition[p].take(symbols, latencies)) begin
        foreach (symbols[i])
          pending_symbols[p].push_back(symbols[i]);
        foreach (latencies[i]) begin
          latency_words++;
          if (int'(latencies[i]) > max_latency)
            max_latency = int'(latencies[i]);
        end
      end
    forever begin
      logic [7:0] valid;
      logic [7:0] start;
      logic [127:0] data;
      for (int p = 0; p < PARTITIONS; p++)
        if (pending_symbols[p].size() == 0)
          return;
      for (int p = 0; p < PARTITIONS; p++) begin
        symbol_t symbol = pending_symbols[p].pop_front();
        valid[p] = symbol.valid;
        start[p] = symbol.start;
        data[16 * p +: 16] = symbol.data;
      end
      fec.add_cycle(pending_levels.pop_front(), valid, data, start, pending_cycles.pop_front());
    end
  endfunction

  function automatic void clear_pending_symbols();
    for (int p = 0; p < PARTITIONS; p++)
      pending_symbols[p].delete();
    pending_levels.delete();
    pending_cycles.delete();
  endfunction

  // DIVIDER
  // Phase 0 raises both clocks, 1 lowers fec_clk, 2 raises fec_clk and lowers mac_clk, 3 lowers
  // both. The sequence may only wait at phase 3, and only in reset or just after it.
  function automatic void check_divider();
    int phase;
    if (!core_reset_seen)
      return;
    if ($isunknown({fec_clk, mac_clk})) begin
      fail($sformatf("fec_clk %b or mac_clk %b unknown after reset", fec_clk, mac_clk));
      return;
    end
    case ({fec_clk, mac_clk})
      2'b11: phase = 0;
      2'b01: phase = 1;
      2'b10: phase = 2;
      default: phase = 3;
    endcase
    if (divider_phase < 0) begin
      divider_phase = phase;
      return;
    end
    if (!rst_core_n) begin
      if (phase != (divider_phase + 1) % 4 && !(phase == 3 && divider_phase == 3))
        fail($sformatf("divider went from phase %0d to %0d in reset (fec_clk %b, mac_clk %b)",
                       divider_phase, phase, fec_clk, mac_clk));
      if (edges_in_reset >= 7 && phase != 3)
        fail($sformatf("divider still at phase %0d %0d edges into the core reset", phase, edges_in_reset));
      divider_left_stop = 0;
    end else if (!divider_left_stop) begin
      if (phase == 0 && divider_phase == 3) begin
        divider_left_stop = 1;
        if (edges_since_release != 2 && edges_since_release != 3)
          fail($sformatf("divided clocks rose %0d clk_core edges after rst_core_n rose, expected 2 or 3",
                         edges_since_release));
      end else if (phase != 3) begin
        fail($sformatf("divider at phase %0d before it left phase 3 after reset", phase));
        divider_left_stop = 1;
      end else if (edges_since_release >= 4) begin
        fail("divider still at phase 3 four clk_core edges after rst_core_n rose");
        divider_left_stop = 1;
      end
    end else if (phase != (divider_phase + 1) % 4) begin
      fail($sformatf("divider went from phase %0d to %0d (fec_clk %b, mac_clk %b)", divider_phase,
                     phase, fec_clk, mac_clk));
    end
    divider_phase = phase;
  endfunction

  // RESETS
  always @(posedge clk_core) begin
    if (!rst_core_n)
      edges_in_reset++;
    else
      edges_since_release++;
  end

  always @(negedge rst_core_n) begin
    core_fall_ns = $realtime;
    edges_in_reset = 0;
    core_reset_seen = 1;
    core_reset_state();
    #0.01;
    if (fec_valid !== 1'b0 || mac_valid !== 1'b0)
      fail($sformatf("fec_valid %b and mac_valid %b did not fall with rst_core_n", fec_valid, mac_valid));
  end

  always @(posedge rst_core_n) begin
    core_rise_ns = $realtime;
    edges_since_release = 0;
    clear_start_cycle = core_cycle;
    store.clear(core_cycle);
  end

  always @(negedge presetn)
    pclk_fall_ns = $realtime;

  always @(posedge presetn)
    pclk_rise_ns = $realtime;

  // Everything of the clk_core family returns to its reset state.
  function automatic void core_reset_state();
    timer_armed = 0;
    timer_running = 0;
    start_request = 0;
    misplaced_request = 0;
    word_index = 0;
    slot_number = 0;
    slot_entry = idle_entry(0);
    sched_last = 0;
    timing_gain = int'(TIMING_GAIN_RESET);
    carrier_gain = int'(CARRIER_GAIN_RESET);
    pilot_threshold = int'(PILOT_THRESHOLD_RESET);
    for (int p = 0; p < PARTITIONS; p++) begin
      partition[p].reset();
      ran_leaf[p] = -1;
      plan_active[p] = 0;
      plan_keep[p] = 0;
      plan_source[p] = -1;
      plan_late[p] = 0;
    end
    apply_config();
    late_loads_seen = 0;
    for (int p = 0; p < PARTITIONS; p++)
      partition[p].late_loads = 0;
    fec.flush();
    mac.flush();
    fec_drops_seen = fec.dropped;
    mac_drops_seen = mac.dropped_slots;
    clear_pending_symbols();
    bank_conflicts.set(core_cycle, 0);
    fec_drops.set(core_cycle, 0);
    mac_drops.set(core_cycle, 0);
    sched_errors.set(core_cycle, 0);
    align_errors.set(core_cycle, 0);
    status.set(core_cycle, 0);
    slot_count.set(core_cycle, 0);
  endfunction

  function automatic void apply_config();
    for (int p = 0; p < PARTITIONS; p++)
      partition[p].set_config(timing_gain & 15, (timing_gain >> 4) & 15, carrier_gain & 15,
                              (carrier_gain >> 4) & 15, pilot_threshold & 16'hFFFF);
  endfunction

  // Asserts rst_core_n a fraction of a period after a clk_core edge and holds it for the given
  // number of clk_core periods.
  task automatic core_reset(int cycles, real fraction);
    @(posedge clk_core);
    #(fraction * period_ns);
    rst_core_n = 0;
    #(real'(cycles) * period_ns);
    rst_core_n = 1;
  endtask

  task automatic pclk_reset(real length_ns);
    presetn = 0;
    #(length_ns);
    presetn = 1;
  endtask

  // Both resets from time zero, released in a random order.
  task automatic power_on();
    rst_core_n = 0;
    presetn = 0;
    repeat (80) @(posedge clk_core);
    #(real'(rng.range(1, 900)) / 1000.0 * period_ns);
    if (rng.chance(50)) begin
      presetn = 1;
      #(real'(rng.range(0, 30)));
      rst_core_n = 1;
    end else begin
      rst_core_n = 1;
      #(real'(rng.range(0, 30)));
      presetn = 1;
    end
  endtask

  // APB
  // What a core access must return, from the resets around its window: 0 completes, 1 refused
  // with apb_pslverr, 2 either.
  function automatic int core_access_outcome(real setup_ns, real done_ns, bit mailbox);
    real settle_ns = 4.0 * 10.0;
    if (!rst_core_n && core_fall_ns < setup_ns - settle_ns)
      return 1;
    if (core_rise_ns > core_fall_ns && core_fall_ns < done_ns && core_rise_ns > setup_ns - settle_ns)
      return core_rise_ns < done_ns - 200.0 ? 2 : 1;
    if (core_fall_ns > setup_ns - settle_ns && core_fall_ns < done_ns)
      return 2;
    if (mailbox && core_rise_ns > core_fall_ns) begin
      real clear_ns = 512.0 * period_ns;
      if (done_ns < core_rise_ns + clear_ns)
        return 1;
      if (setup_ns < core_rise_ns + clear_ns + 200.0)
        return 2;
    end
    if (core_rise_ns > setup_ns - 200.0)
      return 2;
    return 0;
  endfunction

  real access_setup_ns;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    access_setup_ns = $realtime;
    apb.access(write, addr, wdata, rdata, error);
  endtask

  // A register read whose value is known: ID, configuration and reset values.
  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    bit error;
    int outcome;
    apb_access(0, addr, '0, data, error);
    outcome = is_core_address(addr) ? core_access_outcome(access_setup_ns, $realtime, 0) : 0;
    if (apb.abandoned)
      return;
    if (outcome == 0 && error)
      fail($sformatf("read of %s (0x%03h) completed with apb_pslverr", name, addr));
    if (outcome == 1 && !error)
      fail($sformatf("read of %s (0x%03h) in core reset completed without apb_pslverr", name, addr));
    if (!error && data !== expected)
      fail($sformatf("read of %s (0x%03h): apb_prdata expected 0x%08h, seen 0x%08h", name, addr,
                     expected, data));
  endtask

  task automatic expect_refused(bit write, logic [11:0] addr, logic [31:0] wdata, string name);
    logic [31:0] data;
    bit error;
    apb_access(write, addr, wdata, data, error);
    if (!apb.abandoned && !error)
      fail($sformatf("%s of %s (0x%03h) completed without apb_pslverr", write ? "write" : "read", name, addr));
    if (!apb.abandoned && !write && data !== '0 && !is_listed_address(addr))
      fail($sformatf("read of unlisted address 0x%03h: apb_prdata expected 0, seen 0x%08h", addr, data));
  endtask

  // Configuration writes; the bench copy follows only when the write is done.
  task automatic write_config(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    bit error;
    int outcome;
    apb_access(1, addr, value, data, error);
    if (apb.abandoned)
      return;
    outcome = core_access_outcome(access_setup_ns, $realtime, 0);
    if (outcome == 0 && error)
      fail($sformatf("write of 0x%08h to 0x%03h completed with apb_pslverr", value, addr));
    if (outcome == 1 && !error)
      fail($sformatf("write to 0x%03h in core reset completed without apb_pslverr", addr));
    if (!error)
      config_written(addr, value);
  endtask

  function automatic void config_written(logic [11:0] addr, logic [31:0] value);
    case (addr)
      ADDR_SCHED_LAST: sched_last = int'(value[6:0]);
      ADDR_TIMING_GAIN: timing_gain = int'(value[7:0]);
      ADDR_CARRIER_GAIN: carrier_gain = int'(value[7:0]);
      ADDR_PILOT_THRESHOLD: pilot_threshold = int'(value[15:0]);
      ADDR_BANK_CONFLICTS: begin
        bank_conflicts.set(core_cycle, 0);
      end
      ADDR_FEC_DROPS: begin
        fec_drops_seen = fec.dropped;
        fec_drops.set(core_cycle, 0);
      end
      ADDR_MAC_DROPS: begin
        mac_drops_seen = mac.dropped_slots;
        mac_drops.set(core_cycle, 0);
      end
      ADDR_SCHED_ERRORS: sched_errors.set(core_cycle, 0);
      ADDR_ALIGN_ERRORS: align_errors.set(core_cycle, 0);
      default: ;
    endcase
    apply_config();
  endfunction

  function automatic logic [31:0] config_value(logic [11:0] addr);
    case (addr)
      ADDR_SCHED_LAST: return 32'(sched_last);
      ADDR_TIMING_GAIN: return 32'(timing_gain);
      ADDR_CARRIER_GAIN: return 32'(carrier_gain);
      ADDR_PILOT_THRESHOLD: return 32'(pilot_threshold);
      default: return '0;
    endcase
  endfunction

  task automatic configure(int timing, int carrier, int threshold);
    write_config(ADDR_TIMING_GAIN, 32'(timing));
    write_config(ADDR_CARRIER_GAIN, 32'(carrier));
    write_config(ADDR_PILOT_THRESHOLD, 32'(threshold));
    expect_read(ADDR_TIMING_GAIN, config_value(ADDR_TIMING_GAIN), "TIMING_GAIN");
    expect_read(ADDR_CARRIER_GAIN, config_value(ADDR_CARRIER_GAIN), "CARRIER_GAIN");
    expect_read(ADDR_PILOT_THRESHOLD, config_value(ADDR_PILOT_THRESHOLD), "PILOT_THRESHOLD");
  endtask

  // Counters are read against every value that they held during the access.
  task automatic check_counter(logic [11:0] addr, cfr_tb_history expected);
    logic [31:0] data;
    bit error;
    longint start = core_cycle;
    apb_access(0, addr, '0, data, error);
    if (apb.abandoned || core_access_outcome(access_setup_ns, $realtime, 0) != 0)
      return;
    if (error)
      fail($sformatf("read of %s completed with apb_pslverr", expected.name));
    else if (!expected.allowed(longint'(data), start - READ_MARGIN, core_cycle + READ_MARGIN))
      fail($sformatf("%s (0x%03h): apb_prdata expected%s, seen 0x%08h", expected.name, addr,
                     expected.text(start - READ_MARGIN, core_cycle + READ_MARGIN), data));
  endtask

  task automatic check_counters();
    check_counter(ADDR_BANK_CONFLICTS, bank_conflicts);
    check_counter(ADDR_FEC_DROPS, fec_drops);
    check_counter(ADDR_MAC_DROPS, mac_drops);
    check_counter(ADDR_SCHED_ERRORS, sched_errors);
    check_counter(ADDR_ALIGN_ERRORS, align_errors);
  endtask

  // STATUS: RUNNING, ARMED and the entry against the timer, CLEAR_BUSY against the clear, and
  // the slot count against the bench's slot numbers with an offset fixed by the first read.
  int status_slot_offset = 99;

  task automatic check_status();
    logic [31:0] data;
    bit error;
    longint start = core_cycle;
    longint stop;
    longint clear_age;
    apb_access(0, ADDR_STATUS, '0, data, error);
    stop = core_cycle;
    if (apb.abandoned || core_access_outcome(access_setup_ns, $realtime, 0) != 0)
      return;
    if (error) begin
      fail("read of STATUS completed with apb_pslverr");
      return;
    end
    if (!status.allowed(longint'({data[14:8], 6'h0, data[1:0]}), start - READ_MARGIN, stop + 8))
      fail($sformatf("STATUS entry and RUNNING/ARMED: expected%s, seen 0x%08h (entry %0d, bits %b)",
                     status.text(start - READ_MARGIN, stop + 8), data, data[14:8], data[1:0]));
    if (data[7:3] != 0 || data[15] != 0)
      fail($sformatf("STATUS reserved bits set: 0x%08h", data));
    clear_age = start - clear_start_cycle;
    if (data[2] && clear_age > 700)
      fail($sformatf("STATUS.CLEAR_BUSY still high %0d clk_core cycles after the core reset", clear_age));
    if (!data[2] && stop - clear_start_cycle < 500)
      fail($sformatf("STATUS.CLEAR_BUSY low %0d clk_core cycles after the core reset, before the clear can end",
                     stop - clear_start_cycle));
    if (data[0]) begin
      int offset = 99;
      for (int candidate = -1; candidate <= 1; candidate++)
        if (slot_count.allowed(longint'(int'(data[31:16]) - candidate), start - READ_MARGIN, stop + 8))
          offset = candidate;
      if (status_slot_offset == 99 && offset != 99) begin
        status_slot_offset = offset;
        note($sformatf("STATUS slot count is the bench's slot number %s %0d", offset < 0 ? "minus" : "plus",
                       offset < 0 ? -offset : offset));
      end
      if (offset == 99 || !slot_count.allowed(longint'(int'(data[31:16]) - status_slot_offset),
                                              start - READ_MARGIN, stop + 8))
        fail($sformatf("STATUS slot count %0d does not follow the slots%s", data[31:16],
                       slot_count.text(start - READ_MARGIN, stop + 8)));
    end
  endtask

  task automatic wait_clear_done();
    logic [31:0] data;
    bit error;
    int tries = 0;
    do begin
      apb_access(0, ADDR_STATUS, '0, data, error);
      tries++;
    end while ((error || data[2]) && tries < 200);
    if (tries == 200)
      fail("STATUS.CLEAR_BUSY never fell after the core reset");
  endtask

  // CONTEXT MAILBOX
  // Returns the outcome a mailbox write must have: 0 done, 1 refused, 2 either. A leaf is surely
  // in service when an active partition of the current or next slot names it for the whole
  // access, and surely out of service when no slot from the one before to two ahead names it and
  // no write-back of it can be pending.
  function automatic int mailbox_write_outcome(int leaf, longint start, longint stop);
    int next_entry = (entry_index >= sched_last) ? 0 : entry_index + 1;
    int after_entry = (next_entry >= sched_last) ? 0 : next_entry + 1;
    bit in_window = 0;
    bit named_now;
    if (!timer_running && !timer_armed)
      return store.write_pending(leaf, start) ? 2 : 0;
    named_now = entry_names(slot_entry, leaf) || entry_names(schedule[next_entry], leaf);
    for (int i = 0; i < slot_start_cycles.size(); i++)
      if (slot_start_cycles[i] > start - 64 && slot_start_cycles[i] <= stop + 16)
        in_window = 1;
    if (timer_running && named_now && !in_window)
      return 1;
    for (int p = 0; p < PARTITIONS; p++)
      if (ran_leaf[p] == leaf)
        return 2;
    if (named_now || entry_names(schedule[after_entry], leaf) || store.write_pending(leaf, stop) ||
        timer_armed)
      return 2;
    if (slot_entries.size() >= 2 && entry_names(schedule[slot_entries[slot_entries.size() - 2]], leaf))
      return 2;
    return 0;
  endfunction

  task automatic write_leaf(int leaf, logic [127:0] word, int expected_outcome = -1);
    logic [31:0] data;
    bit error;
    longint start;
    int outcome;
    for (int i = 0; i < 4; i++) begin
      apb_access(1, ADDR_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32], data, error);
      if (error)
        fail($sformatf("write of CTX_DATA%0d completed with apb_pslverr", i));
    end
    start = core_cycle;
    apb_access(1, ADDR_CTX_COMMAND, MAILBOX_WRITE | 32'(leaf), data, error);
    if (apb.abandoned)
      return;
    outcome = core_access_outcome(access_setup_ns, $realtime, 1);
    if (outcome == 0)
      outcome = expected_outcome >= 0 ? expected_outcome : mailbox_write_outcome(leaf, start, core_cycle);
    if (outcome == 0 && error)
      fail($sformatf("mailbox write of leaf %0d completed with apb_pslverr", leaf));
    if (outcome == 1 && !error)
      fail($sformatf("mailbox write of leaf %0d was accepted where it must be refused", leaf));
    if (!error)
      store.write(leaf, word, start, core_cycle);
  endtask

  task automatic check_leaf(int leaf);
    logic [31:0] data;
    logic [127:0] word;
    bit error;
    longint start = core_cycle;
    apb_access(0, ADDR_CTX_COMMAND, 32'(leaf), data, error);
    if (apb.abandoned)
      return;
    if (error) begin
      if (core_access_outcome(access_setup_ns, $realtime, 1) == 0)
        fail($sformatf("mailbox read of leaf %0d completed with apb_pslverr", leaf));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      apb_access(0, ADDR_CTX_DATA0 + 12'(4 * i), '0, data, error);
      word[32 * i +: 32] = data;
    end
    if (!store.read_allowed(leaf, word, start, core_cycle))
      fail($sformatf("mailbox read of leaf %0d: expected 0x%032h, seen 0x%032h", leaf,
                     store.latest_word(leaf), word));
  endtask

  // SCHEDULE
  // A commit is refused for the current entry and the next three as seen from pclk, which may
  // trail the timer by one slot. Offsets 0 to 2 from the timer's entry are therefore always
  // refused, offset 3 may go either way, and the rest are written.
  function automatic int commit_outcome(int index, longint start, longint stop);
    int entries = sched_last + 1;
    int lowest = 99;
    int highest = -1;
    if (!timer_running)
      return 0;
    for (int i = 0; i < slot_start_cycles.size(); i++)
      if (slot_start_cycles[i] <= stop) begin
        int offset = ((index - slot_entries[i]) % entries + entries) % entries;
        if (i + 1 == slot_start_cycles.size() || slot_start_cycles[i + 1] > start - 64) begin
          if (offset < lowest)
            lowest = offset;
          if (offset > highest)
            highest = offset;
        end
      end
    if (highest < 0)
      return 0;
    if (highest <= 2)
      return 1;
    if (lowest >= 4 && highest >= 4)
      return 0;
    return 2;
  endfunction

  task automatic commit_entry(int index, entry_t entry, output bit written);
    logic [31:0] data;
    bit error;
    logic [127:0] word = pack_entry(entry);
    longint start;
    int outcome;
    written = 0;
    for (int i = 0; i < 4; i++) begin
      apb_access(1, ADDR_SCHED_DATA0 + 12'(4 * i), word[32 * i +: 32], data, error);
      if (error)
        fail($sformatf("write of SCHED_DATA%0d completed with apb_pslverr", i));
    end
    start = core_cycle;
    apb_access(1, ADDR_SCHED_COMMIT, 32'(index), data, error);
    if (apb.abandoned)
      return;
    outcome = commit_outcome(index, start, core_cycle);
    if (outcome == 0 && error)
      fail($sformatf("commit of schedule entry %0d completed with apb_pslverr (timer at entry %0d)",
                     index, entry_index));
    if (outcome == 1 && !error)
      fail($sformatf("commit of schedule entry %0d accepted while the timer is at entry %0d", index,
                     entry_index));
    if (!error) begin
      schedule[index] = entry;
      written = 1;
    end
  endtask

  task automatic program_schedule(entry_t entries [$]);
    bit written;
    foreach (entries[i])
      commit_entry(i, entries[i], written);
    write_config(ADDR_SCHED_LAST, 32'(entries.size() - 1));
  endtask

  task automatic arm();
    logic [31:0] data;
    bit error;
    apb_access(1, ADDR_CONTROL, CONTROL_ARM, data, error);
    if (error) begin
      fail("write of CONTROL.ARM completed with apb_pslverr");
      return;
    end
    timer_armed = 1;
    status.set(core_cycle, 32'h2);
    for (int p = 0; p < PARTITIONS; p++)
      ran_leaf[p] = -1;
  endtask

  // Arms the timer and starts it with eq_slot_start once the first slot's prefetches are done.
  task automatic start_timer(int delay_cycles = 120);
    arm();
    repeat (delay_cycles) @(posedge clk_core);
    start_request = 1;
    wait (timer_running);
  endtask

  task automatic wait_slots(int count);
    int target = slot_number + count;
    while (slot_number < target && rst_core_n)
      @(posedge clk_core);
  endtask

  task automatic wait_word(int word);
    do
      @(posedge clk_core);
    while (word_index != word);
  endtask

  // LEAVES
  function automatic void make_leaf(int leaf, bit sixteen_qam, real drift_ppm, real carrier_offset,
                                    real noise_rms);
    transmitter[leaf] = new(longint'(seed) * 1000 + longint'(leaf));
    transmitter[leaf].format = sixteen_qam;
    transmitter[leaf].timing_offset = real'(rng.range(-30, 30)) / 100.0;
    transmitter[leaf].timing_drift_ppm = drift_ppm;
    transmitter[leaf].carrier_phase = real'(rng.range(0, 999)) / 1000.0;
    transmitter[leaf].carrier_offset = carrier_offset;
    transmitter[leaf].noise_rms = noise_rms;
    leaf_format[leaf] = sixteen_qam;
  endfunction

  function automatic logic [127:0] initial_context(int leaf);
    logic [111:0] state = '0;
    state[71:48] = 24'(rng.next());
    state[111:96] = 16'(rng.range(0, 4000));
    return context_word(leaf, leaf_format[leaf], state, 6'(rng.next()));
  endfunction

  task automatic load_leaves(int leaves [$]);
    foreach (leaves[i])
      write_leaf(leaves[i], initial_context(leaves[i]), 0);
  endtask

  // FEC AND MAC READY
  // fec_ready falls after a fec_clk edge and rises again after the given number of edges.
  task automatic fec_stall(int edges);
    @(negedge clk_core iff fec_clk);
    fec_ready = 0;
    repeat (edges) begin
      @(negedge clk_core iff !fec_clk);
      @(negedge clk_core iff fec_clk);
    end
    fec_ready = 1;
  endtask

  // END OF RUN
  task automatic drain(int cycles = 300);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic final_checks();
    fec.final_check("end of run");
    mac.final_check("end of run");
  endtask

  task automatic finish_run();
    if (max_latency >= 0)
      $display("FIGURE error_latency_cycles %0d", max_latency);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, WATCHDOG_NS));
    finish_run();
  end

  // TESTS
  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [127:0] word;
    bit error;
    int leaves [$];
    logic [11:0] unlisted [$] = '{12'h01C, 12'h034, 12'h038, 12'h0FC, 12'h114, 12'h118, 12'h1FC,
                                  12'h214, 12'h218, 12'h400, 12'h800, 12'hFFC};

    power_on();

    // Reset values, the clear still running
    expect_read(ADDR_ID, ID_VALUE, "ID");
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_SCHED_DATA0 + 12'(4 * i), '0, $sformatf("SCHED_DATA%0d", i));
      expect_read(ADDR_CTX_DATA0 + 12'(4 * i), '0, $sformatf("CTX_DATA%0d", i));
    end
    expect_read(ADDR_SCHED_LAST, '0, "SCHED_LAST");
    expect_read(ADDR_TIMING_GAIN, TIMING_GAIN_RESET, "TIMING_GAIN");
    expect_read(ADDR_CARRIER_GAIN, CARRIER_GAIN_RESET, "CARRIER_GAIN");
    expect_read(ADDR_PILOT_THRESHOLD, PILOT_THRESHOLD_RESET, "PILOT_THRESHOLD");
    check_counters();
    check_status();
    write_leaf(rng.range(0, LEAVES - 1), rng.word128(), 1);
    wait_clear_done();
    check_status();

    // Byte address bits are ignored
    expect_read(ADDR_ID | 12'h3, ID_VALUE, "ID at byte offset 3");
    expect_read(ADDR_TIMING_GAIN | 12'h2, TIMING_GAIN_RESET, "TIMING_GAIN at byte offset 2");

    // Read and write, reserved bits read as zero
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr = i == 0 ? ADDR_SCHED_LAST : i == 1 ? ADDR_TIMING_GAIN :
                          i == 2 ? ADDR_CARRIER_GAIN : ADDR_PILOT_THRESHOLD;
      write_config(addr, 32'hFFFF_FFFF);
      expect_read(addr, config_value(addr), "a register written with all ones");
      pattern = rng.next();
      write_config(addr, pattern);
      expect_read(addr, config_value(addr), "a register written with a random word");
    end
    for (int i = 0; i < 4; i++) begin
      pattern = rng.next();
      apb_access(1, ADDR_SCHED_DATA0 + 12'(4 * i), pattern, data, error);
      expect_read(ADDR_SCHED_DATA0 + 12'(4 * i), pattern, $sformatf("SCHED_DATA%0d", i));
      pattern = rng.next();
      apb_access(1, ADDR_CTX_DATA0 + 12'(4 * i), pattern, data, error);
      expect_read(ADDR_CTX_DATA0 + 12'(4 * i), pattern, $sformatf("CTX_DATA%0d", i));
    end

    // Write-only registers read as zero
    expect_read(ADDR_CONTROL, '0, "CONTROL");
    expect_read(ADDR_SCHED_COMMIT, '0, "SCHED_COMMIT");

    // Counters clear on any write
    for (int i = 0; i < 5; i++) begin
      logic [11:0] addr = ADDR_BANK_CONFLICTS + 12'(4 * i);
      write_config(addr, rng.next() | 32'h1);
    end
    check_counters();

    // Read-only registers keep their value when written
    apb_access(1, ADDR_ID, rng.next(), data, error);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    apb_access(1, ADDR_STATUS, 32'hFFFF_FFFF, data, error);
    check_status();

    // Addresses that are not listed
    foreach (unlisted[i]) begin
      expect_refused(0, unlisted[i], '0, "an unlisted address");
      expect_refused(1, unlisted[i], rng.next(), "an unlisted address");
    end
    expect_read(ADDR_ID, ID_VALUE, "ID after unlisted accesses");

    // Arm and stop
    write_config(ADDR_SCHED_LAST, 32'h3);
    arm();
    check_status();
    apb_access(1, ADDR_CONTROL, CONTROL_STOP, data, error);
    if (error)
      fail("write of CONTROL.STOP completed with apb_pslverr");
    timer_armed = 0;
    status.set(core_cycle, 0);
    check_status();

    // Mailbox in every bank, reserved bits carried
    for (int b = 0; b < 4; b++) begin
      int leaf = 4 * rng.range(0, 127) + b;
      leaves.push_back(leaf);
      write_leaf(leaf, rng.word128(), 0);
    end
    leaves.push_back(0);
    leaves.push_back(LEAVES - 1);
    write_leaf(0, rng.word128(), 0);
    write_leaf(LEAVES - 1, rng.word128(), 0);
    foreach (leaves[i])
      check_leaf(leaves[i]);

    // A read of CTX_COMMAND is not a mailbox command and leaves the staging registers alone.
    for (int i = 0; i < 4; i++)
      word[32 * i +: 32] = rng.next();
    for (int i = 0; i < 4; i++)
      apb_access(1, ADDR_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32], data, error);
    apb_access(0, ADDR_CTX_COMMAND, '0, data, error);
    if (!error && data !== '0)
      fail($sformatf("read of CTX_COMMAND: apb_prdata expected 0, seen 0x%08h", data));
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32], "CTX_DATA after a read of CTX_COMMAND");

    check_counters();
  endtask

  initial begin
    #0.01;
    $display("test %s seed %0d clk_core period %0.6f ns pclk phase %0.3f ns", test, seed, period_ns,
             pclk_phase_ns);
    case (test)
      "registers": test_registers();
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    finish_run();
  end

endmodule
