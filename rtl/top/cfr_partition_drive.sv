// Reset, slot and configuration registers of one partition, placed by its pins.
module cfr_partition_drive (
  input  logic        clk_core,
  input  logic        clk_div4,
  input  logic        rst_core_sync_n,
  input  logic        scan_mode,

  input  logic [7:0]  timing_gain,        // clk_div4 registers of cfr_core_regs
  input  logic [7:0]  carrier_gain,
  input  logic [15:0] pilot_threshold,

  input  logic        slot_guard_next,    // cfr_slot_timer
  input  logic        slot_open,
  input  logic        next_active,        // clk_div4 register of cfr_schedule
  input  logic        next_keep,

  output logic        rst_core_n,
  output logic        slot_guard,
  output logic        slot_active,
  output logic        slot_keep,
  output logic [3:0]  cfg_timing_kp,
  output logic [3:0]  cfg_timing_ki,
  output logic [3:0]  cfg_carrier_kp,
  output logic [3:0]  cfg_carrier_ki,
  output logic [15:0] cfg_pilot_threshold
);

  // RESET
  // The register shifts in scan, so scan_mode holds its output inactive as the
  // reset synchronizer does.
  logic reset_copy;

  always_ff @(posedge clk_core) begin
    reset_copy <= rst_core_sync_n;
  end

  assign rst_core_n = reset_copy || scan_mode;

  // SLOT INPUTS
  // One copy for each partition. A single register in the spine would drive all
  // eight partitions through one net across the die.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      slot_guard <= 1'b0;
      slot_active <= 1'b0;
      slot_keep <= 1'b0;
    end else begin
      slot_guard <= slot_guard_next;
      if (slot_open) begin
        slot_active <= next_active;
        slot_keep <= next_keep;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk_div4) begin
    cfg_timing_kp <= timing_gain[3:0];
    cfg_timing_ki <= timing_gain[7:4];
    cfg_carrier_kp <= carrier_gain[3:0];
    cfg_carrier_ki <= carrier_gain[7:4];
    cfg_pilot_threshold <= pilot_threshold;
  end

endmodule
