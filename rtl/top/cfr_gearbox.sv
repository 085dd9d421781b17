// Gearbox from the partitions' symbols on clk_core to the FEC egress on clk_div2.
module cfr_gearbox (
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         rst_core_sync_n,
  input  logic         rst_div2_n,
  input  logic         scan_enable,
  input  logic         div2_phase,       // div_phase[0], 0 in the first clk_core cycle of a clk_div2 cycle

  input  logic [127:0] sym_data,         // partition p at [16p +: 16]
  input  logic [7:0]   sym_valid,
  input  logic [7:0]   sym_burst_start,

  output logic [255:0] fec_data,
  output logic [15:0]  fec_symbol_valid,
  output logic [7:0]   fec_burst_start,
  output logic         fec_valid,
  input  logic         fec_ready,

  input  logic         clear_fec_drops,  // clk_div4 pulse
  output logic [31:0]  fec_drops
);

  localparam int DEPTH = 5;
  localparam logic [2:0] FULL = 3'd5;

  // INPUT REGISTER
  logic [127:0] input_data;
  logic [7:0]   input_valid;
  logic [7:0]   input_start;

  always_ff @(posedge clk_core) begin
    input_data <= sym_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      input_valid <= '0;
      input_start <= '0;
    end else begin
      input_valid <= sym_valid;
      input_start <= sym_burst_start;
    end
  end

  // PACKING
  // The input register runs one cycle behind the partitions. The earlier symbol
  // of a clk_div2 cycle is held at the next clk_div2 edge, and the pair is packed
  // one clk_core edge later, so that the packed word never changes on a clk_div2
  // edge. Sampled on a rising clk_div2 edge, it is the same in hardware and in a
  // zero-delay simulation, where the divided clocks rise after the clk_core
  // registers have taken their new values.
  logic clk_hold;
  logic clk_pack;
  logic pack_enable;

  assign pack_enable = !div2_phase;

  cfr_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (div2_phase),
    .test_enable (scan_enable),
    .gated_clk   (clk_hold)
  );

  cfr_clock_gate u_pack_gate (
    .clk         (clk_core),
    .enable      (pack_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_pack)
  );

  logic [127:0] hold_data;
  logic [7:0]   hold_valid;
  logic [7:0]   hold_start;

  always_ff @(posedge clk_hold) begin
    hold_data  <= input_data;
    hold_valid <= input_valid;
    hold_start <= input_start;
  end

  localparam int WORD_BITS = 280;

  logic [WORD_BITS-1:0] word;     // {burst start, valid c = 1, valid c = 0, data c = 1, data c = 0}

  always_ff @(posedge clk_pack) begin
    word <= {input_start | hold_start, input_valid, hold_valid, input_data, hold_data};
  end

  // WORD ON CLK_DIV2
  logic word_arriving;

  assign word_arriving = rst_div2_n && (|word[271:256]);

  // FIFO CONTROL
  // Five entries in a ring. A port register holds a copy of the head entry, so
  // the port leaves from a flop rather than from the ring's read mux. A word is
  // written straight into the ring, and it is on the port after the same edge
  // when the ring is empty.
  logic       output_valid;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       take;
  logic       store;
  logic       drop;

  assign take = output_valid && fec_ready;
  assign store = word_arriving && ((count != FULL) || take);
  assign drop = word_arriving && (count == FULL) && !take;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == FULL - 3'd1) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_comb begin
    read_pointer_next = read_pointer;
    count_next = count;
    if (take) begin
      read_pointer_next = advance(read_pointer);
    end
    if (store && !take) begin
      count_next = count + 3'd1;
    end else if (take && !store) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      output_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= advance(write_pointer);
      end
      read_pointer <= read_pointer_next;
      count <= count_next;
      output_valid <= store || (count > 3'd1) || (count == 3'd1 && !take);
    end
  end

  // FIFO STORAGE
  // The valid and burst-start bits are reset, so that no qualifier reaches the
  // port unknown. The data bits are not.
  logic [WORD_BITS-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                 clk_entry;
    logic                 entry_enable;
    logic [255:0]         stored_data;
    logic [23:0]          stored_flags;

    assign entry_enable = (store && write_pointer == index) || !rst_div2_n;

    cfr_clock_gate u_entry_gate (
      .clk         (clk_div2),
      .enable      (entry_enable),
      .test_enable (scan_enable),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored_data <= word[255:0];
    end

    always_ff @(posedge clk_entry) begin
      if (!rst_div2_n) begin
        stored_flags <= '0;
      end else begin
        stored_flags <= word[279:256];
      end
    end

    assign entry[index] = {stored_flags, stored_data};
  end

  // PORT REGISTER
  // The register takes the entry that becomes the head at this edge. With at
  // most one word in the ring that is the arriving word, and with more the
  // entry after the head. With one word taken and none arriving the register
  // takes a word with no valid symbol.
  logic [WORD_BITS-1:0] port_next;
  logic                 port_enable;
  logic                 clk_port;
  logic [255:0]         port_data;
  logic [23:0]          port_flags;

  assign port_enable = take || (store && count == 3'd0) || !rst_div2_n;

  // PORT SELECT
  // The select for the next edge is decoded from the state after this one and
  // registered in one copy for each group of port bits. The ring's bits are
  // placed along the whole spine, and a select shared by all 280 port bits
  // needed a long buffer tree to reach them.
  localparam int GROUPS = 9;    // eight 32-bit lanes of fec_data, then the flags

  logic             select_word_next;
  logic [DEPTH-1:0] select_entry_next;

  assign select_word_next = (count_next <= 3'd1);

  for (genvar index = 0; index < DEPTH; index++) begin : g_select_next
    assign select_entry_next[index] = !select_word_next && (advance(read_pointer_next) == index);
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    localparam int LOW = 32 * group;
    localparam int WIDTH = (group == GROUPS - 1) ? 24 : 32;

    logic             select_word;
    logic [DEPTH-1:0] select_entry;
    logic [WIDTH-1:0] selected [DEPTH+1];   // the arriving word, then each entry ORed in

    // Kept, because synthesis merges equal registers and would leave one copy.
    (* keep *) always_ff @(posedge clk_div2) begin
      if (!rst_div2_n) begin
        select_word <= 1'b1;
        select_entry <= '0;
      end else begin
        select_word <= select_word_next;
        select_entry <= select_entry_next;
      end
    end

    assign selected[0] = {WIDTH{select_word}} & word[LOW +: WIDTH];

    for (genvar index = 0; index < DEPTH; index++) begin : g_or
      assign selected[index + 1] = selected[index]
                                   | ({WIDTH{select_entry[index]}} & entry[index][LOW +: WIDTH]);
    end

    assign port_next[LOW +: WIDTH] = selected[DEPTH];
  end

  cfr_clock_gate u_port_gate (
    .clk         (clk_div2),
    .enable      (port_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port) begin
    port_data <= port_next[255:0];
  end

  always_ff @(posedge clk_port) begin
    if (!rst_div2_n) begin
      port_flags <= '0;
    end else begin
      port_flags <= port_next[279:256];
    end
  end

  // The flags and fec_valid fall as soon as the core reset is asserted, because
  // the clk_div2 edges that would clear their registers stop with the divider.
  // At power-up the flags would otherwise stay unknown until the first clk_div2
  // edge after the reset.
  assign fec_data = port_data;
  assign fec_symbol_valid = port_flags[15:0] & {16{rst_div2_n}};
  assign fec_burst_start = port_flags[23:16] & {8{rst_div2_n}};

  assign fec_valid = output_valid && rst_div2_n;

  // DROP COUNTER
  // clear_fec_drops lasts two clk_div2 cycles, so only its first one is taken. A
  // drop in the cycle of a clear is counted after it.
  logic clear_seen;
  logic clear;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_fec_drops;
    end
  end

  assign clear = clear_fec_drops && !clear_seen;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      fec_drops <= '0;
    end else if (clear) begin
      fec_drops <= {31'd0, drop};
    end else if (drop && (fec_drops != '1)) begin
      fec_drops <= fec_drops + 32'd1;
    end
  end

endmodule
