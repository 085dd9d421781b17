package cfr_tb_monitor_pkg;
  import cfr_tb_common_pkg::*;

  // FEC EGRESS
  // The gearbox pairs the two clk_core cycles of one clk_div2 cycle. Which fec_clk level marks
  // the earlier cycle (c = 0) at the partition outputs is fixed by the gearbox's latency, so the
  // monitor builds both pairings until the first word arrives and keeps the one that it matches.
  class cfr_tb_fec_monitor;
    fec_word_t candidate [2][$];
    fec_word_t expected [$];
    fec_word_t observed [$];
    int pair_level = -1;
    bit has_first [2];
    fec_word_t first [2];

    bit drops_allowed = 0;
    bit closed = 0;
    bit backlog = 0;             // fec_ready was low since the FIFO was last seen empty
    int late_words = 0;
    int dropped = 0;
    int delivered = 0;
    int delivered_symbols = 0;
    int mismatches = 0;
    longint start_marks [$];     // delivered symbols before each word that starts a burst on partition 0

    // Port state of the previous clk_core cycle
    bit last_clock = 0;
    bit last_valid = 0;
    bit last_ready = 0;
    fec_word_t last_word;

    function void flush();
      for (int level = 0; level < 2; level++) begin
        candidate[level].delete();
        has_first[level] = 0;
      end
      expected.delete();
      observed.delete();
      last_valid = 0;
    endfunction

    // Symbols of the eight partitions at their output registers in one clk_core cycle, with the
    // fec_clk level seen after the same edge.
    function void add_cycle(bit level, logic [7:0] valid, logic [127:0] data, logic [7:0] start,
                            longint cycle);
      if (closed)
        return;
      for (int pairing = 0; pairing < 2; pairing++) begin
        if (level == pairing[0]) begin
          has_first[pairing] = 1;
          first[pairing].data = '0;
          first[pairing].symbol_valid = '0;
          first[pairing].burst_start = '0;
          for (int p = 0; p < PARTITIONS; p++) begin
            first[pairing].data[16 * p +: 16] = valid[p] ? data[16 * p +: 16] : 16'h0;
            first[pairing].symbol_valid[p] = valid[p];
            first[pairing].burst_start[p] = start[p] & valid[p];
          end
        end else if (has_first[pairing]) begin
          fec_word_t word = first[pairing];
          has_first[pairing] = 0;
          for (int p = 0; p < PARTITIONS; p++) begin
            word.data[16 * (8 + p) +: 16] = valid[p] ? data[16 * p +: 16] : 16'h0;
            word.symbol_valid[8 + p] = valid[p];
            word.burst_start[p] |= start[p] & valid[p];
          end
          word.cycle = cycle;
          if (word.symbol_valid != 0) begin
            if (pair_level == pairing)
              trace($sformatf("FEC word expected from cycle %0d: %s", cycle, fec_word_text(word)));
            if (pair_level < 0)
              candidate[pairing].push_back(word);
            else if (pairing == pair_level)
              expected.push_back(word);
          end
        end
      end
      match();
    endfunction

    // Port values sampled between two clk_core edges. A word is taken at the fec_clk edge that
    // follows a sample with fec_valid and fec_ready high.
    function void sample(bit clock, bit valid, bit ready, logic [255:0] data, logic [15:0] symbol_valid,
                         logic [7:0] burst_start, bit reset_active);
      fec_word_t word;
      if (closed)
        return;
      word.data = data;
      word.symbol_valid = symbol_valid;
      word.burst_start = burst_start;
      word.cycle = core_cycle;

      // A word that waits for fec_ready holds still until it is taken.
      if (clock && !last_clock && !reset_active) begin
        if (last_valid && last_ready) begin
          observed.push_back(last_word);
          trace($sformatf("FEC word %0d taken: %s", delivered, fec_word_text(last_word)));
          delivered++;
          if (last_word.burst_start[0])
            start_marks.push_back(delivered_symbols);
          delivered_symbols += count_ones16(last_word.symbol_valid);
        end
        if (!last_ready)
          backlog = 1;
        if (last_valid && !last_ready) begin
          if (valid !== 1'b1)
            fail("fec_valid fell before its word was taken");
          else if (!same(word, last_word))
            fail($sformatf("FEC word changed while fec_ready was low: was %s, now %s",
                           fec_word_text(last_word), fec_word_text(word)));
        end
      end

      if (!reset_active && valid === 1'b1) begin
        if ($isunknown({data, symbol_valid, burst_start}))
          fail($sformatf("fec_data, fec_symbol_valid or fec_burst_start unknown with fec_valid: %s",
                         fec_word_text(word)));
        else if (symbol_valid == 0)
          fail("fec_valid with no valid symbol in fec_symbol_valid");
      end
      if (!reset_active && $isunknown(valid))
        fail("fec_valid unknown");

      last_clock = clock;
      last_valid = (valid === 1'b1);
      last_ready = ready;
      last_word = word;
      match();
    endfunction

    function bit same(fec_word_t a, fec_word_t b);
      return a.data === b.data && a.symbol_valid === b.symbol_valid && a.burst_start === b.burst_start;
    endfunction

    function void match();
      if (pair_level < 0 && observed.size() > 0) begin
        for (int pairing = 0; pairing < 2; pairing++)
          if (pair_level < 0 && candidate[pairing].size() > 0 && same(candidate[pairing][0], observed[0]))
            pair_level = pairing;
        if (pair_level < 0) begin
          if (candidate[0].size() == 0 && candidate[1].size() == 0)
            return;
          fail($sformatf("first FEC word matches neither pairing of partition outputs: seen %s, expected %s",
                         fec_word_text(observed[0]),
                         candidate[0].size() > 0 ? fec_word_text(candidate[0][0]) : fec_word_text(candidate[1][0])));
          pair_level = candidate[0].size() > 0 ? 0 : 1;
        end
        expected = candidate[pair_level];
        candidate[0].delete();
        candidate[1].delete();
      end

      while (expected.size() > 0 && observed.size() > 0) begin
        int found = -1;
        // Without back-pressure a word is on fec_data two clk_div2 cycles after the two cycles
        // that it packs, and is taken at the end of the first of them.
        if (same(expected[0], observed[0])) begin
          if (!backlog && observed[0].cycle != expected[0].cycle + 4) begin
            late_words++;
            if (late_words == 1)
              fail($sformatf("FEC word %s taken %0d clk_core cycles after its later symbol, expected 4 (reported once)",
                             fec_word_text(observed[0]), observed[0].cycle - expected[0].cycle));
            else
              error_count++;
          end
          void'(expected.pop_front());
          void'(observed.pop_front());
          if (expected.size() == 0)
            backlog = 0;
          continue;
        end
        if (drops_allowed)
          for (int i = 1; i < expected.size() && found < 0; i++)
            if (same(expected[i], observed[0]))
              found = i;
        if (found > 0) begin
          trace($sformatf("FEC monitor skips %0d expected words as dropped, first %s", found,
                          fec_word_text(expected[0])));
          dropped += found;
          for (int i = 0; i < found; i++)
            void'(expected.pop_front());
          continue;
        end
        if (drops_allowed && expected.size() < 64) begin
          trace($sformatf("FEC monitor waits: seen %s, expected %s from cycle %0d", fec_word_text(observed[0]),
                          fec_word_text(expected[0]), expected[0].cycle));
          return;
        end
        mismatches++;
        fail($sformatf("FEC word %0d: expected %s (partition cycle %0d), seen %s", delivered,
                       fec_word_text(expected[0]), expected[0].cycle, fec_word_text(observed[0])));
        void'(expected.pop_front());
        void'(observed.pop_front());
      end
    endfunction

    // Words older than the cutoff must have been delivered or, where drops are allowed, dropped.
    function void final_check(string where, longint cutoff);
      int late = 0;
      match();
      if (observed.size() > 0)
        fail($sformatf("%s: %0d FEC words delivered that no partition produced, first %s", where,
                       observed.size(), fec_word_text(observed[0])));
      foreach (expected[i])
        if (expected[i].cycle < cutoff)
          late++;
      if (late > 0 && !drops_allowed)
        fail($sformatf("%s: %0d FEC words never delivered, first %s from cycle %0d", where, late,
                       fec_word_text(expected[0]), expected[0].cycle));
      if (drops_allowed)
        dropped += late;
      expected.delete();
      observed.delete();
      closed = 1;
    endfunction
  endclass

  // MAC REPORT
  class cfr_tb_mac_monitor;
    mac_group_t expected [$];
    logic [63:0] observed [$];
    int word_in_group = 0;

    bit drops_allowed = 0;
    bit closed = 0;
    int dropped_slots = 0;
    int delivered = 0;

    bit last_clock = 0;
    bit last_valid = 0;
    bit last_ready = 0;
    logic [63:0] last_word;

    function void flush();
      expected.delete();
      observed.delete();
      word_in_group = 0;
      last_valid = 0;
    endfunction

    function void add_group(mac_group_t group);
      if (closed)
        return;
      trace($sformatf("MAC group of slot %0d expected with %0d words", group.slot, group.words.size()));
      if (group.words.size() > 0)
        expected.push_back(group);
      match();
    endfunction

    function void sample(bit clock, bit valid, bit ready, logic [63:0] word, bit reset_active);
      if (closed)
        return;
      if (clock && !last_clock && !reset_active) begin
        if (last_valid && last_ready) begin
          observed.push_back(last_word);
          trace($sformatf("MAC word %0d taken: %s", delivered, word_text(last_word)));
          delivered++;
        end else if (last_valid) begin
          if (valid !== 1'b1)
            fail("mac_valid fell before its word was taken");
          else if (word !== last_word)
            fail($sformatf("mac_report changed while mac_ready was low: was 0x%016h, now 0x%016h",
                           last_word, word));
        end
      end

      if (!reset_active && $isunknown(valid))
        fail("mac_valid unknown");
      if (!reset_active && valid === 1'b1 && $isunknown(word))
        fail($sformatf("mac_report unknown with mac_valid: 0x%016h", word));

      last_clock = clock;
      last_valid = (valid === 1'b1);
      last_ready = ready;
      last_word = word;
      match();
    endfunction

    function string word_text(logic [63:0] word);
      return $sformatf("0x%016h (slot %0d partition %0d leaf %0d carrier %04h lock %04h status %04h)",
                       word, word[63:60], word[59:57], word[56:48], word[47:32], word[31:16], word[15:0]);
    endfunction

    function bit same(logic [63:0] expected_word, logic [63:0] seen);
      return expected_word === seen;
    endfunction

    function void match();
      while (expected.size() > 0 && observed.size() > 0) begin
        logic [63:0] want = expected[0].words[word_in_group];
        int slot = expected[0].slot;
        if (same(want, observed[0])) begin
          void'(observed.pop_front());
          word_in_group++;
          if (word_in_group == expected[0].words.size()) begin
            void'(expected.pop_front());
            word_in_group = 0;
          end
          continue;
        end
        // A dropped slot goes whole, so a skip starts only at the first word of a group.
        if (drops_allowed && word_in_group == 0 && expected.size() > 1) begin
          trace($sformatf("MAC monitor takes the report of slot %0d as dropped", expected[0].slot));
          void'(expected.pop_front());
          dropped_slots++;
          continue;
        end
        if (drops_allowed && word_in_group == 0)
          return;
        fail($sformatf("MAC report word %0d: expected %s for slot %0d, seen %s", delivered,
                       word_text(want), slot, word_text(observed[0])));
        void'(observed.pop_front());
        word_in_group++;
        if (word_in_group == expected[0].words.size()) begin
          void'(expected.pop_front());
          word_in_group = 0;
        end
      end
    endfunction

    function void final_check(string where, longint cutoff);
      int late = 0;
      match();
      if (observed.size() > 0)
        fail($sformatf("%s: %0d MAC report words that no save produced, first %s", where,
                       observed.size(), word_text(observed[0])));
      foreach (expected[i])
        if (expected[i].cycle < cutoff)
          late++;
      if (late > 0 && !drops_allowed)
        fail($sformatf("%s: MAC report of slot %0d never delivered (%0d groups left)", where,
                       expected[0].slot, late));
      if (drops_allowed && word_in_group == 0)
        dropped_slots += late;
      expected.delete();
      observed.delete();
      word_in_group = 0;
      closed = 1;
    endfunction
  endclass

endpackage
