.. ============================================================================
..  release-1.1.rst                the functional ECO of release 1.1
.. ============================================================================

=================================
Release 1.1, the functional ECO
=================================

1 Change and patch
==================

Release 1.1 holds an interrupt off while a fault or restart completion to
the head is on its way to the head's status ("Commit unit: interface",
section 3.1.1). The RTL change adds 46 lines to ``recovery_ctrl.sv`` and
``cmt.sv``: a compare of each completion port's thread and index with the
heads, at the ports and in the capture registers, and one term in the
interrupt decision. With the model and the testbench, ``eco/interrupt_window.patch``
holds 790 lines.

Synthesis of the patched RTL with the release's script gave 37,110 cells
(36,881 in release 1.0) and 6,428 registers in both. The netlist patch
found 17 data inputs with a new function, the decision registers of
``recovery_ctrl`` and the two dispatch ready flops of ``alloc_ctrl``. Its
report gives the patch points:

::

   changed data inputs  17
   patch points         3, each with its patched net and the cells first copied for it
     _17751_ for 8 data inputs -> eco1_net1, 282
     _14635_ for 8 data inputs -> eco1_net283, 235
     u_recovery_ctrl.first_q$_SDFF_PP0_/D -> eco1_net518, 15
   pins moved           15
   tap buffers          36, on routed nets that feed 4 or more new pins
   cells added          568
   cells removed        163
   mismatches after     0

Two routed nets (one per thread) carried most of the decision, so moving
their loads onto the new logic put 16 of the 17 inputs right; the
dispatch ready flops needed no copy of their own arithmetic. The patch
copies more cells than synthesis adds, because synthesis had merged the
decision into the find-first over the stop mask.

2 Attempts before the whole run
===============================

The ECO was judged on check runs of the flow, each from the same routed
release 1.0 database, before the whole run. Their figures are the flow's
own, after extraction, and are given in the table below.

=========== ============================================ ========== ========== ======== ====================================
Check run   Patch                                        After      After      Hold FF  Worst path after repair
                                                         layout     repair
=========== ============================================ ========== ========== ======== ====================================
``eco-0``   594 cells, every cone copied                 -96.8 ps   failed     n/a      hold repair padded 1,252 endpoints
                                                                                        with 1,047 buffers, 18 found no room
``eco-1``   532 cells, two routed nets rectified         -109.8 ps  +20.0 ps   +11.8 ps release path from a thread's head
                                                                                        index flop, now loaded by 15 pins
``eco-2``   568 cells, 36 tap buffers, repair at 27 ps   -142.7 ps  +56.3 ps   +11.9 ps copied part of the stop-mask tree
``eco-3``   the same, repair at 80 ps                    -142.7 ps  +94.1 ps   +11.8 ps copied part of the stop-mask tree
``eco-4``   the same, repair at 120 ps                   -142.7 ps  +107.9 ps  +11.9 ps copied part of the stop-mask tree
=========== ============================================ ========== ========== ======== ====================================

In ``eco-0`` the router's hold repair padded every endpoint within its
coupling allowance across the block, although no hold path failed, and
detailed placement then found no room for 18 buffers among the locked
cells. Hold repair now runs only below the stage's hold margin. In
``eco-1`` the new compares loaded the head index flops directly, so a
release path from ``head_index_q[0]`` lost 100 ps to a slew of 202 ps. A
routed net that feeds four or more new pins now feeds them through one new
buffer. The repair then sizes only new cells; at a target of 120 ps it
resized 45 of them (40 to SLVT) and inserted nothing. ``eco-4`` is what
the whole run rebuilt, with the same final DEF (MD5
``8e6bb867a4b21d81928c779560ed5f26``). Before the whole run, sign-off on
its layout (``--only slack,electrical,frozen`` and a second run of the
layout, equivalence and drop checks) gave +110.1 ps setup and +10.5 ps
hold, and every one of those checks passed.

3 Whole run
===========

``release-1.1`` is ``make -k signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit ``86f4be4``, with an empty home folder. It rebuilt release
1.0, whose final DEF kept its checksum (``3e19e8b5c4dd57cf1d60240422900a20``),
applied the ECO, and ran ``signoff run`` on ``signoff/cmt.toml`` and
``signoff/cmt_eco.toml`` side by side with 5 jobs each. The flow took 13
minutes. The sign-off run of release 1.1 took 93 minutes and gave SIGNOFF
PASS. That of release 1.0 took 187 minutes, most of it in the clock and
constraint audit at SS on one thread, and gave SIGNOFF PASS with 28 checks
passed. The figures it recorded for ``cmt`` equal those of
``release-1.0``, so ``runs/signoff.csv`` kept its rows. The last lines of
the two reports were these:

::

   SIGNOFF PASS cmt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The make of the whole run was stopped while the two sign-off runs went on,
