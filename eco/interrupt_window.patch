diff -ru a/model/cmt_model.sv b/model/cmt_model.sv
--- a/model/cmt_model.sv
+++ b/model/cmt_model.sv
@@ -831,6 +831,7 @@
       bit [63:0] bases[$];
       bit        matched;
       restore_t  info;
+      longint    decided_from;
 
       thread = int'(out.restore_thread);
       kind   = int'(out.restore_kind);
@@ -896,9 +897,13 @@
           if (entry.serial_dispatch)
             fail($sformatf("thread %0d interrupt flushes head entry %0d, dispatched as serializing (%s)",
                            thread, index, entry.done ? "done" : "not done"));
-          if ((entry.fault || entry.serial) && entry.stop_cycle < cycle - DECISION_WINDOW)
-            fail($sformatf("thread %0d interrupt taken over a %s head entry %0d, stopped since cycle %0d",
-                           thread, entry.fault ? "faulting" : "serializing", index, entry.stop_cycle));
+          decided_from = interrupt_decided_from(thread, entry);
+          if (entry.fault && entry.stop_cycle <= decided_from)
+            fail($sformatf("thread %0d interrupt flushes head entry %0d, marked faulting by a completion in cycle %0d and decided no earlier than cycle %0d",
+                           thread, index, entry.stop_cycle, decided_from));
+          if (entry.serial && entry.stop_cycle <= decided_from)
+            fail($sformatf("thread %0d interrupt flushes head entry %0d, marked serializing by a completion in cycle %0d and decided no earlier than cycle %0d",
+                           thread, index, entry.stop_cycle, decided_from));
           expect_resume = index;
           cause = interrupt_line(thread, out.redirect_pc, bases);
           start = -1;
@@ -995,6 +1000,21 @@
       restores_seen++;
     endfunction
 
+    // Earliest cycle in which the interrupt restored in this cycle may have
+    // been decided. A decision goes out three cycles later, or up to five on
+    // a head that has just moved or just been written. A restore of the
+    // other thread just before may delay it further, so that case is given
+    // eight cycles.
+    function longint interrupt_decided_from(int thread, entry_t entry);
+      bit settled;
+      bit contended;
+      settled   = cycle - 5 >= older_start[thread] + 3 && cycle - 5 >= entry.alloc_cycle + 6;
+      contended = last_restore[1 - thread] >= cycle - 6;
+      if (contended)
+        return cycle - 8;
+      return settled ? cycle - 3 : cycle - 5;
+    endfunction
+
     function string kind_name(int kind);
       case (kind)
         KIND_FAULT:     return "fault";
diff -ru a/rtl/cmt.sv b/rtl/cmt.sv
--- a/rtl/cmt.sv
+++ b/rtl/cmt.sv
@@ -355,6 +355,16 @@
     .head_stop           (head_stop),
     .irq_valid           (irq_valid),
     .irq_line            (irq_line),
+    .cp_valid            (cp_valid),
+    .cp_thread           (cp_thread),
+    .cp_index            (cp_index),
+    .cp_fault            (cp_fault),
+    .cp_restart          (cp_restart),
+    .completion_valid    (completion_valid),
+    .completion_thread   (completion_thread),
+    .completion_index    (completion_index),
+    .completion_fault    (completion_fault),
+    .completion_restart  (completion_restart),
     .tracker_cause       (tracker_cause),
     .tracker_address     (tracker_address),
     .vbase               (vbase),
diff -ru a/rtl/recovery_ctrl.sv b/rtl/recovery_ctrl.sv
--- a/rtl/recovery_ctrl.sv
+++ b/rtl/recovery_ctrl.sv
@@ -21,6 +21,18 @@
   input  logic [1:0]   irq_valid,
   input  logic [5:0]   irq_line,
 
+  // completions at the ports and captured
+  input  logic [5:0]   cp_valid,
+  input  logic [5:0]   cp_thread,
+  input  logic [47:0]  cp_index,
+  input  logic [5:0]   cp_fault,
+  input  logic [5:0]   cp_restart,
+  input  logic [5:0]   completion_valid,
+  input  logic [5:0]   completion_thread,
+  input  logic [47:0]  completion_index,
+  input  logic [5:0]   completion_fault,
+  input  logic [5:0]   completion_restart,
+
   // oldest stop records and vector bases
   input  logic [11:0]  tracker_cause,
   input  logic [95:0]  tracker_address,
@@ -101,6 +113,29 @@
   logic [1:0] decide_serialize;
   logic [1:0] decide_interrupt;
 
