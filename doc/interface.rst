.. ============================================================================
..  interface.rst                  ports, registers and port behaviour
.. ============================================================================

=========================
Commit unit: interface
=========================

The commit unit ``cmt`` is the exception and interrupt commit unit of one
SMT2 core. It keeps the reorder status of two threads, retires up to four
entries per cycle, and on a fault, an interrupt or a serializing entry it
flushes the thread, returns a saved rename map and redirects fetch. This
document gives everything that is seen at the ports and in the registers,
fully enough to build a testbench from. The block-level description, sizes
and timing budgets are in the specification ("Commit unit: specification").

1 Conventions
=============

1.1 Parameters
--------------

The block has two parameters. They are listed in the table below.

=============== ========= ===========================================================
Parameter       Default   Meaning
=============== ========= ===========================================================
``ROB_ENTRIES`` 512       reorder entries of both threads, 384 to 512 in steps of 8
``DRAIN``       8         cycles after a redirect in which the thread is drained
=============== ========= ===========================================================

Each thread owns ``ENTRIES = ROB_ENTRIES / 2`` entries, numbered 0 to
``ENTRIES - 1``. An entry is named on the ports by a thread bit and an 8-bit
index. Index arithmetic wraps at ``ENTRIES``, not at 256. The age of entry
``i`` in thread ``t`` is ``(i - head[t]) mod ENTRIES``, and a smaller age is
older.

1.2 Clocks, resets and transfers
--------------------------------

Every ``rn_``, ``cp_``, ``fr_`` and ``irq_`` port is synchronous to the rising
edge of ``clk_core``. Every ``ahb_`` port and ``hresetn`` is synchronous to
the rising edge of ``hclk``. The two clocks are asynchronous to each other.

A transfer on a valid/ready interface happens in a cycle in which both are
high at the rising clock edge. Ports marked valid-only have no ready and are
accepted in every cycle in which the unit is out of reset. After a core reset
the unit takes inputs from the third ``clk_core`` edge after ``rst_core_n``
rises, and ignores a valid-only input sampled at an earlier edge. Every output
is driven straight from a flop. Every output valid is a one-cycle pulse for
each event. The data outputs that belong to a valid change only with its pulse
and hold their values until the next one. A core reset sets every ``rn_`` and
``fr_`` output to 0, except ``rn_restore_map``, which is not reset and holds
its value. An ``hclk`` reset sets ``ahb_hreadyout`` to 1, ``ahb_hresp`` to 0
and ``ahb_hrdata`` to 0; ``ahb_hrdata`` then holds the data of the last read
until the next read completes.

2 Ports
=======

2.1 Clock, reset and test
-------------------------

The global ports are listed in the table below.

============== ===== ==== =================================================================
Port           Dir   Bits Description
============== ===== ==== =================================================================
``clk_core``   in    1    core clock, 900 MHz
``rst_core_n`` in    1    core reset, active low, asynchronous assertion
``hclk``       in    1    fabric clock, 400 MHz, asynchronous to ``clk_core``
``hresetn``    in    1    fabric reset, active low, released synchronously to ``hclk``
``test_mode``  in    1    1 in scan test: the core reset synchronizer is bypassed
``scan_en``    in    1    scan shift enable, 0 in functional operation
``scan_in``    in    16   scan chain inputs
``scan_out``   out   16   scan chain outputs, 0 in the RTL (chains are stitched in layout)
============== ===== ==== =================================================================

``test_mode`` and ``scan_en`` must be 0 in functional operation.

2.2 Dispatch (north)
--------------------

Rename dispatches groups of up to four entries of one thread. The dispatch
ports are listed in the table below.

