.. ============================================================================
..  design_review.rst              review findings on the plan
.. ============================================================================

=============================
Commit unit: design review
=============================

1 Findings
==========

The plan of the commit unit was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Each finding was shown by a failing case, and the
plan was changed as stated without easing a requirement. A finding is
closed when the run or check named for it passes.

The twelve findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - Inputs are registered, so a group taken in cycle n is allocated in
       n+1. With 4 to 7 free entries and ready set from four free, a second
       group is taken before the first is counted and overwrites live
       entries at the head. A registered next-index output lags one group,
       so back-to-back groups get the same indices.
     - high
     - Ready is computed from flops as the free count less the held group,
       less four when ready is already high, at least four. The next-index
       output is removed. Rename numbers entries with its own tail counter
       per thread, from 0 after reset and from the resume entry after a
       recovery.
     - fill, at the set size and at 384 entries. The tail does not pass
       the head, and each completion lands on the entry that rename
       numbered.
   * - DR-02
     - Entries 40 to 43 are done when an interrupt is decided in thread 0's
       retire turn. The flush starts at 40 while 40 to 43 are reported
       retired, so they run twice and a snapshot released in that group is
       restored. A fault or a done serializing entry at the head in the
       same cycle as an interrupt is unordered, which gives two restores or
       a lost interrupt.
     - high
     - One registered decision per thread per cycle at the head, by the
       priority fault, serialize, interrupt, retire. The decision stops
       that thread's retirement in the same cycle and freezes its head
       until the restore.
     - interrupt, swept from 4 cycles before to 4 cycles after the retire
       turn, after a fault completion and after a done serializing entry at
       the head. Each entry is retired or flushed, never both, and each
       decision gives one restore and one redirect.
   * - DR-03
     - A continuous head read gives data two cycles after the head moves,
       and the heads of both threads can sit in one SRAM. An early fault at
       head+4 behind four done entries, or an interrupt on the first entry
       after a flush (read in the cycle of its write), restores the
       snapshot and saves the PC of an entry already retired or
       overwritten.
     - high
     - The held head payload is tagged with its entry index and is valid
       only from a read started after that entry's write. The recovering
       thread has read priority, and the checkpoint read waits for a tag
       match (at most two cycles, within the loop limit).
     - fault (early fault at head+4 with a branch in the last older group),
       serialize (serializing entry right after a branch group), interrupt
       (pending at the first dispatch after a flush, swept over four
       cycles). The SRAM models return X on a read of a word written in the
       same cycle, and the restored checkpoint ID and saved PC are compared
       with the model.
   * - DR-04
     - A thread whose head faults has nothing to retire and gives every
       turn to the other thread, so its find-first never runs and the
       recovery waits without bound.
     - high
     - The head of each thread is checked for a stop in each cycle,
       independently of the retire turn.
     - fault, with the other thread retiring at full rate and the fault on
       both parities of the alternation. ``FIGURE recovery_cycles`` is at
       most 6.
   * - DR-05
     - With ready lowered only at the redirect, three groups of the
       recovering thread are allocated after the flush is decided. Rename
       has dropped them, so the thread never retires again.
     - high
     - Ready drops at the decision and stays low through the drain window.
       A group of that thread captured in the window is discarded.
     - dual, with fault and interrupt recoveries while the rename model
       dispatches to the recovering thread until it samples the restore.
       The first allocation after the drain equals the resume entry and the
       new path retires.
   * - DR-06
     - A two-flop synchronizer on ``hresetn`` keeps the slave in reset for
       two ``hclk`` cycles after release. The master starts a transfer in
       the first cycle, and the slave answers OKAY and drops it.
     - high
     - ``hresetn``, released synchronously by the fabric, is the ``hclk``
       domain's synchronous reset without a synchronizer, and it is
       constrained as an AHB input.
     - bus_reset, with a NONSEQ write in the cycle after release, read
       back.
   * - DR-07
     - An ``hclk`` reset during a write clears the held address and data
       while the core side samples them, which writes 0 into a vector base.
       A core reset during a read returns cleared read data with OKAY.
     - high, as a requirement break
     - Only the request, the acknowledge and their synchronizers are reset,
       and the held address, write data and read data are not. A write in
       flight during an ``hclk`` reset lands whole or not at all, and a
       read in flight during a core reset returns ERROR or its value from
       before the reset.
     - core_reset and bus_reset, with the reset of each domain swept over
       ten phases of one handshake. Registers and responses are compared
       with the outcomes that the model allows.
   * - DR-08
     - An interrupt pending during a fault recovery is taken at the
       handler's first entry and replaces the fault's cause, PC and
       address.
     - medium
     - Each trap redirect clears the thread's interrupt enable, and
       software sets it again after reading the trap record.
     - interrupt, raised in each cycle of a fault recovery. The fault's
       record stays readable, and the interrupt is taken only after the
       enable is set.
   * - DR-09
     - A vector base written in two halves gives a redirect to a mixed
       address when a trap falls between the writes. Reads of the trap PC
       and the counters tear the same way.
     - medium
     - The low half is staged and all bits take effect with the high half.
       A read of the low half captures the high half for the next read.
     - registers, with a base written in halves and a fault forced between
       them, and the trap PC and counters read in halves across a trap and
       across a carry.
   * - DR-10
     - A group with two branches needs both single-port checkpoint SRAMs of
       its thread twice in one cycle.
     - medium
     - A dispatch group holds at most one checkpointed entry, and rename
       ends a group at its second branch.
     - workload, with one checkpointed entry in each group and at least
       3,900 entries retired per thousand cycles, and an interface
       assertion on two checkpoint bits in one group.
   * - DR-11
     - M8 runs parallel to the rails, so only M9 straps reach a row. At a
       40 um pitch per net both VSS straps of pair A land on the macros,
       and the VSS rails of its channel float. The 8.36 um payload SRAMs
       are crossed only by chance.
     - medium
     - M9 straps of both nets are placed from the floorplan over each
       checkpoint channel, each gap between macros and each payload SRAM.
       The pitch derived from the drop bounds the rest.
     - ``check_power_grid`` after the grid stage, the sign-off grid,
       macros and ir checks, and the IR map.
   * - DR-12
     - About 40 instances scale with each entry, so going from 512 to 384
       entries removes about 5,100 of 48,000 instances, while the estimate
       is uncertain by a factor of about 1.5.
     - medium
     - The first synthesis runs at 512 and at 384 entries to record the
       slope. If 48,000 is out of reach, the planned size in the
       specification is corrected from the measurement, with no padding
       and no function cut.
     - Both trial syntheses, recorded in ``runs/synth-trial.rst``.

