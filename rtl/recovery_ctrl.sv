// ============================================================================
//  recovery_ctrl.sv               recovery decisions, restore bus and redirect
// ============================================================================

module recovery_ctrl #(
  parameter int ROB_ENTRIES = 512,
  parameter int DRAIN       = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // head state
  input  logic [15:0]  head,
  input  logic [17:0]  occupancy,
  input  logic [1:0]   head_fault,
  input  logic [1:0]   head_serialize_done,
  input  logic [1:0]   head_stop,

  // interrupts
  input  logic [1:0]   irq_valid,
  input  logic [5:0]   irq_line,

  // completions at the ports and captured
  input  logic [5:0]   cp_valid,
  input  logic [5:0]   cp_thread,
  input  logic [47:0]  cp_index,
  input  logic [5:0]   cp_fault,
  input  logic [5:0]   cp_restart,
  input  logic [5:0]   completion_valid,
  input  logic [5:0]   completion_thread,
  input  logic [47:0]  completion_index,
  input  logic [5:0]   completion_fault,
  input  logic [5:0]   completion_restart,

  // oldest stop records and vector bases
  input  logic [11:0]  tracker_cause,
  input  logic [95:0]  tracker_address,
  input  logic [95:0]  vbase,

  // head payload copies
  input  logic [1:0]   copy_match,
  input  logic [127:0] copy_payload,
  output logic [1:0]   waiting,

  // serializing entry retirement
  output logic [1:0]   serialize_retire,
  input  logic [1:0]   serialize_grant,

  // thread control
  output logic [1:0]   decide,
  output logic [1:0]   busy,
  output logic [1:0]   completion_block,
  output logic [1:0]   retire_block,
  output logic [1:0]   flush,
  output logic [15:0]  resume,

  // checkpoint read
  output logic         checkpoint_read,
  output logic         checkpoint_thread,
  output logic [5:0]   checkpoint_id,

  // restore and redirect
  output logic         rn_restore_valid,
  output logic         rn_restore_thread,
  output logic [1:0]   rn_restore_kind,
  output logic [7:0]   rn_restore_entry,
  output logic [7:0]   rn_restore_resume,
  output logic         fr_redirect_valid,
  output logic         fr_redirect_thread,
  output logic [47:0]  fr_redirect_pc,

  // trap record and counters
  output logic         trap_valid,
  output logic         trap_thread,
  output logic [1:0]   trap_kind,
  output logic [6:0]   trap_cause,
  output logic [9:0]   trap_flags,
  output logic [47:0]  trap_pc,
  output logic [47:0]  trap_addr,
  output logic         recovery_valid,
  output logic         recovery_thread
);

  localparam int ENTRIES     = ROB_ENTRIES / 2;
  localparam int DRAIN_WIDTH = $clog2(DRAIN + 2);

  localparam logic [1:0] KIND_FAULT     = 2'd1;
  localparam logic [1:0] KIND_SERIALIZE = 2'd2;
  localparam logic [1:0] KIND_INTERRUPT = 2'd3;

  logic [1:0] busy_q;
  logic [1:0] waiting_q;
  logic [3:0] kind_q;
  logic [5:0] line_q;
  logic [1:0] serialize_pending_q;
  logic       first_q;
  logic       serve_q;
  logic       serve_thread_q;
  logic       issue;
  logic       queue_thread;
  logic [1:0] issue_ready;

  assign busy    = busy_q;
  assign waiting = waiting_q;

  // ==========================================================================
  //  Decisions, one per thread per cycle
  // ==========================================================================

  logic [1:0] occupied;
  logic [1:0] decide_fault;
  logic [1:0] decide_serialize;
  logic [1:0] decide_interrupt;

  // A fault or restart completion to the head reaches its status bits two
  // cycles after the ports: head_marking_port in its own cycle, when it is
  // at the ports, and head_marking_captured in the next, when it is
  // captured. Both hold an interrupt off, or an interrupt decided in between
  // would flush an entry that has already run. The captured one also holds
  // a serialize decision off, which would retire the entry before a fault
  // that the completion carries reaches the status ("Commit unit:
  // interface", section 3.1).
  logic [1:0] head_marking_port;
  logic [1:0] head_marking_captured;

  always_comb begin
    head_marking_port     = '0;
    head_marking_captured = '0;
    for (int thread = 0; thread < 2; thread++) begin
      for (int port = 0; port < 6; port++) begin
        if (cp_valid[port] && (cp_fault[port] || cp_restart[port])
            && (cp_thread[port] == 1'(thread))
            && (cp_index[8*port +: 8] == head[8*thread +: 8])) begin
          head_marking_port[thread] = 1'b1;
        end
        if (completion_valid[port] && (completion_fault[port] || completion_restart[port])
            && (completion_thread[port] == 1'(thread))
            && (completion_index[8*port +: 8] == head[8*thread +: 8])) begin
          head_marking_captured[thread] = 1'b1;
        end
      end
    end
  end

  for (genvar thread = 0; thread < 2; thread++) begin : g_decide
    assign occupied[thread]         = occupancy[9*thread +: 9] != 9'd0;
    assign decide_fault[thread]     = ~busy_q[thread] & head_fault[thread];
    assign decide_serialize[thread] = ~busy_q[thread] & ~head_fault[thread] & head_serialize_done[thread]
                                    & ~head_marking_captured[thread];

    // A faulting or serializing head, done or not, holds an interrupt off. A
    // serializing entry may already have run, and a flush would run it again.
    assign decide_interrupt[thread] = ~busy_q[thread] & ~head_stop[thread]
                                    & ~head_marking_port[thread] & ~head_marking_captured[thread]
                                    & irq_valid[thread] & occupied[thread];
    assign decide[thread]           = decide_fault[thread] | decide_serialize[thread]
                                    | decide_interrupt[thread];

    // A fault or done serializing entry at the head has nothing to retire,
    // so only a possible interrupt needs to hold retirement back here.
    assign retire_block[thread] = busy_q[thread] | (irq_valid[thread] & occupied[thread]);
  end

  assign serialize_retire = serialize_pending_q;

  // ==========================================================================
  //  Restore bus, in order of decision
  // ==========================================================================

  for (genvar thread = 0; thread < 2; thread++) begin : g_ready
    assign issue_ready[thread] = waiting_q[thread] & copy_match[thread]
                               & (~serialize_pending_q[thread] | serialize_grant[thread]);
  end

  assign queue_thread      = (&waiting_q) ? first_q : waiting_q[1];
  assign issue             = issue_ready[queue_thread];
  assign checkpoint_read   = issue;
  assign checkpoint_thread = queue_thread;
  assign checkpoint_id     = copy_payload[64*queue_thread + 48 +: 6];

  logic [1:0] still_waiting;
  logic       first_next;

  for (genvar thread = 0; thread < 2; thread++) begin : g_wait
    assign still_waiting[thread] = waiting_q[thread] & ~(issue & (queue_thread == 1'(thread)));
  end

  // thread 0 first when both decide in one cycle
  always_comb begin
    first_next = first_q;
    if (&decide) begin
      first_next = 1'b0;
    end else if (decide[0]) begin
      first_next = still_waiting[1];
    end else if (decide[1]) begin
      first_next = ~still_waiting[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q        <= 1'b0;
      serve_q        <= 1'b0;
      serve_thread_q <= 1'b0;
    end else begin
      first_q        <= first_next;
      serve_q        <= issue;
      serve_thread_q <= queue_thread;
    end
  end

  // ==========================================================================
  //  Thread recovery state
  // ==========================================================================

  logic [1:0] block_delayed_q;

  for (genvar thread = 0; thread < 2; thread++) begin : g_state
    logic [DRAIN_WIDTH-1:0] drain_q;
    logic [DRAIN_WIDTH-1:0] drain_next;
    logic [7:0]             head_index;
    logic [7:0]             head_after;
    logic                   serving;

    assign head_index = head[8*thread +: 8];
    assign head_after = (head_index == 8'(ENTRIES - 1)) ? 8'd0 : head_index + 8'd1;
    assign serving    = issue & (queue_thread == 1'(thread));

    // the restore leaves the flops this cycle, and the thread empties
    assign flush[thread]          = serve_q & (serve_thread_q == 1'(thread));
    assign resume[8*thread +: 8]  = (kind_q[2*thread +: 2] == KIND_SERIALIZE) ? head_after : head_index;

    always_comb begin
      if (flush[thread]) begin
        drain_next = DRAIN_WIDTH'(DRAIN + 1);
      end else if (drain_q != '0) begin
        drain_next = drain_q - 1'b1;
      end else begin
        drain_next = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_q[thread]              <= 1'b0;
        waiting_q[thread]           <= 1'b0;
        serialize_pending_q[thread] <= 1'b0;
        block_delayed_q[thread]     <= 1'b0;
        drain_q                     <= '0;
      end else begin
        busy_q[thread]              <= decide[thread] | still_waiting[thread] | serving
                                     | (drain_next != '0);
        waiting_q[thread]           <= decide[thread] | still_waiting[thread];
        serialize_pending_q[thread] <= decide_serialize[thread]
                                     | (serialize_pending_q[thread] & ~serialize_grant[thread]);
        block_delayed_q[thread]     <= busy_q[thread];
        drain_q                     <= drain_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kind_q[2*thread +: 2] <= KIND_FAULT;
        line_q[3*thread +: 3] <= 3'd0;
      end else if (decide[thread]) begin
        kind_q[2*thread +: 2] <= decide_fault[thread]     ? KIND_FAULT :
                                 decide_serialize[thread] ? KIND_SERIALIZE : KIND_INTERRUPT;
        line_q[3*thread +: 3] <= irq_line[3*thread +: 3];
      end
    end

    // completions from the decision to the end of the drain window
    assign completion_block[thread] = busy_q[thread] | block_delayed_q[thread];
  end

  // ==========================================================================
  //  Restore and redirect output flops
  // ==========================================================================

  logic [1:0]  load_kind;
  logic [47:0] load_pc;
  logic [95:0] thread_pc;
  logic        output_clk;

  // trap vector, or the restart PC of a serializing entry, for each thread
  // ahead of the thread choice
  for (genvar thread = 0; thread < 2; thread++) begin : g_pc
    logic [1:0] kind;
    logic [6:0] cause;

    assign kind  = kind_q[2*thread +: 2];
    assign cause = (kind == KIND_INTERRUPT) ? {4'b1000, line_q[3*thread +: 3]}
                                            : {1'b0, tracker_cause[6*thread +: 6]};

    assign thread_pc[48*thread +: 48] = (kind == KIND_SERIALIZE)
                                      ? tracker_address[48*thread +: 48]
                                      : vbase[48*thread +: 48] + {35'd0, cause, 6'd0};
  end

  assign load_kind = kind_q[2*serve_thread_q +: 2];

  // the new PC is registered with the checkpoint read, a cycle ahead of the
  // output flops
  logic pc_clk;

  clock_gate u_pc_gate (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (pc_clk)
  );

  always_ff @(posedge pc_clk) begin
    load_pc <= thread_pc[48*queue_thread +: 48];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rn_restore_valid  <= 1'b0;
      fr_redirect_valid <= 1'b0;
    end else begin
      rn_restore_valid  <= serve_q;
      fr_redirect_valid <= serve_q;
    end
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (serve_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      rn_restore_thread  <= 1'b0;
      rn_restore_kind    <= 2'd0;
      rn_restore_entry   <= 8'd0;
      rn_restore_resume  <= 8'd0;
      fr_redirect_thread <= 1'b0;
      fr_redirect_pc     <= 48'd0;
    end else begin
      rn_restore_thread  <= serve_thread_q;
      rn_restore_kind    <= load_kind;
      rn_restore_entry   <= head[8*serve_thread_q +: 8];
      rn_restore_resume  <= resume[8*serve_thread_q +: 8];
      fr_redirect_thread <= serve_thread_q;
      fr_redirect_pc     <= load_pc;
    end
  end

  // ==========================================================================
  //  Trap record and counters, in the cycle of the redirect
  // ==========================================================================

  // The records behind these muxes stay still until the drain window ends.
  assign trap_valid      = rn_restore_valid & (rn_restore_kind != KIND_SERIALIZE);
  assign trap_thread     = rn_restore_thread;
  assign trap_kind       = rn_restore_kind;
  assign trap_cause      = (rn_restore_kind == KIND_INTERRUPT) ? {4'b1000, line_q[3*rn_restore_thread +: 3]}
                                                               : {1'b0, tracker_cause[6*rn_restore_thread +: 6]};
  assign trap_flags      = copy_payload[64*rn_restore_thread + 54 +: 10];
  assign trap_pc         = copy_payload[64*rn_restore_thread +: 48];
  assign trap_addr       = (rn_restore_kind == KIND_INTERRUPT) ? 48'd0
                                                               : tracker_address[48*rn_restore_thread +: 48];
  assign recovery_valid  = rn_restore_valid;
  assign recovery_thread = rn_restore_thread;

endmodule
