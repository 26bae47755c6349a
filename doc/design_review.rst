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
