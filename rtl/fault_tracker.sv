// ============================================================================
//  fault_tracker.sv               oldest stop event of one thread
// ============================================================================

module fault_tracker #(
  parameter int ROB_ENTRIES = 512,
  parameter int THREAD      = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // registered completions
  input  logic [5:0]   completion_valid,
  input  logic [5:0]   completion_thread,
  input  logic [47:0]  completion_index,
  input  logic [5:0]   completion_fault,
  input  logic [5:0]   completion_restart,
  input  logic [35:0]  completion_cause,
  input  logic [287:0] completion_address,
  input  logic         completion_block,

  // thread state
  input  logic [7:0]   head,
  input  logic [7:0]   tail,
  input  logic [8:0]   occupancy,

  // group written this cycle
  input  logic [3:0]   alloc_slots,
  input  logic         alloc_thread,
  input  logic [3:0]   alloc_serialize,

  input  logic         flush,

  // record of the oldest stop
  output logic [5:0]   cause,
  output logic [47:0]  address
);

  localparam int ENTRIES = ROB_ENTRIES / 2;

  function automatic logic [7:0] index_add(input logic [7:0] index, input logic [2:0] amount);
    logic [8:0] sum;
    sum = {1'b0, index} + {6'b0, amount};
    if (sum >= 9'(ENTRIES)) begin
      sum = sum - 9'(ENTRIES);
    end
    index_add = sum[7:0];
  endfunction

  // index comparison as a tree of bit pairs, to keep it shallow
  function automatic logic index_below(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] below;
    logic [7:0] same;
    logic [3:0] below_pair;
    logic [3:0] same_pair;
    logic [1:0] below_quad;
    logic       same_upper;
    below = ~left & right;
    same  = ~(left ^ right);
    for (int pair = 0; pair < 4; pair++) begin
      below_pair[pair] = below[2*pair+1] | (same[2*pair+1] & below[2*pair]);
      same_pair[pair]  = same[2*pair+1] & same[2*pair];
    end
    for (int quad = 0; quad < 2; quad++) begin
      below_quad[quad] = below_pair[2*quad+1] | (same_pair[2*quad+1] & below_pair[2*quad]);
    end
    same_upper  = same_pair[3] & same_pair[2];
    index_below = below_quad[1] | (same_upper & below_quad[0]);
  endfunction

  logic       tracked_valid;
  logic [7:0] tracked_index;
  logic       tracked_wrapped;
  logic       head_below_tail;
  logic       head_above_tail;
  logic       full;

  assign tracked_wrapped = index_below(tracked_index, head);
  assign head_below_tail = index_below(head, tail);
  assign head_above_tail = index_below(tail, head);
  assign full            = occupancy == 9'(ENTRIES);

  // ==========================================================================
  //  Candidates
  // ==========================================================================

  // An entry's age is judged against the head without a subtraction. An
  // index below the head has wrapped and is younger than one at or above it.
  logic [5:0]  wrapped;
  logic [5:0]  on_tracked;
  logic [5:0]  candidate;
  logic [5:0]  stop_event;
  logic [11:0] rank;

  for (genvar port = 0; port < 6; port++) begin : g_port
    logic [7:0] index;
    logic       allocated;
    logic       older_than_tracked;

    logic       outside;

    assign index         = completion_index[8*port +: 8];
    assign wrapped[port] = index_below(index, head);

    // an index past the thread's last entry is never allocated
    if (ENTRIES < 256) begin : g_partial
      assign outside = index >= 8'(ENTRIES);
    end else begin : g_whole
      assign outside = 1'b0;
    end

    always_comb begin
      if (outside) begin
        allocated = 1'b0;
      end else if (head_below_tail) begin
        allocated = ~wrapped[port] & index_below(index, tail);
      end else if (head_above_tail) begin
        allocated = ~wrapped[port] | index_below(index, tail);
      end else begin
        allocated = full;
      end
    end

    assign on_tracked[port]   = tracked_valid & (index == tracked_index);
    assign older_than_tracked = (wrapped[port] != tracked_wrapped) ? ~wrapped[port]
                                                                   : index_below(index, tracked_index);
    assign stop_event[port]   = completion_fault[port] | completion_restart[port];
    assign rank[2*port +: 2]  = completion_fault[port]   ? 2'd0 :
                                completion_restart[port] ? 2'd1 : 2'd2;

    // The tracked entry takes every completion to it. Another entry takes
    // its place only with a fault or restart, and only if it is older.
    assign candidate[port] = completion_valid[port]
                           & (completion_thread[port] == 1'(THREAD))
                           & ~completion_block
                           & allocated
                           & (on_tracked[port] | (stop_event[port] & (~tracked_valid | older_than_tracked)));
  end

  // ==========================================================================
  //  Winner by age, then by kind and port
  // ==========================================================================

  logic [35:0] beats;
  logic [5:0]  winner;

  for (genvar port = 0; port < 6; port++) begin : g_winner
    for (genvar other = 0; other < 6; other++) begin : g_other
      if (other == port) begin : g_self
        assign beats[6*port + other] = 1'b1;
      end else begin : g_pair
        logic [7:0] index_port;
        logic [7:0] index_other;
        logic       port_first;

        assign index_port  = completion_index[8*port +: 8];
        assign index_other = completion_index[8*other +: 8];
        // fault before restart before a plain completion, then the lower port
        assign port_first  = (port < other) ? (rank[2*port +: 2] <= rank[2*other +: 2])
                                            : (rank[2*port +: 2] <  rank[2*other +: 2]);

        assign beats[6*port + other] = (index_port == index_other)       ? port_first :
                                       (wrapped[port] != wrapped[other]) ? ~wrapped[port] :
                                                                           index_below(index_port, index_other);
      end
    end

    assign winner[port] = candidate[port] & (&(beats[6*port +: 6] | ~candidate));
  end

  logic [7:0]  winner_index;
  logic [5:0]  winner_cause;
  logic [47:0] winner_address;

  always_comb begin
    winner_index   = '0;
    winner_cause   = '0;
    winner_address = '0;
    for (int port = 0; port < 6; port++) begin
      winner_index   = winner_index   | ({8{winner[port]}}  & completion_index[8*port +: 8]);
      winner_cause   = winner_cause   | ({6{winner[port]}}  & completion_cause[6*port +: 6]);
      winner_address = winner_address | ({48{winner[port]}} & completion_address[48*port +: 48]);
    end
  end

  // ==========================================================================
  //  Serializing entry from dispatch
  // ==========================================================================

  // A serializing entry written into a thread with no stop becomes the
  // oldest stop; its restart PC arrives with its completion.
  logic [3:0] serialize_slots;
  logic [2:0] first_slot;
  logic       from_dispatch;

  // Valid slots run from slot 0 up, so the first serialize bit of the group
  // names a valid slot whenever any valid slot carries one.
  assign serialize_slots = alloc_slots & alloc_serialize;
  assign first_slot      = alloc_serialize[0] ? 3'd0 :
                           alloc_serialize[1] ? 3'd1 :
                           alloc_serialize[2] ? 3'd2 : 3'd3;
  assign from_dispatch   = (alloc_thread == 1'(THREAD)) & (|serialize_slots) & ~tracked_valid;

  // ==========================================================================
  //  Record
  // ==========================================================================

  logic        load;
  logic        cause_load;
  logic        record_clk;
  logic [7:0]  index_q;
  logic [5:0]  cause_q;
  logic [47:0] address_q;

  // Every completion to the stop entry gives its address, but the cause
  // changes only with a fault or with a new entry.
  assign load       = |candidate | from_dispatch;
  assign cause_load = |(winner & (completion_fault | ~on_tracked));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tracked_valid <= 1'b0;
    end else if (load) begin
      tracked_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cause_load) begin
      cause_q <= winner_cause;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  // the winner mux is empty when no completion loads
  always_ff @(posedge record_clk) begin
    index_q   <= winner_index | ({8{~(|candidate)}} & index_add(tail, first_slot));
    address_q <= winner_address;
  end

  assign tracked_index = index_q;
  assign cause         = cause_q;
  assign address       = address_q;

endmodule
