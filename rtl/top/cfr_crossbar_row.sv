// Slice of the context crossbar beside one row of two partitions.
module cfr_crossbar_row (
  // WRITE-BACK LANES
  input  logic [255:0] save_data,      // partition i of the row at [128i +: 128]
  input  logic [7:0]   write_select,   // bit 2b+i: bank b writes partition i
  input  logic [511:0] write_in,       // bank b at [128b +: 128], from the row before in the chain
  output logic [511:0] write_out,

  // LOAD LANES
  input  logic [511:0] bank_load,      // bank b at [128b +: 128]
  input  logic [7:0]   load_select,    // bit 4i+b: partition i reads bank b
  output logic [255:0] load_data
);

  // A bank takes at most one partition's word at a time, so the lanes are
  // OR-ed: each row adds its own partitions' words to the lane that it passes on.
  always_comb begin
    write_out = write_in;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 2; i++) begin
        if (write_select[2*b + i]) begin
          write_out[128*b +: 128] = write_out[128*b +: 128] | save_data[128*i +: 128];
        end
      end
    end
  end

  always_comb begin
    load_data = '0;
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < 4; b++) begin
        if (load_select[4*i + b]) begin
          load_data[128*i +: 128] = load_data[128*i +: 128] | bank_load[128*b +: 128];
        end
      end
    end
  end

endmodule