====================== ===== ==== ==========================================================
Port                   Dir   Bits Description
====================== ===== ==== ==========================================================
``rn_disp_valid``      in    4    slot valids; a group fills slots from slot 0 upwards
``rn_disp_thread``     in    1    thread of the group
``rn_disp_serialize``  in    4    slot is a serializing entry
``rn_disp_ckpt``       in    4    slot is a checkpointed entry (a branch); at most one bit set
``rn_disp_payload``    in    256  payload of slot ``s`` in bits ``64s+63:64s``
``rn_disp_ready``      out   2    bit ``t``: the unit can take a group of thread ``t``
====================== ===== ==== ==========================================================

A group is offered when ``rn_disp_valid[0]`` is high, and it is taken when
``rn_disp_ready[rn_disp_thread]`` is also high. The valid slots must be
contiguous from slot 0 (``0001``, ``0011``, ``0111`` or ``1111``). The
serialize and checkpoint bits of an invalid slot are ignored. Each slot's
payload is packed as shown in the table below.

========== ======= ==================================================
Bits       Field   Use
========== ======= ==================================================
47:0       pc      entry PC, saved as trap PC or return PC
53:48      ckpt    checkpoint ID of the snapshot that the entry names
63:54      flags   software-visible flags, shown in the trap record
========== ======= ==================================================

Entries are allocated in order at each thread's tail. The unit does not
return entry numbers: rename keeps its own tail counter for each thread,
which starts at 0 after a core reset and at the restore's resume entry after
a recovery, and the unit allocates exactly that sequence. Slot ``s`` of a
group taken with tail ``T`` becomes entry ``(T + s) mod ENTRIES``.

Ready is registered and computed from flops alone. It drops in the cycle after
the free entries of the thread, counting the groups already taken but not yet
written, fall below what one more group may need. A thread's ready is held low
from its recovery decision through the ``DRAIN``\ th cycle after its redirect,
and a group of that thread taken in that window is discarded. Ready is low
during a core reset and rises no earlier than the third ``clk_core`` edge
after ``rst_core_n`` rises. A thread with all its entries free shows ready
high within four cycles of leaving reset or the drain window. A group that
rename offers while ready is low is not taken.

2.3 Snapshot write (north)
--------------------------

Rename writes a snapshot of its 512-bit map at each branch. The ports are
valid-only and are listed in the table below.

================== ===== ==== ==========================================
Port               Dir   Bits Description
================== ===== ==== ==========================================
``rn_ckpt_valid``  in    1    write one snapshot
``rn_ckpt_thread`` in    1    thread
``rn_ckpt_id``     in    6    snapshot slot, 0 to 63
``rn_ckpt_map``    in    512  rename map, 64 tags of 8 bits
================== ===== ==== ==========================================

A snapshot write is taken in every cycle in which ``rn_ckpt_valid`` is high
and the unit is out of reset (section 1.2). It is written to the thread's
snapshot slot ``rn_ckpt_id`` within three cycles. A snapshot write and the
restore read of a recovery of the same thread meet on one single-port memory:
where they fall in the same cycle, the read wins and the write is dropped,
because the write belongs to the path being flushed. Rename must not reuse a
snapshot slot that an unretired entry still names.

After a core reset the unit holds no snapshot, and a restore of a slot that
was never written would return an unknown map. Rename therefore writes the map
it holds after reset into a snapshot slot of each thread, in a cycle in which
that thread's ``rn_disp_ready`` is high, no later than the cycle in which that
thread's first group is taken, and every entry up to the thread's first
checkpointed entry names that slot. This reset snapshot is live like any
other: the first checkpointed entry of the thread to retire releases it
(section 2.4), so the release count never frees a slot that was not written.

2.4 Retire and restore (north)
------------------------------

The retire and restore outputs are listed in the table below.

