// ============================================================================
//  ckpt_store.sv                  rename map snapshots and restore map
// ============================================================================

module ckpt_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // snapshot write pins
  input  logic         rn_ckpt_valid,
  input  logic         rn_ckpt_thread,
  input  logic [5:0]   rn_ckpt_id,
  input  logic [511:0] rn_ckpt_map,

  // restore read
  input  logic         read,
  input  logic         read_thread,
  input  logic [5:0]   read_id,

  output logic [511:0] rn_restore_map
);

  // ==========================================================================
  //  Snapshot input and read flops
  // ==========================================================================

  logic         write_valid_q;
  logic         write_thread_q;
  logic [5:0]   write_id_q;
  logic         read_valid_q;
  logic         read_thread_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      write_valid_q <= rn_ckpt_valid;
      read_valid_q  <= read;
    end
  end

  always_ff @(posedge clk) begin
    write_thread_q <= rn_ckpt_thread;
    write_id_q     <= rn_ckpt_id;
    read_thread_q  <= read_thread;
  end

  // ==========================================================================
  //  Pairs A (bits 0 to 255) and B (bits 256 to 511)
  // ==========================================================================

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic         capture_clk;
    logic         restore_clk;
    logic [255:0] map_q;
    logic [255:0] restore_q;
    logic [511:0] read_data;

    clock_gate u_capture_gate (
      .clk     (clk),
      .en      (rn_ckpt_valid),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      map_q <= rn_ckpt_map[256*pair +: 256];
    end

    // One SRAM per thread. A restore read of the thread takes the port and
    // drops a snapshot write of the same cycle, which belongs to the path
    // being flushed.
    for (genvar thread = 0; thread < 2; thread++) begin : g_thread
      logic restore;
      logic write;

      assign restore = read & (read_thread == 1'(thread));
      assign write   = write_valid_q & (write_thread_q == 1'(thread)) & ~restore;

      sram_sp_64x256 u_sram (
        .clk   (clk),
        .ce    (restore | write),
        .we    (write),
        .addr  (restore ? read_id : write_id_q),
        .wdata (map_q),
        .rdata (read_data[256*thread +: 256])
      );
    end

    // Thread mux into the restore output flops. The reset term keeps a read
    // in flight from loading the map at the edge that resets its pulse.
    clock_gate u_restore_gate (
      .clk     (clk),
      .en      (read_valid_q & rst_n),
      .scan_en (scan_en),
      .gclk    (restore_clk)
    );

    always_ff @(posedge restore_clk) begin
      restore_q <= read_thread_q ? read_data[511:256] : read_data[255:0];
    end

    assign rn_restore_map[256*pair +: 256] = restore_q;
  end

endmodule
