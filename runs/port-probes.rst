.. ============================================================================
..  port-probes.rst                port timing probes after a core reset
.. ============================================================================

==================================
Port probes after a core reset
==================================

1 Run
=====

The run ``probes-1`` is ``make -f tests/probes/probes.mk probes`` in a
clean clone of commit ``c48b25c`` with an empty HOME. It runs nine probes
of ``tests/probes/port_probe.sv`` side by side in the four-state simulator,
on the RTL of release 1.2, in 3 seconds. Each probe drives the block's ports
directly and prints what it measures. None of them judges a result, and
the test command does not run them. A run that fails or ends without its
last line fails the target, as it did for an unknown probe name.

The probes settled the port rules of "Commit unit: interface" that are
given with their sections in the table of section 3. Cycle ``n`` ends at
the ``n``-th ``clk_core`` edge, and E1 is the first edge after
``rst_core_n`` rises.

2 Findings
==========

2.1 Inputs after a core reset
-----------------------------

The core reset rises 0.33 ns after an edge. A snapshot write of thread 0,
slot 5, is sampled at edge E1, E2, E3 or E4, and the first group (checkpoint
ID 5) is offered from E2 on and taken when ready allows. Its entry completes
with a fault three cycles later, and the restore returns slot 5. The log
lines of the 512-entry probe are shown below. The 384-entry probe gave the
same lines.

::

   PROBE snapshot 512 entries, K=1: ready first sampled high at E4, group taken at E4, restored map unknown
   PROBE snapshot 512 entries, K=2: ready first sampled high at E4, group taken at E4, restored map unknown
   PROBE snapshot 512 entries, K=3: ready first sampled high at E4, group taken at E4, restored map as written
   PROBE snapshot 512 entries, K=4: ready first sampled high at E4, group taken at E4, restored map as written

``reset_sync`` releases the core logic two edges after the port, and the
snapshot input flop ``write_valid_q`` of ``ckpt_store`` is cleared by the
synchronized reset, as are the completion and interrupt input flops. A
write sampled at E1 or E2 is therefore dropped, and ready rises at E3. The
interface allowed rename to write the reset snapshot as early as the cycle
in which it first offers a group, which may be the cycle that ends at E2.
Completions and interrupt samples dropped in those cycles do no harm,
because no entry exists yet. The interface now says that inputs are taken
from E3 on and that rename writes the reset snapshot in a cycle in which
the thread's ready is high.

2.2 ERROR window after a short core reset
-----------------------------------------

After each of 300 core resets of 2.3 to 2.7 ns at swept phases, one read
of SCRATCH is placed at the third to seventh ``hclk`` edge after the rise.
The log lines are shown below.

::

   PROBE window hclk 10.000 ns: 300 resets, 180 ERROR, 60 of them later than 44.444 ns after the rise; latest ERROR 47.484 ns after the rise, -4.488 ns from the bound
   PROBE window hclk 5.000 ns: 300 resets, 179 ERROR, 0 of them later than 24.444 ns after the rise; latest ERROR 22.484 ns after the rise, -4.488 ns from the bound
   PROBE window hclk 2.500 ns: 300 resets, 191 ERROR, 0 of them later than 14.444 ns after the rise; latest ERROR 13.419 ns after the rise, -1.105 ns from the bound
   PROBE window hclk 1.111 ns: 300 resets, 240 ERROR, 0 of them later than 8.888 ns after the rise; latest ERROR 6.644 ns after the rise, -2.244 ns from the bound

