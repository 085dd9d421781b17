// Behavioural model of the 128x64 two-clock register file macro.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0]  memory [0:127];
  logic [127:0] written;   // toggles on each write of a row
  logic [127:0] seen;      // the read side's copy of written

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      written[waddr_in] <= ~written[waddr_in];
    end
  end

  // READ PORT
  // A read of a row that was written since the previous read clock edge meets the
  // write inside the macro, and its data is undefined.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (written[raddr_in] != seen[raddr_in]) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
    seen <= written;
  end

endmodule
