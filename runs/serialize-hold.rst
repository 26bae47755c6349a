.. ============================================================================
..  serialize-hold.rst             the serialize hold, its bench and layout
.. ============================================================================

========================================
Serialize hold, its bench and its layout
========================================

1 The fault
===========

A completion at the ports in cycle ``m`` reaches the head's status bits at
the end of cycle ``m + 1``. In the RTL of release 1.2 the serialize
decision read only those bits, so in ``m + 1`` a done serializing head
still read as not faulting. A completion with ``cp_fault`` to such a head
in the cycle before its serialize decision was then lost. The entry
retired by a serialize recovery, fetch restarted at the restart PC and no
trap was taken, against "Commit unit: interface", section 3.1, where a
faulting head gives a fault recovery ahead of a serializing one. It
happened with the entry settled at the head, with the entry moving to the
head as its older entries retired in the completion's cycle, and with an
entry made serializing by a first completion with ``cp_restart``.

The recovery control already compared the captured completions with each
thread's head to hold the interrupt decision off (interface, section
3.1.1). Commit ``7e59d1c`` splits that compare into the completion at the
ports and the captured one, and the captured one, with ``cp_fault`` or
``cp_restart``, now also holds the serialize decision. The fault decision
then follows from the status in the next cycle. Interface section 3.1
states the rule, and specification section 11.1 gives the bench.

2 Bench runs
============

The completion stop bench gained two sets of episodes in each thread
(specification, section 11.1): 14 that send a done serializing entry a
completion with ``cp_fault`` in the cycle before its serialize decision,
and 6 that send it one with ``cp_restart``. Each run below is
``tests/run_bench.sh -s "SIMULATOR" -x completion_stop_tb`` on the
four-state simulator in a clean clone, and the same bench in Verilator
gave the same failures and passes.

=========== ========= ================= ===================================
Run         Commit    RTL               Result
=========== ========= ================= ===================================
``hold-1``  ``ea3e998`` release 1.2's   failed, 253 BENCH FAIL lines; the
                                        40 new episodes fail, the 40
                                        earlier ones pass
``hold-2``  ``4bfc26d`` with the hold   passed, 80 episodes, BENCH PASS
=========== ========= ================= ===================================

The failures of ``hold-1`` by kind are given in the table below. Every
new episode fails on its retire pulse, since the entry retires alone.

=============================================================== =====
Failure                                                         Lines
=============================================================== =====
retire pulse passes the stopped entry                           40
fault episode: restore of kind 2, not 1                         28
fault episode: resume at the entry + 1                          28
fault episode: redirect to the restart PC, not the trap vector  28
fault episode: one entry too many retired                       28
fault episode: TRAP_CAUSE and TRAP_ADDR keep their old values   28 each
fault episode: TRAP_PC keeps its old value                      27
settled fault episode: restore 4 cycles after the completion    12
settled restart episode: restore 4 cycles after the completion  6
=============================================================== =====

The first fault episode is the case of section 1 exactly. Its lines in
``hold-1`` and ``hold-2`` are shown below.

::

   hold-1: BENCH FAIL: cycle 1014: thread 0 retired 1 entries from 80, passing entry 80,
           whose completion with a fault or restart was at the ports in cycle 1011
   hold-1: BENCH FAIL: cycle 1015: thread 0 settled fault on dispatched serializing entry 80
           after 0 from 80: restore kind 2, not 1, for entry 80, ...
   hold-1: BENCH FAIL: cycle 1108: ... TRAP_CAUSE 0004010a, not 0011010d (cause 13, kind 1, flags 17)
   hold-2: thread 0 settled fault on dispatched serializing entry 80 after 0 from 80:
           faulting completion in cycle 1011, restore of kind 1 in cycle 1016, 0 retired

With the hold, every fault episode on a serializing entry, settled or
moved, is restored exactly 5 cycles after its faulting completion, and
every restart episode retires the entry alone in the fourth cycle after
its second completion and restores it in the fifth.

The testbench's twelve runs passed on the RTL with the hold, at 512
entries, on the four-state simulator. At 384 entries the fault run fails
with ``bench: group 357 never taken`` on the RTL with and without the
hold alike, so that failure does not come from this change; the test
command runs only the fill and random runs at 384 entries.

3 Faults
========

Two faults stand in the configuration for the hold (``tests/faults``):

- ``serialize_unheld``: the serialize decision without the captured
  completion, the RTL of release 1.2;
- ``serialize_fault_only``: the serialize decision held by a captured
  ``cp_fault`` alone.

Sign-off's faults check (``signoff run signoff/cmt.toml --only faults``,
run ``faults-2`` at ``274e803``) passed 4 of 4 items in 8 s, each fault
making ``make extra-benches`` exit with 2 and print the bench's retire
message. The testbench's twelve runs pass on each of the two new faults on
the four-state simulator, so only the completion stop bench tells them
from the RTL.

4 Layout
========

