// ============================================================================
//  completion_stop_tb.sv          a second completion that stops a done entry
// ============================================================================
//
// A completion to an entry that is already done sets the bits it carries
// again ("Commit unit: interface", section 2.5), so a completion with
// cp_fault or cp_restart that is at the ports before the entry retires must
// keep it from retiring and cause its recovery. Its marks reach the status a
// cycle after the entry could first retire, so the unit holds the entry back
// in the cycle after such a completion is at the ports (section 3.1.1 gives
// the same two cycles).
//
// Each episode fills a thread from its head H, retires the entries before an
// entry E, and sends E a plain completion and then a second one with a fault
// or a restart, in one of three ways:
//
//   settled  E is the head when its plain completion is at the ports, and
//            the second completion follows in the next cycle.
//   moved    E is done and its four older entries complete in one cycle;
//            the second completion is at the ports in the cycle in which
//            they retire, so E is held in the first cycle it is the head.
//   window   E is done and one to three older entries complete in one
//            cycle; the second completion is at the ports in the cycle
//            before they retire, so E is held in the retiring window.
//
// The bench expects the older entries to retire, E never to retire before
// its recovery, and the restore and redirect of the recovery as section 3.2
// gives them (entry, kind, resume, map, redirect PC). The episodes move the
// head across every bank and row offset of the first rows, after a reset
// and after recoveries of both kinds, in both threads.
//
// A second set of episodes stops a done serializing entry S with a fault.
// S is dispatched serializing or made so by a first completion with
// cp_restart, and the completion with cp_fault is at the ports in the cycle
// before S could be decided. S is either settled at the head, or moves to
// it as one to four older entries retire in the cycle of the faulting
// completion. A faulting head goes ahead of a serializing one (section
// 3.1), so the bench expects S never to retire, a fault restore of S in the
// cycle that section 3.3 gives, and the trap record of the thread as read
// over the AHB port (cause, kind, flags, PC and faulting address).
//
// A third set sends S a second completion with cp_restart and the same
// restart PC at the same two timings. The captured completion holds the
// serialize decision off for a cycle, so S retires alone no earlier than the
// fourth cycle after it, and a settled S is restored in the fifth. The trap
// record keeps what the thread's last fault recovery wrote (section 3.2).
//
// Each failure prints a BENCH FAIL line; the last line is BENCH PASS.