At ``hclk`` 10 ns, 60 reads whose address phase came up to 47.5 ns after
the rise were answered ERROR, against the 44.4 ns (4 ``clk_core`` and 4
``hclk`` cycles) that the interface gave. ``cdc_handshake`` re-arms its
core side only after its low armed level has crossed to ``hclk`` (``core_ready``
low), been echoed back through ``u_core_down_sync`` (``core_down_seen``) and
crossed again (``core_ready`` high). That round trip starts at the fall and
takes at most 1 ``clk_core`` cycle to the edge that clears the armed flop,
3 ``hclk`` cycles to ``core_ready`` low and the echo flop, 3 ``clk_core``
cycles to the armed flop and 2 ``hclk`` cycles to ``core_ready`` high. After
a short reset it ends later than the release does. The bound that the
interface now gives, the later of 4 ``clk_core`` and 4 ``hclk`` cycles
after the rise and 4 ``clk_core`` and 5 ``hclk`` cycles after the fall,
held at every period with at least 1.1 ns to spare, and every read after
it was answered OKAY. An ERROR response has no effect, so the longer window
is safe.

2.3 Recovery latency, drain window and interrupt sample
--------------------------------------------------------

A fault on entry 0 at a head that has not moved, completed one to four
cycles after its group is taken, gave its restore 5 cycles after the
completion's cycle in every case. Where entries 0 and 1 complete in cycle
C, their retire pulse comes in C+3, and entry 2 is the head from that cycle
on. A fault on entry 2 gave the restore the number of cycles after its
completion shown in the table below.

================= ===== ===== ===== ===== ===== =====
Fault in cycle    C     C+1   C+2   C+3   C+4   C+5
================= ===== ===== ===== ===== ===== =====
Restore after it  7     6     5     5     5     5
================= ===== ===== ===== ===== ===== =====

Counted as section 3.3 of the interface counts it, from the cycle after the
retire pulse where that is later, the first three cases take 3 cycles. The
old sentence ("has been the thread's head for two cycles or more when its
faulting completion is at the ports") could be read with or without the
completion's own cycle. The interface now promises exactly 5 cycles where
the entry is already the head in the cycle before its completion, which
holds from C+4 on.

In every case ready of the thread was low in the 9 cycles after the
restore and high from the 10th on, with ``DRAIN`` at 8. It stays low
through the ``DRAIN``\ th cycle after the redirect, and rises within four
cycles of the window. With line 0 of thread 0 unmasked and enabled and an
idle entry at a settled head, a line first high in cycle L gave the restore
in cycle L+4, which agrees with a decision of cycle ``n`` that reads the
lines, ``IRQ_MASK`` and ``IRQ_ENABLE`` of cycle ``n - 1``.

3 Rules settled
===============

The rules that the probes and a reading of the RTL settled are listed in the
table below, with the section where each now stands. Sections are those of
"Commit unit: interface", and "spec." marks one of "Commit unit:
specification".

============================== ========= ========================================= =======================
Rule                           Section   As written before                         Source
============================== ========= ========================================= =======================
Inputs after a core reset      1.2       accepted whenever out of reset            ``probes-1``
Ready after a core reset       2.2       from the second edge                      ``probes-1``
Reset snapshot                 2.3       no later than the first offer             ``probes-1``
ERROR window                   4.3       until 4 + 4 cycles after the rise         ``probes-1``
Exactly 5 cycles               3.3       head for two cycles or more, no qualifier ``probes-1``
Drain window                   2.2, 2.5  until ``DRAIN`` cycles after              ``probes-1``
Interrupt sample               2.6       not stated                                ``probes-1``
Later completion's address     2.5       not stated                                RTL (``fault_tracker``)
Slave outputs outside transfer 4.2       not stated                                RTL (``ahb_slave``)
Ready's free count             3.2 spec. not stated                                RTL (``alloc_ctrl``)
============================== ========= ========================================= =======================

4 Not probed
============

- Contention for the restore bus, where both threads decide in one cycle
  and thread 0's head has just moved. Its 7 cycles follow from the order
  rule and were not measured.
- A later completion to a faulting or serializing entry, the slave's outputs
  outside its data phases and the free count of the ready formula were read
  in the RTL only. The testbench's interface assertions hold the slave's
  outputs outside a data phase in every run.
- The ERROR window at 384 entries, whose crossing does not depend on the
  entry count.
