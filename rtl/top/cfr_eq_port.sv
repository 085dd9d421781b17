// West port registers of the equalizer interface, E0 in and E9 out.
module cfr_eq_port (
  input  logic         clk_core,
  input  logic         rst_core_sync_n,

  input  logic [511:0] eq_sample,
  input  logic         eq_slot_start,
  output logic [319:0] eq_error,

  output logic [511:0] sample_e0,      // partition p at [64p +: 64]
  output logic         slot_start_e0,
  input  logic [319:0] error_e8        // partition p at [40p +: 40]
);

  // E0
  always_ff @(posedge clk_core) begin
    sample_e0 <= eq_sample;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      slot_start_e0 <= 1'b0;
    end else begin
      slot_start_e0 <= eq_slot_start;
    end
  end

  // E9
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      eq_error <= '0;
    end else begin
      eq_error <= error_e8;
    end
  end

endmodule
