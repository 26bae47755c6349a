// ============================================================================
//  alloc_ctrl.sv                  dispatch input, tails, occupancy and ready
// ============================================================================

module alloc_ctrl #(
  parameter int ROB_ENTRIES = 512
) (
  input  logic        clk,
  input  logic        rst_n,

  // dispatch
  input  logic [3:0]  rn_disp_valid,
  input  logic        rn_disp_thread,
  input  logic [3:0]  rn_disp_serialize,
  input  logic [3:0]  rn_disp_ckpt,
  output logic [1:0]  rn_disp_ready,

  // recovery control
  input  logic [1:0]  busy,
  input  logic [1:0]  decide,
  input  logic [1:0]  flush,
  input  logic [15:0] resume,

  // this cycle's retirement
  input  logic [5:0]  retire_count,

  // group written this cycle
  output logic [3:0]  alloc_slots,
  output logic        alloc_thread,
  output logic [7:0]  alloc_tail,
  output logic [3:0]  alloc_serialize,
  output logic [3:0]  alloc_checkpoint,

  // thread state
  output logic [15:0] tail,
  output logic [17:0] occupancy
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

  // ==========================================================================
  //  Dispatch input flops
  // ==========================================================================

  logic [3:0] held_valid;
  logic       held_thread;
  logic [3:0] held_serialize;
  logic [3:0] held_checkpoint;
  logic [1:0] held_ready;

  // The ready seen by rename at the capture edge is kept beside the group,
  // so the take is decided without logic between the pins and the flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 4'd0;
      held_ready <= 2'd0;
    end else begin
      held_valid <= rn_disp_valid;
      held_ready <= rn_disp_ready;
    end
  end

  always_ff @(posedge clk) begin
    held_thread     <= rn_disp_thread;
    held_serialize  <= rn_disp_serialize;
    held_checkpoint <= rn_disp_ckpt;
  end

  // ==========================================================================
  //  Group accepted this cycle
  // ==========================================================================

  logic       accept;
  logic [2:0] group_size;

  // a group captured while its thread recovers is discarded
  assign accept           = held_valid[0] & held_ready[held_thread] & ~busy[held_thread];
  assign alloc_slots      = held_valid & {4{accept}};
  assign alloc_thread     = held_thread;
  assign alloc_tail       = tail[8*held_thread +: 8];
  assign alloc_serialize  = held_serialize;
  assign alloc_checkpoint = held_checkpoint;
  assign group_size       = 3'(held_valid[0]) + 3'(held_valid[1])
                          + 3'(held_valid[2]) + 3'(held_valid[3]);

  // ==========================================================================
  //  Tail, occupancy and ready per thread
  // ==========================================================================

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    logic [7:0]  tail_q;
    logic [7:0]  tail_grown;
    logic [8:0]  occupancy_q;
    logic        ready_q;
    logic        growing;
    logic [2:0]  added;
    logic [2:0]  removed;
    logic [8:0]  grown;
    logic [80:0] shifted;
    logic [44:0] less;
    logic [8:0]  occupancy_next;
    logic [10:0] committed;
    logic        ready_next;

    assign growing = accept & (held_thread == 1'(thread));
    assign added   = growing ? group_size : 3'd0;
    assign removed = retire_count[3*thread +: 3];
    assign grown   = occupancy_q + {6'd0, added};

    // the tail sum waits for the size alone, and the accept only selects it
    assign tail_grown = index_add(tail_q, group_size);

    // The occupancy moves by -4 to +4. Every result is formed from the
    // flops and picked by the group size first, so the late retire count
    // only selects among five.
    for (genvar step = 0; step < 9; step++) begin : g_step
      assign shifted[9*step +: 9] = occupancy_q + 9'(step) - 9'd4;
    end

    for (genvar amount = 0; amount <= 4; amount++) begin : g_less
      assign less[9*amount +: 9] = shifted[9*(4 + added - amount) +: 9];
    end

    // A retire count never exceeds four, so the last choice covers the rest
    always_comb begin
      case (removed)
        3'd0:    occupancy_next = less[0 +: 9];
        3'd1:    occupancy_next = less[9 +: 9];
        3'd2:    occupancy_next = less[18 +: 9];
        3'd3:    occupancy_next = less[27 +: 9];
        default: occupancy_next = less[36 +: 9];
      endcase
    end

    // Room for the group held now, a group that may be taken this cycle
    // and one more group behind it.
    assign committed  = {2'd0, grown} + (ready_q ? 11'd4 : 11'd0) + 11'd4;
    assign ready_next = ~busy[thread] & ~decide[thread] & (committed <= 11'(ENTRIES));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q      <= 8'd0;
        occupancy_q <= 9'd0;
        ready_q     <= 1'b0;
      end else begin
        ready_q <= ready_next;
        if (flush[thread]) begin
          tail_q      <= resume[8*thread +: 8];
          occupancy_q <= 9'd0;
        end else begin
          tail_q      <= growing ? tail_grown : tail_q;
          occupancy_q <= occupancy_next;
        end
      end
    end

    assign tail[8*thread +: 8]      = tail_q;
    assign occupancy[9*thread +: 9] = occupancy_q;
    assign rn_disp_ready[thread]    = ready_q;
  end

endmodule
