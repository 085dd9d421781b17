// One stage of an OR chain that gathers a selected word onto a shared lane.
module cfr_lane_merge #(
  parameter int WIDTH = 128
) (
  input  logic [2*WIDTH-1:0] words,     // word i at [WIDTH*i +: WIDTH]
  input  logic [1:0]         select,    // at most one set along the chain
  input  logic [WIDTH-1:0]   lane_in,
  output logic [WIDTH-1:0]   lane_out
);

  always_comb begin
    lane_out = lane_in;
    for (int i = 0; i < 2; i++) begin
      if (select[i]) begin
        lane_out = lane_out | words[WIDTH*i +: WIDTH];
      end
    end
  end

endmodule