module completion_stop_tb;

  localparam int ENTRIES = 256;
  localparam int DRAIN   = 8;

  localparam int SETTLED = 0;
  localparam int MOVED   = 1;
  localparam int WINDOW  = 2;

  localparam int KIND_FAULT     = 1;
  localparam int KIND_SERIALIZE = 2;

  // how a stopped entry became serializing
  localparam int DISPATCHED = 0;
  localparam int MARKED     = 1;

  // trap record of thread 0, moved up by 0x100 for thread 1
  localparam logic [11:0] TRAP_CAUSE   = 12'h114;
  localparam logic [11:0] TRAP_PC_LO   = 12'h118;
  localparam logic [11:0] TRAP_PC_HI   = 12'h11C;
  localparam logic [11:0] TRAP_ADDR_LO = 12'h120;
  localparam logic [11:0] TRAP_ADDR_HI = 12'h124;

  real core_period = 1.111;
  real bus_period  = 2.5;

  // ==========================================================================
  //  Ports
  // ==========================================================================

  logic           clk_core   = 0;
  logic           hclk       = 0;
  logic           rst_core_n = 0;
  logic           hresetn    = 0;
  logic           test_mode  = 0;
  logic           scan_en    = 0;
  logic [15:0]    scan_in    = 0;
  logic [15:0]    scan_out;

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
  logic           ahb_hsel   = 0;
  logic [11:0]    ahb_haddr  = 0;
  logic [1:0]     ahb_htrans = 0;
  logic           ahb_hwrite = 0;
  logic [2:0]     ahb_hsize  = 3'd2;
  logic [31:0]    ahb_hwdata = 0;
  logic           ahb_hready = 1;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hreadyout;
  logic           ahb_hresp;

  cmt dut (.*);

  // ==========================================================================
  //  Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.31;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.87;
    forever #(bus_period / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  //  Bench state
  // ==========================================================================

  int           cycle;
  int           failures;
  bit           started;

  int           head[2];              // the thread's head as the pulses give it
  int           retired[2];           // entries retired since the thread was last emptied
  int           retire_first[2];      // cycle of the thread's first retire pulse in the episode
  logic [511:0] reset_map[2];

  // the entry that a second completion has stopped, per thread
  bit           armed[2];
  int           armed_entry[2];
  int           armed_cycle[2];
  int           armed_kind[2];
  int           armed_alone[2];       // first cycle in which a serializing one may retire alone
  int           alone_cycle[2];       // cycle in which it retired alone

  // trap record of the thread's last fault recovery
  logic [31:0]  last_cause[2];
  logic [47:0]  last_pc[2];
  logic [47:0]  last_addr[2];

  // the last restore
  bit           restored;
  int           restore_cycle;
  int           restore_thread;
  int           restore_kind;
  int           restore_entry;
  int           restore_resume;
  logic [47:0]  restore_pc;
  logic [511:0] restore_map;

  function automatic int wrap(int index);
    return ((index % ENTRIES) + ENTRIES) % ENTRIES;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  // age of an entry from a thread's head
  function automatic int age(int thread, int index);
    return wrap(index - head[thread]);
  endfunction

  // ==========================================================================
  //  Cycle step and output monitor
  // ==========================================================================

  // Cycle c starts at the c-th clk_core edge. A step waits for the next
  // edge, reads the outputs of the new cycle and clears the inputs; inputs
  // set after it are at the ports in that cycle and sampled at the next edge.
  task automatic step();
    @(posedge clk_core);
    cycle++;
    #(core_period / 4.0);
    rn_disp_valid = 0;
    rn_ckpt_valid = 0;
    cp_valid      = 0;
    cp_fault      = 0;
    cp_restart    = 0;
    if (started)
      monitor();
  endtask

  task automatic steps(int number);
    repeat (number) step();
  endtask

  function automatic void monitor();
    int thread;
    if (rn_restore_valid !== fr_redirect_valid)
      fail($sformatf("rn_restore_valid %b and fr_redirect_valid %b differ", rn_restore_valid, fr_redirect_valid));
    if (rn_retire_valid === 1'b1) begin
      thread = int'(rn_retire_thread);
      if (rn_retire_count == 0 || rn_retire_count > 4)
        fail($sformatf("thread %0d retire count %0d", thread, rn_retire_count));
      if (rn_retire_release != 0)
        fail($sformatf("thread %0d release %0d with no checkpointed entry", thread, rn_retire_release));
      if (armed[thread] && age(thread, armed_entry[thread]) < int'(rn_retire_count) &&
          !(restored && restore_thread == thread)) begin
        // a serializing entry retires alone before its restore
        if (!(armed_kind[thread] == KIND_SERIALIZE && rn_retire_count == 1 &&
              head[thread] == armed_entry[thread] && cycle >= armed_alone[thread]))
          fail($sformatf("thread %0d retired %0d entries from %0d, passing entry %0d, whose completion with a fault or restart was at the ports in cycle %0d",
                         thread, rn_retire_count, head[thread], armed_entry[thread], armed_cycle[thread]));
        if (rn_retire_count == 1 && head[thread] == armed_entry[thread])
          alone_cycle[thread] = cycle;
      end
      head[thread]         = wrap(head[thread] + int'(rn_retire_count));
      retired[thread]     += int'(rn_retire_count);
      if (retire_first[thread] < 0)
        retire_first[thread] = cycle;
    end
    else if (rn_retire_valid !== 1'b0)
      fail("rn_retire_valid unknown");
    if (rn_restore_valid === 1'b1) begin
      if (restored)
        fail("a second restore before the bench took the first");
      if (fr_redirect_thread !== rn_restore_thread)
        fail("restore and redirect name different threads");
      restored       = 1;
      restore_cycle  = cycle;
      restore_thread = int'(rn_restore_thread);
      restore_kind   = int'(rn_restore_kind);
      restore_entry  = int'(rn_restore_entry);
      restore_resume = int'(rn_restore_resume);
      restore_pc     = fr_redirect_pc;
      restore_map    = rn_restore_map;
    end
    else if (rn_restore_valid !== 1'b0)
      fail("rn_restore_valid unknown");
  endfunction

  // ==========================================================================
  //  Rename and execution
  // ==========================================================================

  function automatic logic [47:0] entry_pc(int thread, int index);
    return 48'h4000_0000 + 48'(thread) * 48'h100_0000 + 48'(4 * index);
  endfunction

  // A group of four at the thread's tail, offered until it is taken. All
  // entries name the reset snapshot in slot 0.
  task automatic dispatch_group(int thread, int tail, logic [3:0] serialize = 4'b0000, int flags_base = 0);
    int waited;
    waited = 0;
    while (rn_disp_ready[thread] !== 1'b1) begin
      if (++waited > 40) begin
        fail($sformatf("thread %0d ready not high for 40 cycles", thread));
        return;
      end
      step();
    end
    rn_disp_valid     = 4'b1111;
    rn_disp_thread    = thread[0];
    rn_disp_serialize = serialize;
    rn_disp_ckpt      = 4'b0000;
    for (int slot = 0; slot < 4; slot++) begin
      rn_disp_payload[64*slot +: 48]      = entry_pc(thread, wrap(tail + slot));
      rn_disp_payload[64*slot + 48 +: 6]  = 6'd0;
      rn_disp_payload[64*slot + 54 +: 10] = 10'(flags_base + slot + 1);
    end
    step();
  endtask

  function automatic void complete(int port, int thread, int index, bit fault, bit restart,
                                   logic [5:0] cause, logic [47:0] addr);
    cp_valid[port]          = 1'b1;
    cp_thread[port]         = thread[0];
    cp_index[8*port +: 8]   = 8'(index);
    cp_fault[port]          = fault;
    cp_restart[port]        = restart;
    cp_cause[6*port +: 6]   = cause;
    cp_addr[48*port +: 48]  = addr;
  endfunction

  task automatic wait_retired(int thread, int number, string what);
    int waited;
    waited = 0;
    while (retired[thread] < number) begin
      if (++waited > 40) begin
        fail($sformatf("thread %0d %s: %0d of %0d entries retired after 40 cycles", thread, what,
                       retired[thread], number));
        return;
      end
      step();
    end
  endtask

  // ==========================================================================
  //  AHB-Lite reads
  // ==========================================================================

  bit           reading;
  logic [31:0]  record_cause;
  logic [47:0]  record_pc;
  logic [47:0]  record_addr;

  // One NONSEQ word read, driven on the falling edge of hclk. The data phase
  // ends at the first rising edge with ahb_hreadyout high, and the data and
  // response are taken just before it.
  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    int waited;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hready = 1'b1;

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (++waited > 40) begin
        fail($sformatf("AHB read of %03h: ahb_hreadyout not high for 40 hclk cycles", address));
        data = 'x;
        return;
      end
      ahb_hready = ahb_hreadyout;
      @(negedge hclk);
    end
    ahb_hready = 1'b1;
    data       = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB read of %03h: response %b, not OKAY", address, ahb_hresp));
  endtask

  // low halves first, so the high halves come from the staging register
  task automatic read_trap_record(int thread);
    logic [11:0] offset;
    logic [31:0] low;
    logic [31:0] high;

    offset = 12'h100 * 12'(thread);
    bus_read(TRAP_CAUSE + offset, record_cause);
    bus_read(TRAP_PC_LO + offset, low);
    bus_read(TRAP_PC_HI + offset, high);
    record_pc = {high[15:0], low};
    bus_read(TRAP_ADDR_LO + offset, low);
    bus_read(TRAP_ADDR_HI + offset, high);
    record_addr = {high[15:0], low};
    reading = 0;
  endtask

  // ==========================================================================
  //  One episode
  // ==========================================================================

  task automatic episode(int thread, int older, int how, int kind, int plain_port, int stop_port,
                         logic [5:0] cause);
    int          first;
    int          entry;
    int          groups;
    int          second_at;
    int          decided_by;
    logic [47:0] addr;
    string       what;

    first  = head[thread];
    entry  = wrap(first + older);
    addr   = 48'h0000_5000_0000 + 48'(entry) * 48'h40 + 48'(cause);
    what   = $sformatf("%s %s of entry %0d after %0d from %0d",
                       how == SETTLED ? "settled" : how == MOVED ? "moved" : "window",
                       kind == KIND_FAULT ? "fault" : "restart", entry, older, first);
    retired[thread]      = 0;
    retire_first[thread] = -1;
    restored             = 0;
    groups          = (older + 1 + 3 + 3) / 4;
    for (int group = 0; group < groups; group++)
      dispatch_group(thread, wrap(first + 4 * group));
    steps(2);

    case (how)
      SETTLED: begin
        // the older entries first, six per cycle
        for (int k = 0; k < older; k += 6) begin
          for (int port = 0; port < 6 && k + port < older; port++)
            complete(port, thread, wrap(first + k + port), 0, 0, 0, 0);
          step();
        end
        wait_retired(thread, older, what);
        steps(2);
        if (head[thread] != entry)
          fail($sformatf("thread %0d %s: head at %0d, not at the entry", thread, what, head[thread]));
        complete(plain_port, thread, entry, 0, 0, 0, 0);
        step();
        second_at = cycle;
        // with the entry settled at the head, the restore comes 5 cycles
        // after its faulting completion (interface, section 3.3)
        decided_by = second_at + (kind == KIND_FAULT ? 5 : 6);
      end

      MOVED, WINDOW: begin
        complete(plain_port, thread, entry, 0, 0, 0, 0);
        steps(3);
        for (int k = 0; k < older; k++)
          complete(k, thread, wrap(first + k), 0, 0, 0, 0);
        step();
        // the older entries are done at the head from the second cycle
        // after their completions and retire in it
        if (how == WINDOW)
          second_at = cycle;
        else begin
          step();
          second_at = cycle;
        end
        // at most 6 cycles from the cycle after the older entries' retire
        // pulse (interface, section 3.3)
        decided_by = second_at + (how == WINDOW ? 2 : 1) + 1 + 6;
      end
    endcase

    // the second completion to the entry, with a fault or a restart
    complete(stop_port, thread, entry, kind == KIND_FAULT, kind == KIND_SERIALIZE, cause, addr);
    armed[thread]       = 1;
    armed_entry[thread] = entry;
    armed_cycle[thread] = second_at;
    armed_kind[thread]  = kind;
    armed_alone[thread] = second_at + 3;

    while (!restored && cycle < decided_by + 4)
      step();
    armed[thread] = 0;

    if (how != SETTLED && retire_first[thread] != second_at + (how == WINDOW ? 2 : 1))
      fail($sformatf("thread %0d %s: the first retire pulse came in cycle %0d, not in cycle %0d as the bench plans",
                     thread, what, retire_first[thread], second_at + (how == WINDOW ? 2 : 1)));
    if (!restored) begin
      fail($sformatf("thread %0d %s: no restore by cycle %0d", thread, what, cycle));
      return;
    end
    if (restore_cycle > decided_by)
      fail($sformatf("thread %0d %s: restore in cycle %0d, later than cycle %0d", thread, what,
                     restore_cycle, decided_by));
    if (how == SETTLED && kind == KIND_FAULT && restore_cycle != decided_by)
      fail($sformatf("thread %0d %s: restore in cycle %0d, not 5 cycles after the faulting completion (cycle %0d)",
                     thread, what, restore_cycle, decided_by));
    if (restore_thread != thread)
      fail($sformatf("thread %0d %s: restore of thread %0d", thread, what, restore_thread));
    if (restore_kind != kind)
      fail($sformatf("thread %0d %s: restore kind %0d, not %0d", thread, what, restore_kind, kind));
    if (restore_entry != entry)
      fail($sformatf("thread %0d %s: restore of entry %0d", thread, what, restore_entry));
    if (restore_resume != (kind == KIND_FAULT ? entry : wrap(entry + 1)))
      fail($sformatf("thread %0d %s: resume %0d", thread, what, restore_resume));
    if (restore_map !== reset_map[thread])
      fail($sformatf("thread %0d %s: restored map is not the snapshot of slot 0", thread, what));
    if (kind == KIND_FAULT && restore_pc !== 48'(cause) * 48'd64)
      fail($sformatf("thread %0d %s: redirect to %h, not to the trap vector %h", thread, what,
                     restore_pc, 48'(cause) * 48'd64));
    if (kind == KIND_SERIALIZE && restore_pc !== addr)
      fail($sformatf("thread %0d %s: redirect to %h, not to the restart PC %h", thread, what, restore_pc, addr));
    if (retired[thread] != older + (kind == KIND_SERIALIZE))
      fail($sformatf("thread %0d %s: %0d entries retired, not %0d", thread, what, retired[thread],
                     older + (kind == KIND_SERIALIZE)));

    $display("thread %0d %s: second completion in cycle %0d, restore of kind %0d in cycle %0d, %0d retired",
             thread, what, second_at, restore_kind, restore_cycle, retired[thread]);

    // trap record of a fault
    if (kind == KIND_FAULT) begin
      last_cause[thread] = 32'(cause) | (32'(KIND_FAULT) << 8) | (32'(older % 4 + 1) << 16);
      last_pc[thread]    = entry_pc(thread, entry);
      last_addr[thread]  = addr;
    end

    // the thread is empty at the resume entry; the drain window passes
    head[thread] = restore_resume;
    steps(DRAIN + 2);
  endtask

  // ==========================================================================
  //  One episode of a fault or restart on a done serializing entry
  // ==========================================================================

  task automatic serialize_episode(int thread, int older, int how, int marking, int kind, int first_port,
                                   int stop_port, logic [5:0] cause, logic [47:0] addr, int flags_base);
    int          first;
    int          entry;
    int          groups;
    int          second_at;
    int          decided_by;
    int          waited;
    logic [3:0]  serialize;
    logic [9:0]  flags;
    logic [31:0] cause_word;
    string       timing;
    string       origin;
    string       stop;
    string       second;
    string       what;

    first  = head[thread];
    entry  = wrap(first + older);
    flags  = 10'(flags_base + older % 4 + 1);
    timing = "moved";
    origin = "marked";
    stop   = "fault";
    second = "faulting";
    if (how == SETTLED)
      timing = "settled";
    if (marking == DISPATCHED)
      origin = "dispatched";
    if (kind == KIND_SERIALIZE) begin
      stop   = "restart";
      second = "restarting";
    end
    what   = $sformatf("%s %s on %s serializing entry %0d after %0d from %0d", timing, stop, origin, entry,
                       older, first);
    retired[thread]      = 0;
    retire_first[thread] = -1;
    alone_cycle[thread]  = -1;
    restored             = 0;

    groups = (older + 1 + 3 + 3) / 4;
    for (int group = 0; group < groups; group++) begin
      serialize = (marking == DISPATCHED && group == older / 4) ? 4'b0001 << (older % 4) : 4'b0000;
      dispatch_group(thread, wrap(first + 4 * group), serialize, flags_base);
    end
    steps(2);

    // The first completion carries the restart PC and a cause that the
    // fault must replace in the record.
    case (how)
      SETTLED: begin
        for (int k = 0; k < older; k += 6) begin
          for (int port = 0; port < 6 && k + port < older; port++)
            complete(port, thread, wrap(first + k + port), 0, 0, 0, 0);
          step();
        end
        wait_retired(thread, older, what);
        steps(2);
        if (head[thread] != entry)
          fail($sformatf("thread %0d %s: head at %0d, not at the entry", thread, what, head[thread]));
        complete(first_port, thread, entry, 0, marking == MARKED, cause ^ 6'h2A, addr);
        step();
        second_at  = cycle;
        decided_by = second_at + 5;
      end

      MOVED: begin
        complete(first_port, thread, entry, 0, marking == MARKED, cause ^ 6'h2A, addr);
        steps(3);
        for (int k = 0; k < older; k++)
          complete(k, thread, wrap(first + k), 0, 0, 0, 0);
        steps(2);
        second_at  = cycle;
        decided_by = second_at + 1 + 1 + 6;
      end
    endcase

    // A second completion with a fault lets no retire pulse pass the entry,
    // not even one that retires it alone. One with a restart carries the
    // same restart PC and holds the serialize decision off in the cycle
    // after it, so the entry may retire alone only from the fourth cycle
    // after it, a cycle later than it could without the hold.
    complete(stop_port, thread, entry, kind == KIND_FAULT, kind == KIND_SERIALIZE, cause, addr);
    armed[thread]       = 1;
    armed_entry[thread] = entry;
    armed_cycle[thread] = second_at;
    armed_kind[thread]  = kind;
    armed_alone[thread] = second_at + 4;

    while (!restored && cycle < decided_by + 4)
      step();
    armed[thread] = 0;

    // restore and redirect
    if (how == MOVED && retire_first[thread] != second_at + 1)
      fail($sformatf("thread %0d %s: the first retire pulse came in cycle %0d, not in cycle %0d as the bench plans",
                     thread, what, retire_first[thread], second_at + 1));
    if (!restored) begin
      fail($sformatf("thread %0d %s: no restore by cycle %0d", thread, what, cycle));
      return;
    end
    if (how == SETTLED && restore_cycle != decided_by)
      fail($sformatf("thread %0d %s: restore in cycle %0d, not 5 cycles after the %s completion (cycle %0d)",
                     thread, what, restore_cycle, second, decided_by));
    if (how == MOVED && restore_cycle > decided_by)
      fail($sformatf("thread %0d %s: restore in cycle %0d, later than cycle %0d", thread, what,
                     restore_cycle, decided_by));
    if (how == MOVED && kind == KIND_SERIALIZE && restore_cycle < second_at + 5)
      fail($sformatf("thread %0d %s: restore in cycle %0d, earlier than cycle %0d", thread, what,
                     restore_cycle, second_at + 5));
    if (restore_thread != thread)
      fail($sformatf("thread %0d %s: restore of thread %0d", thread, what, restore_thread));
    if (restore_kind != kind)
      fail($sformatf("thread %0d %s: restore kind %0d, not %0d, for entry %0d, whose completion with a fault or restart was at the ports in cycle %0d",
                     thread, what, restore_kind, kind, entry, second_at));
    if (restore_entry != entry)
      fail($sformatf("thread %0d %s: restore of entry %0d", thread, what, restore_entry));
    if (kind == KIND_FAULT && restore_resume != entry)
      fail($sformatf("thread %0d %s: resume %0d, not the entry", thread, what, restore_resume));
    if (kind == KIND_SERIALIZE && restore_resume != wrap(entry + 1))
      fail($sformatf("thread %0d %s: resume %0d, not the entry after it", thread, what, restore_resume));
    if (restore_map !== reset_map[thread])
      fail($sformatf("thread %0d %s: restored map is not the snapshot of slot 0", thread, what));
    if (kind == KIND_FAULT && restore_pc !== 48'(cause) * 48'd64)
      fail($sformatf("thread %0d %s: redirect to %h, not to the trap vector %h", thread, what,
                     restore_pc, 48'(cause) * 48'd64));
    if (kind == KIND_SERIALIZE && restore_pc !== addr)
      fail($sformatf("thread %0d %s: redirect to %h, not to the restart PC %h", thread, what, restore_pc, addr));

    // entries retired
    if (kind == KIND_FAULT) begin
      if (retired[thread] > older)
        fail($sformatf("thread %0d %s: %0d entries retired, not %0d, so the count takes in entry %0d, whose completion with a fault or restart was at the ports in cycle %0d",
                       thread, what, retired[thread], older, entry, second_at));
      else if (retired[thread] < older)
        fail($sformatf("thread %0d %s: %0d older entries retired, not %0d", thread, what, retired[thread], older));
    end
    else begin
      if (retired[thread] != older + 1)
        fail($sformatf("thread %0d %s: %0d entries retired, not the %0d older ones and the entry", thread, what,
                       retired[thread], older));
      if (alone_cycle[thread] < 0 || alone_cycle[thread] > restore_cycle)
        fail($sformatf("thread %0d %s: entry %0d did not retire alone by its restore in cycle %0d", thread, what,
                       entry, restore_cycle));
    end

    if (kind == KIND_FAULT)
      $display("thread %0d %s: faulting completion in cycle %0d, restore of kind %0d in cycle %0d, %0d retired",
               thread, what, second_at, restore_kind, restore_cycle, retired[thread]);
    else
      $display("thread %0d %s: restarting completion in cycle %0d, entry retired alone in cycle %0d, restore of kind %0d in cycle %0d, %0d retired",
               thread, what, second_at, alone_cycle[thread], restore_kind, restore_cycle, retired[thread]);

    // trap record, read while the thread drains
    head[thread] = restore_resume;
    reading      = 1;
    fork
      read_trap_record(thread);
    join_none
    waited = 0;
    while (reading || waited < DRAIN + 2) begin
      step();
      waited++;
    end

    if (kind == KIND_FAULT) begin
      cause_word = 32'(cause) | (32'(KIND_FAULT) << 8) | (32'(flags) << 16);
      if (record_cause !== cause_word)
        fail($sformatf("thread %0d %s: TRAP_CAUSE %h, not %h (cause %0d, kind %0d, flags %0d)", thread, what,
                       record_cause, cause_word, cause, KIND_FAULT, flags));
      if (record_pc !== entry_pc(thread, entry))
        fail($sformatf("thread %0d %s: TRAP_PC %h, not the entry's PC %h", thread, what, record_pc,
                       entry_pc(thread, entry)));
      if (record_addr !== addr)
        fail($sformatf("thread %0d %s: TRAP_ADDR %h, not the faulting address %h", thread, what, record_addr, addr));

      // Keep the record as read, so that a wrong one is reported once and
      // the restart episodes check only that it stays unchanged.
      last_cause[thread] = record_cause;
      last_pc[thread]    = record_pc;
      last_addr[thread]  = record_addr;
    end
    else begin
      if (record_cause !== last_cause[thread])
        fail($sformatf("thread %0d %s: TRAP_CAUSE %h, not %h of the last fault recovery", thread, what,
                       record_cause, last_cause[thread]));
      if (record_pc !== last_pc[thread])
        fail($sformatf("thread %0d %s: TRAP_PC %h, not %h of the last fault recovery", thread, what,
                       record_pc, last_pc[thread]));
      if (record_addr !== last_addr[thread])
        fail($sformatf("thread %0d %s: TRAP_ADDR %h, not %h of the last fault recovery", thread, what,
                       record_addr, last_addr[thread]));
    end
  endtask

  // ==========================================================================
  //  Reset and the episodes
  // ==========================================================================

  task automatic start_up();
    hresetn    = 0;
    rst_core_n = 0;
    repeat (4) @(posedge hclk);
    @(negedge hclk) hresetn = 1;
    repeat (6) @(posedge clk_core);
    #(core_period * 0.3) rst_core_n = 1;
    cycle   = 0;
    started = 1;
    head    = '{0, 0};

    // the trap record as reset leaves it
    last_cause = '{0, 0};
    last_pc    = '{0, 0};
    last_addr  = '{0, 0};

    // the reset snapshot of each thread in slot 0, in a cycle with its ready high
    for (int thread = 0; thread < 2; thread++) begin
      reset_map[thread] = {16{32'h5EED_0000 + 32'(thread)}};
      while (rn_disp_ready[thread] !== 1'b1) begin
        if (cycle > 20) begin
          fail($sformatf("thread %0d ready not high after reset", thread));
          return;
        end
        step();
      end
      rn_ckpt_valid  = 1;
      rn_ckpt_thread = thread[0];
      rn_ckpt_id     = 6'd0;
      rn_ckpt_map    = reset_map[thread];
      step();
    end
    steps(4);
  endtask

  // entries retired before the stopped one, and the way, per episode
  int older_list[20] = '{4, 1, 2, 3, 0, 5, 4, 7, 4, 2, 9, 3, 1, 8, 4, 0, 3, 2, 1, 11};
  int how_list[20]   = '{SETTLED, WINDOW, WINDOW, SETTLED, SETTLED, SETTLED, MOVED, SETTLED, SETTLED, SETTLED,
                         SETTLED, WINDOW, SETTLED, SETTLED, MOVED, SETTLED, WINDOW, WINDOW, WINDOW, SETTLED};

  // the faults on serializing entries, per episode
  int serialize_older[14]   = '{0, 2, 4, 3, 4, 3, 5, 1, 1, 4, 6, 0, 2, 1};
  int serialize_how[14]     = '{SETTLED, MOVED, MOVED, MOVED, MOVED, MOVED, SETTLED,
                                SETTLED, MOVED, SETTLED, SETTLED, SETTLED, MOVED, MOVED};
  int serialize_marking[14] = '{DISPATCHED, DISPATCHED, MARKED, MARKED, DISPATCHED, DISPATCHED, DISPATCHED,
                                MARKED, DISPATCHED, MARKED, DISPATCHED, MARKED, MARKED, MARKED};

  // the restarts on serializing entries, per episode
  int restart_older[6]   = '{0, 3, 2, 4, 1, 5};
  int restart_how[6]     = '{SETTLED, MOVED, SETTLED, MOVED, MOVED, SETTLED};
  int restart_marking[6] = '{DISPATCHED, MARKED, MARKED, DISPATCHED, DISPATCHED, MARKED};

  // +episodes=N runs the first N episodes of each thread,
  // +serialize_episodes=N the first N faults on serializing entries and
  // +restart_episodes=N the first N restarts on them
  int episodes           = $size(older_list);
  int serialize_episodes = $size(serialize_older);
  int restart_episodes   = $size(restart_older);

  initial begin
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("serialize_episodes=%d", serialize_episodes));
    void'($value$plusargs("restart_episodes=%d", restart_episodes));
    start_up();
    for (int thread = 0; thread < 2; thread++) begin
      for (int n = 0; n < episodes && n < $size(older_list); n++) begin
        int kind;
        kind = ((n + thread) % 3 == 2) ? KIND_SERIALIZE : KIND_FAULT;
        episode(thread, older_list[n], how_list[n], kind, (n + 1) % 6, (n + 3 * thread) % 6, 6'(7 * n + 5 + thread));
      end
    end
    for (int thread = 0; thread < 2; thread++) begin
      for (int n = 0; n < serialize_episodes && n < $size(serialize_older); n++) begin
        int first_port;
        first_port = (n + 2 * thread) % 6;
        serialize_episode(thread, serialize_older[n], serialize_how[n], serialize_marking[n], KIND_FAULT,
                          first_port, (first_port + 1 + n % 5) % 6, 6'(13 + 11 * n + 29 * thread),
                          48'h1234_5678_9ABC + 48'h0011_0203_0405 * 48'(n + 16 * thread),
                          16 * (n + 1) + 256 * thread);
      end
    end
    for (int thread = 0; thread < 2; thread++) begin
      for (int n = 0; n < restart_episodes && n < $size(restart_older); n++) begin
        int first_port;
        first_port = (n + 3 * thread + 1) % 6;
        serialize_episode(thread, restart_older[n], restart_how[n], restart_marking[n], KIND_SERIALIZE,
                          first_port, (5 * n + 2 + thread) % 6, 6'(19 + 7 * n + 23 * thread),
                          48'h2468_ACE0_1357 + 48'h0010_2030_4050 * 48'(n + 16 * thread),
                          512 + 16 * (n + 1) + 256 * thread);
      end
    end
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #40000;
    fail("watchdog: the episodes did not finish in 40 us");
    $finish;
  end

endmodule
