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
     - Settled in the interface (section 2.3). Rename writes its reset map
       into a slot of each thread, and the first branch to retire releases
       it.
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

4 Release 1.2 clock plan
========================

The plan of release 1.2 ("Commit unit: specification", sections 10.2 and
14) was reviewed before its whole run, from the requirements, the
specification, the interface, the integration notes and the final layout
of run ``trial-2``, which is the flow of that plan with the pins of
release 1.1. The layout was timed
with OpenROAD on the flow's extraction in separate sessions at SS, TT and
FF, in both modes. The project's margin check by the restated rule timed
every endpoint of the trial's synthesis, placement, clock tree and global
routing stages against that extraction. The project's clock skew check as
it stood for the plan ran on the layout, and the sign-off command ran its
power, drop and slack checks on it with its own extraction. Sign-off gave
+113.7 ps of setup at SS, +9.7 ps of hold at FF in both modes and 62.58
mW. Figures of SRAM paths, power and drop rest on the typical-only SRAM
views and are estimates.

The nine findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R12-01
     - The static drop on VDD is 1.21% (8.45 mV) at the clock buffer of
       payload SRAM 3 (``sram_clock_42791``, BUFx12f, at 34.61, 81.27 um),
       against the block's share of 1.0% (7.0 mV). Release 1.1 measured
       0.94%, and two of the same four buffers were within 0.02 mV of its
       worst cell. The four payload SRAM clock buffers now drop 7.06 to
       8.45 mV, against 5.47 to 6.55 mV for release 1.1's BUFx8 in the same
       places, while the SRAMs' own drops are unchanged to 0.01 mV and the
       cells within 3 um of the worst buffer draw 39.3 uW against 52.9 uW.
       Fifteen instances lie over 7 mV, and none did in release 1.1. VSS
       is 0.70% (0.90% in release 1.1).
     - high
     - Taken (``35b9c16``). The macro buffers are BUFx8, the size of
       release 1.1's, and stand 3 um clear of the macro's edge.
     - Sign-off ``ir`` on the whole run of release 1.2, at most 1.0% on
       both nets.
   * - R12-02
     - The global routing margin has not settled. On the trial the worst
       loss from global routing to extraction is 45.5 ps
       (``u_retire_scan.g_thread[1].g_bank[1].row_q[5]``, 249.3 to 203.8
       ps), against a margin of 26 ps with a tolerance of 10 ps, and 116
       endpoints lose more than 26 ps. The margin check by the restated
       rule fails on it. An endpoint repaired to 56 ps at global routing
       that loses as much ends at +10.5 ps. That misses the +30 ps goal
       and yet is no escape, because the check counts an escape only
       below 0 ps and takes up to 10 ps past the margin as settled.
     - medium
     - Taken in part. The margins are taken by the rule from the previous
       complete run (check run ``margins-d``, 41 ps at global routing), and
       the check fails on a stage that has not settled. An escape stays an
       endpoint that fails setup, since the setup target of +30 ps is a
       sign-off goal on the whole run and each stage repairs to its margin
       plus that target.
     - Margin correlation check on the whole run of release 1.2, and its
       two bad cases (an escape, and a loss of 100 ps against 26 ps).
   * - R12-03
     - The endpoints that set the margins of synthesis and placement are
       not those whose loss the margins must cover. Of the 627 endpoints
       under 150 ps after extraction, 626 are north capture registers
       (``map_q`` 484, ``slot_q`` 132 and the snapshot and dispatch
       control registers). Their loss of 224.2 ps from synthesis is the
       port buffer and the four hold buffers added at the clock tree and
       global routing (about 195 ps at SS on ``map_q[162]``), which no
       repair of these stages can act on, as the paths hold no logic. The
       one logic endpoint among them lost 124.9 ps. Synthesis aims at 251
       ps and ends at 76.2 ps with 2,910 endpoints under its aim. The SRAM
       inputs, which lose the lead that ideal clocks do not show, are left
       out because they kept more than 150 ps. Their median loss from
       placement to extraction is 141.6 ps against 21.1 ps elsewhere, and
       ``u_payload_store.g_bank[1]`` ``wen_in`` lost 246.1 ps (471.3 to
       225.3 ps) against the placement margin of 201 ps. An SRAM input
       repaired to 231 ps at placement would end at about -15 ps.
     - medium
     - Taken in part (``3df4871``). The rule of specification 10.2 leaves
       out the endpoints whose worst path after extraction holds only
       buffers and wire, as the north capture registers' paths do, or a
       hold buffer, and takes the 98th percentile of the losses of the
       logic endpoints under 200 ps. The ideal latency on the SRAM clock
       pins before the tree was not made; the SRAM inputs keep more than
       200 ps after extraction and stay out of the rule, and the
       finding's SRAM case stays listed among the known weaknesses.
     - Margin correlation check on the whole run of release 1.2, and its
       bad case in which the rule counts a logic endpoint and leaves out a
       wire endpoint.
   * - R12-04
     - The ECO stage does not hold the release's targets. It runs only
       when setup or hold is negative after extraction, and then repairs
       setup to +5 ps and hold to +8 ps, while the goals are +30 ps of
       setup and +6 ps of hold. A layout that ends at +20 ps of setup or
       +4 ps of hold is passed on unrepaired and fails its goal at
       sign-off. The integration notes ("Commit unit: integration",
       section 3) still promise 9 ps of hold at the last stage. At the
       goal of +6 ps a parent that reads 6 ps worse is left 0 ps, and the
       trial's +9.7 ps at FF leaves 3.7 ps.
     - medium
     - Open in the flow. The sign-off goals hold the targets, and the
       integration notes give the hold that release 1.2 keeps at sign-off
       and what it leaves after the parent's 6 ps. The ECO stage's
       trigger was not changed.
     - Sign-off goals on the whole run of release 1.2.
   * - R12-05
     - No figure of the plan holds the lead, and the project's clock skew
       check counts the SRAM clock pins as tree sinks. On the trial it
       fails with 116.2 ps of skew against 111.1 ps, from the SRAM pin at
       144.9 ps to the latest register at 261.1 ps (late arrivals at SS).
       Sign-off's clock check leaves macros out of the mean, the port skew
       and the slew, so a tree that loses the lead is seen only by the
       SRAM hold paths at FF, which keep +40.1 ps.
     - medium
     - Taken (``16e7b7f``, ``ff4a280``). The skew check leaves the SRAM
       pins out of the register skew and holds each SRAM clock's lead to
       30 to 130 ps, a target of section 14.3, at SS and since release
       1.2's whole run also at TT and FF. The flow adds lead stages on the
       register side of the root net until the lead at SS reaches 65 ps
       (``ddb3ba7``).
     - Clock skew check on the whole run, and its bad case of a layout
       held to a lead of 200 ps.
   * - R12-06
     - Section 14.2 derives the hold need of an input as about the
       stage's margin, and names the margins and the capture registers'
       place as the causes. It leaves out the derate on the block's own
       clock path, for which a port path gets no credit. For
       ``irq_req[9]`` at FF the reference pin's early edge is at 132.3 ps
       and the capture register's late edge at 147.4 ps, 15.1 ps apart,
       although that register lies 7.2 ps before the mean. The reference
       pin spans 132.3 to 155.1 ps, so a register at the mean captures
       22.8 ps after the reference and needs about 18 ps plus the margin
       (7.1 ps of hold and 8 ps of uncertainty, less 20.3 ps of port and
       port buffer), or two to three buffers of 10 to 12 ps. Moving the
       capture gates to the mean saves at most one buffer per endpoint.
       On the trial the earliest port registers (the interrupt
       capture at -13.8 ps of the mean at SS) have the worst input hold,
       +12.3 ps at FF.
     - low
     - Taken. Section 14.2 gives the need with the derate term.
     - Path report hold census at FF on the whole run.
   * - R12-07
     - The 10% derate of the SRAMs acts on their delays only. Their setup
       and hold checks stay at the typical 50 ps, which is the hold that
       the lead is built to meet. The hold path from ``map_q[8]`` to
       ``wd_in[8]`` of the pair A, thread 0 SRAM at FF shows a library
       hold time of 50.00 ps and keeps +40.1 ps. With the derate on the
       check it would keep about +35 ps, so nothing fails on the trial.
     - low
     - Open. The constraints were not changed for release 1.2, and the
       finding is listed among the known weaknesses.
     - None yet.
   * - R12-08
     - The SRAM branch loads the root net. That net drives a single
       register tree buffer (``clkbuf_1_0__f_clk_core``) and the two trunk
       buffers, and 16.0 of its 22.95 fF of wire serve only the trunks.
       The Elmore delay of the extracted net to the tree buffer is 13.4
       ps, and 3.0 ps without the trunk branches. Every register moves
       alike, so the budgets inside the block are unchanged, but the
       insertion delay rose from 245.2 ps (release 1.0 and 1.1) to 261.1
       ps at SS, and the parent balances its port registers against the
       Liberty views. The plan keeps the pins and outline of release 1.1
       and says nothing of the insertion delay.
     - low
     - Taken. The integration notes give the insertion delay of release
       1.2, and ``make views`` writes its own timing views. Once a lead
       stage is added (``ddb3ba7``), the root net drives that stage and
       the two trunks alone, so every register again passes one buffer on
       the root net.
     - Views of release 1.2, each read back.
   * - R12-09
     - Section 14.2 leaves three figures as unfilled names
       (``SRAM_LEAD_SS``, ``SRAM_LEAD_FF``, ``SRAM_SETUP``), so the cost
       of the lead cannot be checked from the plan. The scan flop's clock
       to output at FF is 33 to 34 ps on the trial's hold paths, not about
       20 ps as stated.
     - low
     - Taken. Section 14.2 gives the trial's lead and the flop's
       clock-to-output, and the run record gives the lead of release 1.2.
     - None beyond the text.

