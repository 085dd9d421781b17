package cfr_tb_partition_pkg;
  import cfr_tb_common_pkg::*;
  import cfr_model_pkg::*;

  typedef struct {
    logic valid;
    logic start;
    logic [15:0] data;
  } symbol_t;

  // One possible history of a partition: the model and the cycle of its late load.
  class cfr_tb_candidate;
    cfr_partition_model model;
    longint released;            // -1 loaded on time, 0 still holding, else cycle of the late load
    symbol_t symbols [$];        // since the candidate was made
    longint latencies [$];

    function new(cfr_partition_model model, longint released);
      this.model = model;
      this.released = released;
    endfunction
  endclass

  // One step of a partition while a STOP or ARM may take effect: the model before the step, the
  // word and guard it was given, and eq_error as expected and as seen.
  class cfr_tb_step;
    cfr_partition_model state;
    logic [63:0] word;
    bit guard;
    logic [39:0] expected;
    logic [39:0] seen;
    longint cycle;
    int slot;                    // slot count and word of the bench's timer in this step
    int word_index;
    cfr_partition_model holding;               // the copy that still waits for a late load, else null
    cfr_partition_model alternatives [$];      // other states that a stop guard may have left
  endclass

  // The bench's copy of one partition. Where a load may come after the resume edge, the arbiter's
  // bank order decides the cycle, which the ports do not show. The partition is then followed
  // with one candidate for each cycle in which the load can still arrive, and eq_error removes
  // every candidate that it contradicts.
  class cfr_tb_partition;
    int index;
    cfr_tb_candidate candidates [$];
    logic [127:0] late_word;
    bit spawning = 0;
    longint first_nonzero = -1;
    int late_loads = 0;
    longint late_cycles [$];

    function new(int index);
      cfr_partition_model model = new();
      cfr_tb_candidate first = new(model, -1);
      this.index = index;
      candidates.push_back(first);
    endfunction

    function cfr_partition_model model();
      return candidates[0].model;
    endfunction

    function bit resolved();
      return candidates.size() == 1;
    endfunction

    function void reset();
      cfr_partition_model model = candidates[0].model;
      cfr_tb_candidate first = new(model, -1);
      candidates.delete();
      model.reset();
      candidates.push_back(first);
      spawning = 0;
      first_nonzero = -1;
    endfunction

    function void set_config(int timing_kp, int timing_ki, int carrier_kp, int carrier_ki,
                             int pilot_threshold);
      foreach (candidates[i])
        candidates[i].model.set_config(timing_kp, timing_ki, carrier_kp, carrier_ki, pilot_threshold);
    endfunction

    // Splits the partition in two where its load may be late: one candidate takes the load now
    // (on time) and one holds. From the resume edge on, the holding one gives rise to a candidate
    // loaded in each cycle.
    function void fork_late(logic [127:0] word);
      cfr_partition_model holding;
      cfr_tb_candidate candidate;
      if (!resolved())
        return;
      holding = new candidates[0].model;
      candidate = new(holding, 0);
      candidates.push_back(candidate);
      late_word = word;
      spawning = 0;
      first_nonzero = -1;
    endfunction

    function void start_spawning();
      if (!resolved())
        spawning = 1;
    endfunction

    function cfr_partition_model holding_model();
      foreach (candidates[i])
        if (candidates[i].released == 0)
          return candidates[i].model;
      return null;
    endfunction

    function void step(logic [63:0] sample_word, bit guard, bit slot_active, bit slot_keep,
                       bit load_now, logic [127:0] load_word, longint cycle);
      int count = candidates.size();
      for (int i = 0; i < count; i++) begin
        cfr_tb_candidate candidate = candidates[i];
        if (candidate.released == 0) begin
          if (spawning) begin
            cfr_partition_model loaded = new candidate.model;
            cfr_tb_candidate spawned = new(loaded, cycle);
            spawned.symbols = candidate.symbols;
            spawned.latencies = candidate.latencies;
            loaded.step(sample_word, guard, slot_active, slot_keep, 1, late_word);
            record(spawned, cycle);
            candidates.push_back(spawned);
          end
          candidate.model.step(sample_word, guard, slot_active, slot_keep, 0, load_word);
        end else
          candidate.model.step(sample_word, guard, slot_active, slot_keep, load_now, load_word);
        record(candidate, cycle);
      end
    endfunction

    function void record(cfr_tb_candidate candidate, longint cycle);
      symbol_t symbol;
      symbol.valid = candidate.model.sym_valid;
      symbol.start = candidate.model.sym_burst_start;
      symbol.data = candidate.model.sym_data;
      candidate.symbols.push_back(symbol);
      if (candidate.model.error_latency >= 0)
        candidate.latencies.push_back(candidate.model.error_latency);
    endfunction

    // Compares eq_error with every candidate. Returns 0 on a mismatch of a resolved partition.
    function bit check(logic [39:0] seen, longint cycle, output logic [39:0] expected);
      cfr_tb_candidate kept [$];
      expected = candidates[0].model.eq_error;
      if (candidates[0].model.load_error) begin
        fail($sformatf("partition %0d: the bench loaded a full ctx_next", index));
        candidates[0].model.load_error = 0;
      end
      if (resolved())
        return seen === expected;

      if (seen !== 40'h0 && first_nonzero < 0)
        first_nonzero = cycle;
      foreach (candidates[i])
        if (candidates[i].model.eq_error === seen)
          kept.push_back(candidates[i]);
      if (kept.size() == 0) begin
        fail($sformatf("eq_error[%0d] 0x%010h matches no load cycle of the partition's %0d candidates (on time 0x%010h)",
                       index, seen, candidates.size(), expected));
        kept.push_back(candidates[0]);
      end

      // Two candidates that still agree well after the burst started differ only in bookkeeping,
      // so the earlier load stands.
      if (kept.size() > 1 && first_nonzero >= 0 && cycle - first_nonzero > 24) begin
        cfr_tb_candidate earliest = kept[0];
        foreach (kept[i])
          if (kept[i].released != 0 && (earliest.released == 0 || kept[i].released < earliest.released))
            earliest = kept[i];
        kept.delete();
        kept.push_back(earliest);
      end

      candidates = kept;
      if (resolved()) begin
        spawning = 0;
        if (candidates[0].released > 0) begin
          late_loads++;
          late_cycles.push_back(candidates[0].released);
          note($sformatf("partition %0d took its late load in cycle %0d", index, candidates[0].released));
        end
        candidates[0].released = -1;
      end
      return 1;
    endfunction

    // Symbols and latencies that can be committed, that is all of them once resolved.
    function bit take(output symbol_t symbols [$], output longint latencies [$]);
      symbols.delete();
      latencies.delete();
      if (!resolved())
        return 0;
      symbols = candidates[0].symbols;
      latencies = candidates[0].latencies;
      candidates[0].symbols.delete();
      candidates[0].latencies.delete();
      return 1;
    endfunction

    // Takes a model replayed from an earlier step. The symbols held back from that step on are
    // replaced by the replayed ones, and the replay settles any late load.
    function void rewrite(cfr_partition_model model, int first, symbol_t replayed [$]);
      symbol_t kept [$];
      for (int i = 0; i < first && i < candidates[0].symbols.size(); i++)
        kept.push_back(candidates[0].symbols[i]);
      foreach (replayed[i])
        kept.push_back(replayed[i]);
      candidates = candidates[0:0];
      candidates[0].model = model;
      candidates[0].symbols = kept;
      candidates[0].released = -1;
      spawning = 0;
      first_nonzero = -1;
    endfunction

    // Forces a choice when a partition is still unresolved where its state must be known.
    function void settle(string reason);
      if (resolved())
        return;
      fail($sformatf("partition %0d still waits for its load at %s (%0d candidates)", index, reason,
                     candidates.size()));
      foreach (candidates[i])
        if (candidates[i].released == 0) begin
          cfr_tb_candidate holding = candidates[i];
          candidates.delete();
          candidates.push_back(holding);
          break;
        end
      if (!resolved())
        candidates = candidates[0:0];
      spawning = 0;
    endfunction
  endclass

endpackage
