// ============================================================================
//  rob_status.sv                  reorder status bits of both threads
// ============================================================================

module rob_status #(
  parameter int ROB_ENTRIES = 512
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // completion ports
  input  logic [5:0]             cp_valid,
  input  logic [5:0]             cp_thread,
  input  logic [47:0]            cp_index,
  input  logic [5:0]             cp_fault,
  input  logic [5:0]             cp_restart,
  input  logic [35:0]            cp_cause,
  input  logic [287:0]           cp_addr,
  input  logic [1:0]             completion_block,

  // registered completions
  output logic [5:0]             completion_valid,
  output logic [5:0]             completion_thread,
  output logic [47:0]            completion_index,
  output logic [5:0]             completion_fault,
  output logic [5:0]             completion_restart,
  output logic [35:0]            completion_cause,
  output logic [287:0]           completion_address,

  // allocation
  input  logic [3:0]             alloc_slots,
  input  logic                   alloc_thread,
  input  logic [15:0]            tail,
  input  logic [3:0]             alloc_serialize,
  input  logic [3:0]             alloc_checkpoint,

  // retire and flush
  input  logic [ROB_ENTRIES-1:0] retire_clear,
  input  logic [1:0]             flush,

  // per-entry status, thread t in [t*ENTRIES +: ENTRIES]
  output logic [ROB_ENTRIES-1:0] retirable,
  output logic [ROB_ENTRIES-1:0] checkpoint,
  output logic [ROB_ENTRIES-1:0] fault,
  output logic [ROB_ENTRIES-1:0] serialize_done,
  output logic [ROB_ENTRIES-1:0] stop
);

  localparam int ENTRIES = ROB_ENTRIES / 2;
  localparam int ROWS    = ENTRIES / 4;

  // ==========================================================================
  //  Completion input flops
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= cp_valid;
    end
  end

  for (genvar port = 0; port < 6; port++) begin : g_capture
    logic        port_clk;
    logic        thread_q;
    logic [7:0]  index_q;
    logic        fault_q;
    logic        restart_q;
    logic [5:0]  cause_q;
    logic [47:0] address_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (cp_valid[port]),
      .scan_en (scan_en),
      .gclk    (port_clk)
    );

    always_ff @(posedge port_clk) begin
      thread_q  <= cp_thread[port];
      index_q   <= cp_index[8*port +: 8];
      fault_q   <= cp_fault[port];
      restart_q <= cp_restart[port];
      cause_q   <= cp_cause[6*port +: 6];
      address_q <= cp_addr[48*port +: 48];
    end

    assign completion_thread[port]           = thread_q;
    assign completion_index[8*port +: 8]     = index_q;
    assign completion_fault[port]            = fault_q;
    assign completion_restart[port]          = restart_q;
    assign completion_cause[6*port +: 6]     = cause_q;
    assign completion_address[48*port +: 48] = address_q;
  end

  // ==========================================================================
  //  Status array
  // ==========================================================================

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    logic [7:0]        tail_index;
    logic [ROWS-1:0]   tail_row;
    logic [ROWS-1:0]   tail_row_next;
    logic [4*ROWS-1:0] bank_row;
    logic [3:0]        bank_write;
    logic [3:0]        bank_serialize;
    logic [3:0]        bank_checkpoint;
    logic [5:0]        port_hit;
    logic [95:0]       low_decode;
    logic [95:0]       high_done;
    logic [95:0]       high_fault;
    logic [95:0]       high_restart;

    // Slot s of a group lands in bank (tail + s) mod 4, on the tail's row
    // or the next one. Each thread decodes its own tail flops.
    assign tail_index = tail[8*thread +: 8];

    for (genvar row = 0; row < ROWS; row++) begin : g_tail_row
      assign tail_row[row]      = tail_index[7:2] == 6'(row);
      assign tail_row_next[row] = tail_row[(row + ROWS - 1) % ROWS];
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_alloc_bank
      logic [1:0] slot;

      assign slot = 2'(bank) - tail_index[1:0];

      if (bank < 3) begin : g_wrap
        assign bank_row[ROWS*bank +: ROWS] = (tail_index[1:0] > 2'(bank)) ? tail_row_next : tail_row;
      end else begin : g_last
        assign bank_row[ROWS*bank +: ROWS] = tail_row;
      end

      assign bank_write[bank]      = (alloc_thread == 1'(thread)) & alloc_slots[slot];
      assign bank_serialize[bank]  = alloc_serialize[slot];
      assign bank_checkpoint[bank] = alloc_checkpoint[slot];
    end

    // completion predecode
    for (genvar port = 0; port < 6; port++) begin : g_port
      assign port_hit[port] = completion_valid[port]
                            & (completion_thread[port] == 1'(thread))
                            & ~completion_block[thread];

      for (genvar value = 0; value < 16; value++) begin : g_decode
        assign low_decode[16*port + value]   = completion_index[8*port +: 4] == 4'(value);
        assign high_done[16*port + value]    = port_hit[port]
                                             & (completion_index[8*port+4 +: 4] == 4'(value));
        assign high_fault[16*port + value]   = high_done[16*port + value] & completion_fault[port];
        assign high_restart[16*port + value] = high_done[16*port + value]
                                             & completion_restart[port]
                                             & ~completion_fault[port];
      end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      localparam int BANK = entry % 4;
      localparam int ROW  = entry / 4;
      localparam int HIGH = entry / 16;
      localparam int LOW  = entry % 16;
      localparam int FLAT = thread * ENTRIES + entry;

      logic valid_q;
      logic done_q;
      logic fault_q;
      logic serialize_q;
      logic checkpoint_q;
      logic set_done;
      logic set_fault;
      logic set_serialize;
      logic allocate;
      logic clear;

      always_comb begin
        set_done      = 1'b0;
        set_fault     = 1'b0;
        set_serialize = 1'b0;
        for (int port = 0; port < 6; port++) begin
          set_done      = set_done      | (high_done[16*port + HIGH]    & low_decode[16*port + LOW]);
          set_fault     = set_fault     | (high_fault[16*port + HIGH]   & low_decode[16*port + LOW]);
          set_serialize = set_serialize | (high_restart[16*port + HIGH] & low_decode[16*port + LOW]);
        end
      end

      assign allocate = bank_write[BANK] & bank_row[ROWS*BANK + ROW];
      assign clear    = retire_clear[FLAT] | flush[thread];

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          valid_q      <= 1'b0;
          done_q       <= 1'b0;
          fault_q      <= 1'b0;
          serialize_q  <= 1'b0;
          checkpoint_q <= 1'b0;
        end else if (allocate) begin
          valid_q      <= 1'b1;
          done_q       <= 1'b0;
          fault_q      <= 1'b0;
          serialize_q  <= bank_serialize[BANK];
          checkpoint_q <= bank_checkpoint[BANK];
        end else if (valid_q) begin
          done_q       <= done_q | set_done;
          fault_q      <= fault_q | set_fault;
          serialize_q  <= serialize_q | set_serialize;
        end
      end

      assign retirable[FLAT]      = done_q & ~fault_q & ~serialize_q;
      assign checkpoint[FLAT]     = checkpoint_q;
      assign fault[FLAT]          = fault_q;
      assign serialize_done[FLAT] = serialize_q & done_q;
      assign stop[FLAT]           = fault_q | serialize_q;
    end
  end

endmodule
