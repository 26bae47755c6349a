// ============================================================================
//  scan_shift_tb.sv               random pattern through the sixteen chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  logic              clk_core = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic              shifted  [CHAINS][MAX_CYCLES];
  logic              observed [CHAINS][MAX_CYCLES];
  int                cycles;
  int                fabric_chains;
  int                seed;

  // Functional inputs idle, test mode and shift enable high
  cmt dut (
    .clk_core          (clk_core),
    .rst_core_n        (1'b1),
    .hclk              (hclk),
    .hresetn           (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rn_disp_valid     (4'd0),
    .rn_disp_thread    (1'b0),
    .rn_disp_serialize (4'd0),
    .rn_disp_ckpt      (4'd0),
    .rn_disp_payload   (256'd0),
    .rn_disp_ready     (),
    .rn_ckpt_valid     (1'b0),
    .rn_ckpt_thread    (1'b0),
    .rn_ckpt_id        (6'd0),
    .rn_ckpt_map       (512'd0),
    .rn_retire_valid   (),
    .rn_retire_thread  (),
    .rn_retire_count   (),
    .rn_retire_release (),
    .rn_restore_valid  (),
    .rn_restore_thread (),
    .rn_restore_kind   (),
    .rn_restore_entry  (),
    .rn_restore_resume (),
    .rn_restore_map    (),
    .cp_valid          (6'd0),
    .cp_thread         (6'd0),
    .cp_index          (48'd0),
    .cp_fault          (6'd0),
    .cp_restart        (6'd0),
    .cp_cause          (36'd0),
    .cp_addr           (288'd0),
    .fr_redirect_valid (),
    .fr_redirect_thread(),
    .fr_redirect_pc    (),
    .irq_req           (16'd0),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (),
    .ahb_hreadyout     (),
    .ahb_hresp         ()
  );

  // ---------------------------------------------------------------------------
  //  Clocks, both at the shift rate
  // ---------------------------------------------------------------------------

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // hclk trails by a quarter period, since the two clocks are unrelated
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  //  Shift: sample and drive each chain at the falling edge of its clock
  // ---------------------------------------------------------------------------

  task automatic shift_chains(input bit fabric);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (fabric) begin
        @(negedge hclk);
      end else begin
        @(negedge clk_core);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (fabric_chains[chain] == fabric) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = shifted[chain][cycle];
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: +cycles=N up to %0d is needed", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("fabric_chains=%d", fabric_chains)) begin
      fabric_chains = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        shifted[chain][cycle] = 1'($urandom);
      end
    end

    fork
      shift_chains(1'b0);
      shift_chains(1'b1);
    join

    // one line in and one line out for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string line_in;
      string line_out;
      line_in = "";
      line_out = "";
      for (int cycle = 0; cycle < cycles; cycle++) begin
        line_in = {line_in, shifted[chain][cycle] ? "1" : "0"};
        line_out = {line_out, observed[chain][cycle] === 1'b1 ? "1" : (observed[chain][cycle] === 1'b0 ? "0" : "x")};
      end
      $display("SHIFTED %0d %s", chain, line_in);
      $display("OBSERVED %0d %s", chain, line_out);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
