// Top level of Jaslo-CFR: eight subcarrier partitions and the logic they share.
module jaslo_cfr (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_core_n,        // also taken by the divider's own synchronizer
  /* verilator lint_on SYNCASYNCNET */
  input  logic         pclk,
  input  logic         presetn,

  // EQUALIZER, WEST
  input  logic [511:0] eq_sample,
  input  logic         eq_slot_start,
  output logic [319:0] eq_error,

  // FEC EGRESS, EAST
  output logic         fec_clk,
  output logic [255:0] fec_data,
  output logic [15:0]  fec_symbol_valid,
  output logic [7:0]   fec_burst_start,
  output logic         fec_valid,
  input  logic         fec_ready,

  // MAC REPORT, NORTH
  output logic         mac_clk,
  output logic [63:0]  mac_report,
  output logic         mac_valid,
  input  logic         mac_ready,

  // APB, SOUTH
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,           // chains 32 to 35 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // CLOCKS
  logic       clk_div2;
  logic       clk_div4;
  logic [1:0] div_phase;

  cfr_clock_gen u_clock_gen (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_mode  (scan_mode),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .div_phase  (div_phase)
  );

  cfr_clock_buffer u_fec_clk_buffer (
    .clk_in  (clk_div2),
    .clk_out (fec_clk)
  );

  cfr_clock_buffer u_mac_clk_buffer (
    .clk_in  (clk_div4),
    .clk_out (mac_clk)
  );

  // RESETS
  // The divider is stopped in a power-up reset, so the divided domains are reset
  // only by the edges after the release. The clk_core synchronizer is held by
  // rst_div4_n until clk_div4's domain has had those edges. clk_div2's domain is
  // released before it, since clk_div4 rises only together with clk_div2.
  logic rst_core_sync_n;
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_pclk_n;

  cfr_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .hold_n    (rst_div4_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  cfr_reset_sync u_reset_div2 (
    .clk       (clk_div2),
    .rst_in_n  (rst_core_n),
    .hold_n    (1'b1),
    .scan_mode (scan_mode),
    .rst_out_n (rst_div2_n)
  );

  cfr_reset_sync u_reset_div4 (
    .clk       (clk_div4),
    .rst_in_n  (rst_core_n),
    .hold_n    (1'b1),
    .scan_mode (scan_mode),
    .rst_out_n (rst_div4_n)
  );

  cfr_reset_sync u_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .hold_n    (1'b1),
    .scan_mode (scan_mode),
    .rst_out_n (rst_pclk_n)
  );

  // EQUALIZER PORT
  logic [511:0] sample_e0;
  logic         slot_start_e0;
  logic [319:0] error_e8;

  cfr_eq_port u_eq_port (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .eq_sample       (eq_sample),
    .eq_slot_start   (eq_slot_start),
    .eq_error        (eq_error),
    .sample_e0       (sample_e0),
    .slot_start_e0   (slot_start_e0),
    .error_e8        (error_e8)
  );

  // PARTITIONS
  // Every partition input comes from a register of its own in the top, so that
  // the two columns never share a driver. The reset, slot and configuration
  // copies are in cfr_partition_drive, one instance for each partition, because
  // synthesis merges identical registers that share a module.
  logic          slot_guard_next;
  logic          slot_open;
  logic [7:0]    next_active;
  logic [7:0]    next_keep;
  logic [7:0]    slot_guard;
  logic [7:0]    slot_active;
  logic [7:0]    slot_keep;
  logic [7:0]    ctx_load;
  logic [1023:0] ctx_load_data;
  logic [1023:0] ctx_save_data;
  logic [127:0]  sym_data;
  logic [7:0]    sym_valid;
  logic [7:0]    sym_burst_start;
  logic [127:0]  rpt_status;
  logic [7:0]    cfg_timing_gain;
  logic [7:0]    cfg_carrier_gain;
  logic [15:0]   cfg_pilot_threshold;

  logic        rst_partition_0_n;
  logic [3:0]  timing_kp_0;
  logic [3:0]  timing_ki_0;
  logic [3:0]  carrier_kp_0;
  logic [3:0]  carrier_ki_0;
  logic [15:0] pilot_threshold_0;

  cfr_partition_drive u_partition_drive_0 (
    .clk_core            (clk_core),
    .clk_div4            (clk_div4),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_mode           (scan_mode),
    .timing_gain         (cfg_timing_gain),
    .carrier_gain        (cfg_carrier_gain),
    .pilot_threshold     (cfg_pilot_threshold),
    .slot_guard_next     (slot_guard_next),
    .slot_open           (slot_open),
    .next_active         (next_active[0]),
    .next_keep           (next_keep[0]),
    .rst_core_n          (rst_partition_0_n),
    .slot_guard          (slot_guard[0]),
    .slot_active         (slot_active[0]),
    .slot_keep           (slot_keep[0]),
    .cfg_timing_kp       (timing_kp_0),
    .cfg_timing_ki       (timing_ki_0),
    .cfg_carrier_kp      (carrier_kp_0),
    .cfg_carrier_ki      (carrier_ki_0),
    .cfg_pilot_threshold (pilot_threshold_0)
  );

  cfr_subcarrier u_subcarrier_0 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_partition_0_n),
    .eq_sample           (sample_e0[64*0 +: 64]),
    .eq_error            (error_e8[40*0 +: 40]),
    .slot_guard          (slot_guard[0]),
    .slot_active         (slot_active[0]),
    .slot_keep           (slot_keep[0]),
    .ctx_load            (ctx_load[0]),
    .ctx_load_data       (ctx_load_data[128*0 +: 128]),
    .ctx_save_data       (ctx_save_data[128*0 +: 128]),
    .sym_data            (sym_data[16*0 +: 16]),
    .sym_valid           (sym_valid[0]),
    .sym_burst_start     (sym_burst_start[0]),
    .rpt_status          (rpt_status[16*0 +: 16]),
    .cfg_timing_kp       (timing_kp_0),
    .cfg_timing_ki       (timing_ki_0),
    .cfg_carrier_kp      (carrier_kp_0),
    .cfg_carrier_ki      (carrier_ki_0),
    .cfg_pilot_threshold (pilot_threshold_0),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in[4*0 +: 4]),
    .scan_out            (scan_out[4*0 +: 4])
  );

  logic        rst_partition_1_n;
  logic [3:0]  timing_kp_1;
  logic [3:0]  timing_ki_1;
  logic [3:0]  carrier_kp_1;
  logic [3:0]  carrier_ki_1;
  logic [15:0] pilot_threshold_1;

  cfr_partition_drive u_partition_drive_1 (
    .clk_core            (clk_core),
    .clk_div4            (clk_div4),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_mode           (scan_mode),
    .timing_gain         (cfg_timing_gain),
    .carrier_gain        (cfg_carrier_gain),
    .pilot_threshold     (cfg_pilot_threshold),
    .slot_guard_next     (slot_guard_next),
    .slot_open           (slot_open),
    .next_active         (next_active[1]),
    .next_keep           (next_keep[1]),
    .rst_core_n          (rst_partition_1_n),
    .slot_guard          (slot_guard[1]),
    .slot_active         (slot_active[1]),
    .slot_keep           (slot_keep[1]),
    .cfg_timing_kp       (timing_kp_1),
    .cfg_timing_ki       (timing_ki_1),
    .cfg_carrier_kp      (carrier_kp_1),
    .cfg_carrier_ki      (carrier_ki_1),
    .cfg_pilot_threshold (pilot_threshold_1)
  );

  cfr_subcarrier u_subcarrier_1 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_partition_1_n),
    .eq_sample           (sample_e0[64*1 +: 64]),
    .eq_error            (error_e8[40*1 +: 40]),
    .slot_guard          (slot_guard[1]),
    .slot_active         (slot_active[1]),
    .slot_keep           (slot_keep[1]),
    .ctx_load            (ctx_load[1]),
    .ctx_load_data       (ctx_load_data[128*1 +: 128]),
    .ctx_save_data       (ctx_save_data[128*1 +: 128]),
    .sym_data            (sym_data[16*1 +: 16]),
    .sym_valid           (sym_valid[1]),
    .sym_burst_start     (sym_burst_start[1]),
    .rpt_status          (rpt_status[16*1 +: 16]),
    .cfg_timing_kp       (timing_kp_1),
    .cfg_timing_ki       (timing_ki_1),
    .cfg_carrier_kp      (carrier_kp_1),
    .cfg_carrier_ki      (carrier_ki_1),
    .cfg_pilot_threshold (pilot_threshold_1),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in[4*1 +: 4]),
    .scan_out            (scan_out[4*1 +: 4])
  );

  logic        rst_partition_2_n;
  logic [3:0]  timing_kp_2;
  logic [3:0]  timing_ki_2;
  logic [3:0]  carrier_kp_2;
  logic [3:0]  carrier_ki_2;
  logic [15:0] pilot_threshold_2;

  cfr_partition_drive u_partition_drive_2 (
    .clk_core            (clk_core),
    .clk_div4            (clk_div4),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_mode           (scan_mode),
    .timing_gain         (cfg_timing_gain),
    .carrier_gain        (cfg_carrier_gain),
    .pilot_threshold     (cfg_pilot_threshold),
    .slot_guard_next     (slot_guard_next),
    .slot_open           (slot_open),
    .next_active         (next_active[2]),
    .next_keep           (next_keep[2]),
    .rst_core_n          (rst_partition_2_n),
    .slot_guard          (slot_guard[2]),
    .slot_active         (slot_active[2]),
    .slot_keep           (slot_keep[2]),
    .cfg_timing_kp       (timing_kp_2),
    .cfg_timing_ki       (timing_ki_2),
    .cfg_carrier_kp      (carrier_kp_2),
    .cfg_carrier_ki      (carrier_ki_2),
    .cfg_pilot_threshold (pilot_threshold_2)
  );

  cfr_subcarrier u_subcarrier_2 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_partition_2_n),
    .eq_sample           (sample_e0[64*2 +: 64]),
    .eq_error            (error_e8[40*2 +: 40]),
    .slot_guard          (slot_guard[2]),
    .slot_active         (slot_active[2]),
    .slot_keep           (slot_keep[2]),
    .ctx_load            (ctx_load[2]),
    .ctx_load_data       (ctx_load_data[128*2 +: 128]),
    .ctx_save_data       (ctx_save_data[128*2 +: 128]),
    .sym_data            (sym_data[16*2 +: 16]),
    .sym_valid           (sym_valid[2]),
    .sym_burst_start     (sym_burst_start[2]),
    .rpt_status          (rpt_status[16*2 +: 16]),
    .cfg_timing_kp       (timing_kp_2),
    .cfg_timing_ki       (timing_ki_2),
    .cfg_carrier_kp      (carrier_kp_2),
    .cfg_carrier_ki      (carrier_ki_2),
    .cfg_pilot_threshold (pilot_threshold_2),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in[4*2 +: 4]),
    .scan_out            (scan_out[4*2 +: 4])
  );

  logic        rst_partition_3_n;
  logic [3:0]  timing_kp_3;
  logic [3:0]  timing_ki_3;
  logic [3:0]  carrier_kp_3;
  logic [3:0]  carrier_ki_3;
  logic [15:0] pilot_threshold_3;

  cfr_partition_drive u_partition_drive_3 (
    .clk_core            (clk_core),
    .clk_div4            (clk_div4),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_mode           (scan_mode),
    .timing_gain         (cfg_timing_gain),
    .carrier_gain        (cfg_carrier_gain),
    .pilot_threshold     (cfg_pilot_threshold),
    .slot_guard_next     (slot_guard_next),
    .slot_open           (slot_open),
    .next_active         (next_active[3]),
    .next_keep           (next_keep[3]),
    .rst_core_n          (rst_partition_3_n),
    .slot_guard          (slot_guard[3]),
    .slot_active         (slot_active[3]),
    .slot_keep           (slot_keep[3]),
    .cfg_timing_kp       (timing_kp_3),
    .cfg_timing_ki       (timing_ki_3),
    .cfg_carrier_kp      (carrier_kp_3),
    .cfg_carrier_ki      (carrier_ki_3),
    .cfg_pilot_threshold (pilot_threshold_3)
  );

  cfr_subcarrier u_subcarrier_3 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_partition_3_n),
    .eq_sample           (sample_e0[64*3 +: 64]),
    .eq_error            (error_e8[40*3 +: 40]),
    .slot_guard          (slot_guard[3]),
    .slot_active         (slot_active[3]),
    .slot_keep           (slot_keep[3]),
    .ctx_load            (ctx_load[3]),
    .ctx_load_data       (ctx_load_data[128*3 +: 128]),
    .ctx_save_data       (ctx_save_data[128*3 +: 128]),
    .sym_data            (sym_data[16*3 +: 16]),
    .sym_valid           (sym_valid[3]),
    .sym_burst_start     (sym_burst_start[3]),
    .rpt_status          (rpt_status[16*3 +: 16]),
    .cfg_timing_kp       (timing_kp_3),
    .cfg_timing_ki       (timing_ki_3),
    .cfg_carrier_kp      (carrier_kp_3),
    .cfg_carrier_ki      (carrier_ki_3),
    .cfg_pilot_threshold (pilot_threshold_3),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in[4*3 +: 4]),
    .scan_out            (scan_out[4*3 +: 4])
  );

  logic        rst_partition_4_n;
  logic [3:0]  timing_kp_4;
  logic [3:0]  timing_ki_4;
  logic [3:0]  carrier_kp_4;
  logic [3:0]  carrier_ki_4;
  logic [15:0] pilot_threshold_4;

  cfr_partition_drive u_partition_drive_4 (
    .clk_core            (clk_core),
    .clk_div4            (clk_div4),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_mode           (scan_mode),
    .timing_gain         (cfg_timing_gain),
    .carrier_gain        (cfg_carrier_gain),
    .pilot_threshold     (cfg_pilot_threshold),
    .slot_guard_next     (slot_guard_next),
    .slot_open           (slot_open),
    .next_active         (next_active[4]),
    .next_keep           (next_keep[4]),
    .rst_core_n          (rst_partition_4_n),
    .slot_guard          (slot_guard[4]),
    .slot_active         (slot_active[4]),
    .slot_keep           (slot_keep[4]),
    .cfg_timing_kp       (timing_kp_4),
    .cfg_timing_ki       (timing_ki_4),
    .cfg_carrier_kp      (carrier_kp_4),
    .cfg_carrier_ki      (carrier_ki_4),
    .cfg_pilot_threshold (pilot_threshold_4)
  );

  cfr_subcarrier u_subcarrier_4 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_partition_4_n),
    .eq_sample           (sample_e0[64*4 +: 64]),
    .eq_error            (error_e8[40*4 +: 40]),
    .slot_guard          (slot_guard[4]),
    .slot_active         (slot_active[4]),
    .slot_keep           (slot_keep[4]),
    .ctx_load            (ctx_load[4]),
    .ctx_load_data       (ctx_load_data[128*4 +: 128]),
    .ctx_save_data       (ctx_save_data[128*4 +: 128]),
    .sym_data            (sym_data[16*4 +: 16]),
    .sym_valid           (sym_valid[4]),
    .sym_burst_start     (sym_burst_start[4]),
    .rpt_status          (rpt_status[16*4 +: 16]),
    .cfg_timing_kp       (timing_kp_4),
    .cfg_timing_ki       (timing_ki_4),
    .cfg_carrier_kp      (carrier_kp_4),
    .cfg_carrier_ki      (carrier_ki_4),
    .cfg_pilot_threshold (pilot_threshold_4),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in[4*4 +: 4]),
    .scan_out            (scan_out[4*4 +: 4])
  );

  logic        rst_partition_5_n;
  logic [3:0]  timing_kp_5;
  logic [3:0]  timing_ki_5;
  logic [3:0]  carrier_kp_5;
  logic [3:0]  carrier_ki_5;
  logic [15:0] pilot_threshold_5;

  cfr_partition_drive u_partition_drive_5 (
    .clk_core            (clk_core),
    .clk_div4            (clk_div4),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_mode           (scan_mode),
    .timing_gain         (cfg_timing_gain),
    .carrier_gain        (cfg_carrier_gain),
    .pilot_threshold     (cfg_pilot_threshold),
    .slot_guard_next     (slot_guard_next),
    .slot_open           (slot_open),
    .next_active         (next_active[5]),
    .next_keep           (next_keep[5]),
    .rst_core_n          (rst_partition_5_n),
    .slot_guard          (slot_guard[5]),
    .slot_active         (slot_active[5]),
    .slot_keep           (slot_keep[5]),
    .cfg_timing_kp       (timing_kp_5),
    .cfg_timing_ki       (timing_ki_5),
    .cfg_carrier_kp      (carrier_kp_5),
    .cfg_carrier_ki      (carrier_ki_5),
    .cfg_pilot_threshold (pilot_threshold_5)
  );

  cfr_subcarrier u_subcarrier_5 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_partition_5_n),
    .eq_sample           (sample_e0[64*5 +: 64]),
    .eq_error            (error_e8[40*5 +: 40]),
    .slot_guard          (slot_guard[5]),
    .slot_active         (slot_active[5]),
    .slot_keep           (slot_keep[5]),
    .ctx_load            (ctx_load[5]),
    .ctx_load_data       (ctx_load_data[128*5 +: 128]),
    .ctx_save_data       (ctx_save_data[128*5 +: 128]),
    .sym_data            (sym_data[16*5 +: 16]),
    .sym_valid           (sym_valid[5]),
    .sym_burst_start     (sym_burst_start[5]),
    .rpt_status          (rpt_status[16*5 +: 16]),
    .cfg_timing_kp       (timing_kp_5),
    .cfg_timing_ki       (timing_ki_5),
    .cfg_carrier_kp      (carrier_kp_5),
    .cfg_carrier_ki      (carrier_ki_5),
    .cfg_pilot_threshold (pilot_threshold_5),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in[4*5 +: 4]),
    .scan_out            (scan_out[4*5 +: 4])
  );

  logic        rst_partition_6_n;
  logic [3:0]  timing_kp_6;
  logic [3:0]  timing_ki_6;
  logic [3:0]  carrier_kp_6;
  logic [3:0]  carrier_ki_6;
  logic [15:0] pilot_threshold_6;

  cfr_partition_drive u_partition_drive_6 (
    .clk_core            (clk_core),
    .clk_div4            (clk_div4),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_mode           (scan_mode),
    .timing_gain         (cfg_timing_gain),
    .carrier_gain        (cfg_carrier_gain),
    .pilot_threshold     (cfg_pilot_threshold),
    .slot_guard_next     (slot_guard_next),
    .slot_open           (slot_open),
    .next_active         (next_active[6]),
    .next_keep           (next_keep[6]),
    .rst_core_n          (rst_partition_6_n),
    .slot_guard          (slot_guard[6]),
    .slot_active         (slot_active[6]),
    .slot_keep           (slot_keep[6]),
    .cfg_timing_kp       (timing_kp_6),
    .cfg_timing_ki       (timing_ki_6),
    .cfg_carrier_kp      (carrier_kp_6),
    .cfg_carrier_ki      (carrier_ki_6),
    .cfg_pilot_threshold (pilot_threshold_6)
  );

  cfr_subcarrier u_subcarrier_6 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_partition_6_n),
    .eq_sample           (sample_e0[64*6 +: 64]),
    .eq_error            (error_e8[40*6 +: 40]),
    .slot_guard          (slot_guard[6]),
    .slot_active         (slot_active[6]),
    .slot_keep           (slot_keep[6]),
    .ctx_load            (ctx_load[6]),
    .ctx_load_data       (ctx_load_data[128*6 +: 128]),
    .ctx_save_data       (ctx_save_data[128*6 +: 128]),
    .sym_data            (sym_data[16*6 +: 16]),
    .sym_valid           (sym_valid[6]),
    .sym_burst_start     (sym_burst_start[6]),
    .rpt_status          (rpt_status[16*6 +: 16]),
    .cfg_timing_kp       (timing_kp_6),
    .cfg_timing_ki       (timing_ki_6),
    .cfg_carrier_kp      (carrier_kp_6),
    .cfg_carrier_ki      (carrier_ki_6),
    .cfg_pilot_threshold (pilot_threshold_6),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in[4*6 +: 4]),
    .scan_out            (scan_out[4*6 +: 4])
  );

  logic        rst_partition_7_n;
  logic [3:0]  timing_kp_7;
  logic [3:0]  timing_ki_7;
  logic [3:0]  carrier_kp_7;
  logic [3:0]  carrier_ki_7;
  logic [15:0] pilot_threshold_7;

  cfr_partition_drive u_partition_drive_7 (
    .clk_core            (clk_core),
    .clk_div4            (clk_div4),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_mode           (scan_mode),
    .timing_gain         (cfg_timing_gain),
    .carrier_gain        (cfg_carrier_gain),
    .pilot_threshold     (cfg_pilot_threshold),
    .slot_guard_next     (slot_guard_next),
    .slot_open           (slot_open),
    .next_active         (next_active[7]),
    .next_keep           (next_keep[7]),
    .rst_core_n          (rst_partition_7_n),
    .slot_guard          (slot_guard[7]),
    .slot_active         (slot_active[7]),
    .slot_keep           (slot_keep[7]),
    .cfg_timing_kp       (timing_kp_7),
    .cfg_timing_ki       (timing_ki_7),
    .cfg_carrier_kp      (carrier_kp_7),
    .cfg_carrier_ki      (carrier_ki_7),
    .cfg_pilot_threshold (pilot_threshold_7)
  );

  cfr_subcarrier u_subcarrier_7 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_partition_7_n),
    .eq_sample           (sample_e0[64*7 +: 64]),
    .eq_error            (error_e8[40*7 +: 40]),
    .slot_guard          (slot_guard[7]),
    .slot_active         (slot_active[7]),
    .slot_keep           (slot_keep[7]),
    .ctx_load            (ctx_load[7]),
    .ctx_load_data       (ctx_load_data[128*7 +: 128]),
    .ctx_save_data       (ctx_save_data[128*7 +: 128]),
    .sym_data            (sym_data[16*7 +: 16]),
    .sym_valid           (sym_valid[7]),
    .sym_burst_start     (sym_burst_start[7]),
    .rpt_status          (rpt_status[16*7 +: 16]),
    .cfg_timing_kp       (timing_kp_7),
    .cfg_timing_ki       (timing_ki_7),
    .cfg_carrier_kp      (carrier_kp_7),
    .cfg_carrier_ki      (carrier_ki_7),
    .cfg_pilot_threshold (pilot_threshold_7),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in[4*7 +: 4]),
    .scan_out            (scan_out[4*7 +: 4])
  );

  // The top's own chains (32 to 35) are not stitched yet.
  assign scan_out[35:32] = '0;

  // GEARBOX
  logic [31:0] fec_drops;
  logic        clear_fec_drops;

  cfr_gearbox u_gearbox (
    .clk_core         (clk_core),
    .clk_div2         (clk_div2),
    .rst_core_sync_n  (rst_core_sync_n),
    .rst_div2_n       (rst_div2_n),
    .scan_enable      (scan_enable),
    .div2_phase       (div_phase[0]),
    .sym_data         (sym_data),
    .sym_valid        (sym_valid),
    .sym_burst_start  (sym_burst_start),
    .fec_data         (fec_data),
    .fec_symbol_valid (fec_symbol_valid),
    .fec_burst_start  (fec_burst_start),
    .fec_valid        (fec_valid),
    .fec_ready        (fec_ready),
    .clear_fec_drops  (clear_fec_drops),
    .fec_drops        (fec_drops)
  );

  // APB REGISTERS
  logic [6:0]   cfg_sched_last;
  logic         ctrl_arm;
  logic         ctrl_stop;
  logic         clear_bank_conflicts;
  logic         clear_mac_drops;
  logic         clear_sched_errors;
  logic         clear_align_errors;
  logic         mbx_request;
  logic         mbx_write;
  logic [8:0]   mbx_leaf;
  logic [127:0] mbx_write_data;
  logic         mbx_done;
  logic         mbx_refused;
  logic [127:0] mbx_read_data;
  logic         timer_running;
  logic         timer_armed;
  logic         arm_busy;
  logic         clear_busy;
  logic [6:0]   current_entry;
  logic [6:0]   entry_gray;
  logic [15:0]  slot_count;
  logic [31:0]  bank_conflicts;
  logic [31:0]  mac_drops;
  logic [31:0]  sched_errors;
  logic [31:0]  align_errors;
  logic         sched_commit;
  logic [6:0]   sched_commit_entry;
  logic [127:0] sched_commit_data;

  cfr_apb_regs u_apb_regs (
    .pclk                 (pclk),
    .rst_pclk_n           (rst_pclk_n),
    .clk_div4             (clk_div4),
    .rst_div4_n           (rst_div4_n),
    .rst_core_sync_n      (rst_core_sync_n),
    .scan_enable          (scan_enable),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .sched_commit         (sched_commit),
    .sched_commit_entry   (sched_commit_entry),
    .sched_commit_data    (sched_commit_data),
    .cfg_sched_last       (cfg_sched_last),
    .cfg_timing_gain      (cfg_timing_gain),
    .cfg_carrier_gain     (cfg_carrier_gain),
    .cfg_pilot_threshold  (cfg_pilot_threshold),
    .ctrl_arm             (ctrl_arm),
    .ctrl_stop            (ctrl_stop),
    .clear_bank_conflicts (clear_bank_conflicts),
    .clear_fec_drops      (clear_fec_drops),
    .clear_mac_drops      (clear_mac_drops),
    .clear_sched_errors   (clear_sched_errors),
    .clear_align_errors   (clear_align_errors),
    .mbx_request          (mbx_request),
    .mbx_write            (mbx_write),
    .mbx_leaf             (mbx_leaf),
    .mbx_write_data       (mbx_write_data),
    .mbx_done             (mbx_done),
    .mbx_refused          (mbx_refused),
    .mbx_read_data        (mbx_read_data),
    .timer_running        (timer_running),
    .timer_armed          (timer_armed),
    .arm_busy             (arm_busy),
    .clear_busy           (clear_busy),
    .current_entry        (current_entry),
    .entry_gray           (entry_gray),
    .slot_count           (slot_count),
    .bank_conflicts       (bank_conflicts),
    .fec_drops            (fec_drops),
    .mac_drops            (mac_drops),
    .sched_errors         (sched_errors),
    .align_errors         (align_errors)
  );

  // CONTEXT STORE, SCHEDULE, ARBITER AND MAC REPORT
  logic mac_valid_raw;

  cfr_context u_context (
    .clk_core             (clk_core),
    .clk_div4             (clk_div4),
    .pclk                 (pclk),
    .rst_core_sync_n      (rst_core_sync_n),
    .rst_div4_n           (rst_div4_n),
    .rst_pclk_n           (rst_pclk_n),
    .scan_enable          (scan_enable),
    .div_phase            (div_phase),
    .slot_start           (slot_start_e0),
    .slot_guard_next      (slot_guard_next),
    .slot_open            (slot_open),
    .next_active          (next_active),
    .next_keep            (next_keep),
    .ctx_load             (ctx_load),
    .ctx_load_data        (ctx_load_data),
    .ctx_save_data        (ctx_save_data),
    .rpt_status           (rpt_status),
    .cfg_sched_last       (cfg_sched_last),
    .ctrl_arm             (ctrl_arm),
    .ctrl_stop            (ctrl_stop),
    .clear_bank_conflicts (clear_bank_conflicts),
    .clear_mac_drops      (clear_mac_drops),
    .clear_sched_errors   (clear_sched_errors),
    .clear_align_errors   (clear_align_errors),
    .mbx_request          (mbx_request),
    .mbx_write            (mbx_write),
    .mbx_leaf             (mbx_leaf),
    .mbx_write_data       (mbx_write_data),
    .mbx_done             (mbx_done),
    .mbx_refused          (mbx_refused),
    .mbx_read_data        (mbx_read_data),
    .timer_running        (timer_running),
    .timer_armed          (timer_armed),
    .arm_busy             (arm_busy),
    .clear_busy           (clear_busy),
    .current_entry        (current_entry),
    .entry_gray           (entry_gray),
    .slot_count           (slot_count),
    .bank_conflicts       (bank_conflicts),
    .mac_drops            (mac_drops),
    .sched_errors         (sched_errors),
    .align_errors         (align_errors),
    .sched_commit         (sched_commit),
    .sched_commit_entry   (sched_commit_entry),
    .sched_commit_data    (sched_commit_data),
    .mac_report           (mac_report),
    .mac_valid_raw        (mac_valid_raw),
    .mac_ready            (mac_ready)
  );

  // mac_valid falls as soon as the core reset is asserted, as fec_valid does.
  assign mac_valid = mac_valid_raw && rst_div4_n;

endmodule
