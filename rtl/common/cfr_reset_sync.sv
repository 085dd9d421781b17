// Reset synchronizer, asserted at once and released two edges after both of its inputs are high.
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,      // raw reset port, asynchronous
  input  logic hold_n,        // synchronous to clk, low to keep the output in reset
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= hold_n;
      stage2 <= stage1;
    end
  end

  // Held inactive in scan mode so that shifting never resets a chain.
  assign rst_out_n = stage2 | scan_mode;

endmodule