======================== ===== ==== ===========================================================
Port                     Dir   Bits Description
======================== ===== ==== ===========================================================
``rn_retire_valid``      out   1    a group of entries retired this cycle
``rn_retire_thread``     out   1    thread of the group
``rn_retire_count``      out   3    entries retired, 1 to 4, oldest first from the thread's head
``rn_retire_release``    out   3    checkpointed entries among them, 0 to 4
``rn_restore_valid``     out   1    a recovery restores a map this cycle
``rn_restore_thread``    out   1    thread being restored
``rn_restore_kind``      out   2    1 fault, 2 serialize, 3 interrupt
``rn_restore_entry``     out   8    index of the entry that caused the recovery
``rn_restore_resume``    out   8    index from which rename numbers the thread's next entries
``rn_restore_map``       out   512  snapshot named by the causing entry's checkpoint ID
======================== ===== ==== ===========================================================

A retire pulse reports the oldest ``rn_retire_count`` entries of the
thread, which leave the reorder buffer. Each retired checkpointed entry
releases the previous snapshot of its thread, and ``rn_retire_release``
counts them so that rename can free those slots.

A retire pulse carries one thread. A done serializing entry retires alone
and goes ahead of the retire turn: its pulse, with a count of 1 and a
release of 1 if it is checkpointed, takes the cycle, and a group of the
other thread that could have retired in that cycle retires in a later one.
Where both threads have such an entry in one cycle, thread 0's goes first.
Every retirement is reported by a retire pulse, and a restore pulse
implies none.

A restore pulse comes in the same cycle as the redirect of the same
recovery. The thread's entries from ``rn_restore_entry`` onwards are
flushed (for a serialize recovery, from the entry after it), and rename
restarts its tail counter at ``rn_restore_resume``. The snapshot is read from
the slot named by the checkpoint ID in the payload of the causing entry, as
it was last written before the recovery was decided. Rename rebuilds its
exact map from the snapshot with its own history.

2.5 Completions (south)
-----------------------

Six completion ports, numbered 0 to 5, are valid-only. Port ``p`` uses the
bits of each field shown in the table below.

================ ===== ==== ======================================================
Port             Dir   Bits Description, port ``p``
================ ===== ==== ======================================================
``cp_valid``     in    6    bit ``p``: a completion on port ``p``
``cp_thread``    in    6    bit ``p``: thread of the entry
``cp_index``     in    48   bits ``8p+7:8p``: entry index
``cp_fault``     in    6    bit ``p``: the entry raised an exception
``cp_restart``   in    6    bit ``p``: the entry serializes; address is the restart PC
``cp_cause``     in    36   bits ``6p+5:6p``: exception cause, 0 to 63
``cp_addr``      in    288  bits ``48p+47:48p``: faulting address or restart PC
================ ===== ==== ======================================================

A completion marks its entry done. With ``cp_fault`` it also marks the
entry faulting, and with ``cp_restart`` it marks it serializing. Where both
are set, the fault takes effect and the restart is ignored. The address of
a completion to an entry that is faulting or serializing after the
completion is the fault address or restart PC of that entry. A completion
to an entry that is already faulting or serializing replaces its recorded
fault address or restart PC, so it must carry the same one, and the
recorded cause changes only with ``cp_fault``.

The unit drops a completion to an index that is not allocated in its thread,
and every completion of a thread from its recovery decision through the
``DRAIN``\ th cycle after its redirect. Where two ports complete the same
entry in one cycle, the status bits are the OR of both, and the entry's
recorded cause and address are those of the lower-numbered port among those
that set a fault (else among those that set a restart). A completion to an
entry that is already done sets the bits it carries again.

2.6 Redirect and interrupts (west)
----------------------------------

The west ports are listed in the table below.

====================== ===== ==== ===================================================
Port                   Dir   Bits Description
====================== ===== ==== ===================================================
``fr_redirect_valid``  out   1    fetch must restart; also the thread's flush
``fr_redirect_thread`` out   1    thread
``fr_redirect_pc``     out   48   new fetch PC
``irq_req``            in    16   interrupt lines, level; bits ``8t+7:8t`` for thread ``t``
====================== ===== ==== ===================================================

