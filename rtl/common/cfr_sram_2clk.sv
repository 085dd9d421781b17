// Two-clock 128x64 register file of the schedule.
module cfr_sram_2clk (
  input  logic        write_clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data    // valid in the read clock cycle after a read
);

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
