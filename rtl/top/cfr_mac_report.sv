// MAC report: one word per partition that ran a leaf, captured after each save.
module cfr_mac_report (
  input  logic          clk_div4,
  input  logic          rst_div4_n,
  input  logic          scan_enable,

  input  logic          capture,            // one cycle, after every partition has saved
  input  logic [7:0]    capture_mask,       // partitions that ran a leaf in the slot that ended
  input  logic [3:0]    report_slot,        // clk_core register of the slot timer
  input  logic [1023:0] ctx_save_data,
  input  logic [127:0]  rpt_status,

  input  logic          mac_ready,
  input  logic          clear_mac_drops,
  output logic [63:0]   mac_report,
  output logic          mac_valid_raw,
  output logic [31:0]   mac_drops
);

  // BUFFER
  // The eight words are taken whole through one clock gate. Words of partitions
  // that did not run are written too and never marked pending.
  logic [7:0]   pending;
  logic         taken;
  logic         holding;
  logic         accept;
  logic         drop;
  logic         buffer_clock;
  logic [455:0] buffer;      // leaf, carrier_integrator[23:8], lock_quality, rpt_status
  logic [3:0]   buffer_slot;

  assign taken = mac_valid_raw && mac_ready;
  assign holding = pending != '0 || (mac_valid_raw && !taken);
  assign accept = capture && capture_mask != '0 && !holding;
  assign drop = capture && capture_mask != '0 && holding;

  cfr_clock_gate u_buffer_gate (
    .clk         (clk_div4),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    for (int p = 0; p < 8; p++) begin
      buffer[57*p +: 57] <= {ctx_save_data[128*p + 113 +: 9],
                    ctx_save_data[128*p + 80 +: 16],
                    ctx_save_data[128*p + 96 +: 16],
                    rpt_status[16*p +: 16]};
    end
    buffer_slot <= report_slot;
  end

  // OUTPUT
  // Words leave in partition order. The output register is refilled in the cycle
  // in which its word is taken, so the interface carries one word per cycle.
  logic       refill;
  logic [2:0] first;
  logic       found;

  always_comb begin
    first = '0;
    found = 1'b0;
    for (int p = 7; p >= 0; p--) begin
      if (pending[p]) begin
        first = 3'(p);
        found = 1'b1;
      end
    end
  end

  assign refill = !mac_valid_raw || taken;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      pending <= '0;
      mac_valid_raw <= 1'b0;
    end else begin
      if (accept) begin
        pending <= capture_mask;
      end else if (refill && found) begin
        pending[first] <= 1'b0;
      end
      if (refill) begin
        mac_valid_raw <= found;
      end
    end
  end

  // WORD SELECT
  // The buffer's words are taken beside the rows of partitions that they come
  // from, and the selected word travels north to the port register in one
  // 57-bit OR chain, rows 3 to 0, in place of a bus from every partition.
  logic [227:0] chain;    // output of row r at [57r +: 57]

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [56:0] word_in;
    logic [1:0]  select;

    if (r == 3) begin : g_first
      assign word_in = '0;
    end else begin : g_next
      assign word_in = chain[57*(r + 1) +: 57];
    end

    assign select[0] = first == 3'(2*r);
    assign select[1] = first == 3'(2*r + 1);

    cfr_lane_merge #(
      .WIDTH (57)
    ) u_row (
      .words    (buffer[114*r +: 114]),
      .select   (select),
      .lane_in  (word_in),
      .lane_out (chain[57*r +: 57])
    );
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      mac_report <= '0;
    end else if (refill && found) begin
      mac_report <= {buffer_slot, first, chain[0 +: 57]};
    end
  end

  // MAC_DROPS
  // The drop is counted one cycle late, to keep the counter's adder off the
  // buffer's full flag.
  logic drop_counted;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      drop_counted <= 1'b0;
    end else begin
      drop_counted <= drop;
    end
  end

  cfr_event_counter u_mac_drops (
    .clk   (clk_div4),
    .rst_n (rst_div4_n),
    .clear (clear_mac_drops),
    .step  (drop_counted),
    .count (mac_drops)
  );

endmodule
