// ============================================================================
//  port_probe.sv                  port timing probes after a core reset
// ============================================================================

`timescale 1ns/1ps

module port_probe #(
  parameter int ENTRIES = 512
);

  real core_period = 1.111;
  real bus_period  = 2.5;

  logic           clk_core   = 0;
  logic           hclk       = 0;
  logic           rst_core_n = 0;
  logic           hresetn    = 0;

  logic [3:0]     rn_disp_valid     = 0;
  logic           rn_disp_thread    = 0;
  logic [3:0]     rn_disp_serialize = 0;
  logic [3:0]     rn_disp_ckpt      = 0;
  logic [255:0]   rn_disp_payload   = 0;
  logic [1:0]     rn_disp_ready;
  logic           rn_ckpt_valid  = 0;
  logic           rn_ckpt_thread = 0;
  logic [5:0]     rn_ckpt_id     = 0;
  logic [511:0]   rn_ckpt_map    = 0;
  logic           rn_retire_valid;
  logic           rn_retire_thread;
  logic [2:0]     rn_retire_count;
  logic [2:0]     rn_retire_release;
  logic           rn_restore_valid;
  logic           rn_restore_thread;
  logic [1:0]     rn_restore_kind;
  logic [7:0]     rn_restore_entry;
  logic [7:0]     rn_restore_resume;
  logic [511:0]   rn_restore_map;
  logic [5:0]     cp_valid   = 0;
  logic [5:0]     cp_thread  = 0;
  logic [47:0]    cp_index   = 0;
  logic [5:0]     cp_fault   = 0;
  logic [5:0]     cp_restart = 0;
  logic [35:0]    cp_cause   = 0;
  logic [287:0]   cp_addr    = 0;
  logic           fr_redirect_valid;
  logic           fr_redirect_thread;
  logic [47:0]    fr_redirect_pc;
  logic [15:0]    irq_req = 0;
  logic [15:0]    scan_out;
  logic           ahb_hsel   = 0;
  logic [11:0]    ahb_haddr  = 0;
  logic [1:0]     ahb_htrans = 0;
  logic           ahb_hwrite = 0;
  logic [2:0]     ahb_hsize  = 2;
  logic [31:0]    ahb_hwdata = 0;
  wire            ahb_hready;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hreadyout;
  logic           ahb_hresp;

  // a master wired straight to the slave
  assign ahb_hready = ahb_hreadyout;

  cmt #(.ROB_ENTRIES(ENTRIES)) dut (.test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .*);

  // ==========================================================================
  //  Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("core_ns=%f", core_period));
    void'($value$plusargs("bus_ns=%f", bus_period));
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #0.013;
    forever #(bus_period / 2) hclk = ~hclk;
  end

  // Cycle n ends at the n-th clk_core edge. The count moves after the edge,
  // so at the edge itself it still reads n - 1.
  int cycle;
  always @(posedge clk_core) cycle <= cycle + 1;

  // ==========================================================================
  //  Common steps
  // ==========================================================================

  task automatic clear_inputs();
    rn_disp_valid = 0;
    rn_ckpt_valid = 0;
    cp_valid      = 0;
    cp_fault      = 0;
    cp_restart    = 0;
  endtask

  // inputs set here are sampled at the next edge
  task automatic next_cycle();
    @(posedge clk_core);
    #(core_period / 4);
    clear_inputs();
  endtask

  // hclk reset first, then a core reset released between two edges
  task automatic core_reset();
    clear_inputs();
    rst_core_n = 0;
    if (!hresetn) begin
      repeat (3) @(posedge hclk);
      @(negedge hclk) hresetn = 1;
    end
    repeat (6) @(posedge clk_core);
    #(core_period * 0.3) rst_core_n = 1;
  endtask

  // reset snapshot of thread 0 in slot 5, in the first cycle with ready high
  task automatic start_thread();
    core_reset();
    while (!rn_disp_ready[0]) @(posedge clk_core);
    #(core_period / 4);
    rn_ckpt_valid  = 1;
    rn_ckpt_thread = 0;
    rn_ckpt_id     = 5;
    rn_ckpt_map    = {16{32'h5A5A_0005}};
    next_cycle();
  endtask

  task automatic offer_group(logic [3:0] valid);
    rn_disp_valid  = valid;
    rn_disp_thread = 0;
    for (int slot = 0; slot < 4; slot++) begin
      rn_disp_payload[64*slot +: 48]      = 48'h2000 + 48'(4 * slot);
      rn_disp_payload[64*slot + 48 +: 6]  = 6'd5;
      rn_disp_payload[64*slot + 54 +: 10] = 10'(slot);
    end
  endtask

  // returns the cycle in which the group is taken
  task automatic dispatch(logic [3:0] valid, output int taken);
    offer_group(valid);
    @(posedge clk_core);
    while (!rn_disp_ready[0]) @(posedge clk_core);
    taken = cycle + 1;
    #(core_period / 4);
    rn_disp_valid = 0;
  endtask

  task automatic set_completion(int port, int index, bit fault);
    cp_valid[port]            = 1;
    cp_thread[port]           = 0;
    cp_index[8*port +: 8]     = 8'(index);
    cp_fault[port]            = fault;
    cp_cause[6*port +: 6]     = 6'd3;
    cp_addr[48*port +: 48]    = 48'h77;
  endtask

  task automatic wait_restore(output int restore);
    restore = -1;
    for (int count = 0; count < 30 && restore < 0; count++) begin
      @(posedge clk_core);
      if (rn_restore_valid) restore = cycle + 1;
      #(core_period / 4);
      clear_inputs();
    end
  endtask

  // ready of thread 0 in the cycles after the restore, as a string of bits
  task automatic ready_after(output string bits, output int first_high);
    bits       = "";
    first_high = -1;
    for (int count = 1; count <= 14; count++) begin
      @(posedge clk_core);
      if (rn_disp_ready[0] && first_high < 0) first_high = count;
      bits = {bits, rn_disp_ready[0] ? "1" : "0"};
      #(core_period / 4);
    end
  endtask

  // returns the time of the address phase's edge and whether the data phase
  // answered ERROR
  task automatic bus_access(logic write, logic [11:0] address, logic [31:0] data,
                            output realtime sampled, output bit error);
    @(negedge hclk);
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 2;
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    sampled = $realtime;
    #0.01;
    ahb_hsel   = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    error      = 0;
    do begin
      @(posedge hclk);
      if (ahb_hresp) error = 1;
    end while (!ahb_hreadyout);
  endtask

  // ==========================================================================
  //  Snapshot write sampled at edge K after the reset's rise
  // ==========================================================================

  // The first group (checkpoint ID 5) is offered from edge 2 on, and its
  // entry completes with a fault three cycles after the one that takes it.
  // Each K writes a map of its own, and K = 1 and 2 run first, while slot 5
  // has never been written.
  task automatic snapshot_probe(int k);
    logic [511:0] map;
    int           edge_count;
    int           taken_edge;
    int           ready_edge;

    map = {16{32'hA5C3_0000 + 32'(k)}};
    core_reset();
    edge_count = 0;
    taken_edge = 0;
    ready_edge = 0;
    while (edge_count < 40 && !rn_restore_valid) begin
      rn_ckpt_valid  = (edge_count + 1 == k);
      rn_ckpt_thread = 0;
      rn_ckpt_id     = 5;
      rn_ckpt_map    = map;
      if (edge_count + 1 >= 2 && taken_edge == 0)
        offer_group(4'b0001);
      else
        rn_disp_valid = 0;
      cp_valid = 0;
      cp_fault = 0;
      if (taken_edge != 0 && edge_count + 1 == taken_edge + 3)
        set_completion(0, 0, 1);
      @(posedge clk_core);
      edge_count++;
      if (rn_disp_valid[0] && rn_disp_ready[0] && taken_edge == 0) taken_edge = edge_count;
      if (rn_disp_ready[0] && ready_edge == 0) ready_edge = edge_count;
      #(core_period / 2);
    end
    if (!rn_restore_valid)
      $display("PROBE snapshot %0d entries, K=%0d: no restore", ENTRIES, k);
    else
      $display("PROBE snapshot %0d entries, K=%0d: ready first sampled high at E%0d, group taken at E%0d, restored map %s",
               ENTRIES, k, ready_edge, taken_edge,
               $isunknown(rn_restore_map) ? "unknown" : (rn_restore_map === map ? "as written" : "other"));
    clear_inputs();
  endtask

  // ==========================================================================
  //  ERROR window after a short core reset
  // ==========================================================================

  // One read of SCRATCH at the J-th hclk edge after the rise, J from 3 to
  // 7, after resets of 2.3 to 2.7 ns at swept phases. The bound is the
  // later of 4 clk_core and 4 hclk cycles after the rise and 4 clk_core and
  // 5 hclk cycles after the fall.
  task automatic window_probe(int resets);
    real     bound_rise;
    real     latest_error    = -1.0;
    real     latest_to_bound = -1e9;
    int      errors          = 0;
    int      late            = 0;
    realtime sampled;
    bit      error;

    hresetn    = 0;
    rst_core_n = 0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn    = 1;
    rst_core_n = 1;
    repeat (40) @(posedge hclk);
    bound_rise = 4 * core_period + 4 * bus_period;

    for (int index = 0; index < resets; index++) begin
      int      j;
      real     low;
      real     bound;
      realtime rise;

      j   = 3 + index % 5;
      low = 2.3 + 0.04 * ((index * 7) % 11);
      bus_access(0, 12'h004, 0, sampled, error);
      if (error) $display("PROBE window reset %0d: read before the reset answered ERROR", index);
      repeat (3 + index % 3) @(posedge hclk);
      #(0.037 * (index % 67) + 0.011 * (index % 7));
      rst_core_n = 0;
      #(low);
      rst_core_n = 1;
      rise = $realtime;

      for (int count = 1; count < j; count++) @(posedge hclk);
      bus_access(0, 12'h004, 0, sampled, error);
      bound = bound_rise;
      if (4 * core_period + 5 * bus_period - low > bound)
        bound = 4 * core_period + 5 * bus_period - low;
      if (error) begin
        errors++;
        if (sampled - rise > latest_error) latest_error = sampled - rise;
        if (sampled - rise - bound > latest_to_bound) latest_to_bound = sampled - rise - bound;
        if (sampled - rise > bound_rise) late++;
      end
      repeat (60) @(posedge hclk);
    end
    $display("PROBE window hclk %.3f ns: %0d resets, %0d ERROR, %0d of them later than %.3f ns after the rise; latest ERROR %.3f ns after the rise, %.3f ns from the bound",
             bus_period, resets, errors, late, bound_rise, latest_error, latest_to_bound);
  endtask

  // ==========================================================================
  //  Recovery latency at a settled head
  // ==========================================================================

  // fault on entry 0 completed D cycles after its group was taken
  task automatic latency_probe(int delay);
    int taken;
    int fault_cycle;
    int restore;

    start_thread();
    dispatch(4'b1111, taken);
    while (cycle < taken + delay - 1) next_cycle();
    set_completion(0, 0, 1);
    fault_cycle = cycle + 1;
    wait_restore(restore);
    $display("PROBE latency: group taken in %0d, fault in taken+%0d, restore in fault+%0d",
             taken, delay, restore - fault_cycle);
  endtask

  // ==========================================================================
  //  Recovery latency at a head that has just moved, and the drain window
  // ==========================================================================

  // entries 0 and 1 complete in cycle C and retire, entry 2 faults in C + D
  task automatic moved_probe(int delay);
    int    taken;
    int    done_cycle;
    int    pulse   = -1;
    int    restore = -1;
    int    fault_cycle;
    int    first_high;
    string bits;

    start_thread();
    dispatch(4'b1111, taken);
    next_cycle();
    next_cycle();
    set_completion(0, 0, 0);
    set_completion(1, 1, 0);
    done_cycle  = cycle + 1;
    fault_cycle = done_cycle + delay;
    for (int count = 0; count < 30 && restore < 0; count++) begin
      if (cycle + 1 == fault_cycle) set_completion(2, 2, 1);
      @(posedge clk_core);
      if (rn_retire_valid && pulse < 0) pulse = cycle + 1;
      if (rn_restore_valid) restore = cycle + 1;
      #(core_period / 4);
      clear_inputs();
    end
    ready_after(bits, first_high);
    $display("PROBE moved: entries 0 and 1 done in C, retire pulse in C+%0d, fault on entry 2 in C+%0d, restore in fault+%0d; ready from restore+1 on %s, first high in restore+%0d",
             pulse - done_cycle, delay, restore - fault_cycle, bits, first_high);
  endtask

  // ==========================================================================
  //  Interrupt line to restore
  // ==========================================================================

  // line 0 of thread 0 unmasked and enabled, one idle entry at the head
  task automatic irq_probe();
    int      taken;
    int      line_cycle;
    int      restore;
    realtime sampled;
    bit      error;

    start_thread();
    repeat (20) @(posedge hclk);
    bus_access(1, 12'h108, 32'h1, sampled, error);
    bus_access(1, 12'h10C, 32'h1, sampled, error);
    repeat (10) @(posedge clk_core);
    #(core_period / 4);
    dispatch(4'b0001, taken);
    repeat (10) next_cycle();
    irq_req[0] = 1;
    line_cycle = cycle + 1;
    wait_restore(restore);
    irq_req[0] = 0;
    $display("PROBE irq: line first high in cycle L, restore in L+%0d", restore - line_cycle);
  endtask

  // ==========================================================================
  //  Probe by plusarg
  // ==========================================================================

  initial begin
    string probe;
    int    count;

    if (!$value$plusargs("probe=%s", probe)) probe = "";
    case (probe)
      "snapshot": for (int k = 1; k <= 4; k++) snapshot_probe(k);
      "window": begin
        if (!$value$plusargs("resets=%d", count)) count = 300;
        window_probe(count);
      end
      "latency":  for (int delay = 1; delay <= 4; delay++) latency_probe(delay);
      "moved":    for (int delay = 0; delay <= 5; delay++) moved_probe(delay);
      "irq":      irq_probe();
      default:    $fatal(1, "PROBE: unknown probe '%s'", probe);
    endcase
    $display("PROBE done");
    $finish;
  end

endmodule

// The 384-entry configuration of the same probes
module port_probe_384;

  port_probe #(.ENTRIES(384)) probe ();

endmodule

// Behavioural clock gate for runs without the kit's cell models
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
