// Saturating 32-bit event counter with a software clear.
module cfr_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + {{(33 - STEP_WIDTH){1'b0}}, step};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