2 Second reading
================

A second reading of the plan and the requirements, again without running
anything, gave six more cases. Each held for the plan as written. Each was
then run on the design as it stood, as named in the last column. Where the
case failed, the design was changed at its cause. Where the plan left the
behaviour open, the specification and the reference model now settle it.

The six cases are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Test or run
   * - DR-13
     - A done serializing head of thread 0 retires while thread 1 retires
       four entries in its turn. The retire output carries one thread, so
       one report, and with it a snapshot release, would be lost.
     - high
     - Already handled. The serializing entry's retire pulse goes ahead of
       the turn and the other thread's group waits a cycle. The interface
       now says so, and that a restore implies no retirement.
     - serialize, with the serializing head swept around a group of four
       done entries of the other thread. The rename model's live snapshot
       count stays exact.
   * - DR-14
     - Entries dispatched before a thread's first branch after reset name a
       snapshot slot that was never written, so a recovery restores an
       unknown map, and the first branch to retire releases a slot that
       does not exist.
     - high
     - Settled in the interface. Rename writes its reset map into a slot of
       each thread before the thread's first group, and the first branch
       to retire releases it.
     - core_reset, whose first part has a serializing entry, a fault and
       an interrupt in the first group after reset, and a check in every
       run that each entry names a slot written since reset.
   * - DR-15
     - Both threads' handlers read their trap PCs in halves over the one
       port. With one read staging register, thread 0's high half is
       replaced by thread 1's. Interleaved base writes mix the same way.
     - high
     - Fixed. Each thread's register set has its own write and read
       staging registers, chosen by the address.
     - registers, with the halves of both threads interleaved for TRAP_PC,
       TRAP_ADDR, RETIRED and VBASE.
   * - DR-16
     - An ``hclk`` reset of one edge clears both acknowledge synchronizer
       flops while the core's acknowledge is still high. A new request
       then sees the old acknowledge and returns the previous read's data.
     - high
     - Already handled. The ``hclk`` side waits 7 cycles after its reset
       before the first request, and the core side waits for the request
       to be low before it answers.
     - bus_reset, with a one-edge reset swept over 24 cycles of
       back-to-back reads at four ``hclk`` phases.
   * - DR-17
     - An interrupt taken while a serializing entry is at the head flushes
       it after it may have read a device, so it runs twice.
     - high
     - Fixed. No interrupt is decided while the head is serializing. An
       idle wait parks on an ordinary entry that is never completed, which
       the interrupt flushes.
     - interrupt, with the line raised from 4 cycles before to 4 cycles
       after the serializing entry's completion, and while it is not yet
       complete, and the idle entry.
   * - DR-18
     - The plan does not say whether interrupt lines are levels or pulses,
       nor what clears a pending bit, so a held line is taken again after
       its handler, or a pulse is lost.
     - medium
     - Settled in the interface. Lines are levels and nothing is latched.
       A trap clears the thread's enable, and a pulse that falls before it
       is taken is lost.
     - interrupt, with a line held through its trap and one-cycle pulses
       while masked or disabled, and IRQ_PENDING read back.