The cases below were worked on the trial and showed no fault:

- SRAM input setup at SS against the lead. The restore read of cycle 3
  ("Commit unit: specification", section 3.4) keeps +163.7 ps on the
  checkpoint enable and +194.4 ps on the address, both from the frozen
  head index through the tag compare. The payload write enable from the
  tail keeps +179.7 ps, the write address +218.2 ps, the write data
  +232.6 ps and the read address +200.2 ps, and the snapshot write data
  from ``map_q`` +653.2 ps.
- SRAM outputs, which gain the lead. The restore data to ``restore_q``
  keeps +777.7 ps of setup at SS and +119.7 ps of hold at FF, the payload
  read data to its copy +730.8 and +129.6 ps, and ``rn_restore_map``
  +157.9 ps of setup at SS and +49.7 ps of hold at FF.
- SRAM input hold, +40.1 ps at FF (``map_q`` to write data), +123.2 ps at
  SS and +64.6 ps at FF in shift.
- Port budgets against the mean. The SRAM clock pins are left out of
  sign-off's mean, and the root net's load moves every register alike,
  because that net drives one register tree buffer. The 1,835 port
  registers of ``clk_core`` lie within -13.8 to +10.3 ps of the mean at
  SS, -10.6 to +9.0 ps at TT and -9.1 to +8.4 ps at FF, and those of
  ``hclk`` within 3.3 ps, against a bar of 55.5 ps. The whole ``clk_core``
  tree lies between 216.1 and 240.2 ps at SS.
