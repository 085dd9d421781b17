// Context store: four banks of two 128x64 macros, bank leaf[1:0] and row leaf[8:2].
module cfr_context_store (
  input  logic         clk_div4,
  input  logic [3:0]   bank_enable,
  input  logic [3:0]   bank_write,
  input  logic [27:0]  bank_row,          // bank b at [7b +: 7]
  input  logic [511:0] bank_write_data,   // bank b at [128b +: 128]
  output logic [511:0] bank_read_data     // valid in the cycle after a read
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cfr_sram_sp u_low (
      .clk        (clk_div4),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_row[7*bank +: 7]),
      .write_data (bank_write_data[128*bank +: 64]),
      .read_data  (bank_read_data[128*bank +: 64])
    );

    cfr_sram_sp u_high (
      .clk        (clk_div4),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_row[7*bank +: 7]),
      .write_data (bank_write_data[128*bank + 64 +: 64]),
      .read_data  (bank_read_data[128*bank + 64 +: 64])
    );
  end

endmodule