because its rule for the ECO's project checks would have rebuilt release
1.0 from the patched RTL: a target variable that named the patched files
reached the prerequisites of the ECO's equivalence targets (fixed in
``fee867b``). The project's checks on both layouts and the path report then
ran in the same clone from commit ``4b8c3ba``, on the same build. Between
``86f4be4`` and ``4b8c3ba`` the design, flow and constraints did not
change. The ECO's repair stage gained the router-marker pass, which found
no marker and left the final DEF with the same checksum
(``8e6bb867a4b21d81928c779560ed5f26``), and the interrupt run gained the
sweep over every completion port (section 6).

The verdict of each check for release 1.1 is given in the table below.

=========== ======= ======================================================
Check       Verdict Note
=========== ======= ======================================================
lock        pass
design      pass    the patched copy's design description
bench       pass    3,995 retired per 1,000 cycles, recovery 5 cycles
coverage    pass    lines 99.1%, branches 98.3%
mutants     pass    29 of 30 over all modules, 19 of 20 in control logic
gatesim     pass    24 of 24 runs on both netlists
size        pass    36,815 logic cells of 96,000
equiv, rtl  pass    against the patched RTL
structure   pass    ``ahb_htrans[0]`` unread, as allowed
crossings   pass
frozen      pass    ports, pins, pin order, outline, placement (163 removed
                    gates excepted), clock tree
placement   pass
macros      pass
grid        pass
routing     pass    no router marker
power       pass    63.71 mW at TT
ir          pass    0.94% VDD, 0.90% VSS at the parent's feed points
drc         pass    no judged marker
lvs         pass
corners     pass
parasitics  pass
slack       pass    42 of 42 items
clocks      pass    port registers within 13.9 ps of the mean, slew 50.0 ps
electrical  pass    13 of 13 items
sdc         pass    23 of 23 items
constrained pass    19 of 19 items
exceptions  pass    3 of 3 items
goals       pass    the locked goals and the ECO's three (section 4)
rebuilt     n/a     no committed view is listed
levels      n/a     no hardened block
faults      n/a     no fault is listed
record      n/a     15 figures written to ``runs/signoff.csv``
antenna     n/a     the kit has no antenna rules
=========== ======= ======================================================

4 Frozen figures and targets
============================

The frozen check compares the final DEF with the release 1.0 DEF. Its
figures and the ECO's targets ("Commit unit: specification", section 13.3)
are given in the table below.

=============== ======= ====== ==========================================
Figure          Target  Result Note
=============== ======= ====== ==========================================
cells added     650     568    the patch's cells; the repair added none
cells removed           163    the dead gates of the patch
cells resized           0      no release cell; 45 new cells were resized
cells moved     0       0
nets rerouted   3,400   2,331  against 1,569 nets that the patch touched
=============== ======= ====== ==========================================

Ports, pins, pin order, outline and clock tree did not change. The
placement item counts the 163 removed gates, which
``signoff/cmt_eco.frozen.toml`` lists by name with its reason.

5 Timing and drop
=================

The worst slack of each mode and corner before and after the ECO is given
in the table below, in picoseconds.

====== ====== ============ ============ ============ ============
Mode   Corner Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
====== ====== ============ ============ ============ ============
func   SS     +114.9       +110.1       +29.2        +29.2
func   TT     +199.0       +197.2       +18.6        +18.5
func   FF     +230.9       +232.0       +10.7        +10.5
shift  SS     +320.1       +317.6       +29.2        +29.2
shift  TT     +566.7       +565.0       +18.6        +18.5
shift  FF     +689.8       +688.5       +10.7        +10.5
====== ====== ============ ============ ============ ============

The worst setup path at SS is now a release path, from thread 1's head
index flop ``head_index_q[0]`` to the find-first result ``first_q[0]`` of
``retire_scan``, at +110.1 ps. The head index feeds the new compares
through a tap buffer, whose pin and wire it now also drives. The new logic
itself keeps more, since the repair aimed at 120 ps on it. The worst hold
path at FF is a scan hop inside ``payload_store`` at +10.5 ps.

The static drop is 0.94% on VDD (6.57 mV, an input buffer behind the north
ports) and 0.90% on VSS (6.27 mV), against 0.94% and 0.89% in release 1.0,
at 63.71 mW against 63.57 mW. Both are within the block's share of 1.0%
per rail that the locked limits now hold.

6 Bench, window test and mutants
================================

The interrupt run of the patched bench sweeps the window on both threads:
the line rising from 6 cycles before to 4 after a restart completion to
the head, then fault, fault with restart, two ports on one entry, a plain
completion, an entry reaching the head as older ones retire, restart
completions dropped in a drain window, both threads at once, the other
thread's index, an ``IRQ_MASK`` write over the bus and a core reset. The
reference model fails any interrupt that flushes an entry whose fault or
restart completion was at the ports in or before the earliest cycle of its
decision.

With the patched bench and the release 1.0 RTL, the interrupt run fails at
its first case that meets the window (``tests/run_bench.sh -r
'+test=interrupt'`` on a copy with the release RTL):

