// ============================================================================
//  retire_scan.sv                 head pointers, retire count and stop search
// ============================================================================

module retire_scan #(
  parameter int ROB_ENTRIES = 512
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // per-entry status, thread t in [t*ENTRIES +: ENTRIES]
  input  logic [ROB_ENTRIES-1:0] retirable,
  input  logic [ROB_ENTRIES-1:0] checkpoint,
  input  logic [ROB_ENTRIES-1:0] fault,
  input  logic [ROB_ENTRIES-1:0] serialize_done,
  input  logic [ROB_ENTRIES-1:0] stop,

  // registered completions
  input  logic [5:0]             completion_valid,
  input  logic [5:0]             completion_thread,
  input  logic [47:0]            completion_index,
  input  logic [5:0]             completion_fault,
  input  logic [5:0]             completion_restart,

  // recovery control
  input  logic [1:0]             retire_block,
  input  logic [1:0]             serialize_retire,
  output logic [1:0]             serialize_grant,
  input  logic [1:0]             flush,
  input  logic [15:0]            resume,
  input  logic [17:0]            occupancy,

  // head state
  output logic [15:0]            head,
  output logic [1:0]             head_fault,
  output logic [1:0]             head_serialize_done,
  output logic [1:0]             head_stop,

  // this cycle's retirement
  output logic [5:0]             retire_count,
  output logic [ROB_ENTRIES-1:0] retire_clear,

  // retire outputs
  output logic                   rn_retire_valid,
  output logic                   rn_retire_thread,
  output logic [2:0]             rn_retire_count,
  output logic [2:0]             rn_retire_release,

  // status, both fields from the same cycle
  output logic [17:0]            stop_distance,
  output logic [17:0]            status_occupancy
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

  // lowest set bit of 16, with a found flag
  function automatic logic [4:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = 5'd0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        lowest_of_16 = {1'b1, 4'(position)};
      end
    end
  endfunction

  // lowest set bit of 256, as the first group of 16 that holds one and the
  // first bit within it
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [63:0] group_first;
    logic [4:0]  group_result;
    logic [4:0]  top;
    logic [3:0]  first_bit;
    for (int part = 0; part < 16; part++) begin
      group_result             = lowest_of_16(bits[16*part +: 16]);
      group_any[part]          = group_result[4];
      group_first[4*part +: 4] = group_result[3:0];
    end
    top       = lowest_of_16(group_any);
    first_bit = 4'd0;
    for (int part = 0; part < 16; part++) begin
      first_bit = first_bit | ({4{top[3:0] == 4'(part)}} & group_first[4*part +: 4]);
    end
    lowest_set = {top[4], top[3:0], first_bit};
  endfunction

  logic [1:0]  has_retire;
  logic [1:0]  retiring;
  logic [1:0]  head_checkpoint;
  logic [5:0]  window_count;
  logic [5:0]  thread_release;
  logic [15:0] head_q;

  assign head = head_q;

  // ==========================================================================
  //  Head window and stop search, per thread
  // ==========================================================================

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    localparam int BASE = thread * ENTRIES;

    logic [7:0]      head_index;
    logic [7:0]      resume_index;
    logic [1:0]      low;
    logic [ROWS-1:0] row_this;
    logic [ROWS-1:0] resume_row;
    logic [3:0]      bank_retirable;
    logic [3:0]      bank_checkpoint;
    logic [3:0]      bank_fault;
    logic [3:0]      bank_serialize_done;
    logic [3:0]      bank_stop;
    logic [3:0]      bank_clear;
    logic [3:0]      low_select;
    logic [3:0]      chain;
    logic [2:0]      count;
    logic [2:0]      release_here;
    logic [2:0]      taken;
    logic [7:0]      head_next;

    assign head_index   = head_q[8*thread +: 8];
    assign resume_index = resume[8*thread +: 8];
    assign low          = head_index[1:0];

    for (genvar bank = 0; bank < 4; bank++) begin : g_low
      assign low_select[bank] = low == 2'(bank);
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign resume_row[row] = resume_index[7:2] == 6'(row);
    end

    // The four entries from the head fall one in each bank, so each bank
    // reads one row by AND-OR instead of a mux over the whole thread. The
    // row of each bank is kept one-hot in flops and moves down by one row
    // when the bank's entry retires.
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [ROWS-1:0] select_q;
      logic [ROWS-1:0] select_next;
      logic [ROWS-1:0] resume_select;
      logic [ROWS-1:0] retirable_bank;
      logic [ROWS-1:0] checkpoint_bank;
      logic [ROWS-1:0] fault_bank;
      logic [ROWS-1:0] serialize_done_bank;
      logic [ROWS-1:0] stop_bank;

      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign retirable_bank[row]      = retirable[BASE + 4*row + bank];
        assign checkpoint_bank[row]     = checkpoint[BASE + 4*row + bank];
        assign fault_bank[row]          = fault[BASE + 4*row + bank];
        assign serialize_done_bank[row] = serialize_done[BASE + 4*row + bank];
        assign stop_bank[row]           = stop[BASE + 4*row + bank];
      end

      if (bank < 3) begin : g_wrap
        assign resume_select = (resume_index[1:0] > 2'(bank)) ? {resume_row[ROWS-2:0], resume_row[ROWS-1]}
                                                               : resume_row;
      end else begin : g_last
        assign resume_select = resume_row;
      end

      always_comb begin
        if (flush[thread]) begin
          select_next = resume_select;
        end else if (bank_clear[bank]) begin
          select_next = {select_q[ROWS-2:0], select_q[ROWS-1]};
        end else begin
          select_next = select_q;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select_q <= ROWS'(1);
        end else begin
          select_q <= select_next;
        end
      end

      // the last bank always reads the head's own row
      if (bank == 3) begin : g_head_row
        assign row_this = select_q;
      end

      // the same row in binary, for matching completions against the window
      logic [5:0] row_q;
      logic [5:0] row_after;
      logic [5:0] resume_bank_row;

      assign row_after = (row_q == 6'(ROWS - 1)) ? 6'd0 : row_q + 6'd1;

      if (bank < 3) begin : g_resume_row
        assign resume_bank_row = (resume_index[1:0] <= 2'(bank)) ? resume_index[7:2] :
                                 (resume_index[7:2] == 6'(ROWS - 1)) ? 6'd0 : resume_index[7:2] + 6'd1;
      end else begin : g_resume_same
        assign resume_bank_row = resume_index[7:2];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_q <= 6'd0;
        end else if (flush[thread]) begin
          row_q <= resume_bank_row;
        end else if (bank_clear[bank]) begin
          row_q <= row_after;
        end
      end

      // A fault or restart arriving this cycle holds its entry back, so the
      // fault tracker never records an entry that has just left.
      logic [5:0] stopping;

      for (genvar port = 0; port < 6; port++) begin : g_port
        assign stopping[port] = completion_valid[port]
                              & (completion_thread[port] == 1'(thread))
                              & (completion_fault[port] | completion_restart[port])
                              & (completion_index[8*port +: 2] == 2'(bank))
                              & (completion_index[8*port+2 +: 6] == row_q);
      end

      assign bank_retirable[bank]      = |(retirable_bank & select_q) & ~(|stopping);
      assign bank_checkpoint[bank]     = |(checkpoint_bank & select_q);
      assign bank_fault[bank]          = |(fault_bank & select_q);
      assign bank_serialize_done[bank] = |(serialize_done_bank & select_q);
      assign bank_stop[bank]           = |(stop_bank & select_q);
      assign bank_clear[bank]          = retiring[thread] & chain[bank];

      for (genvar row = 0; row < ROWS; row++) begin : g_clear
        assign retire_clear[BASE + 4*row + bank] = bank_clear[bank] & select_q[row];
      end
    end

    // Done entries from the head onwards. Bank b belongs to the run when
    // every bank from the head's bank up to b, in age order, is retirable,
    // so the run needs no rotation into age order.
    logic [15:0] runs;

    for (genvar start = 0; start < 4; start++) begin : g_start
      assign runs[4*start] = bank_retirable[start];
      for (genvar step = 1; step < 4; step++) begin : g_step
        assign runs[4*start + step] = runs[4*start + step - 1] & bank_retirable[(start + step) % 4];
      end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_chain
      logic [3:0] term;
      for (genvar start = 0; start < 4; start++) begin : g_start
        assign term[start] = low_select[start] & runs[4*start + (bank - start + 4) % 4];
      end
      assign chain[bank] = |term;
    end

    assign count        = 3'(chain[0]) + 3'(chain[1]) + 3'(chain[2]) + 3'(chain[3]);
    assign release_here = 3'(chain[0] & bank_checkpoint[0]) + 3'(chain[1] & bank_checkpoint[1])
                        + 3'(chain[2] & bank_checkpoint[2]) + 3'(chain[3] & bank_checkpoint[3]);

    assign head_fault[thread]          = |(bank_fault & low_select);
    assign head_serialize_done[thread] = |(bank_serialize_done & low_select);
    assign head_stop[thread]           = |(bank_stop & low_select);
    assign head_checkpoint[thread]     = |(bank_checkpoint & low_select);

    assign has_retire[thread]            = |(bank_retirable & low_select) & ~retire_block[thread];
    assign window_count[3*thread +: 3]   = count;
    assign thread_release[3*thread +: 3] = release_here;
    assign taken                         = retire_count[3*thread +: 3];

    // head update, with the sums formed ahead of the late count
    logic [31:0] head_plus;

    for (genvar amount = 1; amount <= 4; amount++) begin : g_plus
      assign head_plus[8*(amount-1) +: 8] = index_add(head_index, 3'(amount));
    end

    always_comb begin
      if (flush[thread]) begin
        head_next = resume[8*thread +: 8];
      end else if (taken == 3'd0) begin
        head_next = head_index;
      end else begin
        case (taken)
          3'd1:    head_next = head_plus[0 +: 8];
          3'd2:    head_next = head_plus[8 +: 8];
          3'd3:    head_next = head_plus[16 +: 8];
          default: head_next = head_plus[24 +: 8];
        endcase
      end
    end

    logic [7:0] head_index_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_index_q <= 8'd0;
      end else begin
        head_index_q <= head_next;
      end
    end

    assign head_q[8*thread +: 8] = head_index_q;

    // ------------------------------------------------------------------------
    //  Stop search, at or above the head and from entry 0
    // ------------------------------------------------------------------------

    logic [255:0]    stop_all;
    logic [255:0]    stop_upper;
    logic [8:0]      first_upper;
    logic [8:0]      first_any;
    logic [7:0]      first_index;
    logic [8:0]      distance;
    logic [ROWS-1:0] row_above_q;
    logic [ROWS-1:0] resume_above;
    logic [3:0]      bank_from_head;

    // Rows past the head's row are kept in flops. The head's row advances
    // when the entry of the last bank retires, and the mask moves one row.
    assign resume_above[0] = 1'b0;

    for (genvar row = 1; row < ROWS; row++) begin : g_above
      assign resume_above[row] = resume_index[7:2] < 6'(row);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_above_q <= ~ROWS'(1);
      end else if (flush[thread]) begin
        row_above_q <= resume_above;
      end else if (bank_clear[3]) begin
        row_above_q <= row_this[ROWS-1] ? ~ROWS'(1) : {row_above_q[ROWS-2:0], 1'b0};
      end
    end

    assign bank_from_head[0] = low == 2'd0;
    assign bank_from_head[1] = low <= 2'd1;
    assign bank_from_head[2] = low <= 2'd2;
    assign bank_from_head[3] = 1'b1;

    always_comb begin
      stop_all   = '0;
      stop_upper = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        stop_all[entry]   = stop[BASE + entry];
        stop_upper[entry] = stop[BASE + entry]
                          & (row_above_q[entry / 4] | (row_this[entry / 4] & bank_from_head[entry % 4]));
      end
    end

    assign first_upper = lowest_set(stop_upper);
    assign first_any   = lowest_set(stop_all);
    assign first_index = first_upper[8] ? first_upper[7:0] : first_any[7:0];

    // The distance is formed one cycle after the search, from the head and
    // occupancy that the search saw, to keep the subtraction off its path.
    logic       found_q;
    logic       upper_q;
    logic [7:0] first_q;
    logic [7:0] searched_head_q;
    logic [8:0] searched_occupancy_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        found_q <= 1'b0;
      end else begin
        found_q <= first_any[8];
      end
    end

    always_ff @(posedge clk) begin
      upper_q              <= first_upper[8];
      first_q              <= first_index;
      searched_head_q      <= head_index;
      searched_occupancy_q <= occupancy[9*thread +: 9];
    end

    always_comb begin
      if (!found_q) begin
        distance = searched_occupancy_q;
      end else if (upper_q) begin
        distance = {1'b0, first_q - searched_head_q};
      end else begin
        distance = {1'b0, first_q} + 9'(ENTRIES) - {1'b0, searched_head_q};
      end
    end

    logic [8:0] distance_q;
    logic [8:0] occupancy_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        distance_q  <= 9'd0;
        occupancy_q <= 9'd0;
      end else begin
        distance_q  <= distance;
        occupancy_q <= searched_occupancy_q;
      end
    end

    assign stop_distance[9*thread +: 9]    = distance_q;
    assign status_occupancy[9*thread +: 9] = occupancy_q;
  end

  // ==========================================================================
  //  Retire turn
  // ==========================================================================

  logic       turn_q;
  logic       forced;
  logic       forced_thread;
  logic       normal;
  logic       normal_thread;
  logic       retire_thread;
  logic [2:0] count_out;
  logic [2:0] release_count;

  // A done serializing entry retires alone ahead of the turn. Two such
  // entries are granted in two cycles, thread 0 first.
  assign forced          = |serialize_retire;
  assign forced_thread   = ~serialize_retire[0];
  assign serialize_grant = {serialize_retire[1] & ~serialize_retire[0], serialize_retire[0]};

  assign normal        = ~forced & (|has_retire);
  assign normal_thread = has_retire[turn_q] ? turn_q : ~turn_q;

  // the thread that retires this cycle, as the status and head see it
  for (genvar thread = 0; thread < 2; thread++) begin : g_retiring
    assign retiring[thread] = ~forced & has_retire[thread]
                            & ((turn_q == 1'(thread)) | ~has_retire[1 - thread]);
    assign retire_count[3*thread +: 3] = retiring[thread] ? window_count[3*thread +: 3] : 3'd0;
  end

  assign retire_thread = forced ? forced_thread : normal_thread;
  assign count_out     = forced ? 3'd1 : window_count[3*normal_thread +: 3];
  assign release_count = forced ? {2'b0, head_checkpoint[forced_thread]}
                                : thread_release[3*normal_thread +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q            <= 1'b0;
      rn_retire_valid   <= 1'b0;
      rn_retire_thread  <= 1'b0;
      rn_retire_count   <= 3'd0;
      rn_retire_release <= 3'd0;
    end else begin
      rn_retire_valid <= forced | normal;
      if (normal) begin
        turn_q <= ~normal_thread;
      end
      if (forced | normal) begin
        rn_retire_thread  <= retire_thread;
        rn_retire_count   <= count_out;
        rn_retire_release <= release_count;
      end
    end
  end

endmodule