- Input hold at FF with the lower margins, +12.3 ps (``irq_``), +13.5 ps
  (``cp_``), +14.0 ps (``ahb_``) and +16.6 ps (``rn_``).
- Scan after the new order. The chains keep their flops, their lengths of
  421 or 422 flops and 99 on ``hclk``, and their last flops, so no chain
  ends on a synchronizer's first stage. The new first flops lie within
  -4.3 to +8.4 ps of the mean at SS. The worst hold in both modes at FF is
  on a scan hop, +11.3 ps by the flow's extraction and +9.7 ps by
  sign-off.
- Clock pin slew at TT, at most 40.4 ps on the registers and 31.5 ps on
  the SRAMs against 60 ps. The root net's own slew reaches 55.0 ps at the
  tree and 69.5 ps at the payload trunk, which no limit covers.
- The hold census at global routing, with 0 buffers at SRAM inputs, 220 on
  scan hops, 3,415 behind input ports and 3,725 in all, within the
  targets, and power at 62.58 mW against 63.0 mW.
- The margins of synthesis, placement and the clock tree by the rule
  (224.2, 210.3 and 58.9 ps against 221, 201 and 62 ps), with no escape at
  any stage, although R12-03 shows what they measure.

The claim that a load on the root net delays every branch alike holds only
because this tree's root net drives one register buffer, and it was
checked on this layout alone. Sign-off's clock check was not run, since
its port census takes over an hour a mode, and the port skew above comes
from the review's own timing. Timing at the parent was not run.
