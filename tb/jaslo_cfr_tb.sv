module jaslo_cfr_tb;
  import cfr_tb_common_pkg::*;
  import cfr_tb_monitor_pkg::*;
  import cfr_tb_partition_pkg::*;
  import cfr_model_pkg::cfr_partition_model;
  import cfr_channel_pkg::cfr_leaf_transmitter;

  // PORTS
  logic         clk_core = 0;
  logic         rst_core_n = 1;
  logic         pclk = 0;
  logic         presetn = 1;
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
  localparam int SAVE_WORD = 13;          // steps after the first guard word: ctx_save of G+11 is published
  localparam int LOAD_WORD = 33;          // on-time loads are given to the model here
  localparam int RESUME_WORD = 34;        // the resume edge G+33 ends this step
  localparam int LATE_FORWARDS = 3;       // forwarded write-backs in one bank that may push a load late
  localparam int WRITE_BACK_CYCLES = 160; // clk_core cycles in which a queued write-back is surely done
  localparam int READ_MARGIN = 80;        // clk_core cycles around a core access for its capture
  localparam int STOP_SETUP_WORD = -1;    // a STOP set up here lands about 41 words later, in the pilot
  localparam int STOP_LEAD_WORDS = 12;    // the sequencer may take a STOP this long before its stop guard's G

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    verbose = $test$plusargs("verbose");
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
  bit stop_gap = 0;
  bit arm_gap = 0;                        // ARM drops the guard for one word
  int arm_words = -1;                     // words since the guard that ARM opened
  bit arm_loaded = 0;                     // the first slot's leaves came with that guard
  bit replay_window = 0;                  // a STOP or ARM may have taken effect in these steps
  bit stop_resolve = 0;
  bit arm_resolve = 0;
  bit replay_guard_before = 0;
  cfr_tb_step replay_steps [PARTITIONS][$];
  cfr_partition_model replayed [PARTITIONS];
  symbol_t replay_symbols [PARTITIONS][$];
  longint stop_setup_cycle = 0;
  longint stop_effect_cycle = 0;
  int stop_word = -1;                     // slot word of the last STOP's effect
  bit entry_free = 0;                     // STATUS entry after a STOP
  bit guard_placed = 0;                   // eq_error fitted a word for the last STOP or ARM
  int bench_behind = 0;                   // errors after which the bench's copy no longer follows the block
  bit stop_resume_cut = 0;                // it came before the resume edge of a guard
  longint stop_expected_cycle = -1;       // step of the STOP's word from a known delay, else -1
  int stop_twin = -1;                     // step that opens the same guard as the STOP's, else -1
  int waiting_at_stop = 0;                // partitions that still waited for a late load at a stop guard
  int unforwarded_stops = 0;              // stop guards that the forwards of the cut guard never reached
  longint arm_setup_cycle = 0;
  longint arm_done_cycle = 0;             // the ARM write completed in this cycle
  longint arm_effect_cycle = 0;
  bit arm_seen = 0;                       // eq_error showed the ARM's low word
  bit save_deferred = 0;                  // the save of this guard waits until the STOP is placed
  logic [127:0] deferred_save [PARTITIONS];
  logic [15:0] deferred_status [PARTITIONS];
  longint deferred_cycle = 0;
  int entry_index = 0;
  int word_index = 0;
  int slot_words = 0;
  int slot_number = 0;
  entry_t slot_entry;
  longint slot_first_cycle = 0;
  longint slot_start_cycles [$];
  int slot_entries [$];

  // The slot before, kept when the bench's timer begins a slot while a STOP may have come
  typedef struct {
    int entry_index;
    entry_t entry;
    int words;
    longint first_cycle;
    bit active [PARTITIONS];
    bit keep [PARTITIONS];
    int source [PARTITIONS];
    bit late [PARTITIONS];
  } slot_state_t;

  slot_state_t slot_before;
  bit slot_before_kept = 0;

  // Per-partition plan of the current slot
  int ran_leaf [PARTITIONS];              // leaf run in the slot before, -1 when idle
  int leaf_before_save [PARTITIONS];      // ran_leaf before the last save
  int held_leaf [PARTITIONS];             // leaf taken in a stop guard and held while stopped
  cfr_partition_model stop_alternatives [PARTITIONS][$];  // other states after a stop guard, until ARM
  int alternative_leaf [PARTITIONS][$];   // and the leaf that each holds, -1 for none
  bit forward_doubt [PARTITIONS];         // its forwarded load may never have been queued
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
  int divider_phase = 3;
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
      leaf_before_save[p] = -1;
      held_leaf[p] = -1;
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
        if (replay_window)
          keep_slot_before();
        entry_index = (entry_index >= sched_last) ? 0 : entry_index + 1;
        arm_loaded = 0;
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
    // The guard is high while the timer is stopped or armed. STOP and ARM reopen it after one
    // low word, and the guard that ARM opens runs on into entry 0.
    guard = timer_running ? word_index < GUARD_WORDS : 1;
    if (stop_gap || (timer_armed && arm_gap)) begin
      guard = 0;
      arm_words = -1;
    end else if (timer_armed && arm_words <= RESUME_WORD)
      arm_words++;
    stop_gap = 0;
    arm_gap = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (timer_running && !entry_has_error(slot_entry) && slot_entry.active[p])
        words[p] = transmitter_word(slot_entry.leaf[p]);
      else
        words[p] = noise_word();
      eq_sample[64 * p +: 64] = words[p];
    end

    // SAVE, LOADS AND RESUME
    if (timer_running && word_index == LOAD_WORD && !arm_loaded)
      prepare_loads();

    for (int p = 0; p < PARTITIONS; p++) begin
      bit load_now = plan_active[p] && !plan_keep[p] &&
                     ((timer_running && word_index == LOAD_WORD && !arm_loaded) ||
                      (timer_armed && arm_words == LOAD_WORD && !arm_loaded));
      logic [127:0] load_word = load_now ? load_for(p) : '0;
      logic [39:0] expected;
      logic [39:0] seen = eq_error[40 * p +: 40];
      cfr_tb_step record;
      if (replay_window) begin
        cfr_partition_model model = partition[p].model();
        cfr_partition_model holding = partition[p].holding_model();
        record = new();
        record.state = new model;
        record.word = words[p];
        record.guard = guard;
        record.cycle = core_cycle;
        record.slot = slot_number;
        record.word_index = word_index;
        if (holding != null)
          record.holding = new holding;
        foreach (stop_alternatives[p][a]) begin
          cfr_partition_model alternative = new stop_alternatives[p][a];
          record.alternatives.push_back(alternative);
        end
      end
      partition[p].step(words[p], guard, guard && plan_active[p], guard && plan_keep[p], load_now,
                        load_word, core_cycle);
      step_alternatives(p, words[p], guard, load_now, load_word, seen);
      if (replay_window) begin
        record.expected = partition[p].model().eq_error;
        record.seen = seen;
        replay_steps[p].push_back(record);
      end else if (!partition[p].check(seen, core_cycle, expected)) begin
        bench_behind++;
        fail($sformatf("eq_error[%0d] (bits %0d:%0d) expected 0x%010h, seen 0x%010h", p, 40 * p + 39,
                       40 * p, expected, seen));
      end
    end

    if (timer_armed && arm_words == LOAD_WORD)
      arm_loaded = 1;
    if (timer_running && word_index == SAVE_WORD)
      save_slot();
    // While a STOP may have cut the slot, late loads are placed by the replay.
    if (timer_running && word_index == RESUME_WORD && !replay_window)
      for (int p = 0; p < PARTITIONS; p++)
        if (plan_late[p])
          partition[p].start_spawning();

    if (stop_resolve)
      resolve_stop();
    if (arm_resolve)
      resolve_arm();
    collect_symbols(replay_window);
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
    trace($sformatf("slot %0d begins with entry %0d, %0d words%s", slot_number, entry_index, slot_words,
                    entry_has_error(slot_entry) ? ", schedule error" : ""));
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

  function automatic void keep_slot_before();
    slot_before.entry_index = entry_index;
    slot_before.entry = slot_entry;
    slot_before.words = slot_words;
    slot_before.first_cycle = slot_first_cycle;
    slot_before.active = plan_active;
    slot_before.keep = plan_keep;
    slot_before.source = plan_source;
    slot_before.late = plan_late;
    slot_before_kept = 1;
  endfunction

  // A STOP in the last words of a slot that the bench resolves after its own timer began the
  // next slot. That slot never began in the block, so the bench takes it back, with its count,
  // its schedule error and the save that waited for the STOP.
  function automatic void take_back_slot(longint cycle);
    if (entry_has_error(slot_entry))
      sched_errors.set(cycle, sched_errors.current() - 1);
    if (plan_active[0] && burst_cycles.size() > 0)
      void'(burst_cycles.pop_back());
    void'(slot_start_cycles.pop_back());
    void'(slot_entries.pop_back());
    slot_number--;
    slot_count.set(cycle, slot_number);
    entry_index = slot_before.entry_index;
    slot_entry = slot_before.entry;
    slot_words = slot_before.words;
    slot_first_cycle = slot_before.first_cycle;
    plan_active = slot_before.active;
    plan_keep = slot_before.keep;
    plan_source = slot_before.source;
    plan_late = slot_before.late;
    save_deferred = 0;
  endfunction

  // G+11: every partition that ran a leaf in the slot before has saved it. The bench writes it
  // back, keeps it for forwarding and builds the slot's MAC report. While a STOP may have cut the
  // guard, the save waits until the STOP is placed.
  function automatic void save_slot();
    logic [127:0] saves [PARTITIONS];
    logic [15:0] statuses [PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++) begin
      if (ran_leaf[p] >= 0)
        partition[p].settle("the save of the next guard");
      saves[p] = partition[p].model().ctx_save;
      statuses[p] = partition[p].model().rpt_status;
    end
    if (replay_window) begin
      for (int p = 0; p < PARTITIONS; p++)
        if (ran_leaf[p] >= 0)
          saved_word[p] = saves[p];
      save_deferred = 1;
      deferred_save = saves;
      deferred_status = statuses;
      deferred_cycle = core_cycle;
    end else
      apply_save(saves, statuses, core_cycle);
  endfunction

  function automatic void apply_save(logic [127:0] saves [PARTITIONS], logic [15:0] statuses [PARTITIONS],
                                     longint cycle);
    mac_group_t group;
    group.slot = slot_number - 1;
    group.cycle = cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      leaf_before_save[p] = ran_leaf[p];
      if (ran_leaf[p] < 0)
        continue;
      saved_word[p] = saves[p];
      group.words.push_back({4'(group.slot), 3'(p), saves[p][121:113], saves[p][95:80], saves[p][111:96],
                             statuses[p]});
      if (!plan_keep[p])
        store.write(ran_leaf[p], saves[p], cycle, cycle + WRITE_BACK_CYCLES);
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
  function automatic void collect_symbols(bit hold = 0);
    symbol_t symbols [$];
    longint latencies [$];
    pending_levels.push_back(fec_clk);
    pending_cycles.push_back(core_cycle);
    if (hold)
      return;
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

  // STOP AND ARM IN A RECORDED WINDOW
  // The bench cannot see in which cycle of its APB access a STOP or ARM takes effect. It steps the
  // partitions on as if nothing had happened and records every step. Afterwards it looks for the
  // first step from which the guard that the write opened explains eq_error of every partition.
  // That guard is low for its first word if it was high already, and high from then on.

  // How a partition met the guard that the replay placed
  localparam int MET_PLANNED = 0;         // as the bench planned the slot
  localparam int MET_LATE = 1;            // its late load came before the stop guard
  localparam int MET_WAITING = 2;         // still held at the stop guard, which takes the load

  typedef struct {
    int kind;
    int first;                            // replayed from this step
    bit holding;                          // from the copy that waits for its late load
    int alternative;                      // from a state that a stop guard may have left, else -1
    int late_step;                        // late load taken in this step, else -1
    bit active;                           // slot_active in the new guard
    int load_step;                        // load given in this step, else -1
    logic [127:0] load_word;
  } path_t;

  path_t chosen_path [PARTITIONS];

  // Replays one partition along a path, with the new guard from guard_step on. A quick replay
  // stops at the first eq_error that differs from what was seen.
  function automatic bit replay_path(int p, int guard_step, path_t path, bit quick,
                                     output cfr_partition_model model, output symbol_t symbols [$]);
    bit gap = guard_step == 0 ? replay_guard_before : replay_steps[p][guard_step - 1].guard;
    bit fits = 1;
    cfr_tb_step start = replay_steps[p][path.first];
    if (path.alternative >= 0)
      model = new start.alternatives[path.alternative];
    else if (path.holding)
      model = new start.holding;
    else
      model = new start.state;
    symbols.delete();
    for (int i = path.first; i < replay_steps[p].size(); i++) begin
      symbol_t symbol;
      bit guard = i < guard_step ? replay_steps[p][i].guard : !(gap && i == guard_step);
      bit late = i == path.late_step;
      model.step(replay_steps[p][i].word, guard, i >= guard_step && guard && path.active, 0,
                 late || i == path.load_step, late ? partition[p].late_word : path.load_word);
      if (model.eq_error !== replay_steps[p][i].seen) begin
        fits = 0;
        if (quick)
          return 0;
      end
      symbol.valid = model.sym_valid;
      symbol.start = model.sym_burst_start;
      symbol.data = model.sym_data;
      symbols.push_back(symbol);
    end
    return fits;
  endfunction

  // Slot word of the edge G that a guard opened at step first sets up.
  function automatic int guard_edge_word(int first);
    bit gap = first == 0 ? replay_guard_before : replay_steps[0][first - 1].guard;
    return replay_steps[0][first].word_index + (gap ? 2 : 1);
  endfunction

  // A STOP that cuts the guard of the current slot before its resume edge leaves the prefetched
  // loads unused. Those partitions get slot_active in the stop guard and take the load there.
  function automatic bit stop_cuts_resume(int first);
    return replay_steps[0][first].slot == slot_number && replay_steps[0][first].word_index >= 1 &&
           guard_edge_word(first) <= RESUME_WORD;
  endfunction

  // A forwarded load exists only once the save of the cut guard has queued its write-back.
  function automatic void guard_flags(bit arm_guard, int first, int p, output bit active,
                                      output bit give_load, output logic [127:0] load_word);
    if (arm_guard)
      active = plan_active[p];
    else
      active = stop_cuts_resume(first) && plan_active[p] && !plan_keep[p] &&
               (plan_source[p] < 0 || guard_edge_word(first) > SAVE_WORD - 1);
    give_load = active;
    load_word = active ? load_for(p) : '0;
  endfunction

  function automatic path_t planned_path(bit arm_guard, int first, int p);
    path_t path;
    bit give_load;
    path.kind = MET_PLANNED;
    path.first = first;
    path.holding = 0;
    path.alternative = -1;
    path.late_step = -1;
    guard_flags(arm_guard, first, p, path.active, give_load, path.load_word);
    path.load_step = give_load ? first : -1;
    return path;
  endfunction

  // Step of the slot's word LOAD_WORD when the partition's load may be late in the slot that a
  // STOP at step first ends after its resume edge, else -1.
  function automatic int late_fork(int p, int first);
    if (!plan_late[p] || stop_cuts_resume(first) || replay_steps[p][first].slot != slot_number)
      return -1;
    for (int i = 0; i <= first; i++)
      if (replay_steps[p][i].holding != null && replay_steps[p][i].slot == slot_number)
        return i;
    return -1;
  endfunction

  // Finds a path of partition p that explains eq_error with the guard placed at step first and
  // leaves it in chosen_path. A partition whose load was late when the STOP came is replayed
  // from the slot's word LOAD_WORD, since it may have taken the load on time, in any step before
  // the stop guard, or not yet, and then the stop guard's edge G sends it to ctx_next. After an
  // ARM a partition may be in any state that its stop guard left.
  function automatic bit fit_partition(bit arm_guard, int first, int p);
    path_t path = planned_path(arm_guard, first, p);
    cfr_partition_model model;
    symbol_t symbols [$];
    int fork_step = arm_guard ? -1 : late_fork(p, first);
    chosen_path[p] = path;
    if (fork_step < 0 && replay_path(p, first, path, 1, model, symbols))
      return 1;
    if (arm_guard) begin
      for (int a = 0; a < replay_steps[p][first].alternatives.size(); a++) begin
        path.alternative = a;
        if (replay_path(p, first, path, 1, model, symbols)) begin
          chosen_path[p] = path;
          return 1;
        end
      end
      return 0;
    end
    if (fork_step < 0)
      return 0;

    path.first = fork_step;
    path.holding = 1;
    for (int j = fork_step; j <= first; j++) begin
      if (j == fork_step + 1)
        continue;
      path.kind = j == fork_step ? MET_PLANNED : MET_LATE;
      path.late_step = j;
      if (replay_path(p, first, path, 1, model, symbols)) begin
        chosen_path[p] = path;
        return 1;
      end
    end

    path.kind = MET_WAITING;
    path.late_step = -1;
    path.active = 1;
    path.load_step = first + 1;
    path.load_word = partition[p].late_word;
    if (replay_path(p, first, path, 1, model, symbols)) begin
      chosen_path[p] = path;
      return 1;
    end
    chosen_path[p] = planned_path(arm_guard, first, p);
    return 0;
  endfunction

  // A STOP or ARM shows first where eq_error leaves the running model. A partition whose load
  // may be late has no single running model, so the end of its last burst bounds the step.
  function automatic int visible_change(int p);
    int steps = replay_steps[p].size();
    int fork_step = -1;
    int last_busy = -1;
    for (int i = 0; i < steps - 1; i++) begin
      if (fork_step < 0 && replay_steps[p][i].holding != null)
        fork_step = i;
      if (fork_step < 0 && replay_steps[p][i].seen !== replay_steps[p][i].expected)
        return i;
      if (fork_step >= 0 && replay_steps[p][i].seen !== '0)
        last_busy = i;
    end
    if (fork_step >= 0 && last_busy >= 0)
      return last_busy + 1;
    return steps - 1;
  endfunction

  // A STOP is placed only in the slot that was running when its window closed, from its second
  // word on, and an ARM anywhere in its window. When the bench's timer began that slot inside
  // the window, the burst of the slot before is allowed too.
  function automatic bit guard_may_open(bit arm_guard, int first);
    if (arm_guard)
      return 1;
    if (replay_steps[0][first].slot == slot_number)
      return replay_steps[0][first].word_index >= 1;
    return slot_before_kept && replay_steps[0][first].slot == slot_number - 1 &&
           replay_steps[0][first].word_index > RESUME_WORD;
  endfunction

  function automatic bit fit_all(bit arm_guard, int first);
    bit fits = guard_may_open(arm_guard, first);
    // partitions with one path first, since they rule a step out fastest
    for (int p = 0; p < PARTITIONS && fits; p++)
      if (!plan_late[p])
        fits = fit_partition(arm_guard, first, p);
    for (int p = 0; p < PARTITIONS && fits; p++)
      if (plan_late[p])
        fits = fit_partition(arm_guard, first, p);
    return fits;
  endfunction

  // Returns the chosen step and leaves its models in replayed and replay_symbols. The guard can
  // have risen at most 16 words before eq_error first left the running models.
  function automatic int place_guard(bit arm_guard, string what);
    int steps = replay_steps[0].size();
    int first_change = steps - 1;
    int latest = steps - 1;
    int earliest;
    int chosen = -1;
    guard_placed = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      int change = visible_change(p);
      if (change < first_change)
        first_change = change;
    end

    // An ARM write completes only once the timer waits with the guard high, so the low word
    // came before that step. When eq_error shows no change, no partition was live at that
    // word, and it is taken as the last word before the write completed.
    if (arm_guard) begin
      while (latest > 0 && replay_steps[0][latest].cycle >= arm_done_cycle)
        latest--;
      arm_seen = first_change < steps - 1;
    end
    if (first_change < latest)
      latest = first_change;
    earliest = latest > 16 ? latest - 16 : 0;
    if (arm_guard && !arm_seen)
      earliest = latest;

    for (int k = earliest; k <= latest && chosen < 0; k++)
      if (fit_all(arm_guard, k))
        chosen = k;
    if (chosen < 0) begin
      guard_placed = 0;
      bench_behind++;
      fail($sformatf("eq_error after %s fits no word at which its guard could have risen (first change in cycle %0d, slot %0d word %0d%s)",
                     what, replay_steps[0][first_change].cycle, replay_steps[0][first_change].slot,
                     replay_steps[0][first_change].word_index,
                     arm_guard ? $sformatf(", write completed in cycle %0d", arm_done_cycle) : ""));
      chosen = first_change;
      for (int p = 0; p < PARTITIONS; p++)
        if (!fit_partition(arm_guard, chosen, p))
          chosen_path[p] = planned_path(arm_guard, chosen, p);
    end

    // A gap at a word that was low already changes nothing, so a STOP that reached the timer
    // one word later opens the same guard. The cycle that its known delay predicts decides.
    stop_twin = -1;
    if (!arm_guard && guard_placed && chosen + 1 < steps &&
        replay_steps[0][chosen + 1].slot == replay_steps[0][chosen].slot &&
        guard_edge_word(chosen + 1) == guard_edge_word(chosen)) begin
      stop_twin = chosen + 1;
      if (replay_steps[0][chosen + 1].cycle == stop_expected_cycle) begin
        stop_twin = chosen;
        chosen++;
        for (int p = 0; p < PARTITIONS; p++)
          if (!fit_partition(arm_guard, chosen, p))
            chosen_path[p] = planned_path(arm_guard, chosen, p);
      end
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      void'(replay_path(p, chosen, chosen_path[p], 0, replayed[p], replay_symbols[p]));
      partition[p].rewrite(replayed[p], chosen_path[p].first, replay_symbols[p]);
      if (replayed[p].load_error)
        fail($sformatf("partition %0d: the load of the guard that %s opened met a full ctx_next", p, what));
    end
    return chosen;
  endfunction

  function automatic void close_window();
    for (int p = 0; p < PARTITIONS; p++)
      replay_steps[p].delete();
    replay_window = 0;
    stop_resolve = 0;
    arm_resolve = 0;
    slot_before_kept = 0;
  endfunction

  // A state that only the next ARM tells apart, replayed along the chosen path with a change.
  function automatic void add_alternative(int p, int first, path_t path, int leaf);
    cfr_partition_model model;
    symbol_t symbols [$];
    if (!replay_path(p, first, path, 0, model, symbols)) begin
      trace($sformatf("partition %0d: alternative with leaf %0d contradicts eq_error", p, leaf));
      return;
    end
    stop_alternatives[p].push_back(model);
    alternative_leaf[p].push_back(leaf);
  endfunction

  // The sequencer prefetches the next slot's leaf of a partition that has its state once the
  // slot's resume edge has passed, unless the leaf stays or runs somewhere in this slot.
  function automatic bit next_prefetch(entry_t next, int p);
    return entry_runs(next, p) && !(plan_active[p] && slot_entry.leaf[p] == next.leaf[p]) &&
           !entry_names(slot_entry, next.leaf[p]);
  endfunction

  function automatic void step_alternatives(int p, logic [63:0] word, bit guard, bit load_now,
                                            logic [127:0] load_word, logic [39:0] seen);
    for (int a = stop_alternatives[p].size() - 1; a >= 0; a--) begin
      stop_alternatives[p][a].step(word, guard, guard && plan_active[p], guard && plan_keep[p], load_now,
                                   load_word);
      if (!replay_window && stop_alternatives[p][a].eq_error !== seen) begin
        trace($sformatf("partition %0d: eq_error rules out that it holds leaf %0d", p, alternative_leaf[p][a]));
        stop_alternatives[p].delete(a);
        alternative_leaf[p].delete(a);
      end
    end
  endfunction

  // The stop guard's save writes back every leaf that was live. A STOP that came before the
  // save of the guard that it cut reports them, one that came after it does not report them
  // again. Partitions that took an unused load in the stop guard hold that leaf from then on.
  // A partition that still waited for its late load at the stop guard's edge G never received
  // its leaf in the slot, so it skips the write-back and the report and takes the load in the
  // stop guard.
  function automatic void resolve_stop();
    int chosen = place_guard(0, "STOP");
    longint effect_cycle = replay_steps[0][chosen].cycle;
    bit resume_cut;
    bit save_cut;
    bit report;
    entry_t next;
    logic [127:0] stop_saves [PARTITIONS];
    mac_group_t group;

    if (slot_before_kept && replay_steps[0][chosen].slot < slot_number)
      take_back_slot(effect_cycle);
    resume_cut = stop_cuts_resume(chosen);
    save_cut = resume_cut && guard_edge_word(chosen) <= SAVE_WORD - 1;
    report = !resume_cut || save_cut;
    next = schedule[(entry_index >= sched_last) ? 0 : entry_index + 1];
    stop_word = replay_steps[0][chosen].word_index;
    stop_effect_cycle = effect_cycle;
    stop_resume_cut = resume_cut;
    note($sformatf("STOP set up in cycle %0d took effect with the word of cycle %0d, slot %0d word %0d%s",
                   stop_setup_cycle, effect_cycle, replay_steps[0][chosen].slot, stop_word,
                   stop_twin < 0 ? "" : $sformatf(" (word %0d opens the same guard)",
                                                  replay_steps[0][stop_twin].word_index)));
    if (save_deferred && !save_cut)
      apply_save(deferred_save, deferred_status, deferred_cycle);
    save_deferred = 0;
    status.set(effect_cycle, {entry_index[6:0], 8'h00});
    entry_free = 1;

    // States that the ports show only at the next ARM. A forwarded write-back that its bank
    // serves after the stop guard's save carries that save. A prefetch for the next slot may
    // have reached ctx_next before the STOP, and the stop guard then uses it up.
    for (int p = 0; p < PARTITIONS; p++) begin
      stop_saves[p] = partition[p].model().ctx_save;
      stop_alternatives[p].delete();
      alternative_leaf[p].delete();
      forward_doubt[p] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      path_t path = chosen_path[p];
      if (resume_cut && path.load_step >= 0 && plan_source[p] >= 0 &&
          stop_saves[plan_source[p]] !== path.load_word) begin
        path.load_word = stop_saves[plan_source[p]];
        add_alternative(p, chosen, path, slot_entry.leaf[p]);
      end
      path = chosen_path[p];
      if (!resume_cut && path.kind != MET_WAITING && next_prefetch(next, p)) begin
        path.active = 1;
        path.load_step = chosen + 1;
        path.load_word = store.latest_word(next.leaf[p]);
        add_alternative(p, chosen, path, next.leaf[p]);
      end

      // A STOP that the sequencer took before the save of the guard that it cuts leaves that
      // save's write-backs unforwarded, so the partition gets no load and no slot_active in
      // the stop guard. The timer opens the stop guard some words later, so a G shortly after
      // the save allows both.
      path = chosen_path[p];
      if (resume_cut && path.active && plan_source[p] >= 0 &&
          guard_edge_word(chosen) <= SAVE_WORD - 1 + STOP_LEAD_WORDS) begin
        path.active = 0;
        path.load_step = -1;
        path.load_word = '0;
        forward_doubt[p] = 1;
        add_alternative(p, chosen, path, -1);
      end
    end

    group.slot = resume_cut ? slot_number - 1 : slot_number;
    group.cycle = core_cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [127:0] save = stop_saves[p];
      int leaf = (resume_cut && !save_cut) ? leaf_before_save[p] : ran_leaf[p];
      if (chosen_path[p].kind != MET_PLANNED) begin
        // held at the resume edge, so the load counts as late
        partition[p].late_loads++;
        if (chosen_path[p].kind == MET_LATE)
          note($sformatf("partition %0d took its late load of leaf %0d with slot word %0d, before the stop guard",
                         p, slot_entry.leaf[p], replay_steps[p][chosen_path[p].late_step].word_index));
        else begin
          note($sformatf("partition %0d still waited for leaf %0d at the stop guard, which takes it", p,
                         slot_entry.leaf[p]));
          waiting_at_stop++;
          leaf = -1;
        end
      end
      held_leaf[p] = chosen_path[p].active ? slot_entry.leaf[p] : -1;
      ran_leaf[p] = -1;
      plan_active[p] = 0;
      plan_keep[p] = 0;
      if (leaf < 0)
        continue;
      if (report)
        group.words.push_back({4'(group.slot), 3'(p), save[121:113], save[95:80], save[111:96],
                               partition[p].model().rpt_status});
      store.write(leaf, save, effect_cycle, core_cycle + WRITE_BACK_CYCLES);
    end
    if (report)
      mac.add_group(group);
    close_window();
  endfunction

  // The ARM guard takes entry 0's flags and its prefetched loads. Its save writes back and
  // reports nothing, since no leaf ran in the slot before.
  function automatic void resolve_arm();
    int chosen = place_guard(1, "ARM");
    int steps = replay_steps[0].size();
    int doubted = 0;
    int unforwarded = 0;
    arm_effect_cycle = replay_steps[0][chosen].cycle;
    if (arm_seen || !guard_placed)
      note($sformatf("ARM set up in cycle %0d took effect with the word of cycle %0d", arm_setup_cycle,
                     arm_effect_cycle));
    else
      note($sformatf("ARM set up in cycle %0d met no live partition, so its word is placed in cycle %0d, before the write completed",
                     arm_setup_cycle, arm_effect_cycle));
    for (int p = 0; p < PARTITIONS; p++)
      if (chosen_path[p].alternative >= 0 && alternative_leaf[p][chosen_path[p].alternative] >= 0)
        note($sformatf("partition %0d held leaf %0d from the stop guard", p,
                       alternative_leaf[p][chosen_path[p].alternative]));

    // One save queues every write-back of its guard in the same cycle, so the STOP kept either
    // all of its forwards from the stop guard or none.
    for (int p = 0; p < PARTITIONS; p++)
      if (forward_doubt[p]) begin
        doubted++;
        if (chosen_path[p].alternative >= 0 && alternative_leaf[p][chosen_path[p].alternative] < 0)
          unforwarded++;
      end
    if (unforwarded > 0 && unforwarded < doubted)
      fail($sformatf("after the ARM, %0d of the %0d partitions whose forwarded load the STOP may have kept from its stop guard held no leaf",
                     unforwarded, doubted));
    else if (unforwarded > 0) begin
      note($sformatf("the last STOP reached the sequencer before the save of the guard that it cut, so %0d forwarded loads never came",
                     unforwarded));
      unforwarded_stops++;
    end
    arm_words = steps - chosen - 2;
    arm_loaded = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      held_leaf[p] = -1;
      stop_alternatives[p].delete();
      alternative_leaf[p].delete();
      forward_doubt[p] = 0;
    end
    close_window();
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
    trace("rst_core_n falls");
    core_fall_ns = $realtime;
    edges_in_reset = 0;
    core_reset_state();
    #0.01;
    if (fec_valid !== 1'b0 || mac_valid !== 1'b0)
      fail($sformatf("fec_valid %b and mac_valid %b did not fall with rst_core_n", fec_valid, mac_valid));
  end

  // The divider is followed from the first release on, when it must wait at phase 3.
  always @(posedge rst_core_n) begin
    trace("rst_core_n rises");
    core_rise_ns = $realtime;
    edges_since_release = 0;
    core_reset_seen = 1;
    divider_phase = 3;
    divider_left_stop = 0;
    clear_start_cycle = core_cycle;
    store.clear(core_cycle);
  end

  always @(negedge presetn) begin
    trace("presetn falls");
    pclk_fall_ns = $realtime;
  end

  always @(posedge presetn)
    pclk_rise_ns = $realtime;

  // Everything of the clk_core family returns to its reset state.
  function automatic void core_reset_state();
    timer_armed = 0;
    timer_running = 0;
    arm_gap = 0;
    arm_words = -1;
    arm_loaded = 0;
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
      held_leaf[p] = -1;
      stop_alternatives[p].delete();
      alternative_leaf[p].delete();
      forward_doubt[p] = 0;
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
    for (int p = 0; p < PARTITIONS; p++) begin
      partition[p].set_config(timing_gain & 15, (timing_gain >> 4) & 15, carrier_gain & 15,
                              (carrier_gain >> 4) & 15, pilot_threshold & 16'hFFFF);
      foreach (stop_alternatives[p][a])
        stop_alternatives[p][a].set_config(timing_gain & 15, (timing_gain >> 4) & 15, carrier_gain & 15,
                                           (carrier_gain >> 4) & 15, pilot_threshold & 16'hFFFF);
    end
  endfunction

  // Asserts rst_core_n a fraction of a period after a clk_core edge and holds it for the given
  // number of clk_core periods.
  task automatic core_reset(int cycles, real fraction);
    // The engine samples on the falling edge, so the reset never falls on it.
    if (fraction == 0.5)
      fraction = 0.51;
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

  // Both resets from time zero, released in a random order. Each port starts high and falls at
  // time zero, because the synchronizers' asynchronous clear acts on that edge in simulation, and
  // a start that forces them to 1 would otherwise keep clk_div4's domain out of reset.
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
  // What a core access must return, from the last core reset around its window: 0 completes, 1
  // refused with apb_pslverr, 2 either. The pclk side sees the reset through a synchronizer, and
  // after the release the core side and, for the mailbox, the context clear still need time.
  function automatic int core_access_outcome(real setup_ns, real done_ns, bit mailbox);
    real seen_ns = 40.0;
    real ready_ns = mailbox ? 512.0 * period_ns + 300.0 : 300.0;
    bit low_now = core_fall_ns > core_rise_ns;
    real rise_ns = low_now ? 1.0e18 : core_rise_ns;
    if (core_fall_ns < setup_ns - seen_ns && rise_ns > done_ns)
      return 1;
    if (mailbox && !low_now && rise_ns < setup_ns && done_ns < rise_ns + 512.0 * period_ns)
      return 1;
    if (core_fall_ns > done_ns || rise_ns + ready_ns < setup_ns)
      return 0;
    return 2;
  endfunction

  real access_setup_ns;

  // Wait states: none in the pclk domain, five for a core read and seven for a core write. A core
  // access refused in reset completes at once. Mailbox commands wait for their bank. An ARM
  // completes only once the timer waits for eq_slot_start, so it takes seven or more, and more
  // again when it is written during the clear.
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    logic [11:0] word_addr = {addr[11:2], 2'b00};
    int expected_waits = -1;
    access_setup_ns = $realtime;
    apb.access(write, addr, wdata, rdata, error);
    if (apb.abandoned || !is_listed_address(addr) || access_setup_ns < pclk_rise_ns + 400.0)
      return;
    if (!is_core_address(addr))
      expected_waits = 0;
    else if (word_addr != ADDR_CTX_COMMAND && !(word_addr == ADDR_CONTROL && !write)) begin
      int outcome = core_access_outcome(access_setup_ns, $realtime, 0);
      if (outcome == 0)
        expected_waits = write ? 7 : 5;
      else if (outcome == 1)
        expected_waits = 0;
    end
    if (word_addr == ADDR_CONTROL && write && wdata[1:0] == 2'b01 && expected_waits == 7) begin
      if (apb.wait_states < expected_waits)
        fail($sformatf("write of CONTROL.ARM took %0d wait states, expected %0d or more", apb.wait_states,
                       expected_waits));
      return;
    end
    if (expected_waits >= 0 && apb.wait_states != expected_waits)
      fail($sformatf("%s of 0x%03h took %0d wait states, expected %0d", write ? "write" : "read", addr,
                     apb.wait_states, expected_waits));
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

  // STATUS: RUNNING, ARMED, the entry and the slot count against the timer, CLEAR_BUSY against
  // the clear.
  logic [31:0] status_seen;               // last value read
  bit status_checked = 0;                 // and it was checked

  task automatic check_status();
    logic [31:0] data;
    bit error;
    longint start = core_cycle;
    longint stop;
    longint clear_age;
    status_checked = 0;
    apb_access(0, ADDR_STATUS, '0, data, error);
    stop = core_cycle;
    if (apb.abandoned || core_access_outcome(access_setup_ns, $realtime, 0) != 0)
      return;
    if (error) begin
      fail("read of STATUS completed with apb_pslverr");
      return;
    end
    status_seen = data;
    status_checked = 1;
    // The entry that STATUS shows after a STOP is not specified, so it is taken as the bench's.
    if (entry_free && data[1:0] == 2'b00)
      data[14:8] = 7'(entry_index);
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
    if (!slot_count.allowed(longint'(data[31:16]), start - READ_MARGIN, stop + 8))
      fail($sformatf("STATUS slot count: expected%s, seen %0d", slot_count.text(start - READ_MARGIN, stop + 8),
                     data[31:16]));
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
    // A leaf that a stop guard may or may not have given a partition may go either way.
    if (!timer_running && !timer_armed) begin
      int outcome = store.write_pending(leaf, start) ? 2 : 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        bit always_held = held_leaf[p] == leaf;
        bit maybe_held = always_held;
        foreach (alternative_leaf[p][a]) begin
          always_held &= alternative_leaf[p][a] == leaf;
          maybe_held |= alternative_leaf[p][a] == leaf;
        end
        if (always_held)
          return 1;
        if (maybe_held)
          outcome = 2;
      end
      return outcome;
    end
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
    apb_access(1, ADDR_CTX_COMMAND, 32'(leaf), data, error);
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
    if (!store.read_allowed(leaf, word, start, core_cycle)) begin
      bench_behind++;
      fail($sformatf("mailbox read of leaf %0d: expected 0x%032h, seen 0x%032h", leaf,
                     store.latest_word(leaf), word));
    end
  endtask

  // SCHEDULE
  // A commit is refused for the current entry and the next three as seen from pclk, which may
  // trail the timer by one slot. Offsets 0 to 2 from the timer's entry are therefore always
  // refused, offset 3 may go either way, and the rest are written.
  function automatic int commit_outcome(int index, longint start, longint stop);
    int entries = sched_last + 1;
    int lowest = 99;
    int highest = -1;
    if (timer_armed)
      return index <= 3 ? 1 : 0;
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

  // ARM is ignored while the timer is armed or running. It clears the slot count. When a
  // partition still holds a leaf from a stop guard, or may hold one, the word with the guard low
  // is a burst symbol for it, so the bench places that word from eq_error as for a STOP.
  task automatic arm();
    logic [31:0] data;
    bit error;
    bit placed = 0;
    guard_placed = 1;
    if (!timer_armed && !timer_running)
      foreach (partition[p])
        if (partition[p].resolved() && (partition[p].model().view_live || stop_alternatives[p].size() > 0))
          placed = 1;
    if (placed) begin
      replay_guard_before = 1;
      replay_window = 1;
    end
    apb_access(1, ADDR_CONTROL, CONTROL_ARM, data, error);
    arm_setup_cycle = apb.setup_cycle;
    arm_done_cycle = core_cycle;
    if (error) begin
      fail("write of CONTROL.ARM completed with apb_pslverr");
      if (placed)
        close_window();
      return;
    end
    if (timer_armed || timer_running)
      return;
    if (placed)
      repeat (SAVE_WORD + 4) @(posedge clk_core);
    timer_armed = 1;
    entry_free = 0;
    arm_gap = !placed;
    arm_loaded = 0;
    slot_number = 0;
    slot_entry = schedule[0];
    status.set(core_cycle, 32'h2);
    slot_count.set(core_cycle, 0);
    for (int p = 0; p < PARTITIONS; p++) begin
      ran_leaf[p] = -1;
      plan_active[p] = entry_runs(slot_entry, p);
      plan_keep[p] = 0;
      plan_source[p] = -1;
      plan_late[p] = 0;
    end
    if (placed) begin
      arm_resolve = 1;
      wait (!replay_window);
    end
  endtask

  task automatic stop();
    logic [31:0] data;
    bit error;
    apb_access(1, ADDR_CONTROL, CONTROL_STOP, data, error);
    if (error) begin
      fail("write of CONTROL.STOP completed with apb_pslverr");
      return;
    end
    timer_armed = 0;
    timer_running = 0;
    stop_gap = 1;
    status.set(core_cycle, 0);
    for (int p = 0; p < PARTITIONS; p++) begin
      plan_active[p] = 0;
      plan_keep[p] = 0;
    end
  endtask

  // STOP while leaves run in a burst, with its setup phase at the pclk edge nearest to the given
  // cycle. The bench resolves the cycle of its effect once the guard that it opened has reached
  // every output.
  task automatic stop_in_burst(longint setup_cycle);
    foreach (partition[p])
      if (!partition[p].resolved())
        fail($sformatf("partition %0d still waits for its load when STOP is written", p));
    replay_guard_before = timer_running ? word_index < GUARD_WORDS : 1;
    replay_window = 1;
    stop_expected_cycle = -1;
    do
      @(posedge pclk);
    while (real'(setup_cycle - core_cycle) * period_ns > 15.0);
    stop_now();
  endtask

  // The setup phase is at the next pclk edge.
  task automatic stop_now();
    logic [31:0] data;
    bit error;
    #(1.0);
    apb_access(1, ADDR_CONTROL, CONTROL_STOP, data, error);
    stop_setup_cycle = apb.setup_cycle;
    if (error)
      fail("write of CONTROL.STOP completed with apb_pslverr");
    repeat (SAVE_WORD + 4) @(posedge clk_core);
    timer_armed = 0;
    timer_running = 0;
    stop_resolve = 1;
    wait (!replay_window);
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
  // The readies change a quarter period after a clk_core edge, so that the monitors, which
  // sample between edges, see the value that the next fec_clk or mac_clk edge takes.
  task automatic set_mac_ready(bit value);
    @(posedge clk_core);
    #(period_ns / 4.0);
    mac_ready = value;
  endtask

  task automatic set_fec_ready(bit value);
    @(posedge clk_core);
    #(period_ns / 4.0);
    fec_ready = value;
  endtask

  // fec_ready is low for exactly the given number of fec_clk edges.
  task automatic fec_stall(int edges);
    @(posedge fec_clk);
    #(period_ns / 4.0);
    fec_ready = 0;
    repeat (edges)
      @(posedge fec_clk);
    #(period_ns / 4.0);
    fec_ready = 1;
  endtask

  // END OF RUN
  task automatic drain(int cycles = 300);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic final_checks();
    fec.final_check("end of run", core_cycle - 64);
    mac.final_check("end of run", core_cycle - 240);
  endtask

  // FOLLOW-ON TESTS
  // Sign-off takes twelve runs, so some runs go on with a second test after the first. Each second
  // test draws from the seed with which it was written, and starts from its own power-up.
  task automatic follow_on(int follow_seed);
    note($sformatf("%0d errors so far, next test from seed %0d", error_count, follow_seed));
    rng = new(longint'(follow_seed));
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


  // TRAFFIC
  task automatic bring_up(int timing = 'h86, int carrier = 'h74, int threshold = 'h0400);
    power_on();
    wait_clear_done();
    configure(timing, carrier, threshold);
  endtask

  // Leaves spread over the four banks, each with its own transmitter.
  function automatic void make_pool(int count, int qam_percent, int drift_ppm, int carrier_micro,
                                    output int leaves [$]);
    bit used [LEAVES];
    leaves.delete();
    for (int i = 0; i < count; i++) begin
      int leaf;
      do
        leaf = 4 * rng.range(0, 127) + (i % 4);
      while (used[leaf]);
      used[leaf] = 1;
      leaves.push_back(leaf);
      make_leaf(leaf, rng.chance(qam_percent), real'(rng.range(-drift_ppm, drift_ppm)),
                real'(rng.range(-carrier_micro, carrier_micro)) * 1.0e-6, 1.5);
    end
  endfunction

  // Leaves that moved to another partition between two entries, counted by bank.
  function automatic int most_forwards(entry_t earlier, entry_t later);
    int forwards [4] = '{0, 0, 0, 0};
    int most = 0;
    for (int p = 0; p < PARTITIONS; p++)
      if (entry_runs(later, p)) begin
        int from = entry_partition_of(earlier, later.leaf[p]);
        if (from >= 0 && from != p)
          forwards[later.leaf[p] % 4]++;
      end
    foreach (forwards[b])
      if (forwards[b] > most)
        most = forwards[b];
    return most;
  endfunction

  // Every partition busy in every slot. Leaves stay, move or come from the pool, with at most
  // two moves into one bank at a guard so that every load is on time.
  function automatic void busy_schedule(int leaves [$], int count, int shortest, int longest,
                                        output entry_t entries [$]);
    for (int attempt = 0; attempt < 200; attempt++) begin
      entries.delete();
      for (int e = 0; e < count; e++) begin
        entry_t entry = idle_entry(rng.range(shortest, longest));
        bit taken [LEAVES];
        for (int p = 0; p < PARTITIONS; p++) begin
          int leaf = -1;
          entry.active[p] = 1;
          if (e > 0 && rng.chance(40) && !taken[entries[e - 1].leaf[p]])
            leaf = entries[e - 1].leaf[p];
          else if (e > 0 && rng.chance(15)) begin
            int q = rng.range(0, PARTITIONS - 1);
            if (q != p && !taken[entries[e - 1].leaf[q]])
              leaf = entries[e - 1].leaf[q];
          end
          while (leaf < 0) begin
            int pick = leaves[rng.range(0, leaves.size() - 1)];
            if (!taken[pick] && (e == 0 || !entry_names(entries[e - 1], pick)))
              leaf = pick;
          end
          taken[leaf] = 1;
          entry.leaf[p] = leaf;
        end
        entries.push_back(entry);
      end
      begin
        bit legal = 1;
        for (int e = 0; e < count; e++)
          if (most_forwards(entries[e], entries[(e + 1) % count]) > 2)
            legal = 0;
        if (legal)
          return;
      end
    end
    fail("no legal busy schedule found");
  endfunction

  task automatic start_traffic(entry_t entries [$], int leaves [$]);
    load_leaves(leaves);
    program_schedule(entries);
    start_timer();
  endtask

  // Mailbox reads of leaves that no slot near the current one names.
  task automatic check_idle_leaves(int leaves [$], int count);
    int checked = 0;
    foreach (leaves[i]) begin
      if (checked == count)
        break;
      if (mailbox_write_outcome(leaves[i], core_cycle, core_cycle + 400) == 0) begin
        check_leaf(leaves[i]);
        checked++;
      end
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int leaves [$];
    entry_t entries [$];
    int first_mark = 1;
    longint symbols;
    longint cycles = 0;

    bring_up();
    make_pool(32, 50, 40, 60, leaves);
    busy_schedule(leaves, 8, 560, 1003, entries);
    start_traffic(entries, leaves);
    wait_slots(9);
    wait_word(400);
    check_idle_leaves(leaves, 3);
    check_counters();
    check_status();
    drain();
    final_checks();

    // Throughput over whole bursts, from the second burst on partition 0 to the last delivered
    if (fec.start_marks.size() > first_mark + 1) begin
      int last_mark = fec.start_marks.size() - 1;
      symbols = fec.start_marks[last_mark] - fec.start_marks[first_mark];
      for (int k = first_mark; k < last_mark; k++)
        cycles += burst_cycles[k];
      $display("FIGURE symbols_per_cycle %0.3f", real'(symbols) / real'(cycles));
      note($sformatf("%0d symbols over %0d burst cycles of %0d slots", symbols, cycles, last_mark - first_mark));
    end else
      fail("too few bursts reached the FEC egress to measure symbols_per_cycle");
  endtask

  // TRACKING
  // Long slots with leaves that drift: one whose drift makes mu wrap within a burst, one that
  // runs the timing phase into its end, and carrier offsets that the loop must follow.
  bit seen_wrap = 0;
  bit seen_end = 0;
  int last_integer [PARTITIONS];

  always @(negedge clk_core)
    if (rst_core_n && timer_running)
      for (int p = 0; p < PARTITIONS; p++)
        if (partition[p].resolved() && partition[p].model().view_live) begin
          logic [23:0] phase;
          int integer_part;
          phase = partition[p].model().view_timing_phase;
          integer_part = int'($signed(phase[23:22]));
          if (last_integer[p] != 99 && integer_part != last_integer[p] && word_index > GUARD_WORDS + 40)
            seen_wrap = 1;
          if (phase == 24'h7F_FFFF || phase == 24'h80_0000)
            seen_end = 1;
          last_integer[p] = integer_part;
        end else
          last_integer[p] = 99;

  task automatic test_tracking();
    int leaves [$];
    entry_t entries [$];
    bring_up('h76, 'h64, 'h0400);
    make_pool(8, 50, 0, 0, leaves);
    make_leaf(leaves[0], 0, 450.0, 0.0, 1.0);
    make_leaf(leaves[1], 1, -450.0, 0.0, 1.0);
    make_leaf(leaves[2], 0, 900.0, 150.0e-6, 1.0);
    make_leaf(leaves[3], 1, -900.0, -150.0e-6, 1.0);
    make_leaf(leaves[4], 0, 120.0, 400.0e-6, 2.0);
    make_leaf(leaves[5], 1, -60.0, -300.0e-6, 1.0);
    make_leaf(leaves[6], 0, 0.0, 800.0e-6, 3.0);
    make_leaf(leaves[7], 1, 200.0, 60.0e-6, 0.5);
    for (int e = 0; e < 3; e++) begin
      entry_t entry = idle_entry(e == 2 ? 1500 : 2200 + 3 * e);
      for (int p = 0; p < PARTITIONS; p++) begin
        entry.active[p] = 1;
        entry.leaf[p] = leaves[e == 2 ? (p + 4) % 8 : p];
      end
      entries.push_back(entry);
    end
    start_traffic(entries, leaves);
    wait_slots(5);
    wait_word(600);
    foreach (leaves[i])
      check_leaf(leaves[i]);
    check_counters();
    drain();
    final_checks();
    if (!seen_wrap)
      fail("no burst drifted far enough for mu to wrap");
    if (!seen_end)
      fail("no burst reached an end of the timing phase range");
  endtask

  // CONTEXT SWITCHING
  // Entries in order: 1000 to 1003 words, a minimum slot and three more. They hold a leaf that
  // stays, pairs that swap across banks and inside one bank, a leaf that returns after one absent
  // slot on another partition, and idle partitions that become active, at start and later.
  task automatic test_context();
    int leaves [$];
    entry_t entries [$];
    int lengths [8] = '{1000, 1001, 1002, 1003, 128, 700, 1002, 520};
    int plan [8][PARTITIONS];
    make_pool(24, 50, 30, 40, leaves);
    // -1 is an idle partition, other numbers index the pool
    plan[0] = '{ 0,  1, -1,  2,  5,  6,  7, -1};
    plan[1] = '{ 0,  2,  9,  1, -1,  6, 10, -1};
    plan[2] = '{ 0,  2,  9,  1, 13,  6, 10,  5};
    plan[3] = '{17,  2,  9,  1, 13, 10,  6,  5};
    plan[4] = '{17,  2,  9,  1, 13,  6, 10,  5};
    plan[5] = '{17,  1,  9,  2, -1,  6, 14,  5};
    plan[6] = '{ 0, 18,  9,  2, 21,  6, 14, -1};
    plan[7] = '{ 0, 18, -1,  3, 21,  7, 14,  4};
    for (int e = 0; e < 8; e++) begin
      entry_t entry = idle_entry(lengths[e]);
      for (int p = 0; p < PARTITIONS; p++) begin
        entry.active[p] = plan[e][p] >= 0;
        entry.leaf[p] = plan[e][p] >= 0 ? leaves[plan[e][p]] : leaves[23];
      end
      entries.push_back(entry);
    end

    bring_up();
    start_traffic(entries, leaves);
    for (int s = 0; s < 11; s++) begin
      int leaf;
      wait_word(slot_words > 600 ? 300 : 90);
      // a leaf written back at this guard
      for (int p = 0; p < PARTITIONS; p++)
        if (s > 0 && plan[(entry_index + 7) % 8][p] >= 0 && (plan[entry_index][p] != plan[(entry_index + 7) % 8][p])) begin
          check_leaf(leaves[plan[(entry_index + 7) % 8][p]]);
          break;
        end
      // a leaf that left in the last slot, written in the first clk_div4 cycles of the next
      if (s >= 2 && s <= 9) begin
        leaf = leaves[11 + s];
        wait_slots(1);
        repeat (4 * (s - 2)) @(posedge clk_core);
        write_leaf(leaf, initial_context(leaf));
        wait_word(slot_words > 600 ? 500 : 110);
        check_leaf(leaf);
      end
    end
    check_counters();
    drain();
    final_checks();
  endtask

  // BANK CONFLICTS
  // Leaves of bank 0 rotate over the partitions: three, four, six and eight move at one guard,
  // and two swap in a minimum-length slot. The last entry then brings eight other leaves of
  // bank 0, so each of its guards writes back eight leaves of the bank that the partitions'
  // loads share. Those loads were prefetched in the slot before and must be on time.
  task automatic test_conflicts();
    int leaves [$];
    entry_t entries [$];
    entry_t fresh;
    int rotate [6] = '{3, 4, 6, 8, 2, 0};
    int lengths [6] = '{1000, 1001, 1002, 128, 1003, 700};
    make_pool(16, 50, 20, 30, leaves);
    for (int i = 0; i < 16; i++) begin
      int leaf = 4 * (10 + 7 * i);
      leaves[i] = leaf;
      make_leaf(leaf, rng.chance(50), real'(rng.range(-20, 20)), 0.0, 1.5);
    end
    for (int e = 0; e < 6; e++) begin
      entry_t entry = idle_entry(lengths[e]);
      for (int p = 0; p < PARTITIONS; p++) begin
        int moved = rotate[e];
        entry.active[p] = 1;
        if (e == 0)
          entry.leaf[p] = leaves[p];
        else if (p < moved)
          entry.leaf[p] = entries[e - 1].leaf[(p + 1) % moved];
        else
          entry.leaf[p] = entries[e - 1].leaf[p];
      end
      entries.push_back(entry);
    end
    fresh = idle_entry(600);
    for (int p = 0; p < PARTITIONS; p++) begin
      fresh.active[p] = 1;
      fresh.leaf[p] = leaves[8 + p];
    end
    entries.push_back(fresh);
    bring_up();
    start_traffic(entries, leaves);
    wait_slots(9);
    wait_word(300);
    check_counters();
    foreach (leaves[i])
      if (mailbox_write_outcome(leaves[i], core_cycle, core_cycle + 400) == 0)
        check_leaf(leaves[i]);
    drain();
    check_counters();
    final_checks();
    if (late_loads_seen == 0)
      fail("no load arrived after its resume edge, so the hold was not exercised");
    else
      note($sformatf("%0d late loads held and released", late_loads_seen));
  endtask

  // CORE RESET
  task automatic test_reset_core();
    int leaves [$];
    entry_t entries [$];
    logic [31:0] data;
    bit error;

    bring_up();
    make_pool(24, 50, 30, 40, leaves);
    busy_schedule(leaves, 4, 400, 700, entries);
    start_traffic(entries, leaves);
    wait_slots(2);

    // Under back-pressure in mid-burst, with report words waiting
    wait_word(12);
    set_mac_ready(0);
    wait_word(200);
    fork
      fec_stall(4);
    join_none
    repeat (5) @(posedge clk_core);
    if (fec_valid !== 1'b1 || mac_valid !== 1'b1)
      fail($sformatf("the core reset found fec_valid %b and mac_valid %b, not both waiting", fec_valid,
                     mac_valid));
    core_reset(64 + rng.range(0, 40), real'(rng.range(10, 90)) / 100.0);
    #(period_ns / 4.0);
    mac_ready = 1;
    fec_ready = 1;

    // An access in the first pclk cycle after the release
    apb_access(1, ADDR_CTX_COMMAND, MAILBOX_WRITE | 32'(leaves[0]), data, error);
    if (!error)
      fail("mailbox write in the first pclk cycle after the core reset completed without apb_pslverr");
    expect_read(ADDR_TIMING_GAIN, TIMING_GAIN_RESET, "TIMING_GAIN after the core reset");
    check_status();
    wait_clear_done();
    check_counters();
    expect_read(ADDR_SCHED_LAST, '0, "SCHED_LAST after the core reset");

    // The schedule macros kept their entries
    configure('h86, 'h74, 'h0400);
    write_config(ADDR_SCHED_LAST, 32'(entries.size() - 1));
    start_timer();
    wait_slots(2);
    wait_word(300);

    // Minimum length at each divider phase, released at each phase of the four
    for (int phase = 0; phase < 4; phase++)
      for (int extra = 0; extra < 4; extra++) begin
        @(negedge clk_core iff divider_phase == phase);
        core_reset(64 + extra, real'(rng.range(10, 90)) / 100.0);
        repeat (rng.range(8, 40)) @(posedge clk_core);
        expect_read(ADDR_CARRIER_GAIN, CARRIER_GAIN_RESET, "CARRIER_GAIN after a minimum core reset");
      end

    wait_clear_done();
    configure('h86, 'h74, 'h0400);
    write_config(ADDR_SCHED_LAST, 32'(entries.size() - 1));
    start_timer();
    wait_slots(2);
    wait_word(300);
    check_counters();
    drain();
    final_checks();
  endtask

  // APB RESET
  task automatic test_reset_pclk();
    int leaves [$];
    entry_t entries [$];
    logic [31:0] data;
    bit error;

    bring_up();
    make_pool(24, 50, 30, 40, leaves);
    busy_schedule(leaves, 4, 400, 900, entries);
    start_traffic(entries, leaves);
    wait_slots(1);

    for (int k = 0; k < 12; k++) begin
      int leaf = 4 * rng.range(100, 127) + rng.range(0, 3);
      logic [31:0] staged;
      longint issued;
      apb_access(1, ADDR_SCHED_DATA0, rng.next(), data, error);
      staged = rng.next();
      apb_access(1, ADDR_CTX_DATA0, staged, data, error);
      issued = core_cycle;
      fork
        begin
          case (k % 3)
            0: apb_access(0, ADDR_STATUS, '0, data, error);
            1: apb_access(1, ADDR_CTX_COMMAND, 32'(leaf), data, error);
            default: apb_access(1, ADDR_CTX_COMMAND, MAILBOX_WRITE | 32'(leaf), data, error);
          endcase
        end
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(real'(rng.range(1, 9)));
          pclk_reset(40.0);
        end
      join
      // An access in the first pclk cycle after the release
      check_status();
      expect_read(ADDR_SCHED_DATA0, '0, "SCHED_DATA0 after the APB reset");
      expect_read(ADDR_CTX_DATA0, '0, "CTX_DATA0 after the APB reset");
      if (k % 3 == 2) begin
        // The abandoned write may or may not have been done.
        store.write(leaf, {96'd0, staged}, issued, 64'd1 << 40);
        check_leaf(leaf);
      end
    end
    wait_slots(1);
    wait_word(300);
    check_counters();
    drain();
    final_checks();
  endtask

  // MINIMUM RESETS
  // Each reset at its minimum length, alone and both together, asserted in every pclk cycle of a
  // core access and from a random state of the timer and the interfaces.
  task automatic test_reset_min();
    int leaves [$];
    entry_t entries [$];
    logic [31:0] data;
    bit error;

    bring_up();
    make_pool(16, 50, 30, 40, leaves);
    busy_schedule(leaves, 3, 300, 400, entries);
    load_leaves(leaves);
    program_schedule(entries);

    // The random ready states may hold words back beyond the four-cycle rule, so both monitors
    // accept drops, which the counters must still match after every core reset.
    fec.drops_allowed = 1;
    mac.drops_allowed = 1;

    for (int k = 0; k < 12; k++)
      for (int kind = 0; kind < 3; kind++) begin
        int state = rng.range(0, 2);
        if (state >= 1 && !timer_running && !timer_armed) begin
          write_config(ADDR_SCHED_LAST, 32'(entries.size() - 1));
          if (state == 2)
            start_timer(rng.range(80, 200));
          else
            arm();
        end
        set_fec_ready(rng.chance(70));
        set_mac_ready(rng.chance(70));
        fork
          begin
            case (k % 3)
              0: apb_access(0, ADDR_STATUS, '0, data, error);
              1: apb_access(1, ADDR_ALIGN_ERRORS, rng.next(), data, error);
              default: apb_access(1, ADDR_CTX_COMMAND, MAILBOX_WRITE | 32'(4 * rng.range(100, 127)), data, error);
            endcase
          end
          begin
            @(posedge pclk);
            repeat (k) @(posedge pclk);
            #(real'(rng.range(1, 9)));
            case (kind)
              0: pclk_reset(40.0);
              1: core_reset(64, real'(rng.range(10, 90)) / 100.0);
              default: begin
                fork
                  pclk_reset(40.0);
                  core_reset(64, real'(rng.range(10, 90)) / 100.0);
                join
              end
            endcase
          end
        join
        set_fec_ready(1);
        set_mac_ready(1);
        // The interrupted write may or may not have cleared the counter.
        if (k % 3 == 1 && kind == 0)
          write_config(ADDR_ALIGN_ERRORS, '0);
        expect_read(ADDR_ID, ID_VALUE, "ID after a minimum reset");
        expect_read(ADDR_SCHED_DATA0, '0, "SCHED_DATA0 after a minimum reset");
        if (kind >= 1) begin
          expect_read(ADDR_TIMING_GAIN, TIMING_GAIN_RESET, "TIMING_GAIN after a minimum core reset");
          wait_clear_done();
          check_status();
          check_counters();
          configure('h86, 'h74, 'h0400);
          load_leaves(leaves);
        end
      end
    drain();
    final_checks();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int leaves [$];
    entry_t entries [$];

    bring_up();
    make_pool(24, 50, 30, 40, leaves);
    busy_schedule(leaves, 4, 400, 800, entries);
    start_traffic(entries, leaves);
    wait_slots(1);

    // Four clk_div2 cycles of fec_ready low, somewhere in each burst
    for (int s = 0; s < 3; s++) begin
      wait_word(rng.range(40, 300));
      fec_stall(4);
      wait_slots(1);
    end
    check_counter(ADDR_FEC_DROPS, fec_drops);

    // mac_ready low across one save, then across two
    wait_word(2);
    set_mac_ready(0);
    wait_word(120);
    set_mac_ready(1);
    wait_slots(1);
    check_counter(ADDR_MAC_DROPS, mac_drops);
    mac.drops_allowed = 1;
    wait_word(2);
    set_mac_ready(0);
    wait_slots(1);
    wait_word(120);
    set_mac_ready(1);

    // With every partition in a burst, a fifth low cycle drops exactly one word.
    fec.drops_allowed = 1;
    for (int s = 0; s < 3; s++) begin
      int dropped_before;
      wait_word(rng.range(60, 300));
      dropped_before = fec.dropped;
      fec_stall(5);
      repeat (40) @(posedge clk_core);
      if (fec.dropped != dropped_before + 1)
        fail($sformatf("five cycles of fec_ready low in a burst dropped %0d words, expected 1",
                       fec.dropped - dropped_before));
      wait_slots(1);
    end
    check_counter(ADDR_FEC_DROPS, fec_drops);

    // Random ready on both interfaces within the four-cycle rule
    fork
      repeat (400)
        set_mac_ready(rng.chance(60));
    join_none
    wait_word(300);
    fec_stall(rng.range(1, 4));
    wait_slots(1);
    set_mac_ready(1);
    wait_word(300);
    drain();
    check_counters();
    final_checks();
    if (mac.dropped_slots == 0)
      fail("mac_ready low across two saves dropped no report");
    note($sformatf("FEC words dropped %0d, MAC report slots dropped %0d", fec.dropped, mac.dropped_slots));
  endtask

  // SCHEDULE
  task automatic test_schedule();
    int leaves [$];
    entry_t entries [$];
    logic [31:0] data;
    bit error;
    bit written;

    // Mailbox write in the first pclk cycle after the core reset and during the clear
    rst_core_n = 0;
    presetn = 0;
    repeat (80) @(posedge clk_core);
    presetn = 1;
    for (int i = 0; i < 4; i++)
      apb_access(1, ADDR_CTX_DATA0 + 12'(4 * i), rng.next(), data, error);
    #(real'(rng.range(0, 9)));
    rst_core_n = 1;
    apb_access(1, ADDR_CTX_COMMAND, MAILBOX_WRITE | 32'd4, data, error);
    if (!error)
      fail("mailbox write in the first pclk cycle after the core reset completed without apb_pslverr");
    repeat (200) @(posedge clk_core);
    write_leaf(8, rng.word128(), 1);
    wait_clear_done();
    configure('h86, 'h74, 'h0400);

    // Misplaced eq_slot_start before the timer is armed counts nothing
    misplaced_request = 1;
    repeat (20) @(posedge clk_core);

    // Minimum-length slots with two partitions busy, and two entries with errors
    make_pool(16, 50, 20, 20, leaves);
    for (int e = 0; e < 8; e++) begin
      entry_t entry = idle_entry(128 + rng.range(0, 3));
      entry.active[e % 4] = 1;
      entry.leaf[e % 4] = leaves[e];
      entry.active[4 + (e + 1) % 4] = 1;
      entry.leaf[4 + (e + 1) % 4] = leaves[8 + e];
      // An idle partition may name a leaf that runs elsewhere, which is no duplicate. Over the
      // eight entries every idle partition names the leaf of every active one.
      for (int p = 0; p < PARTITIONS; p++)
        if (!entry.active[p])
          entry.leaf[p] = entry.leaf[(p % 2 == 0) == (e < 4) ? e % 4 : 4 + (e + 1) % 4];
      entries.push_back(entry);
    end
    entries[3].active[7] = 1;
    entries[3].leaf[7] = entries[3].leaf[3];
    entries[6].length = 100;
    start_traffic(entries, leaves);

    // Misplaced and missing slot starts while running
    for (int i = 0; i < 4; i++) begin
      wait_word(rng.range(1, 120));
      misplaced_request = 1;
    end
    omit_slot_start = 1;
    wait_slots(2);
    omit_slot_start = 0;
    check_counter(ADDR_ALIGN_ERRORS, align_errors);
    check_counter(ADDR_SCHED_ERRORS, sched_errors);

    // Commits from the current entry to four ahead, at random pclk phases
    for (int i = 0; i < 40; i++) begin
      int offset = i % 5;
      int target;
      entry_t entry = idle_entry(128 + rng.range(0, 3));
      int leaf_index = rng.range(0, 15);
      int busy = rng.range(0, 7);
      entry.active[busy] = 1;
      for (int p = 0; p < PARTITIONS; p++)
        entry.leaf[p] = leaves[(leaf_index + p) % 16];
      entry.leaf[(busy + rng.range(1, 7)) % PARTITIONS] = entry.leaf[busy];
      repeat (rng.range(0, 12)) @(posedge pclk);
      #(real'(rng.range(0, 9)));
      target = (entry_index + offset) % (sched_last + 1);
      commit_entry(target, entry, written);
    end
    wait_slots(3);
    check_counter(ADDR_SCHED_ERRORS, sched_errors);
    check_counter(ADDR_ALIGN_ERRORS, align_errors);
    check_counters();
    drain();
    final_checks();
  endtask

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
    write_leaf(rng.range(0, LEAVES - 1), rng.word128(), 1);
    expect_read(ADDR_SCHED_LAST, '0, "SCHED_LAST");
    expect_read(ADDR_TIMING_GAIN, TIMING_GAIN_RESET, "TIMING_GAIN");
    expect_read(ADDR_CARRIER_GAIN, CARRIER_GAIN_RESET, "CARRIER_GAIN");
    expect_read(ADDR_PILOT_THRESHOLD, PILOT_THRESHOLD_RESET, "PILOT_THRESHOLD");
    check_counters();
    check_status();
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

    // Read-only registers ignore writes, without error
    apb_access(1, ADDR_ID, rng.next(), data, error);
    if (error)
      fail("write of ID completed with apb_pslverr");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    apb_access(1, ADDR_STATUS, 32'hFFFF_FFFF, data, error);
    if (error)
      fail("write of STATUS completed with apb_pslverr");
    check_status();

    // Addresses that are not listed
    foreach (unlisted[i]) begin
      expect_refused(0, unlisted[i], '0, "an unlisted address");
      expect_refused(1, unlisted[i], rng.next(), "an unlisted address");
    end
    expect_read(ADDR_ID, ID_VALUE, "ID after unlisted accesses");

    // Mailbox in every bank, reserved bits carried, before the timer was ever armed
    for (int b = 0; b < 4; b++) begin
      int leaf = 4 * rng.range(0, 127) + b;
      leaves.push_back(leaf);
      write_leaf(leaf, rng.word128(), 0);
      check_leaf(leaf);
    end

    // Arm, arm again, the commit window while armed, stop; ARM with STOP is a STOP
    for (int e = 0; e < 8; e++) begin
      entry_t entry = idle_entry(MIN_SLOT_WORDS + e);
      bit written;
      commit_entry(e, entry, written);
    end
    write_config(ADDR_SCHED_LAST, 32'h7);
    arm();
    check_status();
    arm();
    check_status();
    for (int e = 0; e < 8; e++) begin
      entry_t entry = idle_entry(MIN_SLOT_WORDS + 8 + e);
      bit written;
      commit_entry(e, entry, written);
    end
    stop();
    check_status();
    apb_access(1, ADDR_CONTROL, CONTROL_ARM | CONTROL_STOP, data, error);
    if (error)
      fail("write of CONTROL with ARM and STOP completed with apb_pslverr");
    check_status();

    // Mailbox again after the timer ran its stop guard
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
    expect_read(ADDR_CTX_COMMAND, '0, "CTX_COMMAND");
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32], "CTX_DATA after a read of CTX_COMMAND");

    check_counters();
    stop_and_rearm();
  endtask

  // STOP IN A BURST, ARM AGAIN
  // One entry that repeats, so every leaf stays and no ctx_next is full when STOP arrives in the
  // pilot of a burst. With a threshold of 0 every pilot that completes is detected, so the
  // stopped burst is the one that must report no detection. The proportional shifts of 10 and 9
  // use bit 3 of both kp fields. ARM then finds the stop guard high and must drop it for a word
  // to open the guard of entry 0, whose leaves come in part from the stop's write-backs.
  task automatic stop_and_rearm();
    int leaves [$];
    int first [$];
    entry_t entries [$];
    entry_t entry = idle_entry(700);

    configure('h8A, 'h79, 'h0000);
    make_pool(16, 50, 30, 40, leaves);
    for (int p = 0; p < PARTITIONS; p++) begin
      entry.active[p] = 1;
      entry.leaf[p] = leaves[p];
      first.push_back(leaves[p]);
    end
    entries.push_back(entry);
    start_traffic(entries, first);
    wait_word(entry.length - 40);
    stop_in_burst(slot_first_cycle + entry.length + STOP_SETUP_WORD);
    check_status();
    check_counter(ADDR_SCHED_ERRORS, sched_errors);
    repeat (WRITE_BACK_CYCLES) @(posedge clk_core);
    foreach (first[i])
      check_leaf(first[i]);

    entries.delete();
    for (int e = 0; e < 2; e++) begin
      entry = idle_entry(500 + e);
      for (int p = 0; p < PARTITIONS; p++) begin
        entry.active[p] = 1;
        entry.leaf[p] = leaves[8 * (1 - e) + p];
      end
      entries.push_back(entry);
    end
    load_leaves(leaves[8:15]);
    program_schedule(entries);
    start_timer();
    wait_slots(3);
    wait_word(300);
    check_counters();
    check_status();
    drain();
    final_checks();
  endtask

  // STATUS ACROSS SLOT STARTS
  // Three short entries with one active partition each, read back to back, so that many reads
  // fall into the first cycles of a slot. A value that shows the timer running must give the
  // count and the entry of one slot, where slot s runs entry (s-1) modulo (SCHED_LAST+1).
  task automatic test_status_slot();
    int leaves [$];
    entry_t entries [$];
    int lengths [3] = '{128, 168, 208};
    int reads = 320;
    int running = 0;
    int mixed = 0;

    bring_up();
    make_pool(3, 50, 30, 40, leaves);
    for (int e = 0; e < 3; e++) begin
      entry_t entry = idle_entry(lengths[e]);
      entry.active[3 * e] = 1;
      entry.leaf[3 * e] = leaves[e];
      entries.push_back(entry);
    end
    start_traffic(entries, leaves);

    for (int i = 0; i < reads; i++) begin
      int count;
      int entry;
      check_status();
      if (!status_checked || !status_seen[0])
        continue;
      running++;
      count = int'(status_seen[31:16]);
      entry = int'(status_seen[14:8]);
      if (count == 0 || entry != (count - 1) % (sched_last + 1)) begin
        mixed++;
        fail($sformatf("STATUS 0x%08h gives slot %0d beside entry %0d, but slot %0d runs entry %0d",
                       status_seen, count, entry, count, count == 0 ? -1 : (count - 1) % (sched_last + 1)));
      end
    end
    note($sformatf("%0d of %0d STATUS reads saw the timer running, %0d gave a count and an entry of two slots",
                   running, reads, mixed));
    if (running < reads - 8)
      fail($sformatf("only %0d of %0d STATUS reads could be checked with the timer running", running, reads));
    check_counters();
    drain();
    final_checks();
  endtask

  // ARM IN THE CONTEXT CLEAR
  // A core reset in mid-traffic, then SCHED_LAST and ARM as soon as STATUS answers, while the
  // clear still runs. An ARM write completes only after its effect, so the first eq_slot_start
  // that follows it, within 60 words, must start entry 0. In some rounds a STATUS read follows the
  // ARM, and ARMED high in it promises the same for an eq_slot_start after the read. A last round
  // arms after the clear has ended. The bench lowers the guard for the word after the ARM write
  // completes, so its eq_slot_start comes two cycles later at the earliest.
  task automatic test_arm_clear();
    int leaves [$];
    entry_t entries [$];
    int lengths [$] = '{64, 100, 77, 91, 70, 100, 84};   // clk_core cycles of the core reset
    int delays [$] = '{2, 58, 20, 40, 8, 30, 58};        // clk_core cycles to the eq_slot_start
    bit read_first [$] = '{0, 0, 1, 0, 1, 1, 0};
    int missed = 0;

    bring_up();
    make_pool(16, 50, 30, 40, leaves);
    busy_schedule(leaves, 3, 300, 400, entries);
    start_traffic(entries, leaves);

    for (int round = 0; round <= lengths.size(); round++) begin
      bit in_clear = round < lengths.size();
      int length = in_clear ? lengths[round] : 64 + rng.range(0, 36);
      int delay = in_clear ? delays[round] : 2;
      int errors_before;
      logic [31:0] data;
      logic [31:0] answer = '0;
      logic [31:0] armed_value = '0;
      bit armed_read = 0;
      bit error;
      int polls = 0;
      longint answered;
      longint armed;
      longint promised;                   // ARM write or ARMED read completed
      longint started;
      string verdict;

      wait_slots(1);
      wait_word(rng.range(60, 250));
      core_reset(length, real'(rng.range(10, 90)) / 100.0);
      errors_before = error_count;

      // First answer after the reset, the clear still running
      if (in_clear) begin
        do begin
          apb_access(0, ADDR_STATUS, '0, data, error);
          polls++;
        end while (error && polls < 50);
        if (error || !data[2])
          fail($sformatf("round %0d: STATUS answered 0x%08h with apb_pslverr %b after the core reset, so the ARM does not meet the clear",
                         round, data, error));
        answer = data;
      end else
        wait_clear_done();
      answered = edges_since_release;

      write_config(ADDR_SCHED_LAST, 32'(entries.size() - 1));
      arm();
      armed = edges_since_release;

      // ARMED read after the ARM
      if (in_clear && read_first[round]) begin
        apb_access(0, ADDR_STATUS, '0, data, error);
        armed_value = data;
        armed_read = !error;
        if (error)
          fail($sformatf("round %0d: STATUS after the ARM completed with apb_pslverr", round));
        else if (data[1:0] != 2'b10)
          fail($sformatf("round %0d: STATUS 0x%08h after the ARM write completed, expected ARMED alone",
                         round, data));
      end

      promised = edges_since_release;
      repeat (delay) @(posedge clk_core);
      start_request = 1;
      wait (timer_running);
      started = edges_since_release;

      // Entry 0 runs from that eq_slot_start
      wait_word(GUARD_WORDS + 60);
      check_status();
      if (!status_checked)
        fail($sformatf("round %0d: STATUS in slot 1 was not checked", round));
      else if (status_seen[1:0] != 2'b01 || status_seen[31:16] != 16'd1 || status_seen[14:8] != 7'd0) begin
        missed += in_clear;
        fail($sformatf("round %0d: STATUS 0x%08h in word %0d of slot 1, the eq_slot_start %0d cycles after the %s did not start entry 0",
                       round, status_seen, GUARD_WORDS + 60, started - promised,
                       armed_read ? $sformatf("read of ARMED (0x%08h)", armed_value) : "ARM write"));
      end
      verdict = (status_checked && status_seen[1:0] == 2'b01) ? "running" : "entry 0 not started";
      note($sformatf("round %0d: core reset of %0d cycles; cycles after the release: STATUS 0x%08h at %0d, ARM done at %0d%s, eq_slot_start at %0d; STATUS 0x%08h in slot 1, %s; %0d errors",
                     round, length, answer, answered, armed,
                     armed_read ? $sformatf(", STATUS 0x%08h at %0d", armed_value, promised) : "", started,
                     status_seen, verdict, error_count - errors_before));
    end

    if (missed > 0)
      fail($sformatf("the first eq_slot_start after an ARM in the clear was missed in %0d of %0d rounds",
                     missed, lengths.size()));
    wait_slots(2);
    check_counters();
    drain();
    final_checks();
  endtask

  // SCHEDULE COMMIT AFTER AN APB RESET
  // presetn is low for its minimum of four pclk cycles in mid-slot, and the first access after
  // the release commits the entry after the current one or the one after that. The reset has
  // cleared the staging register, so a commit that got through would write a zero entry. A
  // commit four entries ahead after such a reset must be written, and its zero entry then runs as
  // a schedule error.
  task automatic test_commit_reset();
    int leaves [$];
    entry_t entries [$];
    int offsets [$] = '{1, 2, 2, 1, 1, 2, 2, 1};
    int taken = 0;
    int target;
    bit written;
    bit spoiled;

    bring_up();
    make_pool(24, 50, 30, 40, leaves);
    busy_schedule(leaves, 6, 400, 600, entries);
    start_traffic(entries, leaves);
    wait_slots(1);

    foreach (offsets[round]) begin
      wait_word(rng.range(80, 150));
      commit_after_reset(offsets[round], target, written);
      taken += written;
      spoiled = written;
      note($sformatf("round %0d: commit of entry %0d at entry %0d after presetn rose %s", round, target,
                     entry_index, written ? "was written" : "was refused"));

      // The same commit later in the slot
      repeat (200) @(posedge clk_core);
      commit_staged(target, "200 cycles after presetn rose", written);
      spoiled |= written;

      // A row written inside the window is mended once the timer has left it.
      if (spoiled) begin
        wait_slots((target - entry_index + sched_last + 1) % (sched_last + 1) + 1);
        commit_entry(target, entries[target], written);
      end
      wait_slots(1);
    end
    if (taken > 0)
      fail($sformatf("%0d of %0d commits in the first pclk cycle after presetn rose were written inside the window",
                     taken, offsets.size()));

    // Far outside the window the commit is written.
    wait_word(rng.range(80, 150));
    commit_after_reset(4, target, written);
    note($sformatf("commit of entry %0d at entry %0d after presetn rose %s", target, entry_index,
                   written ? "was written" : "was refused"));
    wait_slots(5);
    check_counter(ADDR_SCHED_ERRORS, sched_errors);
    check_counters();
    drain();
    final_checks();
  endtask

  // presetn low for four pclk cycles, then a commit in the first pclk cycle after the release
  task automatic commit_after_reset(int offset, output int target, output bit written);
    longint released;
    target = (entry_index + offset) % (sched_last + 1);
    @(posedge pclk);
    #(real'(rng.range(1, 9)));
    pclk_reset(40.0);
    released = core_cycle;
    commit_staged(target, "in the first pclk cycle after presetn rose", written);
    if (apb.abandoned || apb.setup_cycle > released + 11)
      fail($sformatf("commit of entry %0d did not start in the first pclk cycle after presetn rose", target));
  endtask

  // A commit of whatever the staging register holds, which is zero after an APB reset. The
  // sequencer reads the next slot's entry while a slot runs, so a zero entry written one ahead
  // shows only on the next pass.
  task automatic commit_staged(int target, string when, output bit written);
    logic [31:0] data;
    bit error;
    longint start = core_cycle;
    int offset = (target - entry_index + sched_last + 1) % (sched_last + 1);
    int outcome;
    apb_access(1, ADDR_SCHED_COMMIT, 32'(target), data, error);
    outcome = commit_outcome(target, start, core_cycle);
    written = !apb.abandoned && !error;
    if (outcome == 0 && !written)
      fail($sformatf("commit of entry %0d, %0d ahead of entry %0d, %s completed with apb_pslverr", target,
                     offset, entry_index, when));
    if (outcome == 1 && written)
      fail($sformatf("commit of entry %0d, %0d ahead of entry %0d, %s completed without apb_pslverr",
                     target, offset, entry_index, when));
    if (outcome == 2)
      fail($sformatf("commit of entry %0d %s met a slot start, where either outcome is allowed", target, when));
    if (written && offset >= 2)
      schedule[target] = idle_entry(0);
  endtask

  // STOP IN A GUARD, ARM AFTER IT
  // Entry 0 runs for slot 1 and the STOP cuts the guard of slot 2 (entry 1) at a chosen word. In
  // entry 1, partitions 1, 2, 4 and 6 take new leaves that were prefetched into ctx_next during
  // slot 1, partitions 0 and 7 keep theirs, 3 becomes idle and 5 stays idle. No leaf moves
  // between partitions, so no load is forwarded. The next ARM then finds partitions 1, 2, 4 and 6
  // live with the leaves that the stop guard gave them. Its entry 0 names the leaf of partition 1
  // on the same partition, moves that of partition 2 to 4 and that of 6 to 7, and drops that of 4.
  longint pclk_edges = 0;
  longint pclk_edge_cycles [$];           // clk_core cycle at each of the last 64 pclk edges
  int pclk_edge_phases [$];               // and the divider phase
  int stop_delay [32];                    // cycles from a decision edge to the STOP's word
  bit stop_delay_known [32];

  always @(posedge pclk) begin
    pclk_edges++;
    pclk_edge_cycles.push_back(core_cycle);
    pclk_edge_phases.push_back(divider_phase);
    if (pclk_edge_cycles.size() > 64) begin
      void'(pclk_edge_cycles.pop_front());
      void'(pclk_edge_phases.pop_front());
    end
  end

  // 32 pclk cycles are exactly 340 clk_core cycles, so the clk_core cycle of a future pclk edge
  // follows from one 32 edges before it, and the divider phase repeats with them. The delay of a
  // STOP depends on where its edge falls between clk_core edges, which repeats every 8 pclk
  // cycles, and on the divider phase.
  function automatic int edge_position(longint index, output longint cycle, output int phase);
    longint back = 0;
    int last = pclk_edge_cycles.size() - 1;
    int position;
    while (index - back > pclk_edges)
      back += 32;
    position = last - int'(pclk_edges - (index - back));
    cycle = pclk_edge_cycles[position] + back / 32 * 340;
    phase = pclk_edge_phases[position];
    return int'(index % 8) * 4 + phase;
  endfunction

  function automatic void guard_entries(int pool [$], ref int fresh, input int round, output entry_t entries [$]);
    entry_t first = idle_entry(300 + 3 * round);
    entry_t second = idle_entry(400);
    int from [PARTITIONS] = '{-1, 1, -1, -1, 2, -1, -1, 6};
    entries.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (p == 2 || p == 5)
        continue;
      first.active[p] = 1;
      if (from[p] >= 0 && held_leaf[from[p]] >= 0)
        first.leaf[p] = held_leaf[from[p]];
      else begin
        first.leaf[p] = pool[fresh];
        fresh++;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (p == 3 || p == 5)
        continue;
      second.active[p] = 1;
      if (p == 0 || p == 7)
        second.leaf[p] = first.leaf[p];
      else begin
        second.leaf[p] = pool[fresh];
        fresh++;
      end
    end
    entries.push_back(first);
    entries.push_back(second);
  endfunction

  // Starts the armed timer and places the STOP so that it takes effect with the given word of
  // slot 2. The start cycle is chosen from a pclk edge whose delay is known from an earlier STOP,
  // else the STOP is taken to land 64 cycles after the edge before its setup phase.
  task automatic start_and_stop(int length, int target);
    longint decision;
    longint start;
    longint decision_cycle;
    int key;
    int phase;
    bit any_known = 0;
    foreach (stop_delay_known[r])
      any_known |= stop_delay_known[r];
    decision = pclk_edges + 1;
    forever begin
      key = edge_position(decision, decision_cycle, phase);
      if (stop_delay_known[key] || !any_known) begin
        start = decision_cycle + (stop_delay_known[key] ? stop_delay[key] : 64) - target - length;
        if (start >= core_cycle + 120)
          break;
      end
      decision++;
    end
    do begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end while (core_cycle < start);
    if (core_cycle != start)
      fail($sformatf("timer start planned for cycle %0d came in cycle %0d", start, core_cycle));
    start_request = 1;
    wait (timer_running);

    foreach (partition[p])
      if (!partition[p].resolved())
        fail($sformatf("partition %0d still waits for its load when STOP is written", p));
    while (pclk_edges < decision)
      @(posedge pclk);
    #(0.5);
    replay_guard_before = 0;
    replay_window = 1;
    stop_expected_cycle = stop_delay_known[key] ? decision_cycle + stop_delay[key] : -1;
    stop_now();
    // Only a STOP that was placed in the guard teaches its delay, since the block may hold a STOP
    // back at other points of a slot. One whose word eq_error cannot tell from the next teaches
    // nothing.
    if (guard_placed && stop_resume_cut && stop_twin < 0) begin
      stop_delay[key] = int'(stop_effect_cycle - decision_cycle);
      stop_delay_known[key] = 1;
    end
  endtask

  // Mailbox after the stop: the leaves that it wrote back hold their last saved state, the leaves
  // that the stop guard took hold what was stored, and those are in service while held.
  bit held_write_tried = 0;

  task automatic check_stopped_leaves(entry_t entries [$]);
    repeat (WRITE_BACK_CYCLES) @(posedge clk_core);
    foreach (entries[e])
      for (int p = 0; p < PARTITIONS; p++)
        if (entries[e].active[p])
          check_leaf(entries[e].leaf[p]);
    for (int p = 0; p < PARTITIONS; p++)
      if (held_leaf[p] >= 0 && !held_write_tried) begin
        write_leaf(held_leaf[p], rng.word128(), 1);
        check_leaf(held_leaf[p]);
        held_write_tried = 1;
      end
    write_leaf(entries[0].leaf[3], initial_context(entries[0].leaf[3]), 0);
    check_leaf(entries[0].leaf[3]);
    check_status();
    check_counters();
  endtask

  // A round that failed leaves the bench's copy of the partitions behind the block, so the next
  // one starts after a core reset.
  task automatic restart_after_miss();
    note("core reset after a failed round");
    core_reset(64, 0.5);
    wait_clear_done();
    configure('h86, 'h74, 'h0400);
  endtask

  // STOP AT THE END OF A PILOT
  // One entry with a leaf on every partition repeats, so every leaf stays and no ctx_next is full
  // when the STOP arrives in the burst of slot 2, whose pilot takes words 32 to 47. A STOP at
  // word 48 puts its G on the edge after the last pilot word enters E1, so the pilot completes
  // and the stop guard's save falls while the pilot angle is still being formed. One at word 47
  // makes pilot symbol 15 a guard symbol. With a threshold of 0 the first is detected and the
  // second reports M = 0 and no detection.
  function automatic void pilot_entries(int pool [$], ref int fresh, input int round, output entry_t entries [$]);
    entry_t entry = idle_entry(300 + 3 * round);
    entries.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      entry.active[p] = 1;
      entry.leaf[p] = pool[fresh];
      fresh++;
    end
    entries.push_back(entry);
  endfunction

  task automatic new_entries(int pool [$], ref int fresh, input int round, input int target,
                             output entry_t entries [$]);
    int first_fresh = fresh;
    if (target > RESUME_WORD) begin
      if (pilot_threshold != 0)
        configure('h86, 'h74, 'h0000);
      pilot_entries(pool, fresh, round, entries);
    end else
      guard_entries(pool, fresh, round, entries);
    if (fresh > pool.size())
      fail($sformatf("stop_guard used %0d leaves of a pool of %0d", fresh, pool.size()));
    load_leaves(pool[first_fresh:fresh - 1]);
    program_schedule(entries);
  endtask

  task automatic test_stop_guard();
    int pool [$];
    int fresh = 0;
    entry_t entries [$];
    int targets [$] = '{20, 10, 29, 1, 9, 11, 30, 31, 32, 33, 47, 48};
    bit arm_at_once [$] = '{0, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0};  // ARM right after the STOP before, same entries
    int hits [$];
    int errors_before;
    int behind_before;
    bit missed;

    bring_up();
    make_pool(128, 50, 30, 40, pool);
    for (int round = 0; round < targets.size(); round++) begin
      errors_before = error_count;
      behind_before = bench_behind;
      if (round == 0 || !arm_at_once[round])
        new_entries(pool, fresh, round, targets[round], entries);
      arm();
      if (!guard_placed) begin
        note($sformatf("round %0d: ARM after the STOP at word %0d not placed", round, stop_word));
        restart_after_miss();
        new_entries(pool, fresh, round, targets[round], entries);
        arm();
      end
      start_and_stop(entries[0].length, targets[round]);
      // A STOP that eq_error could not place has failed already, and its word counts as reached.
      // One aimed at the guard must cut it, and one aimed at the burst must hit its word.
      if (!guard_placed)
        hits.push_back(targets[round]);
      else if (stop_resume_cut || targets[round] > RESUME_WORD)
        hits.push_back(stop_word);
      missed = guard_placed && (targets[round] > RESUME_WORD ? stop_word != targets[round] : !stop_resume_cut);
      if (missed && targets.size() < 15) begin
        targets.push_back(targets[round]);
        arm_at_once.push_back(0);
      end
      if (round + 1 < targets.size() && arm_at_once[round + 1] && bench_behind == behind_before)
        continue;
      check_stopped_leaves(entries);
      note($sformatf("round %0d: STOP aimed at word %0d, %0d errors", round, targets[round],
                     error_count - errors_before));
      if (bench_behind != behind_before) begin
        restart_after_miss();
        if (round + 1 < targets.size())
          arm_at_once[round + 1] = 0;
      end
    end

    // A last start after the stop guard, run on for three slots
    new_entries(pool, fresh, targets.size(), 0, entries);
    start_timer();
    wait_word(60);
    foreach (entries[0].leaf[p])
      if (entries[0].active[p])
        check_leaf(entries[0].leaf[p]);
    wait_slots(3);
    wait_word(200);
    check_counters();
    check_status();
    drain();
    final_checks();

    // The first STOP only measures the delay, so its word is not required.
    for (int i = 1; i < targets.size(); i++) begin
      bit hit = 0;
      foreach (hits[j])
        hit |= hits[j] == targets[i];
      if (!hit)
        fail($sformatf("no STOP took effect with word %0d", targets[i]));
    end
  endtask

  // STOP AT THE RESUME EDGE, ARM AGAIN
  // Entries 0 and 1 run eight leaves and differ only on partition 0, whose leaf of entry 1 is
  // prefetched into ctx_next during slot 1. Each round stops slot 2 near its resume edge, where
  // that load is taken and the prefetch for entry 0 follows, and arms again 400 cycles later.
  // Every active partition must then run its leaf in slot 1.
  bit watch_first_slot = 0;
  bit first_slot_busy [PARTITIONS];

  always @(negedge clk_core)
    if (watch_first_slot && rst_core_n && timer_running && slot_number == 1 && word_index >= 40)
      for (int p = 0; p < PARTITIONS; p++)
        if (eq_error[40 * p +: 40] != '0)
          first_slot_busy[p] = 1;

  task automatic arm_and_watch();
    for (int p = 0; p < PARTITIONS; p++)
      first_slot_busy[p] = 0;
    watch_first_slot = 1;
    arm();
  endtask

  // Called once slot 1 has ended. The message is repeated as a note, because the eq_error
  // mismatches before it may have used up the printed errors.
  task automatic check_first_slot(entry_t entry, string after);
    for (int p = 0; p < PARTITIONS; p++)
      if (entry_runs(entry, p) && !first_slot_busy[p]) begin
        string message = $sformatf("partition %0d: eq_error zero from word 40 to the end of slot 1 after %s, leaf %0d never ran",
                                   p, after, entry.leaf[p]);
        fail(message);
        if (printed_count > PRINT_LIMIT)
          note(message);
      end
    watch_first_slot = 0;
  endtask

  task automatic rearm_after_miss(int leaves [$], int last_entry);
    restart_after_miss();
    load_leaves(leaves);
    write_config(ADDR_SCHED_LAST, 32'(last_entry));
  endtask

  task automatic test_stop_resume();
    int pool [$];
    entry_t entries [$];
    entry_t first = idle_entry(300);
    entry_t second;
    int targets [$] = '{20, 34, 35, 36, 37, 33, 38, 32, 39, 31, 40, 30, 41};
    int hits [$];
    int behind_before;
    string after = "the first ARM";

    bring_up();
    make_pool(9, 50, 30, 40, pool);
    for (int p = 0; p < PARTITIONS; p++) begin
      first.active[p] = 1;
      first.leaf[p] = pool[p];
    end
    second = first;
    second.leaf[0] = pool[8];
    entries.push_back(first);
    entries.push_back(second);
    load_leaves(pool);
    program_schedule(entries);

    for (int round = 0; round < targets.size(); round++) begin
      behind_before = bench_behind;
      arm_and_watch();
      if (!guard_placed) begin
        note($sformatf("round %0d: ARM after the STOP at word %0d not placed", round, stop_word));
        rearm_after_miss(pool, 1);
        arm_and_watch();
      end
      start_and_stop(first.length, targets[round]);
      check_first_slot(first, after);
      after = $sformatf("the STOP at slot 2 word %0d", stop_word);
      // A round that follows a failed one may miss its word, so words 34 to 37 are tried again.
      if (guard_placed)
        hits.push_back(stop_word);
      if (targets[round] >= 34 && targets[round] <= 37 && (!guard_placed || stop_word != targets[round]) &&
          targets.size() < 20)
        targets.push_back(targets[round]);

      repeat (400) @(posedge clk_core);
      foreach (pool[i])
        check_leaf(pool[i]);
      check_status();
      note($sformatf("round %0d: STOP aimed at word %0d took effect with word %0d, %0d errors so far", round,
                     targets[round], stop_word, error_count));
      if (bench_behind != behind_before)
        rearm_after_miss(pool, 1);
    end

    // The last STOP is judged by one more start
    arm_and_watch();
    start_request = 0;
    repeat (120) @(posedge clk_core);
    start_request = 1;
    wait (timer_running);
    wait_slots(1);
    check_first_slot(first, after);
    wait_word(200);
    check_counters();
    check_status();
    drain();
    final_checks();

    for (int word = 34; word <= 37; word++) begin
      bit hit = 0;
      foreach (hits[i])
        hit |= hits[i] == word;
      if (!hit)
        fail($sformatf("no STOP took effect with word %0d", word));
    end
  endtask

  // STOP AMONG LATE LOADS
  // Eight leaves of bank 0 run on their own partitions in entry 0 and move one partition down in
  // entry 1, so the guard of slot 2 forwards eight write-backs in one bank and the last loads
  // arrive after the resume edge. Each round stops slot 2 at another word among those loads and
  // reads every leaf back. A stored context must keep its own state and leaf number.
  task automatic check_leaf_number(int leaf);
    logic [31:0] data;
    logic [127:0] word;
    bit error;
    longint start = core_cycle;
    apb_access(1, ADDR_CTX_COMMAND, 32'(leaf), data, error);
    if (apb.abandoned)
      return;
    if (error) begin
      fail($sformatf("mailbox read of leaf %0d completed with apb_pslverr", leaf));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      apb_access(0, ADDR_CTX_DATA0 + 12'(4 * i), '0, data, error);
      word[32 * i +: 32] = data;
    end
    if (word[121:113] != 9'(leaf)) begin
      bench_behind++;
      fail($sformatf("mailbox read of leaf %0d: the stored context carries leaf number %0d, 0x%032h (expected 0x%032h)",
                     leaf, word[121:113], word, store.latest_word(leaf)));
    end else if (!store.read_allowed(leaf, word, start, core_cycle)) begin
      bench_behind++;
      fail($sformatf("mailbox read of leaf %0d: expected 0x%032h, seen 0x%032h", leaf,
                     store.latest_word(leaf), word));
    end
  endtask

  task automatic test_stop_late_load();
    int leaves [$];
    entry_t entries [$];
    entry_t first = idle_entry(300);
    entry_t second = idle_entry(300);
    int targets [$] = '{20, 34, 36, 38, 40, 42, 44, 46, 25, 30, 33, 35, 48, 52, 60, 70};
    int hits [$];
    int behind_before;

    bring_up();
    for (int i = 0; i < PARTITIONS; i++) begin
      leaves.push_back(4 * (20 + 9 * i));
      make_leaf(leaves[i], rng.chance(50), real'(rng.range(-20, 20)), 0.0, 1.5);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      first.active[p] = 1;
      first.leaf[p] = leaves[p];
      second.active[p] = 1;
      second.leaf[p] = leaves[(p + 1) % PARTITIONS];
    end
    entries.push_back(first);
    entries.push_back(second);
    load_leaves(leaves);
    program_schedule(entries);

    for (int round = 0; round < targets.size(); round++) begin
      behind_before = bench_behind;
      arm();
      if (!guard_placed) begin
        note($sformatf("round %0d: ARM after the STOP at word %0d not placed", round, stop_word));
        rearm_after_miss(leaves, 1);
        arm();
      end
      start_and_stop(first.length, targets[round]);
      if (guard_placed)
        hits.push_back(stop_word);
      repeat (WRITE_BACK_CYCLES) @(posedge clk_core);
      foreach (leaves[i])
        check_leaf_number(leaves[i]);
      check_status();
      // Whether a load still on its way at the stop guard counts as late is not specified.
      write_config(ADDR_BANK_CONFLICTS, '0);
      note($sformatf("round %0d: STOP aimed at word %0d took effect with word %0d, %0d errors so far", round,
                     targets[round], stop_word, error_count));
      if (bench_behind != behind_before)
        rearm_after_miss(leaves, 1);
    end

    // The last stop guard's loads are judged by one more start
    start_timer();
    wait_slots(2);
    wait_word(100);
    check_counters();
    check_status();
    drain();
    final_checks();

    if (waiting_at_stop == 0)
      fail("no stop guard met a partition that still waited for its late load");
    else
      note($sformatf("%0d partitions still waited for a late load at a stop guard", waiting_at_stop));
    note($sformatf("%0d stop guards took none of the forwarded loads of the guard that they cut", unforwarded_stops));
    hits.sort();
    if (hits.size() == 0 || hits[0] > 24 || hits[hits.size() - 1] < 60)
      fail($sformatf("the STOPs took effect with words %p, not from about word 20 to word 70", hits));
  endtask

  // LEAVES HELD AFTER A STOP GUARD
  // A partition that takes a load in a stop guard holds that leaf while the timer is stopped, so
  // a mailbox write to it must be refused and leave the stored word, while a leaf of entry 0 that
  // no partition holds must be written. In the first part entries 0 and 1 name other leaves on
  // all eight partitions, so each is prefetched its leaf of entry 1 during slot 1, and a STOP
  // between the save and the resume edge of slot 2's guard leaves all eight loads for the stop
  // guard. In the second part eight leaves of bank 3 move one partition down from entry 0 to
  // entry 1, and a STOP just after slot 2's resume edge meets the last forwarded loads still on
  // their way, which the stop guard then takes.
  task automatic write_held_leaves(int free_leaves [$]);
    repeat (600) @(posedge clk_core);
    for (int p = 0; p < PARTITIONS; p++)
      if (held_leaf[p] >= 0) begin
        write_leaf(held_leaf[p], initial_context(held_leaf[p]), 1);
        check_leaf(held_leaf[p]);
      end
    foreach (free_leaves[i]) begin
      write_leaf(free_leaves[i], initial_context(free_leaves[i]), 0);
      check_leaf(free_leaves[i]);
    end
    check_status();
  endtask

  // The ARM's low word shows the held leaves, and entry 0 runs from the next eq_slot_start.
  task automatic rearm_after_hold(entry_t first, int leaves [$]);
    arm_and_watch();
    start_request = 0;
    repeat (120) @(posedge clk_core);
    start_request = 1;
    wait (timer_running);
    wait_slots(1);
    check_first_slot(first, "the ARM after the stop guard");
    wait_slots(1);
    wait_word(100);
    foreach (leaves[i])
      check_leaf(leaves[i]);
    check_counters();
    check_status();
    drain();
    final_checks();
  endtask

  task automatic test_stop_leaf();
    int first_leaves [PARTITIONS] = '{389, 290, 480, 14, 230, 218, 189, 176};
    int second_leaves [PARTITIONS] = '{386, 281, 508, 318, 25, 504, 306, 274};
    int spare_leaf = 100;                 // named by no entry
    int leaves [$];
    entry_t entries [$];
    entry_t first = idle_entry(300);
    entry_t second = idle_entry(300);
    int held = 0;
    int free_leaves [$];

    // PREFETCHED LOADS
    bring_up();
    for (int p = 0; p < PARTITIONS; p++) begin
      first.active[p] = 1;
      first.leaf[p] = first_leaves[p];
      second.active[p] = 1;
      second.leaf[p] = second_leaves[p];
      leaves.push_back(first_leaves[p]);
      leaves.push_back(second_leaves[p]);
    end
    foreach (leaves[i])
      make_leaf(leaves[i], rng.chance(50), real'(rng.range(-30, 30)), real'(rng.range(-40, 40)) * 1.0e-6, 1.5);
    entries.push_back(first);
    entries.push_back(second);
    load_leaves(leaves);
    load_leaves('{spare_leaf});
    program_schedule(entries);

    arm();
    start_and_stop(first.length, 22);
    for (int p = 0; p < PARTITIONS; p++)
      held += held_leaf[p] == second.leaf[p];
    if (!guard_placed || !stop_resume_cut || held < PARTITIONS)
      fail($sformatf("STOP took effect with slot 2 word %0d, and %0d of 8 partitions hold their leaf of entry 1 after the stop guard",
                     stop_word, held));
    write_held_leaves('{first.leaf[0], spare_leaf});
    check_counters();
    rearm_after_hold(first, leaves);

    // LATE FORWARDED LOADS
    bring_up();
    leaves.delete();
    entries.delete();
    for (int i = 0; i < PARTITIONS; i++) begin
      leaves.push_back(4 * (30 + 5 * i) + 3);
      make_leaf(leaves[i], rng.chance(50), real'(rng.range(-20, 20)), 0.0, 1.5);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      first.leaf[p] = leaves[p];
      second.leaf[p] = leaves[(p + 1) % PARTITIONS];
    end
    entries.push_back(first);
    entries.push_back(second);
    load_leaves(leaves);
    program_schedule(entries);

    arm();
    start_and_stop(first.length, 35);
    held = 0;
    for (int p = 0; p < PARTITIONS; p++)
      if (held_leaf[p] >= 0) begin
        bit taken = 0;
        held++;
        foreach (held_leaf[q])
          taken |= held_leaf[q] == first.leaf[p];
        if (!taken && free_leaves.size() == 0)
          free_leaves.push_back(first.leaf[p]);
      end
    if (!guard_placed || held == 0)
      fail($sformatf("STOP took effect with slot 2 word %0d, and no partition still waited for its load at the stop guard",
                     stop_word));
    // Whether a load still on its way at the stop guard counts as late is not specified.
    write_config(ADDR_BANK_CONFLICTS, '0);
    write_held_leaves(free_leaves);
    rearm_after_hold(first, leaves);
  endtask

  // STOP AT A SLOT START
  // Entries 0 to 2 of 200, 240 and 280 words run four to seven leaves each. Slot 1 starts on a
  // clk_div4 edge, and the lengths are multiples of four words, so every slot does. Each round
  // arms the timer, sets up a STOP in slot 3 from 75 to 25 words before slot 4's first word, and
  // so sweeps the STOP across the slot start, where the sequencer may take it in the clk_div4
  // cycle in which slot 4's guard rises. 300 to 500 cycles after each STOP, STATUS must give the
  // latest slot that began with the entry that it runs, and SCHED_ERRORS the slots up to that
  // count that began with an entry in error. In the second part entry 0, which slot 4 runs, is a
  // schedule error, by turns a leaf that two active partitions name and a length under 128 words.
  function automatic void slot_start_entries(int pool [$], output entry_t entries [$]);
    busy_schedule(pool, 3, 200, 200, entries);
    foreach (entries[e]) begin
      int idle = rng.range(1, 4);
      entries[e].length = 200 + 40 * e;
      while (idle > 0) begin
        int p = rng.range(0, PARTITIONS - 1);
        if (entries[e].active[p]) begin
          entries[e].active[p] = 0;
          idle--;
        end
      end
    end
  endfunction

  function automatic entry_t broken_entry(entry_t entry, bit short_slot);
    int first = -1;
    if (short_slot) begin
      entry.length = rng.range(64, MIN_SLOT_WORDS - 1);
      return entry;
    end
    for (int p = 0; p < PARTITIONS; p++)
      if (entry.active[p] && first < 0)
        first = p;
      else if (entry.active[p]) begin
        entry.leaf[p] = entry.leaf[first];
        break;
      end
    return entry;
  endfunction

  // The counter is read by the slot count that STATUS gives, so it must agree with STATUS even
  // where STATUS itself is wrong.
  task automatic check_stopped_status(output logic [31:0] errors_seen);
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    int count;
    int errors = 0;
    string where = $sformatf("after the STOP at slot %0d word %0d", slot_number, stop_word);

    apb_access(0, ADDR_STATUS, '0, data, error);
    expected = {16'(slot_number), 1'b0, 7'((slot_number - 1) % (sched_last + 1)), 8'h00};
    if (error)
      fail($sformatf("read of STATUS %s completed with apb_pslverr", where));
    else if (data !== expected)
      fail($sformatf("STATUS %s: expected 0x%08h (slot %0d runs entry %0d), seen 0x%08h (slot %0d, entry %0d)",
                     where, expected, slot_number, expected[14:8], data, data[31:16], data[14:8]));

    count = int'(data[31:16]);
    for (int s = 1; s <= count; s++)
      errors += entry_has_error(schedule[(s - 1) % (sched_last + 1)]);
    apb_access(0, ADDR_SCHED_ERRORS, '0, errors_seen, error);
    if (error)
      fail($sformatf("read of SCHED_ERRORS %s completed with apb_pslverr", where));
    else if (errors_seen !== 32'(errors))
      fail($sformatf("SCHED_ERRORS %s: expected %0d, the slots up to slot %0d that began with an entry in error, seen %0d",
                     where, errors, count, errors_seen));
  endtask

  task automatic stop_at_slot_start(int offset, int leaves [$], ref int hits);
    int behind_before = bench_behind;
    longint slot_four;
    longint setup;
    longint read_cycle;
    logic [31:0] errors_seen;

    arm();
    if (!guard_placed) begin
      note($sformatf("ARM after the STOP at slot %0d word %0d not placed", slot_number, stop_word));
      rearm_after_miss(leaves, 2);
      arm();
    end

    // Slot 1 starts on a clk_div4 edge. The ARM completes on a pclk edge, so a random number of
    // clk_div4 cycles is added to move the pclk edges against the slot start from round to round.
    repeat (120 + 4 * rng.range(0, 15)) @(posedge clk_core);
    do
      @(posedge clk_core);
    while (divider_phase != 2);
    #(period_ns / 4.0);
    start_request = 1;
    wait (timer_running);

    slot_four = slot_first_cycle;
    for (int e = 0; e < 3; e++)
      slot_four += entry_words(schedule[e]);
    setup = slot_four - offset;
    while (core_cycle < setup - 40)
      @(posedge clk_core);
    stop_in_burst(setup);
    if (slot_number == 4 && stop_word == 1)
      hits++;

    read_cycle = stop_effect_cycle + rng.range(300, 500);
    while (core_cycle < read_cycle)
      @(posedge clk_core);
    check_stopped_status(errors_seen);
    note($sformatf("STOP aimed %0d and set up %0d words before slot 4 took effect with slot %0d word %0d, %0d errors so far",
                   offset, slot_four - stop_setup_cycle, slot_number, stop_word, error_count));
    if (errors_seen != 0)
      write_config(ADDR_SCHED_ERRORS, '0);
    if (bench_behind != behind_before)
      rearm_after_miss(leaves, 2);
  endtask

  task automatic test_stop_entry();
    int pool [$];
    int leaves [$];
    entry_t entries [$];
    bit named [LEAVES];
    bit written;
    int legal_hits = 0;
    int error_hits = 0;

    bring_up();
    make_pool(32, 50, 30, 40, pool);
    slot_start_entries(pool, entries);
    foreach (entries[e])
      for (int p = 0; p < PARTITIONS; p++)
        if (entries[e].active[p] && !named[entries[e].leaf[p]]) begin
          named[entries[e].leaf[p]] = 1;
          leaves.push_back(entries[e].leaf[p]);
        end
    load_leaves(leaves);
    program_schedule(entries);

    // LEGAL ENTRIES
    for (int offset = 75; offset >= 25; offset--)
      stop_at_slot_start(offset, leaves, legal_hits);

    // ENTRY 0 IN ERROR
    // A STOP lands about 42 cycles after its setup phase, so these offsets place it from the
    // last words of slot 3 to the guard of slot 4.
    for (int offset = 55; offset >= 30; offset--) begin
      commit_entry(0, broken_entry(entries[0], offset % 2 == 1), written);
      if (!written)
        fail("commit of entry 0 with the timer stopped was refused");
      stop_at_slot_start(offset, leaves, error_hits);
    end

    check_counters();
    drain();
    final_checks();

    note($sformatf("%0d of 51 STOPs with legal entries and %0d of 26 with entry 0 in error took effect with slot 4 word 1",
                   legal_hits, error_hits));
    if (legal_hits == 0 || error_hits == 0)
      fail($sformatf("no STOP took effect with slot 4 word 1 in %s",
                     legal_hits == 0 ? "the legal entries" : "entry 0 in error"));
  endtask

  initial begin
    for (int p = 0; p < PARTITIONS; p++)
      last_integer[p] = 99;
    #0.01;
    $display("test %s seed %0d clk_core period %0.6f ns pclk phase %0.3f ns", test, seed, period_ns,
             pclk_phase_ns);
    case (test)
      "workload": test_workload();
      "tracking": test_tracking();
      "context": begin
        test_context();
        follow_on(18);
        test_stop_leaf();
      end
      "conflicts": test_conflicts();
      "reset_core": begin
        test_reset_core();
        follow_on(16);
        test_arm_clear();
      end
      "reset_pclk": begin
        test_reset_pclk();
        follow_on(17);
        test_commit_reset();
      end
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "schedule": test_schedule();
      "registers": begin
        test_registers();
        follow_on(15);
        test_status_slot();
        follow_on(19);
        test_stop_entry();
      end
      "status_slot": test_status_slot();
      "arm_clear": test_arm_clear();
      "commit_reset": test_commit_reset();
      "stop_guard": begin
        test_stop_guard();
        follow_on(13);
        test_stop_resume();
        follow_on(14);
        test_stop_late_load();
      end
      "stop_resume": test_stop_resume();
      "stop_late_load": test_stop_late_load();
      "stop_leaf": test_stop_leaf();
      "stop_entry": test_stop_entry();
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    finish_run();
  end

endmodule
