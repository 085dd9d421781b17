// APB registers: the pclk domain, and the handshake to the core-side register file.
module cfr_apb_regs (
  input  logic           pclk,
  input  logic           rst_pclk_n,
  input  logic           clk_div4,
  input  logic           rst_div4_n,
  input  logic           rst_core_sync_n,
  input  logic           scan_enable,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]    apb_paddr,       // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // SCHEDULE COMMIT, PCLK
  output logic           sched_commit,
  output logic [6:0]     sched_commit_entry,
  output logic [127:0]   sched_commit_data,

  // CONFIGURATION, CLK_DIV4
  output logic [6:0]     cfg_sched_last,
  output logic [7:0]     cfg_timing_gain,
  output logic [7:0]     cfg_carrier_gain,
  output logic [15:0]    cfg_pilot_threshold,

  // CONTROL AND COUNTER CLEARS, CLK_DIV4
  output logic           ctrl_arm,
  output logic           ctrl_stop,
  output logic           clear_bank_conflicts,
  output logic           clear_fec_drops,
  output logic           clear_mac_drops,
  output logic           clear_sched_errors,
  output logic           clear_align_errors,

  // MAILBOX, CLK_DIV4
  output logic           mbx_request,
  output logic           mbx_write,
  output logic [8:0]     mbx_leaf,
  output logic [127:0]   mbx_write_data,
  input  logic           mbx_done,
  input  logic           mbx_refused,
  input  logic [127:0]   mbx_read_data,

  // STATUS AND COUNTERS, CLK_DIV4 AND CLK_DIV2
  input  logic           timer_running,
  input  logic           timer_armed,
  input  logic           arm_busy,
  input  logic           clear_busy,
  input  logic [6:0]     current_entry,
  input  logic [6:0]     entry_gray,
  input  logic [15:0]    slot_count,
  input  logic [31:0]    bank_conflicts,
  input  logic [31:0]    fec_drops,
  input  logic [31:0]    mac_drops,
  input  logic [31:0]    sched_errors,
  input  logic [31:0]    align_errors
);

  localparam logic [31:0] BLOCK_ID = 32'h4A43_0001;

  // Word addresses, apb_paddr[11:2]
  localparam logic [9:0] ADDRESS_ID              = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL         = 10'h001;
  localparam logic [9:0] ADDRESS_PILOT_THRESHOLD = 10'h006;
  localparam logic [9:0] ADDRESS_BANK_CONFLICTS  = 10'h008;
  localparam logic [9:0] ADDRESS_ALIGN_ERRORS    = 10'h00C;
  localparam logic [9:0] ADDRESS_SCHED_DATA0     = 10'h040;
  localparam logic [9:0] ADDRESS_SCHED_COMMIT    = 10'h044;
  localparam logic [9:0] ADDRESS_CTX_DATA0       = 10'h080;
  localparam logic [9:0] ADDRESS_CTX_COMMAND     = 10'h084;

  localparam logic [3:0] SELECT_CTX_COMMAND = 4'd15;

  // CORE-SIDE REGISTER FILE
  logic         request;
  logic [3:0]   request_select;
  logic         request_write;
  logic [15:0]  request_data;
  logic         request_mailbox_write;
  logic [127:0] request_context;
  logic         acknowledge;
  logic         response_error;
  logic [31:0]  response_data;
  logic [127:0] mailbox_data;
  logic         timer_active;

  cfr_core_regs u_core_regs (
    .clk_div4               (clk_div4),
    .rst_div4_n             (rst_div4_n),
    .scan_enable            (scan_enable),
    .request                (request),
    .request_select         (request_select),
    .request_write          (request_write),
    .request_data           (request_data),
    .request_mailbox_write  (request_mailbox_write),
    .request_context        (request_context),
    .acknowledge            (acknowledge),
    .response_error         (response_error),
    .response_data          (response_data),
    .mailbox_data           (mailbox_data),
    .timer_active           (timer_active),
    .cfg_sched_last         (cfg_sched_last),
    .cfg_timing_gain        (cfg_timing_gain),
    .cfg_carrier_gain       (cfg_carrier_gain),
    .cfg_pilot_threshold    (cfg_pilot_threshold),
    .ctrl_arm               (ctrl_arm),
    .ctrl_stop              (ctrl_stop),
    .clear_bank_conflicts   (clear_bank_conflicts),
    .clear_fec_drops        (clear_fec_drops),
    .clear_mac_drops        (clear_mac_drops),
    .clear_sched_errors     (clear_sched_errors),
    .clear_align_errors     (clear_align_errors),
    .mbx_request            (mbx_request),
    .mbx_write              (mbx_write),
    .mbx_leaf               (mbx_leaf),
    .mbx_done               (mbx_done),
    .mbx_refused            (mbx_refused),
    .mbx_read_data          (mbx_read_data),
    .timer_running          (timer_running),
    .timer_armed            (timer_armed),
    .arm_busy               (arm_busy),
    .clear_busy             (clear_busy),
    .current_entry          (current_entry),
    .slot_count             (slot_count),
    .bank_conflicts         (bank_conflicts),
    .fec_drops              (fec_drops),
    .mac_drops              (mac_drops),
    .sched_errors           (sched_errors),
    .align_errors           (align_errors)
  );

  assign mbx_write_data = mailbox_data;

  // SYNCHRONIZERS
  logic        acknowledge_seen;
  logic        clear_busy_seen;
  logic [15:0] core_state;
  logic [15:0] core_state_seen;

  cfr_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  cfr_sync u_clear_busy_sync (
    .clk      (pclk),
    .async_in (clear_busy),
    .sync_out (clear_busy_seen)
  );

  assign core_state = {rst_core_sync_n, timer_active, cfg_sched_last, entry_gray};

  cfr_sync #(
    .WIDTH (16)
  ) u_core_state_sync (
    .clk      (pclk),
    .async_in (core_state),
    .sync_out (core_state_seen)
  );

  logic core_in_reset;

  assign core_in_reset = !core_state_seen[15];

  // COMMIT WINDOW
  // A bit caught in mid-change lasts one pclk cycle at the synchronizer's
  // output, so a new state is taken only once two samples in a row agree, and
  // the last agreed state stands in between. That covers the wrap of entry_gray
  // from SCHED_LAST to 0, which may change several bits, and the first cycles
  // after a core reset, before the timer state is cleared.
  //
  // The two registers are cleared by the core reset as seen here, and not by
  // presetn, so that they follow the timer through a pclk reset. The sequencer
  // may take a commit in the first cycle after that reset.
  logic [15:0] state_previous;
  logic [15:0] state_stable;
  logic [15:0] window_state;

  assign window_state = (core_state_seen == state_previous) ? core_state_seen : state_stable;

  always_ff @(posedge pclk) begin
    if (core_in_reset) begin
      state_previous <= '0;
      state_stable <= '0;
    end else begin
      state_previous <= core_state_seen;
      state_stable <= window_state;
    end
  end

  logic       window_active;
  logic [6:0] last_seen;
  logic [6:0] window_entry [4];

  assign window_active = window_state[15] && window_state[14] && !core_in_reset;
  assign last_seen = window_state[13:7];

  always_comb begin
    window_entry[0][6] = window_state[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      window_entry[0][bit_index] = window_entry[0][bit_index + 1] ^ window_state[bit_index];
    end
    for (int step = 1; step < 4; step++) begin
      if (window_entry[step - 1] == last_seen) begin
        window_entry[step] = '0;
      end else begin
        window_entry[step] = window_entry[step - 1] + 7'd1;
      end
    end
  end

  logic commit_refused;

  assign commit_refused = window_active && (apb_pwdata[6:0] == window_entry[0]
                                            || apb_pwdata[6:0] == window_entry[1]
                                            || apb_pwdata[6:0] == window_entry[2]
                                            || apb_pwdata[6:0] == window_entry[3]);

  // ADDRESS DECODE
  logic [9:0] word_address;
  logic       id_hit;
  logic       sched_data_hit;
  logic       sched_commit_hit;
  logic       ctx_data_hit;
  logic       local_hit;
  logic       core_hit;
  logic [3:0] core_select;
  logic       core_refused;

  assign word_address = apb_paddr[11:2];
  assign id_hit = word_address == ADDRESS_ID;
  assign sched_data_hit = word_address[9:2] == ADDRESS_SCHED_DATA0[9:2];
  assign sched_commit_hit = word_address == ADDRESS_SCHED_COMMIT;
  assign ctx_data_hit = word_address[9:2] == ADDRESS_CTX_DATA0[9:2];
  assign local_hit = id_hit || sched_data_hit || sched_commit_hit || ctx_data_hit;

  always_comb begin
    core_hit = 1'b0;
    core_select = word_address[3:0];
    if (word_address >= ADDRESS_CONTROL && word_address <= ADDRESS_PILOT_THRESHOLD) begin
      core_hit = 1'b1;
    end
    if (word_address >= ADDRESS_BANK_CONFLICTS && word_address <= ADDRESS_ALIGN_ERRORS) begin
      core_hit = 1'b1;
    end
    if (word_address == ADDRESS_CTX_COMMAND) begin
      core_hit = 1'b1;
      core_select = SELECT_CTX_COMMAND;
    end
  end

  assign core_refused = core_in_reset || (word_address == ADDRESS_CTX_COMMAND && apb_pwrite && clear_busy_seen);

  // LOCAL READ DATA
  logic [127:0] sched_data;
  logic [127:0] ctx_data;
  logic [31:0]  local_read;

  always_comb begin
    local_read = '0;
    if (id_hit) begin
      local_read = BLOCK_ID;
    end
    if (sched_data_hit) begin
      local_read = sched_data[32*apb_paddr[3:2] +: 32];
    end
    if (ctx_data_hit) begin
      local_read = ctx_data[32*apb_paddr[3:2] +: 32];
    end
  end

  // ACCESS SEQUENCER
  // The response registers are loaded at the end of the setup phase, so that a
  // pclk register completes in the access phase with nothing combinational
  // between the APB inputs and outputs. A core access raises request only
  // once the acknowledge of the access before it has fallen.
  //
  // An access is started from any cycle with apb_psel high while the sequencer
  // is idle, not only from the setup phase. The reset synchronizer holds the
  // sequencer for two edges after presetn rises, and a setup phase in that time
  // would otherwise be missed and the access would never complete.
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   start;
  logic   load_request;
  logic   respond_error;

  assign start = (state == IDLE) && apb_psel;
  assign load_request = start && core_hit && !core_refused;
  assign respond_error = (state == REQUEST || state == WAIT) && core_in_reset;

  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (load_request) begin
            state <= REQUEST;
          end else if (start) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= !local_hit || (sched_commit_hit && apb_pwrite && commit_refused);
            apb_prdata <= apb_pwrite ? 32'd0 : local_read;
          end
        end
        REQUEST: begin
          if (!core_in_reset && !acknowledge_seen) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_in_reset && acknowledge_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
          end
        end
        RESPOND: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
        default: begin
        end
      endcase

      if (respond_error) begin
        state <= RESPOND;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end
    end
  end

  // REQUEST REGISTERS
  // No reset, so that a pclk reset leaves them as the core side may still be
  // reading them.
  logic clk_request;

  cfr_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (load_request),
    .test_enable (scan_enable),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    request_select <= core_select;
    request_write <= apb_pwrite;
    request_data <= apb_pwdata[15:0];
    request_mailbox_write <= apb_pwdata[31];
    request_context <= ctx_data;
  end

  // LOCAL WRITES
  logic local_write;
  logic mailbox_return;

  assign local_write = (state == RESPOND) && apb_psel && apb_penable && apb_pwrite && local_hit && !apb_pslverr;
  assign mailbox_return = (state == WAIT) && !core_in_reset && acknowledge_seen && !response_error
                          && request_select == SELECT_CTX_COMMAND && request_write && !request_mailbox_write;

  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      sched_commit <= 1'b0;
      sched_commit_entry <= '0;
    end else begin
      sched_commit <= local_write && sched_commit_hit;
      if (local_write && sched_commit_hit) begin
        sched_commit_entry <= apb_pwdata[6:0];
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_staging
    logic        clk_sched_data;
    logic        clk_ctx_data;
    logic        sched_data_enable;
    logic        ctx_data_enable;
    logic [31:0] sched_word;
    logic [31:0] ctx_word;

    assign sched_data_enable = !rst_pclk_n || (local_write && sched_data_hit && apb_paddr[3:2] == index);
    assign ctx_data_enable = !rst_pclk_n || mailbox_return || (local_write && ctx_data_hit && apb_paddr[3:2] == index);

    cfr_clock_gate u_sched_data_gate (
      .clk         (pclk),
      .enable      (sched_data_enable),
      .test_enable (scan_enable),
      .gated_clk   (clk_sched_data)
    );

    cfr_clock_gate u_ctx_data_gate (
      .clk         (pclk),
      .enable      (ctx_data_enable),
      .test_enable (scan_enable),
      .gated_clk   (clk_ctx_data)
    );

    always_ff @(posedge clk_sched_data) begin
      if (!rst_pclk_n) begin
        sched_word <= '0;
      end else begin
        sched_word <= apb_pwdata;
      end
    end

    always_ff @(posedge clk_ctx_data) begin
      if (!rst_pclk_n) begin
        ctx_word <= '0;
      end else if (mailbox_return) begin
        ctx_word <= mailbox_data[32*index +: 32];
      end else begin
        ctx_word <= apb_pwdata;
      end
    end

    assign sched_data[32*index +: 32] = sched_word;
    assign ctx_data[32*index +: 32] = ctx_word;
  end

  assign sched_commit_data = sched_data;

endmodule
