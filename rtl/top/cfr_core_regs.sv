// Core-side APB registers on clk_div4, served through a four-phase handshake from pclk.
module cfr_core_regs (
  input  logic           clk_div4,
  input  logic           rst_div4_n,
  input  logic           scan_enable,

  // REQUEST FROM PCLK
  // The select, data and context are pclk registers held while request is high.
  input  logic           request,
  input  logic [3:0]     request_select,
  input  logic           request_write,
  input  logic [15:0]    request_data,          // apb_pwdata[15:0]
  input  logic           request_mailbox_write, // apb_pwdata[31]
  input  logic [127:0]   request_context,

  // RESPONSE TO PCLK
  // Held while acknowledge is high.
  output logic           acknowledge,
  output logic           response_error,
  output logic [31:0]    response_data,
  output logic [127:0]   mailbox_data,

  // STATE FOR THE COMMIT WINDOW
  output logic           timer_active,

  // CONFIGURATION
  output logic [6:0]     cfg_sched_last,
  output logic [7:0]     cfg_timing_gain,     // ki in bits 7:4, kp in bits 3:0
  output logic [7:0]     cfg_carrier_gain,
  output logic [15:0]    cfg_pilot_threshold,

  // CONTROL AND COUNTER CLEARS
  output logic           ctrl_arm,
  output logic           ctrl_stop,
  output logic           clear_bank_conflicts,
  output logic           clear_fec_drops,
  output logic           clear_mac_drops,
  output logic           clear_sched_errors,
  output logic           clear_align_errors,

  // MAILBOX
  output logic           mbx_request,
  output logic           mbx_write,
  output logic [8:0]     mbx_leaf,
  input  logic           mbx_done,
  input  logic           mbx_refused,         // valid with mbx_done
  input  logic [127:0]   mbx_read_data,

  // STATUS AND COUNTERS
  input  logic           timer_running,
  input  logic           timer_armed,
  input  logic           arm_busy,            // ARM taken, the timer does not wait yet
  input  logic           clear_busy,
  input  logic [6:0]     current_entry,
  input  logic [15:0]    slot_count,
  input  logic [31:0]    bank_conflicts,
  input  logic [31:0]    fec_drops,
  input  logic [31:0]    mac_drops,
  input  logic [31:0]    sched_errors,
  input  logic [31:0]    align_errors
);

  localparam logic [3:0] SELECT_CONTROL         = 4'd1;
  localparam logic [3:0] SELECT_STATUS          = 4'd2;
  localparam logic [3:0] SELECT_SCHED_LAST      = 4'd3;
  localparam logic [3:0] SELECT_TIMING_GAIN     = 4'd4;
  localparam logic [3:0] SELECT_CARRIER_GAIN    = 4'd5;
  localparam logic [3:0] SELECT_PILOT_THRESHOLD = 4'd6;
  localparam logic [3:0] SELECT_BANK_CONFLICTS  = 4'd8;
  localparam logic [3:0] SELECT_FEC_DROPS       = 4'd9;
  localparam logic [3:0] SELECT_MAC_DROPS       = 4'd10;
  localparam logic [3:0] SELECT_SCHED_ERRORS    = 4'd11;
  localparam logic [3:0] SELECT_ALIGN_ERRORS    = 4'd12;
  localparam logic [3:0] SELECT_CTX_COMMAND     = 4'd15;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  cfr_sync u_request_sync (
    .clk      (clk_div4),
    .async_in (request),
    .sync_out (request_seen)
  );

  // SEQUENCER
  // A write waits six cycles in SETTLE before it is acknowledged. A timer that
  // takes ARM or STOP within two cycles of the pulse has then shown its new
  // state for more than one pclk period, so the pclk side's commit window holds
  // it by the time the access completes there. An ARM may wait longer in the
  // sequencer (for the context clear, or for the loads and write-backs after a
  // STOP), so the access also waits until the timer waits for eq_slot_start.
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    MAILBOX,
    SETTLE,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] settle_count;
  logic       abandoned;
  logic       finish;

  logic [3:0]  command_select;
  logic        command_write;
  logic [15:0] command_data;
  logic        command_mailbox_write;    // CTX_COMMAND bit 31
  logic        capture;
  logic        execute;
  logic        mailbox_command;
  logic        register_write;

  assign capture = (state == IDLE) && request_seen;
  assign execute = state == EXECUTE;
  assign mailbox_command = command_select == SELECT_CTX_COMMAND && command_write;
  assign register_write = execute && command_write;

  always_comb begin
    case (state)
      EXECUTE: finish = mailbox_command && clear_busy;
      MAILBOX: finish = mbx_done;
      SETTLE:  finish = settle_count == 3'd0 && !arm_busy;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      state <= IDLE;
      settle_count <= '0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          response_error <= mailbox_command && clear_busy;
          if (mailbox_command && !clear_busy) begin
            state <= MAILBOX;
          end else if (!mailbox_command) begin
            state <= SETTLE;
            settle_count <= command_write ? 3'd5 : 3'd0;
          end
        end
        MAILBOX: begin
          if (mbx_done) begin
            response_error <= mbx_refused;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 3'd1;
        end
        DONE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
        end
      endcase

      if (state != IDLE && state != DONE && !request_seen) begin
        abandoned <= 1'b1;
      end

      // A request that fell while it was served is finished without an
      // acknowledge, because a new request may already be up behind it.
      if (finish) begin
        if (abandoned || !request_seen) begin
          state <= IDLE;
        end else begin
          state <= DONE;
          acknowledge <= 1'b1;
        end
      end
    end
  end

  // COMMAND CAPTURE
  always_ff @(posedge clk_div4) begin
    if (capture) begin
      command_select <= request_select;
      command_write <= request_write;
      command_data <= request_data;
      command_mailbox_write <= request_mailbox_write;
    end
  end

  // MAILBOX
  // mailbox_data carries the write data to the arbiter and the read data back
  // to pclk. The copy is taken at the start of every access, because a pclk
  // reset may reload the request registers while a mailbox access still runs.
  logic clk_mailbox;
  logic mailbox_enable;
  logic mailbox_return;

  assign mailbox_return = (state == MAILBOX) && mbx_done && !command_mailbox_write;
  assign mailbox_enable = capture || mailbox_return;

  cfr_clock_gate u_mailbox_gate (
    .clk         (clk_div4),
    .enable      (mailbox_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_mailbox)
  );

  always_ff @(posedge clk_mailbox) begin
    if (capture) begin
      mailbox_data <= request_context;
    end else begin
      mailbox_data <= mbx_read_data;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      mbx_request <= 1'b0;
    end else if (execute && mailbox_command && !clear_busy) begin
      mbx_request <= 1'b1;
    end else if (mbx_done) begin
      mbx_request <= 1'b0;
    end
  end

  assign mbx_write = command_mailbox_write;
  assign mbx_leaf = command_data[8:0];

  // CONTROL PULSES
  // STOP wins when ARM and STOP are written together.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      ctrl_arm <= 1'b0;
      ctrl_stop <= 1'b0;
      clear_bank_conflicts <= 1'b0;
      clear_fec_drops <= 1'b0;
      clear_mac_drops <= 1'b0;
      clear_sched_errors <= 1'b0;
      clear_align_errors <= 1'b0;
    end else begin
      ctrl_arm <= register_write && command_select == SELECT_CONTROL && command_data[0] && !command_data[1];
      ctrl_stop <= register_write && command_select == SELECT_CONTROL && command_data[1];
      clear_bank_conflicts <= register_write && command_select == SELECT_BANK_CONFLICTS;
      clear_fec_drops <= register_write && command_select == SELECT_FEC_DROPS;
      clear_mac_drops <= register_write && command_select == SELECT_MAC_DROPS;
      clear_sched_errors <= register_write && command_select == SELECT_SCHED_ERRORS;
      clear_align_errors <= register_write && command_select == SELECT_ALIGN_ERRORS;
    end
  end

  // CONFIGURATION
  logic clk_config;
  logic config_enable;
  logic config_write;

  assign config_write = register_write && (command_select == SELECT_SCHED_LAST
                                           || command_select == SELECT_TIMING_GAIN
                                           || command_select == SELECT_CARRIER_GAIN
                                           || command_select == SELECT_PILOT_THRESHOLD);
  assign config_enable = config_write || !rst_div4_n;

  cfr_clock_gate u_config_gate (
    .clk         (clk_div4),
    .enable      (config_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_config)
  );

  always_ff @(posedge clk_config) begin
    if (!rst_div4_n) begin
      cfg_sched_last <= '0;
      cfg_timing_gain <= 8'h91;
      cfg_carrier_gain <= 8'h81;
      cfg_pilot_threshold <= 16'h0400;
    end else begin
      if (command_select == SELECT_SCHED_LAST) begin
        cfg_sched_last <= command_data[6:0];
      end
      if (command_select == SELECT_TIMING_GAIN) begin
        cfg_timing_gain <= command_data[7:0];
      end
      if (command_select == SELECT_CARRIER_GAIN) begin
        cfg_carrier_gain <= command_data[7:0];
      end
      if (command_select == SELECT_PILOT_THRESHOLD) begin
        cfg_pilot_threshold <= command_data[15:0];
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (command_select)
      SELECT_STATUS:          read_value = {slot_count, 1'b0, current_entry, 5'd0, clear_busy, timer_armed, timer_running};
      SELECT_SCHED_LAST:      read_value = {25'd0, cfg_sched_last};
      SELECT_TIMING_GAIN:     read_value = {24'd0, cfg_timing_gain};
      SELECT_CARRIER_GAIN:    read_value = {24'd0, cfg_carrier_gain};
      SELECT_PILOT_THRESHOLD: read_value = {16'd0, cfg_pilot_threshold};
      SELECT_BANK_CONFLICTS:  read_value = bank_conflicts;
      SELECT_FEC_DROPS:       read_value = fec_drops;
      SELECT_MAC_DROPS:       read_value = mac_drops;
      SELECT_SCHED_ERRORS:    read_value = sched_errors;
      SELECT_ALIGN_ERRORS:    read_value = align_errors;
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      response_data <= '0;
    end else if (execute) begin
      response_data <= command_write ? 32'd0 : read_value;
    end
  end

  // TIMER STATE
  // Armed and running are merged here, so that the pclk side never sees the
  // timer stopped while it passes from one to the other.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      timer_active <= 1'b0;
    end else begin
      timer_active <= timer_running || timer_armed || arm_busy;
    end
  end

endmodule
