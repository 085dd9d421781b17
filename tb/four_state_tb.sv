// Four-state run of jaslo_cfr from power-up, with no control output unknown after reset.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.941176;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;    // minimum low time of rst_core_n
  localparam int PCLK_RESET_CYCLES = 4;     // minimum low time of presetn
  localparam int DIVIDER_STOP_CYCLES = 6;   // divided clocks low after this many edges in reset
  localparam int SLOT_WORDS = 128;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SCHED_LAST = 12'h00C;
  localparam logic [11:0] TIMING_GAIN = 12'h010;
  localparam logic [11:0] CARRIER_GAIN = 12'h014;
  localparam logic [11:0] PILOT_THRESHOLD = 12'h018;
  localparam logic [11:0] SCHED_DATA0 = 12'h100;
  localparam logic [11:0] SCHED_COMMIT = 12'h110;
  localparam logic [11:0] CTX_COMMAND = 12'h210;

  // PORTS
  logic         clk_core = 0;
  logic         rst_core_n = 1'bx;
  logic         pclk = 0;
  logic         presetn = 1'bx;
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
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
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

  // ERROR LOG
  int errors = 0;

  // Icarus 13 gets $isunknown wrong on concatenations and indexed part-selects, so the
  // reduction XOR is used instead.
  function automatic bit unknown(input logic [319:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  // Edges sit on an absolute grid, so that rounding to 1 ps does not drift the period.
  real edge_time = 0.0;

  initial begin
    forever begin
      edge_time += CORE_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  real pclk_phase_ns;

  initial begin
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns))
      pclk_phase_ns = 3.3;
    #(pclk_phase_ns);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // RESET STATE
  // Edges of clk_core since rst_core_n fell, and whether each reset has ended once.
  int  core_reset_edges = 0;
  bit  core_released = 0;
  bit  pclk_released = 0;

  always @(negedge rst_core_n)
    core_reset_edges = 0;

  always @(posedge clk_core)
    if (rst_core_n === 1'b0)
      core_reset_edges++;

  always @(posedge rst_core_n)
    core_released = 1;

  always @(posedge presetn)
    pclk_released = 1;

  // VALIDS FALL WITH THE RESET
  // The valids are gated by the asynchronously asserted reset, so they are low a moment after it.
  always @(negedge rst_core_n) begin
    #0.010;
    if ({fec_valid, fec_symbol_valid, fec_burst_start, mac_valid} !== '0)
      fail($sformatf("valids did not fall with rst_core_n: fec_valid %b fec_symbol_valid %b fec_burst_start %b mac_valid %b",
                     fec_valid, fec_symbol_valid, fec_burst_start, mac_valid));
  end

  // CORE FAMILY OUTPUTS
  // Sampled at the falling edge of clk_core, where every output of the family has settled.
  int fec_words = 0;
  int mac_words = 0;
  int burst_errors = 0;

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      if ({fec_valid, fec_symbol_valid, fec_burst_start, mac_valid} !== '0)
        fail($sformatf("valids in core reset: fec_valid %b fec_symbol_valid %b fec_burst_start %b mac_valid %b",
                       fec_valid, fec_symbol_valid, fec_burst_start, mac_valid));
      if (core_reset_edges >= 2 && eq_error !== '0)
        fail($sformatf("eq_error in core reset, edge %0d: %h", core_reset_edges, eq_error));
      if (core_reset_edges >= DIVIDER_STOP_CYCLES && {fec_clk, mac_clk} !== 2'b00)
        fail($sformatf("divided clocks in core reset, edge %0d: fec_clk %b mac_clk %b",
                       core_reset_edges, fec_clk, mac_clk));
    end else if (core_released) begin
      if (unknown({fec_valid, mac_valid, fec_clk, mac_clk}))
        fail($sformatf("fec_valid %b mac_valid %b fec_clk %b mac_clk %b", fec_valid, mac_valid, fec_clk, mac_clk));
      if (unknown({fec_symbol_valid, fec_burst_start}))
        fail($sformatf("fec_symbol_valid %b fec_burst_start %b", fec_symbol_valid, fec_burst_start));
      if (unknown(eq_error))
        fail($sformatf("eq_error unknown: %h", eq_error));
      if (eq_error != '0)
        burst_errors++;
    end

    if (core_released && pclk_released && unknown(scan_out))
      fail($sformatf("scan_out unknown in func: %b", scan_out));
  end

  // QUALIFIED DATA
  // A word that is valid carries known data in every valid symbol. Each forwarded clock is
  // sampled at its falling edge, halfway between the edges that launch and take a word.
  always @(negedge fec_clk) begin
    if (fec_valid === 1'b1) begin
      for (int symbol = 0; symbol < 16; symbol++)
        if (fec_symbol_valid[symbol] === 1'b1 && unknown(fec_data[16*symbol +: 16]))
          fail($sformatf("fec_data symbol %0d unknown: %h", symbol, fec_data[16*symbol +: 16]));
      if (fec_ready)
        fec_words++;
    end
  end

  always @(negedge mac_clk) begin
    if (mac_valid === 1'b1) begin
      if (unknown(mac_report))
        fail($sformatf("mac_report unknown: %h", mac_report));
      if (mac_ready)
        mac_words++;
    end
  end

  // APB OUTPUTS
  always @(negedge pclk)
    if (pclk_released && presetn === 1'b1 && unknown({apb_pready, apb_pslverr}))
      fail($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits = 0;

    @(posedge pclk);
    #1.0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : '0;
    apb_psel = 1;
    apb_penable = 0;

    @(posedge pclk);
    #1.0;
    apb_penable = 1;

    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        break;
      waits++;
      if (waits == 400) begin
        fail($sformatf("apb_pready low for 400 cycles at address %h", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready === 1'b1 && !write && error === 1'b0 && unknown(rdata))
      fail($sformatf("read of %h completed with unknown data %h", address, rdata));

    @(posedge pclk);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    logic error;
    apb_access(1, address, wdata, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    apb_access(0, address, '0, rdata, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    apb_read(address, rdata, error);
    if (error !== 1'b0 || rdata !== expected)
      fail($sformatf("read of %h gave %h with pslverr %b, expected %h", address, rdata, error, expected));
  endtask

  // SAMPLES
  // Every word is known. Each partition gets its own 64-bit sequence.
  logic [63:0] sample_state [8];
  int word_count = 0;
  bit slot_starts = 0;

  initial
    for (int p = 0; p < 8; p++)
      sample_state[p] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(p) << 56);

  always @(negedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      sample_state[p] = {sample_state[p][62:0], sample_state[p][63] ^ sample_state[p][62]
                         ^ sample_state[p][60] ^ sample_state[p][59]};
      eq_sample[64*p +: 64] <= sample_state[p];
    end
    eq_slot_start <= slot_starts && (word_count % SLOT_WORDS == 0);
    if (slot_starts)
      word_count++;
  end

  // RESETS AT MINIMUM LENGTH
  task automatic core_reset_alone();
    rst_core_n = 0;
    #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
    rst_core_n = 1;
  endtask

  task automatic pclk_reset_alone();
    presetn = 0;
    #(PCLK_RESET_CYCLES * PCLK_PERIOD_NS);
    presetn = 1;
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    logic error;
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(STATUS, status, error);
      if (error === 1'b0 && status[2] === 1'b0)
        return;
    end
    fail("STATUS.CLEAR_BUSY did not fall after the core reset");
  endtask

  // RUN
  logic [127:0] entry;
  logic [31:0] status;
  logic error;
  real presetn_lag_ns;

  initial begin
    // Power-up: both resets asserted a few ns after the clocks start, presetn later by
    // +presetn_lag_ns, so that it can also be released last
    if (!$value$plusargs("presetn_lag_ns=%f", presetn_lag_ns))
      presetn_lag_ns = 0.0;
    #5.2;
    fork
      core_reset_alone();
      begin
        #(presetn_lag_ns);
        pclk_reset_alone();
      end
    join
    repeat (2) @(posedge pclk);

    // Registers after reset
    expect_read(ID, 32'h4A43_0001);
    expect_read(TIMING_GAIN, 32'h91);
    expect_read(CARRIER_GAIN, 32'h81);
    expect_read(PILOT_THRESHOLD, 32'h0400);

    // One entry: every partition active with its own leaf, minimum slot length
    entry = '0;
    entry[15:0] = 16'(SLOT_WORDS);
    for (int p = 0; p < 8; p++) begin
      entry[16 + 10*p +: 9] = 9'(p);
      entry[16 + 10*p + 9] = 1'b1;
    end
    for (int word = 0; word < 4; word++)
      apb_write(SCHED_DATA0 + 12'(4*word), entry[32*word +: 32]);
    apb_write(SCHED_COMMIT, 32'd0);
    apb_write(SCHED_LAST, 32'd0);
    wait_clear();
    apb_write(CTX_COMMAND, 32'd5);

    // Schedule start
    apb_write(CONTROL, 32'd1);
    repeat (64) @(posedge clk_core);
    slot_starts = 1;
    repeat (3 * SLOT_WORDS) @(posedge clk_core);
    apb_read(STATUS, status, error);
    if (error !== 1'b0 || status[0] !== 1'b1)
      fail($sformatf("timer not running after the start: STATUS %h, pslverr %b", status, error));
    if (fec_words == 0 || mac_words == 0 || burst_errors == 0)
      fail($sformatf("traffic did not start: %0d FEC words, %0d MAC words, %0d cycles of eq_error",
                     fec_words, mac_words, burst_errors));
    $display("traffic after the start: %0d FEC words, %0d MAC words, %0d cycles of eq_error",
             fec_words, mac_words, burst_errors);

    // Core reset alone in a burst
    @(negedge clk_core);
    #0.1;
    $display("core reset alone at slot word %0d, fec_valid %b", word_count % SLOT_WORDS, fec_valid);
    core_reset_alone();
    slot_starts = 0;
    word_count = 0;
    repeat (4) @(posedge pclk);
    expect_read(TIMING_GAIN, 32'h91);
    wait_clear();

    // Schedule start again, then the APB reset alone in that slot
    apb_write(CONTROL, 32'd1);
    repeat (64) @(posedge clk_core);
    slot_starts = 1;
    repeat (SLOT_WORDS + 40) @(posedge clk_core);
    #2.1;
    pclk_reset_alone();
    expect_read(ID, 32'h4A43_0001);
    apb_read(STATUS, status, error);
    repeat (2 * SLOT_WORDS) @(posedge clk_core);

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000.0;
    $display("FOUR-STATE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
