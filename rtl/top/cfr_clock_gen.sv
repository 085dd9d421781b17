// Divide-by-2 and divide-by-4 clocks of clk_core, with scan bypass.
module cfr_clock_gen (
  input  logic clk_core,
  input  logic rst_core_n,    // raw reset port
  input  logic scan_mode,
  output logic clk_div2,
  output logic clk_div4,
  output logic [1:0] div_phase   // 0 in the first clk_core cycle of each clk_div4 cycle
);

  // RUN REQUEST
  // The reset is synchronized on both edges, so that the dividers never see an
  // asynchronous change and can stop on a phase of their own choosing.
  logic run;

  cfr_sync u_run_sync (
    .clk      (clk_core),
    .async_in (rst_core_n),
    .sync_out (run)
  );

  // DIVIDER
  // Phase 0 raises both clocks together. With run low the count goes on to
  // phase 3, where both clocks are low after a complete high phase, and waits there.
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       div2_q;
  logic       div4_q;
  logic [2:0] run_history;
  logic       stopped;

  // Once run has been low for four cycles the count is at phase 3 already. Loading
  // it there gives the counter a defined state after power-up without cutting a pulse.
  always_ff @(posedge clk_core) begin
    run_history <= {run_history[1:0], run};
  end

  assign stopped = !(run || (|run_history));

  always_comb begin
    if (stopped) begin
      phase_next = 2'd3;
    end else if (!run && phase == 2'd3) begin
      phase_next = 2'd3;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    phase  <= phase_next;
    div2_q <= ~phase_next[0];
    div4_q <= ~phase_next[1];
  end

  assign div_phase = phase;

  // CLOCK BUFFERS
  logic div2_buffered;
  logic div4_buffered;

  cfr_clock_buffer u_div2_buffer (
    .clk_in  (div2_q),
    .clk_out (div2_buffered)
  );

  cfr_clock_buffer u_div4_buffer (
    .clk_in  (div4_q),
    .clk_out (div4_buffered)
  );

  // SCAN BYPASS
  cfr_clock_mux u_div2_mux (
    .clk_func    (div2_buffered),
    .clk_test    (clk_core),
    .select_test (scan_mode),
    .clk_out     (clk_div2)
  );

  cfr_clock_mux u_div4_mux (
    .clk_func    (div4_buffered),
    .clk_test    (clk_core),
    .select_test (scan_mode),
    .clk_out     (clk_div4)
  );

endmodule
