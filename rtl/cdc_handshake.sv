// ============================================================================
//  cdc_handshake.sv               four-phase register access crossing
// ============================================================================

module cdc_handshake (
  // hclk side
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         send,
  input  logic         send_write,
  input  logic [11:2]  send_addr,
  input  logic [31:0]  send_wdata,
  output logic         free,
  output logic         done,
  output logic         failed,
  output logic [31:0]  done_rdata,
  output logic         done_error,
  output logic         core_ready,

  // clk_core side
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         csr_req_valid,
  output logic         csr_req_write,
  output logic [11:2]  csr_req_addr,
  output logic [31:0]  csr_req_wdata,
  input  logic         csr_resp_valid,
  input  logic [31:0]  csr_resp_rdata,
  input  logic         csr_resp_error
);

  // Cycles the hclk side stays quiet after hresetn. They cover the core side
  // still serving a request dropped by that reset and its acknowledge
  // crossing back, so that no late acknowledge is taken for the next
  // request. Seven cycles hold while clk_core is at least as fast as hclk.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;
  logic core_armed;
  logic core_down_seen;
  logic core_down_echo;

  // ==========================================================================
  //  hclk side
  // ==========================================================================

  logic [2:0]  quiet;
  logic        held_clock;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;

  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Core reset copy, taken from the armed level of the core side. The
  // synchronizer has no reset of its own, so that it is valid in the first
  // cycle after hresetn and the first transfer is taken.
  sync_2ff u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_armed),
    .q     (core_ready)
  );

  // Echo of a low core_ready back to the core side. The core side stays
  // unarmed until the echo arrives, so even a core reset too short to be
  // sampled here is seen, and the request it interrupted is dropped. The
  // echo is set in reset, when no request can be up.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_down_seen <= 1'b1;
    end else begin
      core_down_seen <= !core_ready;
    end
  end

  assign failed = request && !core_ready;

  // request level
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (done || failed) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      quiet <= QUIET_CYCLES;
    end else if (quiet != 3'd0) begin
      quiet <= quiet - 3'd1;
    end
  end

  assign done = request && acknowledge_seen;
  assign free = !request && !acknowledge_seen && (quiet == 3'd0) && core_ready;

  // held request data, no reset
  clock_gate u_held_gate (
    .clk     (hclk),
    .en      (send),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write <= send_write;
    held_addr  <= send_addr;
    held_wdata <= send_wdata;
  end

  // ==========================================================================
  //  clk_core side
  // ==========================================================================

  logic [1:0]  settle;
  logic        start;
  logic        busy;
  logic        capture_clock;
  logic        response_clock;
  logic [31:0] response_rdata;
  logic        response_error;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff u_core_down_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (core_down_seen),
    .q     (core_down_echo)
  );

  // Both synchronizers show their reset value for two cycles after a core
  // reset. Arming then waits for the echo and for a low request, so a
  // request raised before or during the reset is never served after it.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      settle     <= 2'b00;
      core_armed <= 1'b0;
    end else begin
      settle     <= {settle[0], 1'b1};
      core_armed <= core_armed || (settle[1] && core_down_echo && !request_seen);
    end
  end

  assign start = core_armed && request_seen && !acknowledge && !busy;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      csr_req_valid <= 1'b0;
      busy          <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      csr_req_valid <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (csr_resp_valid) begin
        busy <= 1'b0;
      end
      if (busy && csr_resp_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // request taken over from the held hclk data
  clock_gate u_capture_gate (
    .clk     (clk_core),
    .en      (start),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    csr_req_write <= held_write;
    csr_req_addr  <= held_addr;
    csr_req_wdata <= held_wdata;
  end

  // response, held while the acknowledge is high
  clock_gate u_response_gate (
    .clk     (clk_core),
    .en      (busy && csr_resp_valid),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_rdata <= csr_resp_rdata;
    response_error <= csr_resp_error;
  end

  assign done_rdata = response_rdata;
  assign done_error = response_error;

endmodule
