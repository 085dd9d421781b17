package cfr_channel_pkg;

  localparam logic [15:0] PILOT_I = 16'hB38F;
  localparam logic [15:0] PILOT_Q = 16'h6A1D;
  localparam int PILOT_SYMBOLS = 16;
  localparam int GUARD_WORDS = 32;
  localparam real PI = 3.14159265358979323846;

  // A level k is 32 k in sample units, half of the interpolant's units.
  localparam int QAM_STEP = 32;

  class cfr_leaf_transmitter;

    // SETTINGS
    bit format;                                   // 0 QPSK, 1 16-QAM
    real timing_offset;                           // samples, at the reference word
    real timing_drift_ppm;                        // leaf clock against the sample clock
    real carrier_phase;                           // turns, at the reference word
    real carrier_offset;                          // turns per symbol
    real noise_rms;                               // per real component, sample units
    real amplitude;                               // scale of the nominal levels
    real rolloff;
    int span;                                     // pulse half-length in symbols

    // CURRENT SLOT
    longint reference_word;
    bit reference_set;
    longint slot_first_word;
    int slot_words;
    int burst_symbols;
    int word_offset;                              // next word within the slot
    int levels [];                                // level k of symbol j, rail r at 4j + r
    real positions [];                            // sample time of symbol j

    protected longint unsigned random_state;

    function new(longint unsigned seed = 1);
      format = 0;
      timing_offset = 0.0;
      timing_drift_ppm = 0.0;
      carrier_phase = 0.0;
      carrier_offset = 0.0;
      noise_rms = 0.0;
      amplitude = 1.0;
      rolloff = 0.5;
      span = 4;
      reference_set = 0;
      reference_word = 0;
      slot_words = 0;
      burst_symbols = 0;
      word_offset = 0;
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      void'(next_random());
    endfunction

    // RANDOM SOURCE
    // SplitMix64 keeps the stream identical on every simulator, which $urandom does not.
    protected function longint unsigned next_random();
      longint unsigned z;
      random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
      z = random_state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    protected function real uniform();
      return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    protected function real gaussian();
      return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
    endfunction

    // PULSE
    protected function real pulse(real u);
      real sinc;
      real shape;
      real denominator;
      if (u <= -span || u >= span) return 0.0;
      sinc = (u == 0.0) ? 1.0 : $sin(PI * u) / (PI * u);
      denominator = 1.0 - (2.0 * rolloff * u) ** 2;
      if (denominator > -1.0e-9 && denominator < 1.0e-9) begin
        shape = (PI / 4.0) * ((rolloff == 0.0) ? 1.0 : $sin(PI / (2.0 * rolloff)) / (PI / (2.0 * rolloff)));
        return shape * 0.5 * (1.0 + $cos(PI * u / span));
      end
      shape = sinc * $cos(PI * rolloff * u) / denominator;
      return shape * 0.5 * (1.0 + $cos(PI * u / span));
    endfunction

    // SLOT
    function real timing_at_word(longint word);
      return timing_offset + 2.0e-6 * timing_drift_ppm * real'(word - reference_word);
    endfunction

    function real carrier_at_sample(real sample_time);
      return carrier_phase + carrier_offset * (sample_time / 2.0 - real'(reference_word));
    endfunction

    // Starts a slot of the given number of words, the guard included, that begins at the absolute word
    // index first_word. The first slot fixes the reference word of the offsets.
    function void start_slot(longint first_word, int words);
      int data;
      if (!reference_set) begin
        reference_word = first_word;
        reference_set = 1;
      end
      slot_first_word = first_word;
      slot_words = words;
      burst_symbols = (words > GUARD_WORDS) ? words - GUARD_WORDS : 0;
      word_offset = 0;
      levels = new[4 * burst_symbols];
      positions = new[burst_symbols];

      for (int j = 0; j < burst_symbols; j++) begin
        longint word;
        word = first_word + longint'(GUARD_WORDS) + longint'(j);
        positions[j] = 2.0 * real'(word) + timing_at_word(word);
        for (int p = 0; p < 2; p++) begin
          if (j < PILOT_SYMBOLS) begin
            levels[4 * j + 2 * p] = PILOT_I[j] ? -2 : 2;
            levels[4 * j + 2 * p + 1] = PILOT_Q[j] ? -2 : 2;
          end else begin
            for (int iq = 0; iq < 2; iq++) begin
              data = int'(next_random() >> 62);
              if (format) levels[4 * j + 2 * p + iq] = 2 * data - 3;
              else levels[4 * j + 2 * p + iq] = (data[0]) ? 2 : -2;
            end
          end
        end
      end
    endfunction

    function int level(int j, int rail);
      return levels[4 * j + rail];
    endfunction

    function bit slot_done();
      return word_offset >= slot_words;
    endfunction

    // Returns the next word of the slot, guard words first. Guard words carry noise alone.
    function logic [63:0] next_word();
      logic [63:0] word;
      longint absolute;
      absolute = slot_first_word + longint'(word_offset);
      word = '0;
      for (int s = 0; s < 2; s++) begin
        real sample_time;
        real value [4];
        real angle;
        real rotated_i;
        real rotated_q;
        sample_time = 2.0 * real'(absolute) + real'(s);
        for (int r = 0; r < 4; r++) value[r] = 0.0;

        if (word_offset >= GUARD_WORDS) begin
          int first;
          int last;
          int shift;
          shift = $rtoi($floor(timing_at_word(absolute) / 2.0));
          first = word_offset - GUARD_WORDS - shift - span - 2;
          last = word_offset - GUARD_WORDS - shift + span + 2;
          if (first < 0) first = 0;
          if (last > burst_symbols - 1) last = burst_symbols - 1;
          for (int j = first; j <= last; j++) begin
            real weight;
            weight = pulse((sample_time - positions[j]) / 2.0);
            for (int r = 0; r < 4; r++)
              value[r] += amplitude * weight * real'(levels[4 * j + r] * QAM_STEP);
          end
          angle = 2.0 * PI * carrier_at_sample(sample_time);
          for (int p = 0; p < 2; p++) begin
            rotated_i = value[2 * p] * $cos(angle) - value[2 * p + 1] * $sin(angle);
            rotated_q = value[2 * p] * $sin(angle) + value[2 * p + 1] * $cos(angle);
            value[2 * p] = rotated_i;
            value[2 * p + 1] = rotated_q;
          end
        end

        for (int r = 0; r < 4; r++) begin
          real noisy;
          int quantized;
          noisy = value[r];
          if (noise_rms > 0.0) noisy += noise_rms * gaussian();
          quantized = $rtoi($floor(noisy + 0.5));
          if (quantized > 127) quantized = 127;
          if (quantized < -128) quantized = -128;
          word[32 * (r / 2) + 16 * s + 8 * (r % 2) +: 8] = 8'(quantized);
        end
      end
      word_offset++;
      return word;
    endfunction

  endclass

endpackage