::

   test=interrupt             FAIL   0.290 s  BENCH FAIL interrupt cycle 2885: thread 0 interrupt
       flushes head entry 22, marked faulting by a completion in cycle 2882 and decided no
       earlier than cycle 2882

On the patched RTL all twelve runs pass, in sign-off's bench and on both
netlists in gate simulation (24 of 24).

The mutant check of the whole run, at ``86f4be4``, caught 29 of 30 over
all modules and 19 of 20 in control logic. Besides survivor 29 of release
1.0, survivor 96 inverted the fault bit of completion port 4 in the
hold-off at the ports. The sweep picked its port at random and never met
it. From ``1ac507c`` the sweep runs every port with a fault-only and a
plain completion, decided one cycle before, in and after the completion's
cycle. That mutant, and one that holds a plain completion on port 4, both
fail the interrupt run, and ``signoff run signoff/cmt_eco.toml --only
mutants`` at ``1ac507c`` caught 29 of 30 and 20 of 20. Coverage of the
patched RTL is 99.1% of lines and 98.3% of branches.

7 Project checks
================

``make eco-checks`` gave the figures in the table below on the layout of
release 1.1. ``make checks`` on release 1.0 in the same clone gave the
figures of ``runs/release-1.0.rst`` again, and ``make path-report`` wrote
the release's path report.

============================== ================== ===========
Check                          Figure             Limit
============================== ================== ===========
scan shift simulation          16 of 16 chains    16
four-state reset simulation    0 unknown outputs  0
SLVT share                     3.73%              25%
instances with the SRAMs       49,508
utilization, floorplan         49.58%             50% planned
utilization, final             53.68%
clock skew, extracted          44.6 ps            111 ps
clock insertion, extracted     246.2 ps
layer RC correlation           2.89%              5%
equivalence, synthesized       equivalent         patched RTL
equivalence, final netlist     equivalent         patched RTL
netlist patch, bad case        7 mismatches found fails
============================== ================== ===========

The equivalence runs hold ``scan_en`` and ``test_mode`` at 0 and take the
scan outputs off, as for release 1.0. The netlist patch's bad case moves
one pin onto another patched net, and the patch's own simulation finds 7
data inputs that differ. The setup margin by stage was not run on the ECO,
since the ECO has no stages of its own to correlate.

8 Release run
=============

``release-1.1-bars`` is ``signoff run signoff/cmt_eco.toml --release -j 8
--out build/signoff-release`` in the same clone at commit ``4b8c3ba``,
after ``make eco-src eco-final`` had taken the clone from ``86f4be4`` to
that commit (the patched copy gained the per-port sweep, and the repair
stage ran again with the same final DEF). It ran from 02:17 to 03:19 (62
minutes). Every check gave the verdict of ``release-1.1``, the mutant
check caught 29 of 30 and 20 of 20, and the record check passed 17 of 17
items: each of the 15 figures of ``cmt_eco`` equals its value in
``runs/signoff.csv`` as committed in ``4b8c3ba``. No item was open.

The last line of the report was this:

::

   SIGNOFF PASS cmt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

8.1 Hand-off views
------------------

``make views`` wrote the ten views of release 1.1 into
``build/cmt-1.1/views`` in 104 seconds, on a build whose final DEF has the
checksum of ``release-1.1``, and read each one back: the LEF with 1,917
signal pins and the supply pins on M9, the SPEF with 52,094 nets, the
physical netlist with every instance of the database, both SDC files, and
the Liberty models at SS, TT and FF with 1,270 setup, 1,269 hold and 642
clock-to-output arcs each. The func SDC read back gives +103.7 ps setup at
SS and +11.9 ps hold at FF with the router's timer.

9 What failed and what went unchecked
=====================================

- ``eco-0`` failed in detailed placement after a hold repair that padded
  the whole block (section 2), and ``eco-1`` left a release path at +20.0
  ps. Neither was signed off.
- The mutant check of the whole run left survivor 96, which the per-port
  sweep of ``1ac507c`` kills (section 6). That sweep was checked by
  ``--only bench,coverage,mutants`` runs and by the release run, not by the
  whole run.
- The make of the whole run was stopped while its sign-off runs went on,
  and the project's checks ran from ``4b8c3ba`` on the same build
  (section 3).
- The setup margin by stage was not run for the ECO. The layout checks for
  clock skew and layer RC extract without via resistance, as for release
  1.0.
- A mask or enable written over AHB inside the window was checked only for
  legality: the cycle in which the write reaches the interrupt logic cannot
  be seen at the ports, so no case is shown landing in exactly the
  completion's cycle. A core reset in the window was checked by the
  recovery after it, since a completion from before the reset cannot be
  seen to be cleared at the ports.
- The ECO removed 3,917 decap cells with the fill around the new cells
  (50,250 in release 1.0, 46,333 in release 1.1). No check judges decap.
- All timing and drop figures rest on the SRAMs' typical-only and abstract
  views, and are estimates.
