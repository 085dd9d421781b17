package cfr_model_pkg;

  localparam logic [15:0] PILOT_I = 16'hB38F;
  localparam logic [15:0] PILOT_Q = 16'h6A1D;
  localparam int PILOT_SYMBOLS = 16;
  localparam int SAVE_EDGE = 11;                  // edges after G
  localparam int RESUME_EDGE = 33;
  localparam int CORRECTION_INDEX = 32;
  localparam int TRACKING_INDEX = 40;
  localparam int BURST_INDEX_LAST = 63;

  localparam int CORDIC_ANGLE [10] = '{2097152, 1238021, 654136, 332050, 166669,
                                       83416, 41718, 20860, 10430, 5215};

  // ARITHMETIC HELPERS
  function automatic int sat(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int sign_extend(logic [31:0] field, int bits);
    int shift;
    shift = 32 - bits;
    return $signed(field << shift) >>> shift;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Rail r is X I, X Q, Y I, Y Q for r = 0 to 3, sample s is 0 for 2k and 1 for 2k+1.
  function automatic int word_sample(logic [63:0] word, int rail, int s);
    int base;
    base = 32 * (rail / 2) + 16 * s + 8 * (rail % 2);
    return sign_extend(32'(word[base +: 8]), 8);
  endfunction

  function automatic int pilot_a(int j);
    return PILOT_I[j] ? -1 : 1;
  endfunction

  function automatic int pilot_b(int j);
    return PILOT_Q[j] ? -1 : 1;
  endfunction

  // The class holds no handles and no dynamic arrays, so a shallow copy (new original) is an
  // independent partition that the testbench can step on its own.
  class cfr_partition_model;

    // OUTPUTS FOR THE CURRENT CYCLE
    logic [39:0] eq_error;                        // top port, after E9
    logic [15:0] sym_data;                        // partition E8
    bit sym_valid;
    bit sym_burst_start;
    logic [127:0] ctx_save;
    logic [15:0] rpt_status;
    longint cycle_index;                          // cycle of these outputs, 0 for the first step after reset
    longint error_sample_cycle;                   // cycle of the on-time sample at eq_sample, -1 for a zero error
    int error_latency;                            // cycle_index - error_sample_cycle, -1 for a zero error
    logic [23:0] view_timing_phase;
    logic [23:0] view_carrier_phase;
    logic [23:0] view_timing_integrator;
    logic [23:0] view_carrier_integrator;
    logic [15:0] view_lock_quality;
    logic [15:0] view_timing_error;               // at D2
    logic [15:0] view_carrier_error;              // at C2
    bit view_live;
    bit load_error;                               // sticky, a ctx_load found ctx_next valid

    // CONFIGURATION
    protected int cfg_timing_kp;
    protected int cfg_timing_ki;
    protected int cfg_carrier_kp;
    protected int cfg_carrier_ki;
    protected int cfg_pilot_threshold;

    protected longint current_cycle;
    protected int cos_table [64];
    protected int sin_table [64];

    // E0 AND E1 WITH HISTORY
    protected logic [63:0] e0_word;
    protected bit e0_guard;
    protected bit e0_active;
    protected bit e0_keep;
    protected longint e0_cycle;
    protected logic [63:0] window_word [4];       // 0 is E1, 1 to 3 the history
    protected bit window_guard [4];
    protected longint window_cycle [4];

    // SLOT CONTROL
    protected int slot_edge;                      // edges since G, -1 before the first guard
    protected bit slot_is_active;
    protected bit slot_is_kept;
    protected bit live;
    protected bit late_hold;
    protected bit next_valid;
    protected logic [127:0] ctx_next;
    protected bit status_late;
    protected bit status_end;
    protected logic [127:0] save_word;
    protected logic [15:0] status_word;

    // LIVE STATE
    protected int timing_phase;
    protected int timing_integrator;
    protected int timing_rate;
    protected int carrier_phase;
    protected int carrier_integrator;
    protected int carrier_rate;
    protected int lock_quality;
    protected bit format;
    protected logic [8:0] leaf;
    protected logic [5:0] reserved;

    // E2 TO E5, filter f is on-time rail f for f < 4 and mid rail f - 4 otherwise
    protected bit e2_burst;
    protected bit e2_guard;
    protected longint e2_cycle;
    protected int e2_mu;
    protected int e2_d0 [8];
    protected int e2_d1 [8];
    protected int e2_d2 [8];
    protected int e2_d3 [8];
    protected bit e3_burst;
    protected bit e3_guard;
    protected longint e3_cycle;
    protected int e3_mu;
    protected int e3_d0 [8];
    protected int e3_d1 [8];
    protected int e3_h2 [8];
    protected bit e4_burst;
    protected bit e4_guard;
    protected longint e4_cycle;
    protected int e4_mu;
    protected int e4_d0 [8];
    protected int e4_h1 [8];
    protected bit e5_burst;
    protected bit e5_guard;
    protected longint e5_cycle;
    protected int e5_y [8];
    protected int table_c;
    protected int table_s;

    // DEROTATOR, DECISIONS AND OUTPUT
    protected bit e6_burst;
    protected bit e6_guard;
    protected longint e6_cycle;
    protected int e6_y [4];
    protected int e6_c;
    protected int e6_s;
    protected int e6_product [4][4];              // per polarization: yI*c, yQ*s, yQ*c, yI*s
    protected bit e7_burst;
    protected bit e7_guard;
    protected longint e7_cycle;
    protected int e7_index;                       // burst index j, 0 for a guard symbol
    protected int e7_y [4];
    protected int e7_c;
    protected int e7_s;
    protected int e7_z [4];
    protected int e7_level [4];
    protected bit e8_burst;
    protected bit e8_start;
    protected longint e8_cycle;
    protected logic [39:0] e8_error;
    protected logic [15:0] e8_symbol;
    protected bit e9_burst;
    protected longint e9_cycle;
    protected logic [39:0] e9_error;

    // TIMING DETECTOR
    protected int previous_y [4];
    protected bit d1_burst;
    protected int d1_product [4];
    protected bit d2_burst;
    protected int timing_error;

    // CARRIER DETECTOR
    protected bit c1_burst;
    protected int c1_index;
    protected int c1_product [4];                 // per polarization: zQ*kI, zI*kQ
    protected bit c2_burst;
    protected int c2_index;
    protected int carrier_error;

    // BURST INDEX AND PILOT CORRELATOR
    protected int symbol_count;                   // j of the next symbol after the guard
    protected bit burst_seen;                     // a burst symbol has left E7 in this slot
    protected int correlation_i;
    protected int correlation_q;
    protected int pilot_metric;
    protected int pilot_angle;
    protected bit detected;

    function new();
      for (int j = 0; j < 64; j++) begin
        cos_table[j] = $rtoi($floor(255.0 * $cos(2.0 * 3.14159265358979323846 * j / 256.0) + 0.5));
        sin_table[j] = $rtoi($floor(255.0 * $sin(2.0 * 3.14159265358979323846 * j / 256.0) + 0.5));
      end
      set_config(1, 9, 1, 8, 'h0400);
      reset();
    endfunction

    function void set_config(int timing_kp, int timing_ki, int carrier_kp, int carrier_ki,
                             int pilot_threshold);
      cfg_timing_kp = timing_kp & 15;
      cfg_timing_ki = timing_ki & 15;
      cfg_carrier_kp = carrier_kp & 15;
      cfg_carrier_ki = carrier_ki & 15;
      cfg_pilot_threshold = pilot_threshold & 32'hFFFF;
    endfunction

    function void reset();
      e0_word = '0;
      e0_guard = 0;
      e0_active = 0;
      e0_keep = 0;
      e0_cycle = -1;
      foreach (window_word[w]) begin
        window_word[w] = '0;
        window_guard[w] = 0;
        window_cycle[w] = -1;
      end

      slot_edge = -1;
      slot_is_active = 0;
      slot_is_kept = 0;
      live = 0;
      late_hold = 0;
      next_valid = 0;
      ctx_next = '0;
      status_late = 0;
      status_end = 0;
      load_state('0);

      e2_burst = 0;
      e3_burst = 0;
      e4_burst = 0;
      e5_burst = 0;
      e6_burst = 0;
      e7_burst = 0;
      e8_burst = 0;
      e9_burst = 0;
      e2_guard = 0;
      e3_guard = 0;
      e4_guard = 0;
      e5_guard = 0;
      e6_guard = 0;
      e7_guard = 0;
      e2_cycle = -1;
      e3_cycle = -1;
      e4_cycle = -1;
      e5_cycle = -1;
      e6_cycle = -1;
      e7_cycle = -1;
      e8_cycle = -1;
      e9_cycle = -1;
      e2_mu = 0;
      e3_mu = 0;
      e4_mu = 0;
      for (int f = 0; f < 8; f++) begin
        e2_d0[f] = 0;
        e2_d1[f] = 0;
        e2_d2[f] = 0;
        e2_d3[f] = 0;
        e3_d0[f] = 0;
        e3_d1[f] = 0;
        e3_h2[f] = 0;
        e4_d0[f] = 0;
        e4_h1[f] = 0;
        e5_y[f] = 0;
      end
      table_c = 0;
      table_s = 0;
      e6_c = 0;
      e6_s = 0;
      e7_c = 0;
      e7_s = 0;
      e7_index = 0;
      for (int r = 0; r < 4; r++) begin
        e6_y[r] = 0;
        e7_y[r] = 0;
        e7_z[r] = 0;
        e7_level[r] = 0;
        previous_y[r] = 0;
        d1_product[r] = 0;
        c1_product[r] = 0;
        for (int p = 0; p < 4; p++) e6_product[r][p] = 0;
      end
      e8_start = 0;
      e8_error = '0;
      e8_symbol = '0;
      e9_error = '0;

      d1_burst = 0;
      d2_burst = 0;
      timing_error = 0;
      c1_burst = 0;
      c1_index = 0;
      c2_burst = 0;
      c2_index = 0;
      carrier_error = 0;

      symbol_count = 0;
      burst_seen = 0;
      correlation_i = 0;
      correlation_q = 0;
      clear_pilot_result();

      save_word = '0;
      status_word = '0;
      load_error = 0;
      current_cycle = -1;
      publish();
      current_cycle = 0;
    endfunction

    // CONTEXT WORD
    protected function void load_state(logic [127:0] word);
      timing_phase = sign_extend(32'(word[23:0]), 24);
      timing_integrator = sign_extend(32'(word[47:24]), 24);
      carrier_phase = int'(word[71:48]);
      carrier_integrator = sign_extend(32'(word[95:72]), 24);
      lock_quality = int'(word[111:96]);
      format = word[112];
      leaf = word[121:113];
      reserved = word[127:122];
      timing_rate = 0;
      carrier_rate = 0;
    endfunction

    protected function logic [127:0] state_word();
      return {reserved, leaf, format, 16'(lock_quality), 24'(carrier_integrator),
              24'(carrier_phase), 24'(timing_integrator), 24'(timing_phase)};
    endfunction

    protected function void clear_pilot_result();
      pilot_metric = 0;
      pilot_angle = 0;
      detected = 0;
    endfunction

    protected function void publish();
      eq_error = e9_burst ? e9_error : '0;
      sym_valid = e8_burst;
      sym_burst_start = e8_start;
      sym_data = e8_burst ? e8_symbol : '0;
      error_sample_cycle = e9_burst ? e9_cycle : -1;
      error_latency = e9_burst ? int'(current_cycle - e9_cycle) : -1;
      cycle_index = current_cycle;
      ctx_save = save_word;
      rpt_status = status_word;
      view_timing_phase = 24'(timing_phase);
      view_carrier_phase = 24'(carrier_phase);
      view_timing_integrator = 24'(timing_integrator);
      view_carrier_integrator = 24'(carrier_integrator);
      view_lock_quality = 16'(lock_quality);
      view_timing_error = 16'(timing_error);
      view_carrier_error = 16'(carrier_error);
      view_live = live;
    endfunction

    // Pilot symbols take the QPSK rule in either format, because their level of 128 lies on a
    // 16-QAM threshold.
    protected function int decide(int z, int index);
      if (!format || index < PILOT_SYMBOLS) return (z >= 0) ? 2 : -2;
      if (z >= 128) return 3;
      if (z >= 0) return 1;
      if (z >= -128) return -1;
      return -3;
    endfunction

    protected function void finish_pilot();
      int x;
      int y;
      int angle;
      int next_x;
      pilot_metric = (magnitude(correlation_i) + magnitude(correlation_q)) >> 2;
      if (pilot_metric > 32'hFFFF) pilot_metric = 32'hFFFF;
      detected = (pilot_metric >= cfg_pilot_threshold);

      if (correlation_i < 0) begin
        x = -correlation_i;
        y = -correlation_q;
        angle = 1 << 23;
      end else begin
        x = correlation_i;
        y = correlation_q;
        angle = 0;
      end
      for (int i = 0; i < 10; i++) begin
        if (y >= 0) begin
          next_x = x + (y >>> i);
          y = y - (x >>> i);
          angle = angle + CORDIC_ANGLE[i];
        end else begin
          next_x = x - (y >>> i);
          y = y + (x >>> i);
          angle = angle - CORDIC_ANGLE[i];
        end
        x = next_x;
      end
      pilot_angle = angle & 32'hFF_FFFF;
    endfunction

    // Inputs are those of the current cycle: the word at the top's eq_sample port with its
    // slot flags, and the partition's ctx_load pin. The E0 register is part of the model.
    // Outputs are published for this cycle first, then the rising edge at its end is applied.
    function void step(logic [63:0] sample_word, bit guard, bit slot_active, bit slot_keep,
                       bit load_now, logic [127:0] load_word);
      int edge_index;
      int next_timing_phase;
      int next_timing_rate;
      int next_timing_integrator;
      int next_carrier_phase;
      int next_carrier_rate;
      int next_carrier_integrator;
      int next_lock_quality;
      int es;
      int sum;
      int base;
      int i;
      int window [4][8];
      bit select_burst;

      publish();

      // SLOT EDGES
      if (e0_guard && !window_guard[0]) edge_index = 0;
      else if (slot_edge >= 0 && slot_edge <= RESUME_EDGE) edge_index = slot_edge + 1;
      else edge_index = slot_edge;

      // SAVE AND STATUS
      // The save is taken at every guard, after an idle slot too, and the top decides
      // whether to write it back.
      if (edge_index == SAVE_EDGE) begin
        save_word = state_word();
        status_word = {detected, status_late, status_end, format, 12'(pilot_metric >> 4)};
      end

      // E9 AND E8
      e9_burst = e8_burst;
      e9_cycle = e8_cycle;
      e9_error = e8_error;

      e8_burst = e7_burst;
      e8_start = e7_burst && !burst_seen;
      if (e7_guard) burst_seen = 0;
      else if (e7_burst) burst_seen = 1;
      e8_cycle = e7_cycle;
      for (int p = 0; p < 2; p++) begin
        int level_i;
        int level_q;
        int rotated_i;
        int rotated_q;
        level_i = e7_level[2 * p];
        level_q = e7_level[2 * p + 1];
        rotated_i = (level_i * e7_c - level_q * e7_s) >>> 2;
        rotated_q = (level_i * e7_s + level_q * e7_c) >>> 2;
        e8_error[20 * p +: 10] = 10'(sat(e7_y[2 * p] - rotated_i, 10));
        e8_error[20 * p + 10 +: 10] = 10'(sat(e7_y[2 * p + 1] - rotated_q, 10));
      end
      for (int r = 0; r < 4; r++) e8_symbol[4 * r +: 4] = 4'(sat(e7_z[r] >>> 5, 4));

      // PILOT CORRELATOR
      // Guard symbols clear the sums, and held pilot symbols leave them as they are. The metric
      // is formed only when j = 15 is a burst symbol, so a hold past the pilot reports M = 0 and
      // no detection. The result stays until the save has reported it.
      if (e7_guard) begin
        correlation_i = 0;
        correlation_q = 0;
      end else if (e7_burst && e7_index < PILOT_SYMBOLS) begin
        for (int p = 0; p < 2; p++) begin
          correlation_i += e7_z[2 * p] * pilot_a(e7_index) + e7_z[2 * p + 1] * pilot_b(e7_index);
          correlation_q += e7_z[2 * p + 1] * pilot_a(e7_index) - e7_z[2 * p] * pilot_b(e7_index);
        end
        if (e7_index == PILOT_SYMBOLS - 1) finish_pilot();
      end

      // CARRIER NCO AND LOOP FILTER
      if (c2_burst && c2_index == CORRECTION_INDEX && detected)
        next_carrier_phase = (carrier_phase + pilot_angle) & 32'hFF_FFFF;
      else
        next_carrier_phase = (carrier_phase + carrier_rate) & 32'hFF_FFFF;

      next_carrier_integrator = carrier_integrator;
      next_lock_quality = lock_quality;
      if (c2_burst && c2_index >= TRACKING_INDEX) begin
        es = carrier_error <<< 8;
        next_carrier_rate = sat((es >>> cfg_carrier_kp) + carrier_integrator, 24);
        next_carrier_integrator = sat(carrier_integrator + (es >>> cfg_carrier_ki), 24);
        next_lock_quality = lock_quality - (lock_quality >> 4) + (magnitude(carrier_error) >> 4);
      end else begin
        next_carrier_rate = 0;
      end

      // CARRIER DETECTOR
      c2_burst = c1_burst;
      c2_index = c1_index;
      sum = 0;
      for (int p = 0; p < 2; p++) sum += c1_product[2 * p] - c1_product[2 * p + 1];
      carrier_error = sat(sum, 16);

      c1_burst = e7_burst;
      c1_index = e7_index;
      for (int p = 0; p < 2; p++) begin
        c1_product[2 * p] = e7_z[2 * p + 1] * e7_level[2 * p];
        c1_product[2 * p + 1] = e7_z[2 * p] * e7_level[2 * p + 1];
      end

      // E7 SUMS AND DECISIONS
      e7_burst = e6_burst;
      e7_guard = e6_guard;
      e7_cycle = e6_cycle;
      e7_index = e6_guard ? 0 : symbol_count;
      if (e6_guard) symbol_count = 0;
      else if (symbol_count < BURST_INDEX_LAST) symbol_count++;
      e7_c = e6_c;
      e7_s = e6_s;
      for (int p = 0; p < 2; p++) begin
        e7_y[2 * p] = e6_y[2 * p];
        e7_y[2 * p + 1] = e6_y[2 * p + 1];
        e7_z[2 * p] = sat((e6_product[p][0] + e6_product[p][1]) >>> 8, 10);
        e7_z[2 * p + 1] = sat((e6_product[p][2] - e6_product[p][3]) >>> 8, 10);
      end
      for (int r = 0; r < 4; r++) e7_level[r] = decide(e7_z[r], e7_index);

      // E6 PRODUCTS
      e6_burst = e5_burst;
      e6_guard = e5_guard;
      e6_cycle = e5_cycle;
      e6_c = table_c;
      e6_s = table_s;
      for (int p = 0; p < 2; p++) begin
        e6_y[2 * p] = e5_y[2 * p];
        e6_y[2 * p + 1] = e5_y[2 * p + 1];
        e6_product[p][0] = e5_y[2 * p] * table_c;
        e6_product[p][1] = e5_y[2 * p + 1] * table_s;
        e6_product[p][2] = e5_y[2 * p + 1] * table_c;
        e6_product[p][3] = e5_y[2 * p] * table_s;
      end

      // TIMING NCO AND LOOP FILTER
      // Bit 13 is set only when the saturation clamps the sum. A phase that lands exactly on an
      // end, or rests there while frozen, does not set it.
      sum = timing_phase + timing_rate;
      next_timing_phase = sat(sum, 24);
      if (next_timing_phase != sum) status_end = 1;

      next_timing_integrator = timing_integrator;
      if (d2_burst) begin
        es = timing_error <<< 8;
        next_timing_rate = sat((es >>> cfg_timing_kp) + timing_integrator, 24);
        next_timing_integrator = sat(timing_integrator + (es >>> cfg_timing_ki), 24);
      end else begin
        next_timing_rate = 0;
      end

      // TIMING DETECTOR
      d2_burst = d1_burst;
      sum = 0;
      for (int r = 0; r < 4; r++) sum += d1_product[r];
      timing_error = sat(sum >>> 6, 16);

      d1_burst = e5_burst;
      for (int r = 0; r < 4; r++) d1_product[r] = e5_y[4 + r] * (previous_y[r] - e5_y[r]);
      for (int r = 0; r < 4; r++) previous_y[r] = e5_y[r];

      // PHASE TABLE, BESIDE E5
      begin
        int t;
        int q;
        int j;
        t = (carrier_phase >> 16) & 255;
        q = t >> 6;
        j = t & 63;
        case (q)
          0: begin table_c = cos_table[j];  table_s = sin_table[j];  end
          1: begin table_c = -sin_table[j]; table_s = cos_table[j];  end
          2: begin table_c = -cos_table[j]; table_s = -sin_table[j]; end
          default: begin table_c = sin_table[j]; table_s = -cos_table[j]; end
        endcase
      end

      // E5, E4, E3 HORNER STEPS
      e5_burst = e4_burst;
      e5_guard = e4_guard;
      e5_cycle = e4_cycle;
      for (int f = 0; f < 8; f++) e5_y[f] = sat(e4_d0[f] + ((e4_h1[f] * e4_mu) >>> 8), 10);

      e4_burst = e3_burst;
      e4_guard = e3_guard;
      e4_cycle = e3_cycle;
      e4_mu = e3_mu;
      for (int f = 0; f < 8; f++) begin
        e4_d0[f] = e3_d0[f];
        e4_h1[f] = e3_d1[f] + ((e3_h2[f] * e3_mu) >>> 8);
      end

      e3_burst = e2_burst;
      e3_guard = e2_guard;
      e3_cycle = e2_cycle;
      e3_mu = e2_mu;
      for (int f = 0; f < 8; f++) begin
        e3_d0[f] = e2_d0[f];
        e3_d1[f] = e2_d1[f];
        e3_h2[f] = e2_d2[f] + ((e2_d3[f] * e2_mu) >>> 8);
      end

      // E2 WINDOW SELECT AND SUB-FILTERS
      i = timing_phase >>> 22;
      select_burst = !window_guard[1] && live;
      for (int r = 0; r < 4; r++)
        for (int w = 0; w < 4; w++) begin
          window[r][2 * w] = word_sample(window_word[3 - w], r, 0);
          window[r][2 * w + 1] = word_sample(window_word[3 - w], r, 1);
        end
      e2_burst = select_burst;
      e2_guard = window_guard[1];
      e2_cycle = (i >= 0) ? window_cycle[1] : window_cycle[2];
      e2_mu = (timing_phase >> 14) & 255;
      for (int f = 0; f < 8; f++) begin
        int a;
        int b;
        int c;
        int e;
        base = (f < 4) ? i + 4 : i + 3;
        a = window[f % 4][base - 1];
        b = window[f % 4][base];
        c = window[f % 4][base + 1];
        e = window[f % 4][base + 2];
        e2_d0[f] = 2 * b;
        e2_d1[f] = c - a;
        e2_d2[f] = 2 * a - 5 * b + 4 * c - e;
        e2_d3[f] = -a + 3 * b - 3 * c + e;
      end

      // E1 AND E0
      for (int w = 3; w > 0; w--) begin
        window_word[w] = window_word[w - 1];
        window_guard[w] = window_guard[w - 1];
        window_cycle[w] = window_cycle[w - 1];
      end
      window_word[0] = e0_word;
      window_guard[0] = e0_guard;
      window_cycle[0] = e0_cycle;

      // A hold that no load ended closes at the next guard, so a load there goes to ctx_next.
      if (edge_index == 0) begin
        slot_is_active = e0_active;
        slot_is_kept = e0_keep;
        late_hold = 0;
      end

      e0_word = sample_word;
      e0_guard = guard;
      e0_active = slot_active;
      e0_keep = slot_keep;
      e0_cycle = current_cycle;

      // LOOP REGISTERS
      timing_phase = next_timing_phase;
      timing_rate = next_timing_rate;
      timing_integrator = next_timing_integrator;
      carrier_phase = next_carrier_phase;
      carrier_rate = next_carrier_rate;
      carrier_integrator = next_carrier_integrator;
      lock_quality = next_lock_quality & 32'hFFFF;

      // Flags and the pilot result of the ended slot go to rpt_status at this edge and restart.
      if (edge_index == SAVE_EDGE) begin
        status_late = 0;
        status_end = 0;
        clear_pilot_result();
      end

      // RESUME AND LOADS
      if (load_now && next_valid) load_error = 1;
      if (edge_index == RESUME_EDGE) begin
        if (!slot_is_active) begin
          live = 0;
        end else if (slot_is_kept) begin
          live = 1;
        end else if (next_valid) begin
          load_state(ctx_next);
          next_valid = 0;
          live = 1;
        end else if (load_now) begin
          load_state(load_word);
          load_now = 0;
          live = 1;
        end else begin
          live = 0;
          late_hold = 1;
          status_late = 1;
        end
      end else if (late_hold && load_now) begin
        load_state(load_word);
        load_now = 0;
        late_hold = 0;
        live = 1;
      end
      if (load_now) begin
        ctx_next = load_word;
        next_valid = 1;
      end

      slot_edge = edge_index;
      current_cycle++;
    endfunction

  endclass

endpackage
