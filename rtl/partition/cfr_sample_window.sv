// Partition input register and the sample history of the interpolator.
module cfr_sample_window (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic [63:0]          eq_sample,
  input  logic                 slot_guard,
  input  logic                 live,
  output logic [3:0][7:0][7:0] window,         // stream (X I, X Q, Y I, Y Q), W[0] to W[7]
  output logic                 guard_arrives,  // first guard word enters E1 at this edge
  output logic                 guard_start,    // first guard word is at E1
  output logic                 symbol_guard,   // word in the first history register is a guard word
  output logic                 symbol_burst    // word in the first history register carries a burst symbol
);

  logic [63:0]      word_e1;
  logic [2:0][63:0] history;   // words k-1, k-2, k-3
  logic             guard_e1;
  logic             guard_h1;
  logic [3:0][63:0] words;     // oldest first

  // E1 AND HISTORY
  always_ff @(posedge clk_core) begin
    word_e1 <= eq_sample;
    history <= {history[1:0], word_e1};
  end

  // GUARD FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      guard_e1 <= 1'b0;
      guard_h1 <= 1'b0;
    end else begin
      guard_e1 <= slot_guard;
      guard_h1 <= guard_e1;
    end
  end

  assign guard_arrives = slot_guard & ~guard_e1;
  assign guard_start   = guard_e1 & ~guard_h1;
  assign symbol_guard  = guard_h1;
  assign symbol_burst  = ~guard_h1 & live;

  // WINDOW
  assign words = {word_e1, history[0], history[1], history[2]};

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    localparam int Offset = 32 * (stream / 2) + 8 * (stream % 2);
    for (genvar position = 0; position < 4; position++) begin : g_position
      assign window[stream][2*position]   = words[position][Offset +: 8];
      assign window[stream][2*position+1] = words[position][Offset+16 +: 8];
    end
  end

endmodule
