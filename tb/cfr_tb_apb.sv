module cfr_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import cfr_tb_common_pkg::*;

  localparam int WAIT_LIMIT = 400;     // pclk cycles before an access counts as hung
  localparam real DRIVE_DELAY_NS = 1.0;

  longint setup_cycle;                 // clk_core cycle of the setup edge of the last access
  longint done_cycle;                  // clk_core cycle of its completing edge
  int wait_states;
  bit abandoned;
  bit busy = 0;

  initial begin
    apb_paddr = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
  end

  // An APB reset ends the transfer on the bus at once, as a master in that domain does.
  always @(negedge presetn) begin
    apb_psel <= 0;
    apb_penable <= 0;
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    int waits = 0;
    bit ready = 0;

    while (busy)
      @(posedge pclk);
    busy = 1;
    abandoned = 0;
    rdata = 'x;
    error = 0;

    // Setup phase
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    if (!presetn) begin
      abandoned = 1;
      busy = 0;
      return;
    end
    setup_cycle = core_cycle;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : '0;
    apb_psel = 1;
    apb_penable = 0;

    // Access phase, with wait states
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = presetn;
    while (!ready) begin
      @(negedge pclk);
      if (!presetn || !apb_psel) begin
        abandoned = 1;
        break;
      end
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      if ($isunknown({apb_pready, apb_pslverr}) || (ready && !write && !error && $isunknown(rdata)))
        fail($sformatf("APB response unknown at address 0x%03h: pready %b pslverr %b prdata 0x%08h",
                       addr, apb_pready, apb_pslverr, apb_prdata));
      @(posedge pclk);
      if (!ready) begin
        waits++;
        if (waits == WAIT_LIMIT) begin
          fail($sformatf("apb_pready stayed low for %0d pclk cycles at address 0x%03h", waits, addr));
          abandoned = 1;
          break;
        end
      end
    end
    done_cycle = core_cycle;
    wait_states = waits;
    #(DRIVE_DELAY_NS);
    apb_psel = 0;
    apb_penable = 0;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    access(1, addr, wdata, unused, error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    access(0, addr, '0, rdata, error);
  endtask

endmodule