+  // A fault or restart completion to the head reaches its status bits two
+  // cycles after the ports. It holds an interrupt off over both cycles, or an
+  // interrupt decided in between would flush an entry that has already run.
+  logic [1:0] head_marking;
+
+  always_comb begin
+    head_marking = '0;
+    for (int thread = 0; thread < 2; thread++) begin
+      for (int port = 0; port < 6; port++) begin
+        if (cp_valid[port] && (cp_fault[port] || cp_restart[port])
+            && (cp_thread[port] == 1'(thread))
+            && (cp_index[8*port +: 8] == head[8*thread +: 8])) begin
+          head_marking[thread] = 1'b1;
+        end
+        if (completion_valid[port] && (completion_fault[port] || completion_restart[port])
+            && (completion_thread[port] == 1'(thread))
+            && (completion_index[8*port +: 8] == head[8*thread +: 8])) begin
+          head_marking[thread] = 1'b1;
+        end
+      end
+    end
+  end
+
   for (genvar thread = 0; thread < 2; thread++) begin : g_decide
     assign occupied[thread]         = occupancy[9*thread +: 9] != 9'd0;
     assign decide_fault[thread]     = ~busy_q[thread] & head_fault[thread];
@@ -108,7 +143,7 @@
 
     // A faulting or serializing head, done or not, holds an interrupt off. A
     // serializing entry may already have run, and a flush would run it again.
-    assign decide_interrupt[thread] = ~busy_q[thread] & ~head_stop[thread]
+    assign decide_interrupt[thread] = ~busy_q[thread] & ~head_stop[thread] & ~head_marking[thread]
                                     & irq_valid[thread] & occupied[thread];
     assign decide[thread]           = decide_fault[thread] | decide_serialize[thread]
                                     | decide_interrupt[thread];
diff -ru a/tb/cmt_tb.sv b/tb/cmt_tb.sv
--- a/tb/cmt_tb.sv
+++ b/tb/cmt_tb.sv
@@ -232,6 +232,10 @@
   bit          handler_reads_address;
   int          handler_busy;
   int          handled[2];
+  int          irq_delay;
+  int          retire_delay;
+  int          mask_early;
+  int          mask_late;
 
   // AHB master
   ahb_op       ahb_queue[$];
@@ -2635,6 +2639,625 @@
     cycles(10);
   endtask
 
+  // ------------------------------------------------------------------------
+  //  interrupt against a completion on its way to the head
+  // ------------------------------------------------------------------------
+
+  localparam int HOLD_RESTART   = 0;
+  localparam int HOLD_FAULT     = 1;
+  localparam int HOLD_BOTH      = 2;
+  localparam int HOLD_TWO_PORTS = 3;
+  localparam int HOLD_TWO_KINDS = 4;
+  localparam int HOLD_PLAIN     = 5;
+
+  function automatic string hold_name(int variant);
+    case (variant)
+      HOLD_RESTART:   return "restart";
+      HOLD_FAULT:     return "fault";
+      HOLD_BOTH:      return "fault and restart";
+      HOLD_TWO_PORTS: return "restart and plain on two ports";
+      HOLD_TWO_KINDS: return "restart and fault on two ports";
+      default:        return "plain";
+    endcase
+  endfunction
+
+  function automatic void hold_completion(longint at, int thread, int entry, int variant, int port);
+    int first;
+    int second;
+    first  = rng.below(6);
+    if (port >= 0)
+      first = port;
+    second = (first + 1 + rng.below(5)) % 6;
+    case (variant)
+      HOLD_RESTART:   complete_at(at, first, thread, entry, 0, 1, 6'(rng.below(64)), rng.next());
+      HOLD_FAULT:     complete_at(at, first, thread, entry, 1, 0, 6'(rng.below(64)), rng.next());
+      HOLD_BOTH:      complete_at(at, first, thread, entry, 1, 1, 6'(rng.below(64)), rng.next());
+      HOLD_TWO_PORTS: begin
+        complete_at(at, first, thread, entry, 0, 1, 6'(rng.below(64)), rng.next());
+        complete_at(at, second, thread, entry, 0, 0, 6'(rng.below(64)), rng.next());
+      end
+      HOLD_TWO_KINDS: begin
+        complete_at(at, first, thread, entry, 0, 1, 6'(rng.below(64)), rng.next());
+        complete_at(at, second, thread, entry, 1, 0, 6'(rng.below(64)), rng.next());
+      end
+      default:        complete_at(at, first, thread, entry, 0, 0, 6'(rng.below(64)), rng.next());
+    endcase
+  endfunction
+
+  // Interrupt trap record of an entry, read after its handler has run
+  task automatic check_trap_record(int thread, int entry, int cause);
+    bit [31:0] word;
+    bit [31:0] pc_low;
+    bit [31:0] pc_high;
+    bit [31:0] addr_low;
+    bit [31:0] addr_high;
+    ahb_read(thread_reg(thread, REG_TRAP_CAUSE), word);
+    ahb_read(thread_reg(thread, REG_TRAP_PC_LO), pc_low);
+    ahb_read(thread_reg(thread, REG_TRAP_PC_HI), pc_high);
+    ahb_read(thread_reg(thread, REG_TRAP_ADDR_LO), addr_low);
+    ahb_read(thread_reg(thread, REG_TRAP_ADDR_HI), addr_high);
+    if (word[6:0] != 7'(cause) || word[9:8] != 2'(KIND_INTERRUPT) || word[25:16] != book[thread][entry].flags)
+      fail($sformatf("thread %0d TRAP_CAUSE %08h after the interrupt on entry %0d, expected cause %0d, kind 3, flags %03h",
+                     thread, word, entry, cause, book[thread][entry].flags));
+    if ({pc_high[15:0], pc_low} != book[thread][entry].pc)
+      fail($sformatf("thread %0d trap PC %012h after the interrupt on entry %0d, entry PC %012h",
+                     thread, {pc_high[15:0], pc_low}, entry, book[thread][entry].pc));
+    if ({addr_high[15:0], addr_low} != 0)
+      fail($sformatf("thread %0d trap address %012h after the interrupt on entry %0d, expected 0",
+                     thread, {addr_high[15:0], addr_low}, entry));
+  endtask
+
+  // The line held off by the recovery of an entry is taken on the first
+  // entry of the next group
+  task automatic irq_taken_next(int thread, int line);
+    group_t group;
+    int     tag;
+    int     previous;
+    previous = model.restore_count[thread];
+    group    = make_group(2, 0, 1);
+    tag      = queue_group(thread, group);
+    wait_restore(thread, previous, 400);
+    expect_restore(thread, KIND_INTERRUPT, tag_first[tag]);
+    if (model.last_info[thread].cause != 64 + line)
+      fail($sformatf("thread %0d took cause %0d after the recovery, line %0d is high", thread,
+                     model.last_info[thread].cause, line));
+    wait_handled(thread);
+    check_trap_record(thread, tag_first[tag], 64 + line);
+  endtask
+
+  // Line rise to restore on a settled idle entry, the reference for the
+  // sweeps below. The interrupt is decided three cycles before its restore.
+  task automatic irq_idle_delay(int thread);
+    group_t group;
+    int     tag;
+    int     idle;
+    int     previous;
+    int     line;
+    longint rise;
+    int     delay;
+    group = make_group(1, -1, 1);
+    tag   = queue_group(thread, group);
+    wait_taken(tag);
+    idle = tag_first[tag];
+    cycles(12);
+    previous = model.restore_count[thread];
+    line = rng.below(8);
+    rise = now();
+    irq_level[8*thread + line] = 1'b1;
+    wait_restore(thread, previous, 60);
+    expect_restore(thread, KIND_INTERRUPT, idle);
+    delay = int'(model.last_info[thread].cycle - rise);
+    if (delay > 8)
+      fail($sformatf("thread %0d interrupt on an idle entry restored %0d cycles after its line rose", thread, delay));
+    if (irq_delay >= 0 && delay != irq_delay)
+      fail($sformatf("thread %0d interrupt on an idle entry restored %0d cycles after its line rose, thread 0 took %0d",
+                     thread, delay, irq_delay));
+    irq_delay = delay;
+    wait_handled(thread);
+    check_trap_record(thread, idle, 64 + line);
+    $display("%s: window t%0d idle entry %0d flushed by line %0d, restore %0d cycles after the rise", test_name,
+             thread, idle, line, delay);
+    cycles(6);
+  endtask
+
+  // Cycles from a plain completion of the two oldest entries to their retire pulse
+  task automatic retire_calibrate(int thread);
+    group_t group;
+    int     tag;
+    int     first;
+    longint at;
+    int     guard;
+    group = make_group(4, -1, 1);
+    tag   = queue_group(thread, group);
+    wait_taken(tag);
+    first = tag_first[tag];
+    cycles(8);
+    at = now() + 4;
+    complete_at(at, -1, thread, first, 0, 0, 0, 0);
+    complete_at(at, -1, thread, wrap(first + 1), 0, 0, 0, 0);
+    guard = 0;
+    while (model.head[thread] != wrap(first + 2)) begin
+      @(tick);
+      guard++;
+      if (guard > 60)
+        fail($sformatf("thread %0d entries %0d and %0d done and not retired", thread, first, wrap(first + 1)));
+    end
+    retire_delay = int'(now() - at);
+    $display("%s: window t%0d two done entries retired %0d cycles after their completion", test_name, thread,
+             retire_delay);
+    release_all();
+    cycles(12);
+  endtask
+
+  // Completion to the settled head in cycle m, the line rising in cycle
+  // m + offset, on a given port or any port (-1)
+  task automatic irq_holdoff(int thread, int variant, int offset, int port = -1);
+    group_t   group;
+    int       tag;
+    int       entry;
+    int       previous;
+    int       line;
+    int       kind;
+    longint   at;
+    longint   rise;
+    longint   decide;
+    restore_t info;
+    string    label;
+    group = make_group(3, rng.below(3), 1);
+    tag   = queue_group(thread, group);
+    wait_taken(tag);
+    entry = tag_first[tag];
+    cycles(8);
+    previous = model.restore_count[thread];
+    line   = rng.below(8);
+    at     = now() + 10;
+    rise   = at + offset;
+    decide = rise + irq_delay - 3;
+    label  = $sformatf("t%0d entry %0d %s%s, line %0d rising at %0d, decision at %0d", thread, entry,
+                       hold_name(variant), port >= 0 ? $sformatf(" on port %0d", port) : "", line, offset,
+                       decide - at);
+    hold_completion(at, thread, entry, variant, port);
+    cycles(int'(rise - now()));
+    irq_level[8*thread + line] = 1'b1;
+    wait_restore(thread, previous, 100);
+    info = model.last_info[thread];
+
+    // nothing held off: taken on the entry, or on the next head once it retired
+    if (variant == HOLD_PLAIN) begin
+      if (info.kind != KIND_INTERRUPT ||
+          !(info.entry == entry && info.cycle == rise + irq_delay ||
+            info.entry == wrap(entry + 1) && decide > at + 2 && info.cycle >= rise + irq_delay && info.cycle <= rise + irq_delay + 2))
+        fail($sformatf("window %s: %s restore of entry %0d at %0d, expected interrupt restore at %0d",
+                       label, model.kind_name(info.kind), info.entry, info.cycle - at, rise + irq_delay - at));
+      $display("%s: window %s: interrupt restore of entry %0d at %0d", test_name, label, info.entry, info.cycle - at);
+      wait_handled(thread);
+      check_trap_record(thread, info.entry, 64 + line);
+    end
+
+    // decided before the completion reached the ports, which is then dropped
+    else if (decide < at) begin
+      if (info.kind != KIND_INTERRUPT || info.entry != entry || info.cycle != rise + irq_delay)
+        fail($sformatf("window %s: %s restore of entry %0d at %0d, expected interrupt restore of entry %0d at %0d",
+                       label, model.kind_name(info.kind), info.entry, info.cycle - at, entry, rise + irq_delay - at));
+      $display("%s: window %s: interrupt first, restore at %0d", test_name, label, info.cycle - at);
+      wait_handled(thread);
+      check_trap_record(thread, entry, 64 + line);
+      cycles(12);
+      if (model.restore_count[thread] != previous + 1)
+        fail($sformatf("window %s: completion after the interrupt decision was not dropped", label));
+    end
+
+    // the entry's own recovery first, then the interrupt
+    else begin
+      kind = variant == HOLD_RESTART || variant == HOLD_TWO_PORTS ? KIND_SERIALIZE : KIND_FAULT;
+      if (info.kind != kind || info.entry != entry)
+        fail($sformatf("window %s: %s restore of entry %0d at %0d, expected %s restore of entry %0d",
+                       label, model.kind_name(info.kind), info.entry, info.cycle - at, model.kind_name(kind), entry));
+      if (info.cycle != at + 5)
+        fail($sformatf("window %s: %s restore of entry %0d at %0d, expected at 5", label,
+                       model.kind_name(kind), entry, info.cycle - at));
+      irq_taken_next(thread, line);
+      $display("%s: window %s: %s restore at %0d, then interrupt restore of entry %0d at %0d", test_name, label,
+               model.kind_name(kind), info.cycle - at, model.last_info[thread].entry, model.last_info[thread].cycle - at);
+    end
+    release_all();
+    cycles(6);
+  endtask
+
+  // Older entries retire as the completed entry reaches the head, the
+  // completion in the cycle after their retire pulse (lag 0), in the cycle
+  // of the pulse (lag 1) or in the cycle before it (lag 2). The decision is
+  // swept around the pulse. In the pulse cycle the unit may take either
+  // head, and an interrupt on the completed entry is then legal only while
+  // its completion has not yet been at the ports.
+  task automatic irq_holdoff_moving(int thread, int lag, int offset);
+    group_t   group;
+    int       tag;
+    int       first;
+    int       entry;
+    int       previous;
+    int       line;
+    int       guard;
+    longint   done;
+    longint   pulse;
+    longint   at;
+    longint   rise;
+    longint   decide;
+    longint   moved;
+    restore_t info;
+    string    label;
+    bit       ok;
+    group = make_group(4, -1, 1);
+    tag   = queue_group(thread, group);
+    wait_taken(tag);
+    first = tag_first[tag];
+    entry = wrap(first + 2);
+    cycles(8);
+    previous = model.restore_count[thread];
+    line   = rng.below(8);
+    done   = now() + 10;
+    pulse  = done + retire_delay;
+    at     = pulse + 1 - lag;
+    decide = pulse + offset;
+    rise   = decide - irq_delay + 3;
+    label  = $sformatf("t%0d entry %0d restart behind two retiring entries, lag %0d, decision at %0d from the pulse",
+                       thread, entry, lag, offset);
+    complete_at(done, -1, thread, first, 0, 0, 0, 0);
+    complete_at(done, -1, thread, wrap(first + 1), 0, 0, 0, 0);
+    complete_at(at, -1, thread, entry, 0, 1, 6'(rng.below(64)), rng.next());
+    moved = -1;
+    guard = 0;
+    while (model.restore_count[thread] == previous) begin
+      if (now() == rise)
+        irq_level[8*thread + line] = 1'b1;
+      @(tick);
+      if (moved < 0 && model.head[thread] == entry)
+        moved = now();
+      guard++;
+      if (guard > 100)
+        fail($sformatf("window %s: no restore", label));
+    end
+    info = model.last_info[thread];
+    if (moved >= 0 && moved != pulse)
+      fail($sformatf("window %s: older entries retired at %0d from the completion, expected %0d",
+                     label, moved - at, pulse - at));
+
+    // before the pulse the older head is taken, at the pulse either head
+    ok = 0;
+    if (info.kind == KIND_INTERRUPT && info.entry == first && decide <= pulse && info.cycle == decide + 3)
+      ok = 1;
+    if (info.kind == KIND_INTERRUPT && info.entry == entry && lag == 0 && decide == pulse &&
+        info.cycle >= decide + 3 && info.cycle <= decide + 5)
+      ok = 1;
+    if (info.kind == KIND_SERIALIZE && info.entry == entry && (decide > pulse || decide == pulse && lag > 0) && moved == pulse)
+      ok = 1;
+    if (!ok)
+      fail($sformatf("window %s: %s restore of entry %0d at %0d from the completion, head moved at %0d",
+                     label, model.kind_name(info.kind), info.entry, info.cycle - at, moved - at));
+    if (info.kind == KIND_SERIALIZE) begin
+      irq_taken_next(thread, line);
+      $display("%s: window %s: serialize restore at %0d, then interrupt restore of entry %0d", test_name, label,
+               info.cycle - at, model.last_info[thread].entry);
+    end
+    else begin
+      $display("%s: window %s: interrupt first on entry %0d, restore at %0d", test_name, label, info.entry,
+               info.cycle - at);
+      wait_handled(thread);
+      check_trap_record(thread, info.entry, 64 + line);
+    end
+    release_all();
+    cycles(6);
+  endtask
+
+  // Serialize recovery with the line pending, then completions to the
+  // resume entry in each cycle of the drain window, which are dropped.
+  // The interrupt on the next group comes as late as without them.
+  task automatic irq_holdoff_dropped(int thread, bit stale, output int delay);
+    group_t group;
+    int     tag;
+    int     entry;
+    int     previous;
+    int     line;
+    int     resume;
+    longint restored;
+    group = make_group(1, 0, 1);
+    group.serialize[0] = 1'b1;
+    tag = queue_group(thread, group);
+    wait_taken(tag);
+    entry = tag_first[tag];
+    cycles(6);
+    previous = model.restore_count[thread];
+    line = rng.below(8);
+    irq_level[8*thread + line] = 1'b1;
+    cycles(4);
+    complete_at(now(), -1, thread, entry, 0, rng.chance(50), 0, rng.next());
+    wait_restore(thread, previous, 60);
+    expect_restore(thread, KIND_SERIALIZE, entry);
+    resume   = model.last_info[thread].resume;
+    restored = model.last_info[thread].cycle;
+    if (stale)
+      for (int c = 0; c < model.drain; c++)
+        complete_at(restored + c, -1, thread, resume, c % 2, 1, 6'(c), rng.next());
+    previous = model.restore_count[thread];
+    group    = make_group(2, 0, 1);
+    tag      = queue_group(thread, group);
+    wait_restore(thread, previous, 100);
+    expect_restore(thread, KIND_INTERRUPT, tag_first[tag]);
+    delay = int'(model.last_info[thread].cycle - restored);
+    wait_handled(thread);
+    check_trap_record(thread, tag_first[tag], 64 + line);
+    if (stale)
+      $display("%s: window t%0d resume entry %0d completed with restart in each drain cycle, interrupt restore %0d cycles after the serialize restore",
+               test_name, thread, resume, delay);
+    else
+      $display("%s: window t%0d resume entry %0d not completed, interrupt restore %0d cycles after the serialize restore",
+               test_name, thread, resume, delay);
+    release_all();
+    cycles(6);
+  endtask
+
+  // Both threads complete their heads with restart in one cycle and their
+  // lines rise together
+  task automatic irq_holdoff_both(int offset);
+    group_t   group;
+    int       tag[2];
+    int       entry[2];
+    int       previous[2];
+    int       line[2];
+    bit       late[2];
+    longint   at;
+    longint   rise;
+    restore_t info[2];
+    for (int t = 0; t < 2; t++) begin
+      group  = make_group(3, rng.below(3), 1);
+      tag[t] = queue_group(t, group);
+    end
+    wait_taken(tag[0]);
+    wait_taken(tag[1]);
+    cycles(8);
+    at   = now() + 10;
+    rise = at + offset;
+    for (int t = 0; t < 2; t++) begin
+      entry[t]    = tag_first[tag[t]];
+      previous[t] = model.restore_count[t];
+      line[t]     = rng.below(8);
+      complete_at(at, -1, t, entry[t], 0, 1, 6'(rng.below(64)), rng.next());
+    end
+    cycles(int'(rise - now()));
+    irq_level[line[0]]     = 1'b1;
+    irq_level[8 + line[1]] = 1'b1;
+    wait_restore(0, previous[0], 100);
+    wait_restore(1, previous[1], 100);
+    for (int t = 0; t < 2; t++) begin
+      info[t] = model.restore_count[t] == previous[t] + 1 ? model.last_info[t] : '{default: 0};
+      late[t] = rise + irq_delay - 3 >= at;
+      if (info[t].kind != (late[t] ? KIND_SERIALIZE : KIND_INTERRUPT) || info[t].entry != entry[t])
+        fail($sformatf("window both threads, lines rising at %0d: thread %0d %s restore of entry %0d at %0d, expected %s of entry %0d",
+                       offset, t, model.kind_name(info[t].kind), info[t].entry, info[t].cycle - at,
+                       late[t] ? "serialize" : "interrupt", entry[t]));
+    end
+    if (info[0].cycle != (late[0] ? at + 5 : rise + irq_delay) || info[1].cycle <= info[0].cycle ||
+        info[1].cycle > info[0].cycle + 2)
+      fail($sformatf("window both threads, lines rising at %0d: restores at %0d and %0d", offset,
+                     info[0].cycle - at, info[1].cycle - at));
+    $display("%s: window both threads, entries %0d and %0d restart, lines rising at %0d: %s restores at %0d and %0d",
+             test_name, entry[0], entry[1], offset, late[0] ? "serialize" : "interrupt", info[0].cycle - at,
+             info[1].cycle - at);
+    if (late[0]) begin
+      for (int t = 0; t < 2; t++) begin
+        group  = make_group(2, 0, 1);
+        tag[t] = queue_group(t, group);
+      end
+      for (int t = 0; t < 2; t++) begin
+        wait_restore(t, previous[t] + 1, 400);
+        expect_restore(t, KIND_INTERRUPT, tag_first[tag[t]]);
+      end
+      for (int t = 0; t < 2; t++) begin
+        wait_handled(t);
+        check_trap_record(t, tag_first[tag[t]], 64 + line[t]);
+      end
+    end
+    else
+      for (int t = 0; t < 2; t++) begin
+        wait_handled(t);
+        check_trap_record(t, entry[t], 64 + line[t]);
+      end
+    release_all();
+    cycles(6);
+  endtask
+
+  // A restart completion of thread 1 naming thread 0's head index holds
+  // nothing off in thread 0
+  task automatic irq_other_thread(int offset);
+    group_t group;
+    int     tag;
+    int     entry;
+    int     previous;
+    int     line;
+    longint at;
+    longint rise;
+    group = make_group(3, rng.below(3), 1);
+    tag   = queue_group(0, group);
+    wait_taken(tag);
+    entry = tag_first[tag];
+    cycles(8);
+    previous = model.restore_count[0];
+    line = rng.below(8);
+    at   = now() + 10;
+    rise = at + offset;
+    complete_at(at, -1, 1, entry, 0, 1, 6'(rng.below(64)), rng.next());
+    cycles(int'(rise - now()));
+    irq_level[line] = 1'b1;
+    wait_restore(0, previous, 100);
+    if (model.last_info[0].kind != KIND_INTERRUPT || model.last_info[0].entry != entry ||
+        model.last_info[0].cycle != rise + irq_delay)
+      fail($sformatf("window t0 entry %0d, thread 1 restart to index %0d, line rising at %0d: %s restore of entry %0d at %0d, expected interrupt at %0d",
+                     entry, entry, offset, model.kind_name(model.last_info[0].kind), model.last_info[0].entry,
+                     model.last_info[0].cycle - at, rise + irq_delay - at));
+    $display("%s: window t0 entry %0d, thread 1 restart to index %0d, line rising at %0d: interrupt restore at %0d",
+             test_name, entry, entry, offset, model.last_info[0].cycle - at);
+    wait_handled(0);
+    check_trap_record(0, entry, 64 + line);
+    release_all();
+    cycles(6);
+  endtask
+
+  // The line is high but masked, and software unmasks it while a restart
+  // completion goes to the head
+  task automatic irq_holdoff_mask(int thread, int lead);
+    group_t   group;
+    int       tag;
+    int       entry;
+    int       previous;
+    int       line;
+    longint   at;
+    ahb_op    op;
+    restore_t info;
+    line = rng.below(8);
+    ahb_write(thread_reg(thread, REG_IRQ_MASK), 32'(~(8'h1 << line)));
+    irq_level[8*thread + line] = 1'b1;
+    group = make_group(3, rng.below(3), 1);
+    tag   = queue_group(thread, group);
+    wait_taken(tag);
+    entry = tag_first[tag];
+    cycles(8);
+    previous = model.restore_count[thread];
+    at = now() + lead;
+    complete_at(at, -1, thread, entry, 0, 1, 6'(rng.below(64)), rng.next());
+    op = ahb_post(OP_WRITE, thread_reg(thread, REG_IRQ_MASK), 32'hFF);
+    wait_restore(thread, previous, 100);
+    info = model.last_info[thread];
+    ahb_wait(op);
+    if (info.kind == KIND_INTERRUPT) begin
+      if (info.entry != entry || info.cycle > at + 2)
+        fail($sformatf("window t%0d entry %0d restart at %0d after an IRQ_MASK write: interrupt restore of entry %0d at %0d, decided at or after the completion",
+                       thread, entry, lead, info.entry, info.cycle - at));
+      $display("%s: window t%0d entry %0d restart %0d cycles after an IRQ_MASK write: interrupt first, restore at %0d",
+               test_name, thread, entry, lead, info.cycle - at);
+      mask_early++;
+      wait_handled(thread);
+      check_trap_record(thread, entry, 64 + line);
+    end
+    else begin
+      if (info.kind != KIND_SERIALIZE || info.entry != entry)
+        fail($sformatf("window t%0d entry %0d restart at %0d after an IRQ_MASK write: %s restore of entry %0d",
+                       thread, entry, lead, model.kind_name(info.kind), info.entry));
+      irq_taken_next(thread, line);
+      $display("%s: window t%0d entry %0d restart %0d cycles after an IRQ_MASK write: serialize restore at %0d, then interrupt",
+               test_name, thread, entry, lead, info.cycle - at);
+      mask_late++;
+    end
+    release_all();
+    cycles(6);
+  endtask
+
+  // Core reset in the cycles in which the completion holds the interrupt off
+  task automatic irq_holdoff_reset(int thread, int phase);
+    group_t group;
+    int     tag;
+    int     entry;
+    int     previous;
+    longint at;
+    group = make_group(3, rng.below(3), 1);
+    tag   = queue_group(thread, group);
+    wait_taken(tag);
+    entry = tag_first[tag];
+    cycles(8);
+    previous = model.restore_count[thread];
+    at = now() + 10;
+    complete_at(at, -1, thread, entry, 0, 1, 6'(rng.below(64)), rng.next());
+    cycles(int'(at - irq_delay + 3 - now()));
+    irq_level[8*thread + rng.below(8)] = 1'b1;
+    cycles(int'(at + phase - now()));
+    #(core_period * 0.4);
+    if (model.restore_count[thread] != previous)
+      fail($sformatf("window t%0d entry %0d restart: restore before the core reset", thread, entry));
+    core_reset(4 + rng.below(3));
+    $display("%s: window t%0d entry %0d restart, core reset at %0d from the completion", test_name, thread, entry, phase);
+    irq_level = 16'b0;
+    wait_ready(0);
+    wait_ready(1);
+    write_vbase(0, rng.next());
+    write_vbase(1, rng.next());
+    enable_interrupts(0, 8'hFF);
+    enable_interrupts(1, 8'hFF);
+    irq_holdoff(thread, HOLD_RESTART, 3 - irq_delay);
+    irq_holdoff(thread, HOLD_RESTART, 4 - irq_delay);
+  endtask
+
+  task automatic irq_window();
+    int plain_delay;
+    int stale_delay;
+    auto_on[0] = 0;
+    auto_on[1] = 0;
+    release_all();
+    cycles(20);
+    irq_delay = -1;
+    irq_idle_delay(0);
+    irq_idle_delay(1);
+    retire_calibrate(0);
+
+    // settled head, the other thread retiring
+    for (int t = 0; t < 2; t++) begin
+      auto_on[1 - t] = 1;
+      auto_on[t]     = 0;
+      cycles(10);
+      for (int offset = -6; offset <= 4; offset++)
+        irq_holdoff(t, HOLD_RESTART, offset);
+      for (int variant = HOLD_FAULT; variant <= HOLD_TWO_KINDS; variant++)
+        for (int decide = -1; decide <= 2; decide++)
+          irq_holdoff(t, variant, decide + 3 - irq_delay);
+      for (int offset = -4; offset <= 4; offset += 2)
+        irq_holdoff(t, HOLD_PLAIN, offset);
+
+      // every port, decided around the port and captured stages
+      for (int port = 0; port < 6; port++)
+        for (int decide = -1; decide <= 1; decide++) begin
+          irq_holdoff(t, HOLD_FAULT, decide + 3 - irq_delay, port);
+          irq_holdoff(t, HOLD_PLAIN, decide + 3 - irq_delay, port);
+        end
+    end
+    auto_on[0] = 0;
+    auto_on[1] = 0;
+    cycles(10);
+
+    // completed entry reaching the head
+    for (int lag = 0; lag <= 2; lag++)
+      for (int offset = -2; offset <= 2; offset++)
+        irq_holdoff_moving(lag % 2, lag, offset);
+
+    // dropped completions
+    for (int t = 0; t < 2; t++) begin
+      irq_holdoff_dropped(t, 0, plain_delay);
+      irq_holdoff_dropped(t, 1, stale_delay);
+      if (stale_delay != plain_delay)
+        fail($sformatf("thread %0d interrupt %0d cycles after the serialize restore with dropped completions, %0d without",
+                       t, stale_delay, plain_delay));
+    end
+
+    // both threads, and one thread's completion against the other
+    for (int decide = -1; decide <= 2; decide++)
+      irq_holdoff_both(decide + 3 - irq_delay);
+    for (int decide = 0; decide <= 1; decide++)
+      irq_other_thread(decide + 3 - irq_delay);
+
+    // software unmasks the line during the window
+    mask_early = 0;
+    mask_late  = 0;
+    for (int lead = 6; lead <= 17; lead++)
+      irq_holdoff_mask(lead % 2, lead);
+    ahb_write(thread_reg(0, REG_IRQ_MASK), 32'hFF);
+    ahb_write(thread_reg(1, REG_IRQ_MASK), 32'hFF);
+    $display("%s: window IRQ_MASK writes: %0d landed before the completion, %0d in or after its window", test_name,
+             mask_early, mask_late);
+    if (mask_early == 0 || mask_late == 0)
+      fail("bench: the IRQ_MASK writes did not land on both sides of the completion");
+
+    // core reset inside the window, then the window again
+    for (int phase = 0; phase <= 2; phase++)
+      irq_holdoff_reset(phase % 2, phase);
+  endtask
+
   task automatic test_interrupt();
     handler_on     = 1;
     handler_enable = 1;
@@ -2676,6 +3299,7 @@
       irq_masks_and_priority(t);
       irq_empty_thread(t);
     end
+    irq_window();
   endtask
 
   // ------------------------------------------------------------------------
@@ -3945,6 +4569,10 @@
     handler_busy    = 0;
     handled[0]      = 0;
     handled[1]      = 0;
+    irq_delay       = -1;
+    retire_delay    = 0;
+    mask_early      = 0;
+    mask_late       = 0;
     address_op      = null;
     data_op         = null;
     address_taken   = 0;
