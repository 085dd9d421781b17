package cfr_tb_common_pkg;

  // SIZES
  localparam int PARTITIONS = 8;
  localparam int LEAVES = 512;
  localparam int ENTRIES = 128;
  localparam int GUARD_WORDS = 32;
  localparam int MIN_SLOT_WORDS = 128;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_SCHED_LAST      = 12'h00C;
  localparam logic [11:0] ADDR_TIMING_GAIN     = 12'h010;
  localparam logic [11:0] ADDR_CARRIER_GAIN    = 12'h014;
  localparam logic [11:0] ADDR_PILOT_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDR_BANK_CONFLICTS  = 12'h020;
  localparam logic [11:0] ADDR_FEC_DROPS       = 12'h024;
  localparam logic [11:0] ADDR_MAC_DROPS       = 12'h028;
  localparam logic [11:0] ADDR_SCHED_ERRORS    = 12'h02C;
  localparam logic [11:0] ADDR_ALIGN_ERRORS    = 12'h030;
  localparam logic [11:0] ADDR_SCHED_DATA0     = 12'h100;
  localparam logic [11:0] ADDR_SCHED_COMMIT    = 12'h110;
  localparam logic [11:0] ADDR_CTX_DATA0       = 12'h200;
  localparam logic [11:0] ADDR_CTX_COMMAND     = 12'h210;

  localparam logic [31:0] ID_VALUE = 32'h4A43_0001;
  localparam logic [31:0] TIMING_GAIN_RESET = 32'h91;
  localparam logic [31:0] CARRIER_GAIN_RESET = 32'h81;
  localparam logic [31:0] PILOT_THRESHOLD_RESET = 32'h0400;

  localparam logic [31:0] CONTROL_ARM = 32'h1;
  localparam logic [31:0] CONTROL_STOP = 32'h2;
  localparam logic [31:0] MAILBOX_WRITE = 32'h8000_0000;

  // Registers of the clk_div4 domain, reached through the request and acknowledge.
  function automatic bit is_core_address(logic [11:0] addr);
    logic [11:0] word = {addr[11:2], 2'b00};
    return (word >= ADDR_CONTROL && word <= ADDR_PILOT_THRESHOLD) ||
           (word >= ADDR_BANK_CONFLICTS && word <= ADDR_ALIGN_ERRORS) ||
           word == ADDR_CTX_COMMAND;
  endfunction

  function automatic bit is_listed_address(logic [11:0] addr);
    logic [11:0] word = {addr[11:2], 2'b00};
    return word == ADDR_ID || is_core_address(word) ||
           (word >= ADDR_SCHED_DATA0 && word <= ADDR_SCHED_COMMIT) ||
           (word >= ADDR_CTX_DATA0 && word <= ADDR_CTX_COMMAND);
  endfunction

  // ERROR LOG
  int error_count = 0;
  longint core_cycle = 0;      // clk_core rising edges since time zero
  string test_name = "";

  localparam int PRINT_LIMIT = 40;
  int printed_count = 0;

  function automatic void fail(string message);
    error_count++;
    printed_count++;
    if (printed_count <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", core_cycle, message);
    else if (printed_count == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void check_value(string port, logic [511:0] expected, logic [511:0] seen);
    if (seen !== expected)
      fail($sformatf("%s expected 0x%0h, seen 0x%0h", port, expected, seen));
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", core_cycle, message);
  endfunction

  bit verbose = 0;

  function automatic void trace(string message);
    if (verbose)
      $display("TRACE cycle %0d: %s", core_cycle, message);
  endfunction

  // RANDOM NUMBERS
  // The bench draws from its own generator so that a seed gives the same run on every simulator
  // and from every start state of a netlist.
  class cfr_tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] word128();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // SCHEDULE ENTRIES
  typedef struct {
    int length;
    bit active [PARTITIONS];
    int leaf [PARTITIONS];
  } entry_t;

  function automatic entry_t idle_entry(int length);
    entry_t entry;
    entry.length = length;
    for (int p = 0; p < PARTITIONS; p++) begin
      entry.active[p] = 0;
      entry.leaf[p] = 0;
    end
    return entry;
  endfunction

  function automatic logic [127:0] pack_entry(entry_t entry);
    logic [127:0] word = '0;
    word[15:0] = 16'(entry.length);
    for (int p = 0; p < PARTITIONS; p++) begin
      word[16 + 10 * p +: 9] = 9'(entry.leaf[p]);
      word[16 + 10 * p + 9] = entry.active[p];
    end
    return word;
  endfunction

  function automatic bit entry_has_error(entry_t entry);
    if (entry.length < MIN_SLOT_WORDS)
      return 1;
    for (int p = 0; p < PARTITIONS; p++)
      for (int q = p + 1; q < PARTITIONS; q++)
        if (entry.active[p] && entry.active[q] && entry.leaf[p] == entry.leaf[q])
          return 1;
    return 0;
  endfunction

  function automatic int entry_words(entry_t entry);
    if (entry_has_error(entry) && entry.length < MIN_SLOT_WORDS)
      return MIN_SLOT_WORDS;
    return entry.length;
  endfunction

  function automatic bit entry_runs(entry_t entry, int p);
    return !entry_has_error(entry) && entry.active[p];
  endfunction

  function automatic bit entry_names(entry_t entry, int leaf);
    if (entry_has_error(entry))
      return 0;
    for (int p = 0; p < PARTITIONS; p++)
      if (entry.active[p] && entry.leaf[p] == leaf)
        return 1;
    return 0;
  endfunction

  function automatic int entry_partition_of(entry_t entry, int leaf);
    if (entry_has_error(entry))
      return -1;
    for (int p = 0; p < PARTITIONS; p++)
      if (entry.active[p] && entry.leaf[p] == leaf)
        return p;
    return -1;
  endfunction

  // CONTEXT WORD FIELDS
  function automatic logic [127:0] context_word(int leaf, bit sixteen_qam, logic [111:0] state,
                                                logic [5:0] reserved);
    return {reserved, 9'(leaf), sixteen_qam, state};
  endfunction

  // CONTEXT STORE
  // Every write carries the window of clk_core cycles in which the bank can have done it, because
  // a write-back may trail into the slot and its exact bank cycle is the arbiter's choice.
  typedef struct {
    logic [127:0] word;
    longint earliest;
    longint latest;
  } store_event_t;

  class cfr_tb_context_store;
    store_event_t history [LEAVES][$];

    function void clear(longint cycle);
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        history[leaf].delete();
        history[leaf].push_back('{word: '0, earliest: cycle, latest: cycle});
      end
    endfunction

    function void write(int leaf, logic [127:0] word, longint earliest, longint latest);
      history[leaf].push_back('{word: word, earliest: earliest, latest: latest});
      if (history[leaf].size() > 16)
        void'(history[leaf].pop_front());
    endfunction

    function logic [127:0] latest_word(int leaf);
      return history[leaf][$].word;
    endfunction

    // A read done somewhere in [start, stop] may return the word of the last write that had
    // surely happened by start, or of any write that may have happened inside the window.
    function bit read_allowed(int leaf, logic [127:0] word, longint start, longint stop);
      int settled = 0;
      for (int i = 0; i < history[leaf].size(); i++)
        if (history[leaf][i].latest <= start)
          settled = i;
      if (history[leaf][settled].word == word)
        return 1;
      for (int i = settled + 1; i < history[leaf].size(); i++)
        if (history[leaf][i].earliest <= stop && history[leaf][i].word == word)
          return 1;
      return 0;
    endfunction

    // A write is still pending in the bank's queue when its window reaches past the cycle.
    function bit write_pending(int leaf, longint cycle);
      return history[leaf][$].latest > cycle;
    endfunction
  endclass

  // VALUES OVER TIME
  // Counters and status as the bench expects them, with the clk_core cycle of every change. A
  // core register is read somewhere inside its access, so a read may return any value that held
  // during that window.
  class cfr_tb_history;
    string name;
    longint cycles [$];
    longint values [$];

    function new(string name, longint value);
      this.name = name;
      set(0, value);
    endfunction

    function void set(longint cycle, longint value);
      if (values.size() > 0 && values[$] == value)
        return;
      cycles.push_back(cycle);
      values.push_back(value);
      if (cycles.size() > 256) begin
        void'(cycles.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function void add(longint cycle);
      set(cycle, current() + 1);
    endfunction

    function longint current();
      return values[$];
    endfunction

    function bit allowed(longint value, longint start, longint stop);
      int first = 0;
      for (int i = 0; i < cycles.size(); i++)
        if (cycles[i] <= start)
          first = i;
      for (int i = first; i < cycles.size() && cycles[i] <= stop; i++)
        if (values[i] == value)
          return 1;
      return 0;
    endfunction

    function string text(longint start, longint stop);
      string result = "";
      int first = 0;
      for (int i = 0; i < cycles.size(); i++)
        if (cycles[i] <= start)
          first = i;
      for (int i = first; i < cycles.size() && cycles[i] <= stop; i++)
        result = {result, $sformatf(" 0x%0h", values[i])};
      return result;
    endfunction
  endclass

  // FEC WORDS
  typedef struct {
    logic [255:0] data;
    logic [15:0] symbol_valid;
    logic [7:0] burst_start;
    longint cycle;               // clk_core cycle of the later symbol pair
  } fec_word_t;

  function automatic string fec_word_text(fec_word_t word);
    return $sformatf("valid 0x%04h start 0x%02h data 0x%064h", word.symbol_valid, word.burst_start,
                     word.data);
  endfunction

  function automatic int count_ones16(logic [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // MAC REPORTS
  typedef struct {
    logic [63:0] words [$];
    int slot;                    // the slot whose leaves the words describe
    longint cycle;               // clk_core cycle of the capture
  } mac_group_t;

endpackage
