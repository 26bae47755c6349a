// ============================================================================
//  payload_store.sv               entry payloads and tagged head copies
// ============================================================================

module payload_store #(
  parameter int ROB_ENTRIES = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // dispatch payload pins
  input  logic [3:0]   rn_disp_valid,
  input  logic [255:0] rn_disp_payload,

  // group written this cycle
  input  logic [3:0]   write_slots,
  input  logic         write_thread,
  input  logic [7:0]   write_tail,

  // thread state
  input  logic [15:0]  head,
  input  logic [15:0]  tail,
  input  logic [17:0]  occupancy,
  input  logic [1:0]   waiting,

  // head payload copies
  output logic [1:0]   copy_match,
  output logic [127:0] copy_payload
);

  localparam int ENTRIES = ROB_ENTRIES / 2;
  localparam int ROWS    = ENTRIES / 4;

  function automatic logic [7:0] index_add(input logic [7:0] index, input logic [2:0] amount);
    logic [8:0] sum;
    sum = {1'b0, index} + {6'b0, amount};
    if (sum >= 9'(ENTRIES)) begin
      sum = sum - 9'(ENTRIES);
    end
    index_add = sum[7:0];
  endfunction

  // ==========================================================================
  //  Dispatch payload flops
  // ==========================================================================

  logic [255:0] payload_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_capture
    logic        slot_clk;
    logic [63:0] slot_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (rn_disp_valid[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= rn_disp_payload[64*slot +: 64];
    end

    assign payload_q[64*slot +: 64] = slot_q;
  end

  // ==========================================================================
  //  Read requests
  // ==========================================================================

  logic [1:0]  need;
  logic [1:0]  read;
  logic        conflict;
  logic        prefer_first;
  logic        alternate_q;
  logic [1:0]  read_pending;
  logic [15:0] read_head;

  for (genvar thread = 0; thread < 2; thread++) begin : g_need
    logic [7:0] head_index;
    logic       in_flight;

    assign head_index   = head[8*thread +: 8];
    assign in_flight    = read_pending[thread] & (read_head[8*thread +: 8] == head_index);
    assign need[thread] = (occupancy[9*thread +: 9] != 9'd0) & ~copy_match[thread] & ~in_flight;
  end

  // Where both heads need one bank, a recovering thread goes first, and
  // otherwise the threads take turns.
  assign conflict     = &need & (head[1:0] == head[9:8]);
  assign prefer_first = (waiting[0] != waiting[1]) ? waiting[0] : ~alternate_q;
  assign read[0]      = need[0] & (~conflict | prefer_first);
  assign read[1]      = need[1] & (~conflict | ~prefer_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alternate_q <= 1'b0;
    end else if (conflict) begin
      alternate_q <= prefer_first;
    end
  end

  // ==========================================================================
  //  SRAM banks
  // ==========================================================================

  logic [255:0] bank_data;
  logic [3:0]   tail_bank;

  // bank of the group's first entry, one-hot from each thread's tail flops
  for (genvar bank = 0; bank < 4; bank++) begin : g_tail_bank
    assign tail_bank[bank] = write_thread ? (tail[9:8] == 2'(bank)) : (tail[1:0] == 2'(bank));
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]  slot_select;
    logic [63:0] write_data;
    logic        write;
    logic [5:0]  row;
    logic        read_first;
    logic        read_second;
    logic [6:0]  read_address;

    // slot s lands in this bank when the first entry is s banks below it
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign slot_select[slot] = tail_bank[(bank - slot + 4) % 4];
    end

    always_comb begin
      write_data = '0;
      write      = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        write_data = write_data | ({64{slot_select[slot]}} & payload_q[64*slot +: 64]);
        write      = write | (slot_select[slot] & write_slots[slot]);
      end
    end

    // banks below the tail's bank take the next row
    if (bank < 3) begin : g_wrap
      always_comb begin
        row = write_tail[7:2];
        if (write_tail[1:0] > 2'(bank)) begin
          row = (write_tail[7:2] == 6'(ROWS - 1)) ? 6'd0 : write_tail[7:2] + 6'd1;
        end
      end
    end else begin : g_last
      assign row = write_tail[7:2];
    end

    assign read_first   = read[0] & (head[1:0] == 2'(bank));
    assign read_second  = read[1] & (head[9:8] == 2'(bank));
    assign read_address = read_first ? {1'b0, head[7:2]} : {1'b1, head[15:10]};

    sram_2p_128x64 u_sram (
      .clk   (clk),
      .ren   (read_first | read_second),
      .raddr (read_address),
      .rdata (bank_data[64*bank +: 64]),
      .wen   (write),
      .waddr ({write_thread, row}),
      .wdata (write_data)
    );
  end

  // ==========================================================================
  //  Head copies
  // ==========================================================================

  for (genvar thread = 0; thread < 2; thread++) begin : g_copy
    logic        copy_valid_q;
    logic [7:0]  copy_tag_q;
    logic [63:0] copy_data_q;
    logic [7:0]  read_tag;
    logic [1:0]  read_bank;
    logic [3:0]  written_copy;
    logic [3:0]  written_read;
    logic        own_write;
    logic        bypass;
    logic        returned;
    logic        load;
    logic        copy_clk;

    assign read_tag  = read_head[8*thread +: 8];
    assign read_bank = read_tag[1:0];
    assign own_write = write_thread == 1'(thread);

    // entries written this cycle, from the thread's own tail
    for (genvar slot = 0; slot < 4; slot++) begin : g_written
      logic [7:0] written_index;
      assign written_index      = index_add(tail[8*thread +: 8], 3'(slot));
      assign written_copy[slot] = own_write & write_slots[slot] & (copy_tag_q == written_index);
      assign written_read[slot] = own_write & write_slots[slot] & (read_tag == written_index);
    end

    // A group written into an empty thread starts at its head, so the head
    // copy is taken from the dispatch flops and needs no read.
    assign bypass   = own_write & write_slots[0] & (occupancy[9*thread +: 9] == 9'd0);
    assign returned = read_pending[thread] & ~(|written_read);
    assign load     = bypass | returned;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_valid_q <= 1'b0;
      end else if (load) begin
        copy_valid_q <= 1'b1;
      end else if (|written_copy) begin
        copy_valid_q <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (bypass) begin
        copy_tag_q  <= tail[8*thread +: 8];
        copy_data_q <= payload_q[63:0];
      end else begin
        copy_tag_q  <= read_tag;
        copy_data_q <= bank_data[64*read_bank +: 64];
      end
    end

    // read in flight, tagged with the head it was issued for
    logic       read_pending_q;
    logic [7:0] read_head_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending_q <= 1'b0;
      end else begin
        read_pending_q <= read[thread];
      end
    end

    always_ff @(posedge clk) begin
      read_head_q <= head[8*thread +: 8];
    end

    assign read_pending[thread]     = read_pending_q;
    assign read_head[8*thread +: 8] = read_head_q;

    assign copy_match[thread]            = copy_valid_q & (copy_tag_q == head[8*thread +: 8]);
    assign copy_payload[64*thread +: 64] = copy_data_q;
  end

endmodule