A redirect goes to the trap vector for a fault or an interrupt and to the
restart PC for a serialize recovery. The trap vector is the thread's vector
base plus the trap cause times 64 bytes, modulo 2^48. Fault causes are 0 to
63 (the completion's cause). The cause of interrupt line ``n`` is ``64 + n``.

Interrupt lines are levels, sampled every cycle. The interrupt decision of
cycle ``n`` reads the lines, ``IRQ_MASK`` and ``IRQ_ENABLE`` as they were in
cycle ``n - 1``. A line is pending while it is high, and the device holds it
until software clears it at the source. The unit latches no request:
``IRQ_PENDING`` shows the lines as last sampled, and there is no pending bit
for the unit or software to clear. Taking an interrupt clears the thread's
interrupt enable (section 5.3), so a line that is still high is not taken
again until software sets the enable. The handler clears the source before it
sets the enable, and a line still high at that point is taken again. A pulse
that falls before it is taken, while its line is masked, the enable is 0, the
head or a completion on its way to the head holds it off (section 3.1.1) or a
recovery is in progress, is lost, so a pulse source is not supported.

3 Recovery
==========

3.1 Decisions
-------------

In every cycle, each thread's head entry is examined and at most one
decision is taken for that thread, by the fixed priority below.

1. The head entry is faulting: a fault recovery.
2. The head entry is serializing and done: a serialize recovery.
3. An interrupt is taken: an interrupt recovery.
4. Otherwise the thread may retire.

A completion with ``cp_fault`` or ``cp_restart`` to an entry that is
already done stops that entry's retirement, its serialize recovery
included, from the cycle after the one in which it is at the ports. In its
own cycle it stops neither, so the entry may still retire, or be decided
for a serialize recovery, in that cycle. From the second cycle after it the
entry's status holds its marks and the priority above applies, so a done
serializing entry that such a completion marks faulting gets a fault
recovery.

No decision is taken for a thread whose recovery is in progress, which
lasts from its decision to the end of its drain window. A decision stops
the thread's retirement in the cycle it is taken, so an entry is either
retired or flushed, never both. An interrupt that loses to a fault or a
serializing entry stays pending.

An interrupt of thread ``t`` is taken when all of the following hold:

- at least one line of the thread is pending and unmasked
  (``IRQ_PENDING & IRQ_MASK`` not zero),
- the thread's interrupt enable is 1,
- the thread holds at least one entry, and its head entry is neither
  faulting nor serializing, whether it was dispatched as serializing or
  marked so by a completion, and whether or not it is done,
- no completion that marks the head entry faulting or serializing is on
  its way to the head's status (section 3.1.1),
- no recovery of the thread is in progress.

The lowest-numbered pending unmasked line is taken. The head entry need not
be done. A thread with no entry takes no interrupt until an entry is
dispatched to it.

An interrupt never flushes a serializing entry at the head: it waits until
that entry has retired (its serialize recovery included) or has been
flushed by a fault. A serializing entry may read a device or change system
state, and flushing it after it has run would run it twice. Rename and
issue start a serializing entry's side effects only once it is its
thread's head, so an interrupt flushes only entries that may run again.
An entry with a side effect that a flush cannot undo must be dispatched
with ``rn_disp_serialize`` set, or else hold that side effect back until
its own retire pulse. An entry that learns only at execution that it
serializes reports it by ``cp_restart`` on its completion. From the cycle
in which that completion is at the ports, no interrupt is taken over it
(section 3.1.1), so it retires by its serialize recovery. An interrupt
decided before that cycle still flushes it, because the unit drops every
completion of the thread from the decision on, and execution sees the
decision only at the redirect. The entry then runs again from its start,
which is safe only because its side effect waits for its retire pulse. A
thread that waits for an interrupt parks on an idle entry dispatched as an
ordinary entry, with ``rn_disp_serialize`` clear, and never completed. The
interrupt flushes it and saves its PC as the return PC. Its flags, which
rename sets, stand in the trap record, so the handler can tell an idle
entry and return past it.

3.1.1 Completions on their way to the head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion is captured at the end of the cycle in which it is at the
ports and writes the status bits at the end of the next cycle, so its
marks are seen at the head from the second cycle after it. Over the two
cycles before that, the completion itself holds the interrupt off.

In cycle ``n``, a completion holds off the interrupt of thread ``t`` when
all of the following hold:

- it is at the south ports in cycle ``n``, or it was at them in cycle
  ``n - 1``,
- its thread bit is ``t`` and its index equals the head of thread ``t`` in
  cycle ``n``,
- it carries ``cp_fault``, ``cp_restart`` or both.

The index is compared with the head of cycle ``n``, not with the head of
the completion's own cycle. An entry completed in cycle ``m`` is therefore
covered in every cycle in which it is the head: in cycle ``m`` and
``m + 1`` by the completion and from cycle ``m + 2`` by its status bits.
This holds for an entry that becomes the head in the completion's cycle
and for one that becomes the head in the cycle after it, when the entries
before it retire in the completion's cycle. The head moves at the end of
the cycle in which entries retire, so in the cycle of their retire pulse
the next entry is already the head. While an interrupt is pending
and unmasked with the enable set, the thread retires nothing, so its head
stays in place until a decision is taken.

The cases below follow from the rule.

- Two ports that name the same entry in one cycle hold the interrupt off
  if either carries ``cp_fault`` or ``cp_restart``. A completion with both
  set holds it off once, and the fault then takes effect.
- A completion that the unit drops holds the interrupt off in the same
  way, since the drop of a completion at the ports is only known a cycle
  later. This delays no interrupt. A completion is dropped while the
  thread's recovery is in progress, when no decision is taken, or when
  its index is not allocated, which can equal the head only while the
  thread holds no entry and takes no interrupt. A completion at the ports
  in the last cycle of a drain window is still held in the next cycle,
  when the thread holds no entry either.
- A completion without ``cp_fault`` and ``cp_restart`` holds nothing off.
  The idle entry of a waiting thread is never completed, so the interrupt
  still flushes it.
- A core reset clears the captured completions, and the threads are empty
  after it, so no completion from before the reset holds an interrupt off.
- Each thread is judged on its own completions. A completion of one thread
  never holds off the other's interrupt, and both threads may be held in
  one cycle.
- A write of ``IRQ_MASK`` or ``IRQ_ENABLE`` in these cycles changes only
  the first two conditions of section 3.1. The completion holds the
  interrupt off whatever they are.

The rule adds no cycle to an interrupt whose head gets no such completion.
Where one does, the interrupt is not taken in those two cycles, and the
entry's status then holds it off until the entry's own recovery, after
whose drain window the interrupt is taken as in section 3.3. The fault
decision does not read the rule. The serialize decision is held in the
second of the two cycles only, by the rule of section 3.1, so the recovery
latency of section 3.3 holds for it as for a fault.

Release 1.0 lacked this rule. There a completion with ``cp_restart`` to
the head was seen only from its status bits, and an interrupt decided in
the two cycles before flushed the entry, which then ran again.

3.2 Outcomes
------------

The outcome of each kind of recovery is given in the table below. The
causing entry is the head entry at the decision.

========== ==================== ================= =============== ================== ================
Kind       Flushed              Resume entry      Redirect PC     Trap record        Interrupt enable
========== ==================== ================= =============== ================== ================
fault      causing and younger  causing entry     trap vector     written            cleared
serialize  younger only         causing entry + 1 restart PC      unchanged          unchanged
interrupt  causing and younger  causing entry     trap vector     written            cleared
========== ==================== ================= =============== ================== ================

A serializing entry retires alone: it is reported by a retire pulse with a
count of 1 (and a release of 1 if it is checkpointed) no later than its
restore. Every recovery restores the snapshot named by the causing entry's
checkpoint ID. The trap record holds the cause, the causing entry's PC and
flags, and for a fault the faulting address (0 for an interrupt). After a
recovery, the thread's head and tail are both at the resume entry, so the
thread is empty. Every recovery increments the thread's recovery counter.

3.3 Shared resources and latency
--------------------------------

There is one restore bus. Restores go out in order of decision, and thread 0
goes first when both threads decide in the same cycle. The redirect of a
recovery always comes in the same cycle as its restore.

The recovery latency is counted from the later of two cycles: the cycle after
the retire pulse that reports the last entry older than the causing entry (or
the decision cycle of a previous recovery, or reset release, where none is
retired), and the cycle in which the faulting completion is at the south
ports. It ends in the cycle in which ``rn_restore_valid`` and
``fr_redirect_valid`` are high. Without contention for the restore bus, the
latency is at most 6 cycles. Where the causing entry is already the thread's
head in the cycle before its faulting completion is at the ports, the latency
without contention is exactly 5 cycles (counted with the completion's cycle as
cycle 0, the restore comes in cycle 5). The latency of an interrupt is counted
from the cycle in which its line rises or its conditions are all met,
whichever is later, and is at most 8 cycles without contention.

4 AHB-Lite slave (east)
=======================

4.1 Ports
---------

The slave ports are listed in the table below. ``HBURST``, ``HPROT`` and
``HMASTLOCK`` are not used and have no port.

================= ===== ==== ==================================================
Port              Dir   Bits Description
================= ===== ==== ==================================================
``ahb_hsel``      in    1    slave select
``ahb_haddr``     in    12   byte address
``ahb_htrans``    in    2    IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hwrite``    in    1    write
``ahb_hsize``     in    3    transfer size; only 2 (word) is supported
``ahb_hwdata``    in    32   write data
``ahb_hready``    in    1    previous transfer complete on the bus
``ahb_hrdata``    out   32   read data
``ahb_hreadyout`` out   1    slave ready
``ahb_hresp``     out   1    0 OKAY, 1 ERROR
================= ===== ==== ==================================================

4.2 Transfers
-------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. IDLE and BUSY transfers get a zero-wait OKAY. A word transfer to
a mapped, word-aligned address crosses to ``clk_core`` and back, and the
slave holds ``ahb_hreadyout`` low during the crossing (typically 4 to 8
``hclk`` cycles). Writes take effect in ``clk_core`` in the order they are
issued, and a read returns the value after every earlier write. The slave
drives ``ahb_hreadyout`` high and ``ahb_hresp`` low outside its own data
phases.

The slave answers with the two-cycle ERROR response (``ahb_hreadyout``
low and ``ahb_hresp`` high, then both high) in these cases, without any
effect on a register:

- ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
- the address is not in the register map,
- the core is in reset, as seen through the reset copy in the ``hclk``
  domain, at the address phase or at any time until the data phase ends.

4.3 Resets
----------

``hresetn`` is the synchronous reset of the ``hclk`` domain, with no
synchronizer. The first transfer may start in the first ``hclk`` cycle in
which ``hresetn`` is high, and it is taken. An ``hclk`` reset returns the
slave to idle and abandons a transfer in flight. Every core register keeps
its value. A write in flight when ``hclk`` is reset lands whole or not at all.

A core reset empties both threads, drops every output valid, holds
``rn_disp_ready`` low, resets every core register to the value in the register
map, and makes the slave answer ERROR. A read in flight when the core is reset
returns ERROR, or OKAY with its value from before the reset. A write in flight
lands whole or not at all. The slave answers ERROR from at most 4 ``hclk``
cycles after ``rst_core_n`` falls until at most 4 ``clk_core`` and 4 ``hclk``
cycles after ``rst_core_n`` rises, or 4 ``clk_core`` and 5 ``hclk`` cycles
after it falls, whichever is later, and OKAY from then on. The ``hclk`` side
learns of a core reset through a synchronized copy and confirms it back, so a
short reset pulse is never missed.

The crossing is a four-phase request and acknowledge handshake. A side
leaving reset first waits for the other side's level to be low, so a reset
of either side never leaves a stale acknowledge or repeats an access. The
``hclk`` side also waits 7 ``hclk`` cycles after ``hresetn`` rises before its
first request, which relies on ``clk_core`` running at least as fast as
``hclk`` (true in both modes). A transfer taken in that time gets more wait
states, not an error.

5 Registers
===========

5.1 Map
-------

Registers are 32 bits wide, on word addresses. The thread registers of
thread ``t`` lie at ``0x100 + 0x100 t``. The map is given in the table below.
Every address not listed answers ERROR. Writes to read-only registers and
to unused bits are ignored, and unused bits read 0.

=========== ================= ====== ========== =========================================================
Address     Name              Access Reset      Contents
=========== ================= ====== ========== =========================================================
0x000       CONFIG            RO     see text   [9:0] ROB_ENTRIES, [19:16] DRAIN (4 bits, saturating)
0x004       SCRATCH           RW     0          [31:0] free for software
0x100+T     VBASE_LO          RW     0          vector base [31:0]
0x104+T     VBASE_HI          RW     0          vector base [47:32] in [15:0]
0x108+T     IRQ_MASK          RW     0          [7:0] 1 enables the line
0x10C+T     IRQ_ENABLE        RW     0          [0] thread interrupt enable
0x110+T     IRQ_PENDING       RO     0          [7:0] sampled interrupt lines
0x114+T     TRAP_CAUSE        RO     0          [6:0] cause, [9:8] kind (1 fault, 3 interrupt), [25:16] flags
0x118+T     TRAP_PC_LO        RO     0          trap PC [31:0]
0x11C+T     TRAP_PC_HI        RO     0          trap PC [47:32] in [15:0]
0x120+T     TRAP_ADDR_LO      RO     0          faulting address [31:0]
0x124+T     TRAP_ADDR_HI      RO     0          faulting address [47:32] in [15:0]
0x128+T     RETIRED_LO        RO     0          retired entries [31:0]
0x12C+T     RETIRED_HI        RO     0          retired entries [47:32] in [15:0]
0x130+T     RECOVERIES        RO     0          recoveries of all kinds [31:0], wraps
0x134+T     STATUS            RO     see text   [8:0] occupancy, [24:16] entries from head to the first stop, [28] recovery in progress
=========== ================= ====== ========== =========================================================

``T`` is ``0x100 t``. In STATUS, the stop field counts entries from the head
to the first faulting or serializing entry, and equals the occupancy where
there is none. After reset STATUS reads 0.

5.2 Wide registers
------------------

Registers of 48 bits (VBASE, TRAP_PC, TRAP_ADDR, RETIRED) are split in two
halves, and are read and written low half first so that no access tears.

- A write to VBASE_LO of thread ``t`` stores the data in thread ``t``'s
  write staging register and changes nothing else. A write to VBASE_HI of
  thread ``t`` writes all 48 bits of that thread's base, the low half from
  that thread's write staging register.
- A read of a ``_LO`` half of thread ``t`` captures the register's high half
  in thread ``t``'s read staging register, tagged with that register. A read
  of the ``_HI`` half of the tagged register returns the captured value and
  clears the tag. A read of any other ``_HI`` half returns the live value.

Each thread's register set has its own write staging register and its own
read staging register, chosen by the register's address. The accesses of
one thread's handler never change the other thread's staging registers, so
the two handlers may interleave their halves over the one AHB port. Every
staging register is cleared by a core reset.

5.3 Hardware and software on one register
-----------------------------------------

Only IRQ_ENABLE is written by both. Every trap redirect clears it, and
software sets it again after reading the trap record. Where a software write
and a trap clear fall in the same ``clk_core`` cycle, the clear wins. The
trap record and the counters are written by hardware alone. A trap record
is complete in the cycle of the redirect, so a read issued after the
redirect returns the new record.