The change goes into a new run of the flow, with the flow, constraints,
margins and pins of release 1.2. Check run ``check-1`` ran the flow on
the RTL with the hold (the working tree of ``7e59d1c``) and then
``signoff run --only slack,electrical``, which passed with +114.1 ps of
setup at SS and +7.8 ps of hold at FF. The whole run ``whole-4`` is
``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of
``4bfc26d`` with an empty HOME. Its verdict lines are shown below::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  crossings    7 of 7 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 467 s
   PASS  electrical   13 of 13 items passed, 467 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  slack        42 of 42 items passed, 469 s
   PASS  corners      11 of 11 items passed, 469 s
   ...
   PASS  clocks       16 of 16 items passed, 7528 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 23 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures of ``whole-4`` against ``whole-3``, the whole run of release
1.2, are given in the table below.

=================================== ============ ============
Figure                              ``whole-3``  ``whole-4``
=================================== ============ ============
cells after synthesis               36,453       36,550
setup at SS, TT, FF in func (ps)    +103.8,      +114.1,
                                    +193.7,      +196.1,
                                    +233.1       +227.1
hold at FF and SS, both modes (ps)  +10.1, +31.2 +7.8, +31.9
setup at SS in shift (ps)           +256.2       +228.9
cell area (um2)                     6,197.5      6,226.8
power at TT (mW)                    62.525       62.427
drop, VDD and VSS                   0.86%, 0.76% 0.81%, 0.74%
hold buffers                        3,649        3,532
SLVT share                          1.67%        0.30%
register skew at SS (ps)            29.6         30.2
SRAM clock lead at SS (ps)          73.3 to 85.3 76.0 to 87.5
lead stages of the clock tree       1            0
layer RC, worst layer               2.93% (M7)   3.68% (M6)
mutants caught, all and control     29/30, 20/20 30/30, 20/20
=================================== ============ ============

The worst hold path at FF is now ``u_irq_ctrl.irq_line[5]`` to the scan
input of a fault tracker's cause register, a scan hop with no hold buffer,
at +7.8 ps. It meets the goal of +6 ps with 1.8 ps left, and a parent that
reads hold inside the block 6 ps worse (integration notes, section 3)
keeps 1.8 ps. The mutant draw follows the netlist, and the mutant that
survived in release 1.2's draw (bit 6 of a payload copy's read tag stuck
at 0) is not in ``whole-4``'s draw.

4.1 Stage margin correlation
----------------------------

Every project check passed on ``whole-4`` but the stage margin
correlation, which fails because the rule has not settled. The losses by
the rule are given in the table below, with the margins that the run used
(those of release 1.2).

============= ========= ================ ======== ========= =======
Stage         Margin ps Loss by rule, ps Counted  Settled   Escapes
============= ========= ================ ======== ========= =======
synthesis     179       151.8            574      no        0
placement     187       186.4            576      yes       0
clock tree    62        124.1            576      no        0
global route  42        31.6             14,915   no        0
============= ========= ================ ======== ========= =======

No endpoint that met its stage's margin failed after extraction, so the
target of specification 10.2 holds. The 40 largest clock tree losses of
endpoints under 200 ps are 36 status array registers (``u_rob_status``)
and 4 of the retire scan. One of them,
``g_entry[76].valid_q``, read at both stages in a scratch session, had
its worst path change from the clock tree stage to extraction: the global
route stage had buffered a net of 15 loads on it and swapped two of its
cells to another threshold voltage. The tree has no lead stage on this
netlist, where ``whole-3``'s had one. The cause was not traced further. Check run ``iter-1`` took the
margins that the rule gives (152, 187, 124 and 32 ps) and ran the flow
and the margin check again. It did not settle either: only 55 endpoints
kept under 200 ps, and the rule's losses were 117.2, 188.7, 38.2 and
34.9 ps, with 0 escapes and +112.2 ps of setup at SS by the flow's
estimate. The loss of the clock tree stage moved from 124.1 to 38.2 ps,
so a further step of the rule would not settle either, and the release
keeps the margins of release 1.2. The check stays failing and is listed
in the README.

5 Release run and hand-off
==========================

Commit ``bfc105a`` adds ``whole-4``'s recorded figures
(``runs/signoff.csv``) to ``4bfc26d`` and changes no design, flow or
constraint file. The release run ``whole-4-bars`` is ``signoff run
signoff/cmt.toml --release -j 12 --out build/signoff-release`` in a clean
clone of ``bfc105a`` beside the main checkout, with its build folder
linked to ``whole-4``'s build, and an empty HOME. It ended with::

   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 18 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cmt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.3 is commit ``bfc105a``. ``whole-4`` took 152 minutes and
``whole-4-bars`` 140, beside other runs on the same machine.

On ``whole-4``'s build, ``make routed-picture doc/layout.png`` drew both
pictures and ``make datasheet-tables DATASHEET_RUN=whole-4`` wrote the
datasheet's tables. ``make ir-feed40`` gave 1.09% on VDD at 40 um per net
(7.65 mV), over the 1.0% share, as release 1.2's 1.13% was. ``make views``
wrote and read back the LEF, SPEF, netlists and both SDCs (func SDC read
back: +105.7 ps setup at SS and +8.5 ps hold at FF under the flow's own
extraction) and then stopped in the timing model step
(``views_model.tcl``, line 70, a query that found nothing), so no Liberty
view of release 1.3 was written. The cause was not traced.

