// ============================================================================
//  reset_x_tb.sv                  control outputs known after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  logic [15:0] scan_out;
  logic [1:0]  rn_disp_ready;
  logic        rn_retire_valid;
  logic        rn_retire_thread;
  logic [2:0]  rn_retire_count;
  logic [2:0]  rn_retire_release;
  logic        rn_restore_valid;
  logic        rn_restore_thread;
  logic [1:0]  rn_restore_kind;
  logic [7:0]  rn_restore_entry;
  logic [7:0]  rn_restore_resume;
  logic        fr_redirect_valid;
  logic        fr_redirect_thread;
  logic [47:0] fr_redirect_pc;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  bit          checking = 1'b0;
  bit          shifting = 1'b0;
  realtime     first_seen [string];
  int          shift_cycles;

  // Inputs idle: no valid, no request, the bus idle and ready
  cmt dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rn_disp_valid     (4'd0),
    .rn_disp_thread    (1'b0),
    .rn_disp_serialize (4'd0),
    .rn_disp_ckpt      (4'd0),
    .rn_disp_payload   (256'd0),
    .rn_disp_ready     (rn_disp_ready),
    .rn_ckpt_valid     (1'b0),
    .rn_ckpt_thread    (1'b0),
    .rn_ckpt_id        (6'd0),
    .rn_ckpt_map       (512'd0),
    .rn_retire_valid   (rn_retire_valid),
    .rn_retire_thread  (rn_retire_thread),
    .rn_retire_count   (rn_retire_count),
    .rn_retire_release (rn_retire_release),
    .rn_restore_valid  (rn_restore_valid),
    .rn_restore_thread (rn_restore_thread),
    .rn_restore_kind   (rn_restore_kind),
    .rn_restore_entry  (rn_restore_entry),
    .rn_restore_resume (rn_restore_resume),
    .rn_restore_map    (),
    .cp_valid          (6'd0),
    .cp_thread         (6'd0),
    .cp_index          (48'd0),
    .cp_fault          (6'd0),
    .cp_restart        (6'd0),
    .cp_cause          (36'd0),
    .cp_addr           (288'd0),
    .fr_redirect_valid (fr_redirect_valid),
    .fr_redirect_thread(fr_redirect_thread),
    .fr_redirect_pc    (fr_redirect_pc),
    .irq_req           (16'd0),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  //  Clocks at their functional periods
  // ---------------------------------------------------------------------------

  always #0.5555 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;

  // ---------------------------------------------------------------------------
  //  Unknown bits, each reported once
  // ---------------------------------------------------------------------------

  task automatic note(string port, logic [63:0] value, int width);
    for (int index = 0; index < width; index++) begin
      string name;
      name = $sformatf("%s[%0d]", port, index);
      if ($isunknown(value[index]) && !first_seen.exists(name)) begin
        first_seen[name] = $realtime;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      note("rn_disp_ready", 64'(rn_disp_ready), 2);
      note("rn_retire_valid", 64'(rn_retire_valid), 1);
      note("rn_retire_thread", 64'(rn_retire_thread), 1);
      note("rn_retire_count", 64'(rn_retire_count), 3);
      note("rn_retire_release", 64'(rn_retire_release), 3);
      note("rn_restore_valid", 64'(rn_restore_valid), 1);
      note("rn_restore_thread", 64'(rn_restore_thread), 1);
      note("rn_restore_kind", 64'(rn_restore_kind), 2);
      note("rn_restore_entry", 64'(rn_restore_entry), 8);
      note("rn_restore_resume", 64'(rn_restore_resume), 8);
      note("fr_redirect_valid", 64'(fr_redirect_valid), 1);
      note("fr_redirect_thread", 64'(fr_redirect_thread), 1);
      note("fr_redirect_pc", 64'(fr_redirect_pc), 48);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      note("ahb_hreadyout", 64'(ahb_hreadyout), 1);
      note("ahb_hresp", 64'(ahb_hresp), 1);
    end
    if (shifting) begin
      note("scan_out", 64'(scan_out), 16);
    end
  end

  // ---------------------------------------------------------------------------
  //  Both resets, idle operation, then a flush of the scan chains
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 0;
    end

    // from the fourth edge of each clock in reset, through idle operation
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (64) @(posedge clk_core);
    repeat (8) @(posedge hclk);
    checking = 1'b0;

    // scan_out is judged once the longest chain has shifted known bits through
    if (shift_cycles > 0) begin
      @(negedge hclk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (shift_cycles) @(posedge hclk);
      shifting = 1'b1;
      repeat (8) @(posedge hclk);
      shifting = 1'b0;
    end

    foreach (first_seen[name]) begin
      $display("UNKNOWN %s from %0.3f ns", name, first_seen[name]);
    end
    $display("RESET_X unknown %0d", first_seen.num());
    $finish;
  end

endmodule