3 Review of release 1.1
=======================

The change of release 1.1 ("Commit unit: specification", section 13) was
reviewed before its RTL patch was committed. The review worked from the
requirements, the specification, the interface and the change, and ran
directed simulations of its own on the patched RTL and on the release 1.0
RTL, where its checker found 144 interrupts that flushed an entry whose
fault or restart completion was at the ports in or before the decision
cycle, against none on the patched RTL in 1,536 cases.

The four findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - ECO-01
     - The draft interface let an entry that learns at execution that it
       serializes start its side effect as soon as its completion reached
       the ports. An interrupt decided one to three cycles before that
       completion still flushes the entry, since the unit drops every
       completion of the thread from the decision on and execution sees
       the decision only at the redirect. The entry then runs twice.
     - high
     - The contract of release 1.0 stands ("Commit unit: interface",
       section 3.1). An entry with a side effect that a flush cannot undo
       is dispatched serializing, or holds that side effect until its own
       retire pulse. The hold of section 3.1.1 keeps an entry whose
       completion is at the ports from being flushed by an interrupt, and
       is not presented as closing more than that.
     - interrupt, with the completion swept from before to after the
       decision, each outcome checked against the contract.
   * - ECO-02
     - The release 1.0 bench cannot tell the patched RTL from release 1.0.
       The model accepts an interrupt over a stopped head for ten cycles,
       and no run puts a ``cp_restart`` completion to the head beside an
       interrupt, so a mutant that drops the new hold would survive.
     - medium
     - The model fails an interrupt whose causing entry had a fault or
       restart completion at the ports in or before the decision cycle,
       and the interrupt run sweeps that window.
     - interrupt, which fails on the release 1.0 RTL and passes on the
       patched RTL and on both ECO netlists.
   * - ECO-03
     - Section 9.1 of the specification said that completions are
       registered before use. The compare now runs from the ``cp_`` pins
       to the decision flops, and in a rebuild through global routing it
       became the block's worst path at +76.3 ps at SS.
     - low
     - Section 9.1 names the path as the exception. The ECO's repair
       keeps 120 ps on the new logic at SS, and sign-off times it in both
       modes at both corners.
     - The whole run of release 1.1 (``runs/release-1.1.rst``).
   * - ECO-04
     - Interface section 2.6 lists the reasons for which a pulse that
       falls before it is taken is lost, and a completion on its way to
       the head was not among them.
     - low
     - Added to section 2.6.
     - None needed beyond the text, since pulse sources are not supported.

The cases below showed no fault. A completion to an entry that becomes the
head in the completion's cycle or the next is held, since the index is
compared with the head of the current cycle and retirement stops while an
interrupt is pending. Dropped completions delayed no interrupt: one in the
last cycle of a drain window is held in the next cycle, when the thread
holds no entry. ``cp_fault`` with ``cp_restart`` and two ports on one entry
hold the interrupt off as one. The idle entry of a waiting thread is never
completed and is still flushed. A core reset 0 to 2 cycles after the
completion left no capture valid and no restore. Restart completions to
both heads in one cycle gave serialize recoveries of both threads in turn.
The fault loop took 5 cycles and an interrupt without such a completion 4,
as in release 1.0. A mask or enable written over AHB in the window was
checked by reading the RTL only: the hold reads only the completions and
the heads.
