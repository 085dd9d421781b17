// Context group of the top: slot timer, schedule, context store, arbiter and MAC report.
module cfr_context (
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          clk_div4,
  input  logic          pclk,
  input  logic          rst_core_sync_n,
  input  logic          rst_div4_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          rst_pclk_n,         // the schedule's write side has no state of its own
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          scan_enable,
  input  logic [1:0]    div_phase,

  // PARTITIONS
  input  logic          slot_start,         // eq_slot_start at E0
  output logic          slot_guard_next,
  output logic          slot_open,
  output logic [7:0]    next_active,        // clk_div4 registers of the schedule
  output logic [7:0]    next_keep,
  output logic [7:0]    ctx_load,
  output logic [1023:0] ctx_load_data,
  input  logic [1023:0] ctx_save_data,
  input  logic [127:0]  rpt_status,

  // CONTROL, CLK_DIV4
  input  logic [6:0]    cfg_sched_last,
  input  logic          ctrl_arm,
  input  logic          ctrl_stop,
  input  logic          clear_bank_conflicts,
  input  logic          clear_mac_drops,
  input  logic          clear_sched_errors,
  input  logic          clear_align_errors,

  // MAILBOX
  input  logic          mbx_request,
  input  logic          mbx_write,
  input  logic [8:0]    mbx_leaf,
  input  logic [127:0]  mbx_write_data,
  output logic          mbx_done,
  output logic          mbx_refused,        // valid with mbx_done: a write to a leaf in service
  output logic [127:0]  mbx_read_data,

  // STATUS AND COUNTERS
  output logic          timer_running,
  output logic          timer_armed,
  output logic          arm_busy,
  output logic          clear_busy,
  output logic [6:0]    current_entry,
  output logic [6:0]    entry_gray,
  output logic [15:0]   slot_count,
  output logic [31:0]   bank_conflicts,
  output logic [31:0]   mac_drops,
  output logic [31:0]   sched_errors,
  output logic [31:0]   align_errors,

  // SCHEDULE COMMITS, PCLK
  input  logic          sched_commit,
  input  logic [6:0]    sched_commit_entry,
  input  logic [127:0]  sched_commit_data,

  // MAC REPORT
  output logic [63:0]   mac_report,
  output logic          mac_valid_raw,
  input  logic          mac_ready
);

  // SLOT TIMER
  logic        start_ready;
  logic        stop_request;
  logic [15:0] next_length;
  logic [2:0]  guard_events;
  logic        guard_stop;
  logic        guard_cut;
  logic        guard_early;
  logic [2:0]  save_events;
  logic [2:0]  resume_events;
  logic        timer_run;
  logic [3:0]  report_slot;

  cfr_slot_timer u_slot_timer (
    .clk_core           (clk_core),
    .clk_div4           (clk_div4),
    .rst_core_sync_n    (rst_core_sync_n),
    .rst_div4_n         (rst_div4_n),
    .div_phase          (div_phase),
    .slot_start         (slot_start),
    .start_ready        (start_ready),
    .stop_request       (stop_request),
    .next_length        (next_length),
    .slot_guard_next    (slot_guard_next),
    .slot_open          (slot_open),
    .guard_events       (guard_events),
    .guard_stop         (guard_stop),
    .guard_cut          (guard_cut),
    .guard_early        (guard_early),
    .save_events        (save_events),
    .resume_events      (resume_events),
    .running            (timer_run),
    .slot_count         (slot_count),
    .report_slot        (report_slot),
    .clear_align_errors (clear_align_errors),
    .align_errors       (align_errors)
  );

  // SCHEDULE
  logic [7:0]  flush_mask;
  logic        save_done;
  logic        quiet;
  logic        halt;
  logic [71:0] next_leaf;
  logic [63:0] next_match;
  logic        next_valid;
  logic        next_flush;
  logic [71:0] current_leaf;
  logic [15:0] named;
  logic        prefetch_launch;
  logic [7:0]  prefetch_mask;

  cfr_schedule u_schedule (
    .clk_div4           (clk_div4),
    .pclk               (pclk),
    .rst_div4_n         (rst_div4_n),
    .sched_commit       (sched_commit),
    .sched_commit_entry (sched_commit_entry),
    .sched_commit_data  (sched_commit_data),
    .cfg_sched_last     (cfg_sched_last),
    .ctrl_arm           (ctrl_arm),
    .ctrl_stop          (ctrl_stop),
    .clear_sched_errors (clear_sched_errors),
    .guard_events       (guard_events),
    .guard_stop         (guard_stop),
    .timer_run          (timer_run),
    .start_ready        (start_ready),
    .stop_request       (stop_request),
    .next_active        (next_active),
    .next_keep          (next_keep),
    .next_length        (next_length),
    .flush_mask         (flush_mask),
    .save_done          (save_done),
    .quiet              (quiet),
    .halt               (halt),
    .next_leaf          (next_leaf),
    .next_match         (next_match),
    .next_valid         (next_valid),
    .next_flush         (next_flush),
    .current_leaf       (current_leaf),
    .named              (named),
    .prefetch_launch    (prefetch_launch),
    .prefetch_mask      (prefetch_mask),
    .timer_running      (timer_running),
    .timer_armed        (timer_armed),
    .arm_busy           (arm_busy),
    .status_entry       (current_entry),
    .entry_gray         (entry_gray),
    .sched_errors       (sched_errors)
  );

  // CONTEXT STORE
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [27:0]  bank_row;
  logic [511:0] bank_write_data;
  logic [511:0] bank_read_data;

  cfr_context_store u_context_store (
    .clk_div4        (clk_div4),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  // ARBITER
  logic       capture;
  logic [7:0] capture_mask;

  cfr_context_arbiter u_arbiter (
    .clk_core             (clk_core),
    .clk_div4             (clk_div4),
    .rst_core_sync_n      (rst_core_sync_n),
    .rst_div4_n           (rst_div4_n),
    .scan_enable          (scan_enable),
    .div_phase            (div_phase),
    .guard_events         (guard_events),
    .guard_cut            (guard_cut),
    .guard_early          (guard_early),
    .save_events          (save_events),
    .resume_events        (resume_events),
    .halt                 (halt),
    .arm_busy             (arm_busy),
    .timer_running        (timer_running),
    .next_active          (next_active),
    .next_keep            (next_keep),
    .next_leaf            (next_leaf),
    .next_match           (next_match),
    .next_valid           (next_valid),
    .next_flush           (next_flush),
    .current_leaf         (current_leaf),
    .named                (named),
    .prefetch_launch      (prefetch_launch),
    .prefetch_mask        (prefetch_mask),
    .flush_mask           (flush_mask),
    .save_done            (save_done),
    .quiet                (quiet),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_row             (bank_row),
    .bank_write_data      (bank_write_data),
    .bank_read_data       (bank_read_data),
    .ctx_load             (ctx_load),
    .ctx_load_data        (ctx_load_data),
    .ctx_save_data        (ctx_save_data),
    .capture              (capture),
    .capture_mask         (capture_mask),
    .mbx_request          (mbx_request),
    .mbx_write            (mbx_write),
    .mbx_leaf             (mbx_leaf),
    .mbx_write_data       (mbx_write_data),
    .mbx_done             (mbx_done),
    .mbx_refused          (mbx_refused),
    .mbx_read_data        (mbx_read_data),
    .clear_busy           (clear_busy),
    .clear_bank_conflicts (clear_bank_conflicts),
    .bank_conflicts       (bank_conflicts)
  );

  // MAC REPORT
  cfr_mac_report u_mac_report (
    .clk_div4        (clk_div4),
    .rst_div4_n      (rst_div4_n),
    .scan_enable     (scan_enable),
    .capture         (capture),
    .capture_mask    (capture_mask),
    .report_slot     (report_slot),
    .ctx_save_data   (ctx_save_data),
    .rpt_status      (rpt_status),
    .mac_ready       (mac_ready),
    .clear_mac_drops (clear_mac_drops),
    .mac_report      (mac_report),
    .mac_valid_raw   (mac_valid_raw),
    .mac_drops       (mac_drops)
  );

endmodule
