// Phase rule of the context loads, which the multicycle paths into ctx_load_data rest on.
module cfr_load_phase_checks (
  input  logic          clk_core,
  input  logic          rst_core_sync_n,
  input  logic [1:0]    div_phase,
  input  logic [511:0]  bank_load,
  input  logic [31:0]   load_select,
  input  logic [7:0]    ctx_load,
  input  logic [1023:0] ctx_load_data
);

  // The divider and the load registers hold power-up values until the first
  // clk_core edge in reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // LAUNCH
  // A change seen at one edge was made at the edge before, which must be the one
  // that took div_phase from 3 to 0.
  launch_on_div4_edge: assert property (@(posedge clk_core) disable iff (!reset_seen)
    $changed({bank_load, load_select}) |-> $past(div_phase) == 2'd3 && div_phase == 2'd0);

  // CAPTURE
  strobe_in_phase_1: assert property (@(posedge clk_core) disable iff (!reset_seen)
    ctx_load != '0 |-> div_phase == 2'd1);

  for (genvar q = 0; q < 8; q++) begin : g_partition
    word_held: assert property (@(posedge clk_core) disable iff (!reset_seen)
      ctx_load[q] |-> $stable(ctx_load_data[128*q +: 128]));
  end

  // A bind that finds no module drops out without a word, so the make target
  // looks for this line.
  int strobes = 0;

  always_ff @(posedge clk_core) begin
    if (reset_seen && ctx_load != '0) begin
      strobes <= strobes + 1;
    end
  end

  final begin
    $display("LOAD PHASE CHECKED %0d strobes", strobes);
  end

endmodule

// The partition takes ctx_load_data into ctx_next, or straight into the live
// state, only at an edge with ctx_load high.
module cfr_load_capture_checks (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ctx_load,
  input  logic         take_port,
  input  logic [127:0] ctx_next
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  next_on_strobe: assert property (@(posedge clk_core) disable iff (!reset_seen)
    $changed(ctx_next) |-> $past(ctx_load));

  port_on_strobe: assert property (@(posedge clk_core) disable iff (!reset_seen)
    take_port |-> ctx_load);

  int loads = 0;

  always_ff @(posedge clk_core) begin
    if (reset_seen && ctx_load) begin
      loads <= loads + 1;
    end
  end

  final begin
    $display("LOAD CAPTURE CHECKED %0d loads", loads);
  end

endmodule

bind cfr_context_arbiter cfr_load_phase_checks u_load_phase_checks (
  .clk_core        (clk_core),
  .rst_core_sync_n (rst_core_sync_n),
  .div_phase       (div_phase),
  .bank_load       (bank_load),
  .load_select     (load_select),
  .ctx_load        (ctx_load),
  .ctx_load_data   (ctx_load_data)
);

bind cfr_burst_control cfr_load_capture_checks u_load_capture_checks (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .ctx_load   (ctx_load),
  .take_port  (take_port),
  .ctx_next   (ctx_next)
);
