.. ============================================================================
..  release-1.2.rst                check runs and whole runs of release 1.2
.. ============================================================================

==================================
Release 1.2, check and whole runs
==================================

1 Runs
======

Release 1.2 keeps the function, pins and outline of release 1.1 and aims
at its area and power ("Commit unit: specification", section 14). Its RTL
is release 1.1's, folded into the sources at ``18848f5``. Two whole runs
were made, each ``make -k signoff SIGNOFF_ARGS=--record`` from a clean
clone with an empty HOME:

- ``whole-1`` at ``c506fcb``, the flow of ``trial-2`` below, before the
  layer RC table and the margins were derived again.
- ``whole-2`` at ``35b9c16``, the flow as it stands for release 1.2.

Neither run gave SIGNOFF PASS, so release 1.2 is not made and release 1.1
stays the signed-off release. The verdicts are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Run
     - Commit
     - Sign-off
     - Checks that failed
   * - ``whole-1``
     - ``c506fcb``
     - FAIL, 27 passed
     - ``ir`` (VDD 1.21%), and the project's clock skew check as it then
       stood, with the SRAM pins in the skew
   * - ``whole-2``
     - ``35b9c16``
     - FAIL, 27 passed
     - goals ``cell_area_um2`` (6,347.0 um2) and ``power_mw`` (63.09 mW),
       and the project's checks of ``1f3dbd6`` on the SRAM lead, the
       margin rule and the hold-buffer census

``whole-1`` took 53 minutes of sign-off, ``whole-2`` 111, most of it in the
clock and constraint audit at SS. The project's checks of ``whole-2`` ran
from ``1f3dbd6``, which changes only checks and documents after
``35b9c16``, on the same build (``make -k checks path-report
path-report-limits-bad checks-bad`` in a clean clone linked to that
build), and the make of the whole run was stopped after its sign-off run.
Every bad case failed for its reason.

2 Check runs
============

Every check run below ran the flow from a stage database of the same
clone into a scratch folder, with the thread count of the flow (4). The
hold census is that of the global route stage (``global_route_census.txt``)
unless the clock tree stage is named, and counts each hold buffer under
the worst hold path through it. Release 1.0's figures are those of its
path report.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 8 8 8 16

   * - Run
     - Change
     - SRAM
     - Scan
     - Ports
     - All
     - Outcome
   * - release-1.0
     - path report of the release
     - 2,674
     - 1,372
     - 3,532
     - 7,639
     -
   * - base
     - release 1.1's RTL in the release 1.0 flow
     - 2,069
     - 1,505
     - 3,122
     - 6,832
     - reference
   * - sl40, sl70
     - SRAM clocks hung on a net up the register tree, aimed 40 and 70 ps
       ahead (clock tree stage)
     - 546, 528
     - 220, 224
     - 3,323, 3,250
     - 4,169, 4,080
     - the SRAM loads slowed their branches of the tree
   * - sm80, sr90
     - the same, on the port's own net (sm80, clock tree stage), then
       without it (sr90)
     - 0, 258
     - 230, 267
     - 3,360, 3,537
     - 3,673, 4,756
     - a load on the port net delayed the whole tree by 80 ps; setup at
       global route fell to +55 ps
   * - nr90
     - sr90 without the scan order by leaf (clock tree stage)
     - 154
     - 1,487
     - 3,537
     - 5,267
     - the order by leaf removes about 1,250 scan buffers
   * - t3s
     - SRAM branch from the root buffer's output (clock tree stage)
     - 251
     - 222
     - 3,049
     - 3,596
     - adopted
   * - trial-2
     - the flow of section 14 with the pins of release 1.1
     - 0
     - 220
     - 3,368
     - 3,725
     - ``whole-1``; drop 1.21% at the SRAM macro buffers
   * - run-a
     - layer RC table derived again with via resistance
     - 0
     - 218
     - 3,504
     - 3,857
     - table adopted
   * - margins-a
     - constraints read after the wire estimates at the tree and global
       route stages
     - 0
     - 280
     - 4,064
     - 4,495
     - margins 267, 263, 95, 35 ps by the rule; order reverted in
       ``35b9c16``
   * - p35
     - twelve capture gates moved to the root buffer's output (clock tree
       stage)
     - 1,100
     - 333
     - 2,271
     - 4,102
     - hold at FF -37.5 ps after repair, not adopted
   * - cg1, cg3
     - a trunk buffer from the root for each unit's capture gates
       (BUFx16f, BUFx4)
     - 1,016, 281
     - 314, 301
     - 1,902, 2,872
     - 4,267, 4,209
     - fewer port buffers, more at SRAM inputs and between flops
   * - margins-b
     - cg3 with the margins of margins-a
     - 566
     - 351
     - 5,720
     - 6,949
     - margins settled; census worse, capture trunks dropped
   * - run-c
     - margins-b without capture trunks
     - 1,005
     - 321
     - 4,344
     - 5,959
     - clock tree margin not settled (136.3 against 95 ps)
   * - margins-d
     - read order of ``trial-2``, SRAM buffer for each clock pin
     - 567
     - 226
     - 3,100
     - 4,002
     - margins 204, 187, 46, 41 ps by the rule
   * - s2
     - on the placement of ``whole-2``, SRAM trunks fed from the clock
       port's net
     - 25
     - 226
     - 3,666
     - 4,080
     - insertion rose from 234 to 326 ps at SS, not adopted
   * - s3, s5
     - SRAM trunk or SRAM root buffer beside the clock port (clock tree
       stage)
     - 1,061, 1,221
     - 191, 187
     - 3,096, 3,005
     - 4,400, 4,465
     - lead of 20 to 52 ps, not adopted
   * - s6
     - one SRAM root buffer beside the register tree's root, fed from the
       port's net, driving the eight macro buffers (clock tree stage)
     - 998
     - 191
     - 3,014
     - 4,254
     - lead of 20 to 55 ps, not adopted
   * - s4
     - SRAM clock pins left to the tree builder (clock tree stage)
     - 1,539
     - 181
     - 2,916
     - 4,704
     - the builder balances the SRAMs with the registers, lead about 0
   * - depth-1
     - on the placement of ``whole-2``, a lead stage on the register side
       of the root net while the SRAM lead at SS is under 65 ps (clock
       tree stage)
     - 0
     - 180
     - 3,364
     - 3,601
     - one stage; lead 27 to 34 ps before it, 72 to 80 ps after; adopted
       (``ddb3ba7``)
   * - depth-2
     - ``depth-1`` through routing
     - 1
     - 220
     - 3,505
     - 3,904
     - path report the same; setup +103.9 ps at SS, hold +10.8 ps at FF;
       margins not settled (below)
   * - depth-3
     - the flow of ``depth-1`` from synthesis, margins 179, 243, 83 and
       34 ps
     - 102
     - 207
     - 3,453
     - 3,952
     - no logic endpoint under 150 ps after extraction, so the rule of
       the time could not run
   * - depth-4
     - margins 179, 187, 46 and 34 ps
     - 0
     - 244
     - 3,966
     - 4,321
     - the port budgets' reference pin 11.3 ps before the mean at SS,
       5.4 ps at FF (below)
   * - depth-5
     - margins 179, 187, 69 and 47 ps
     - 0
     - 240
     - 3,834
     - 4,227
     -
   * - depth-6
     - margins 179, 187, 62 and 42 ps
     - 0
     - 239
     - 3,825
     - 4,175
     - ports over their target at the path report (3,825)
   * - depth-7
     - ``depth-6`` with the reference pin chosen after the wire estimates
       at the tree and global route stages
     - 0
     - 238
     - 3,293
     - 3,649
     - adopted (``fbc282b``, ``3df4871``); ``whole-3`` is this flow

The SRAM clocks lead the registers by as much as the register tree below
the root is deeper than the SRAM branch. On ``trial-2`` the tree stage's
estimate gave a mean register arrival of 263 ps and an SRAM lead of 97 to
106 ps, and the SRAM inputs needed no buffer. On the netlists of the
derived margins the tree was shallower (230 to 242 ps), the lead 26 to 57
ps, and the SRAM inputs took one or two buffers each. Every branch that
reached the SRAMs faster ran a long wire from the clock port's region to
the macros at the north and west edges, which cost about as much as the
stage it saved. Feeding the trunks from the port's own net gave the lead,
by slowing the port net and with it every register by about 90 ps.

The input ports need about three buffers each at FF. The port's reference
pin and the capture register take the early and late derates on their
clock paths with no common credit (about 15 ps at FF), the capture
registers behind the 14 capture gates sit a few ps after the reference,
and the hold time (7 ps), the uncertainty (8 ps) and the margin (9 ps) come
on top, against about 17 ps of port buffer. Capture trunks removed about
one buffer per port endpoint, and the capture registers then launched
earlier into the SRAMs and the status array, whose hold took the buffers
back.

3 Timing
========

The worst slack of each mode and corner of ``whole-2`` is given in the
table below, in picoseconds, with ``whole-1`` beside it.

====== ====== ============== ============= ============= ============
Mode   Corner Setup whole-2  Hold whole-2  Setup whole-1 Hold whole-1
====== ====== ============== ============= ============= ============
func   SS     +103.7         +28.1         +113.7        +29.5
func   TT     +188.1         +17.8         +197.3        \-
func   FF     +221.6         +8.2          +229.3        +9.7
shift  SS     +256.2         +28.1         +309.1        \-
shift  FF     \-             +8.2          \-            +9.7
====== ====== ============== ============= ============= ============

Every goal on timing held in both runs (setup at SS in func at least +30
ps, hold at FF and SS in both modes at least +6 ps). Port registers lay
within 18.7 ps of the mean arrival at SS in ``whole-2`` against the bar
of 55.5 ps.

4 Hold buffers
==============

The path report's census of ``whole-2`` is given in the table below, with
the targets and ``whole-1``.

====================== ======= ======= ======= =========
Path served            whole-2 whole-1 Target  Verdict
====================== ======= ======= ======= =========
input port to flop D   3,534   3,368   3,532   fails by 2
flop to SRAM input     1,317   0       540     fails
flop to scan input     243     220     690     met
flop to flop D         137     90
input port to scan     42      47
all                    5,273   3,725   4,800   fails
====================== ======= ======= ======= =========

The SRAM inputs of ``whole-2`` took 1,317 buffers on 550 endpoints
because the SRAM clocks led the registers by only 25 to 33 ps at SS
(skew check), against 97 to 109 ps on the build of ``trial-2``. The lead
is the depth of the register tree below the root, less that of the SRAM
branch, and the tree of ``whole-2``'s netlist was shallower (section 2).

5 Area and power by class
=========================

The classes of ``checks/area_classes.py`` on the sign-off power report of
each run are given in the table below, with area in um2 and power in mW.

================== ============ ============ ============ ============
Class              Area 1.1     Area whole-2 Power 1.1    Power whole-2
================== ============ ============ ============ ============
logic              3,130.7      3,068.8      2.27         2.05
registers          2,343.4      2,343.4      6.33         6.31
hold buffers       632.4        460.4        2.38         1.93
repair buffers     211.4        258.8        1.08         1.34
port buffers       141.5        143.3        0.91         0.81
clock tree         65.8         59.5         2.37         2.24
clock gates        10.8         10.8         0.04         0.04
SRAM clock buffers 1.4          2.0          0.16         0.19
standard cells     6,537.4      6,347.0      15.53        14.90
================== ============ ============ ============ ============

``whole-1`` had 6,175.4 um2 and 14.40 mW of standard cells, and 62.58 mW
in all against the goal of 63.0 mW; ``whole-2`` had 63.09 mW. Decap cells
numbered 48,995 in ``whole-1`` and 48,340 in ``whole-2``, against 46,333
in release 1.1 and 50,250 in release 1.0; the layout is filled with decap
as release 1.0 was.

6 Stage margins
===============

The margin correlation of ``whole-2`` extracted the finish stage's layout
with via resistance. Its losses by the rule against the margins it used
are given in the table below.

============ ========= ============ ============ ======= =======
Stage        Margin ps Loss by rule Worst loss   Settled Escapes
============ ========= ============ ============ ======= =======
synthesis    204       234.0        499.8        no      0
placement    187       219.9        527.8        no      0
clock tree   46        57.9         174.5        no      0
global route 41        39.0         39.0         yes     0
============ ========= ============ ============ ======= =======

No endpoint that met its stage's margin failed setup after extraction.
The same check of ``97feb53`` on a copy of ``whole-1``'s build found no
escape either, with global routing unsettled (36.3 ps against 26). The
rule's losses moved from run to run as the near-critical set changed
(``margins-a`` 266.5, 262.4, 94.9, 34.4; ``margins-b`` 260.8, 246.4,
102.6, 38.1; ``margins-d`` 203.2, 186.3, 45.9, 40.7), since that set is
mostly input capture registers whose loss is the hold buffers of later
stages ("Commit unit: design review", finding R12-03).

7 Supply drop
=============

``whole-1`` dropped 1.21% on VDD (8.45 mV) at the ``BUFx12f`` clock buffer
of a payload SRAM, in the channel between the SRAM columns, and 0.70% on
VSS. With ``BUFx8`` buffers 3 um clear of the macros, ``whole-2`` dropped
0.79% on VDD and 0.66% on VSS.

8 Project checks
================

The project's own checks on ``whole-2`` gave the figures in the table
below.

============================== ============================ ==========
Check                          Figure                       Verdict
============================== ============================ ==========
scan shift simulation          16 of 16 chains              pass
four-state reset simulation    0 unknown outputs            pass
SLVT share                     1.49%                        pass
utilization, floorplan, final  49.44%, 52.95%               pass
clock skew, registers          39.9 ps, insertion 243.3 ps  pass
SRAM clock lead at SS          25.0 to 33.4 ps              fails
layer RC with vias             1.72% layers, 0.00% vias     pass
stage margin correlation       0 escapes, not settled       fails
outline and pins               0 differences                pass
hold-buffer census             see section 4                fails
============================== ============================ ==========

9 Open
======

Release 1.2 is not made. The SRAM clock lead has to stay near 100 ps on
every netlist for the SRAM input and area targets, and the margin rule has
to settle; neither does on the flow of ``35b9c16``. The tree builder gave
the registers 5 to 6 buffer levels on the netlist of ``whole-1`` and 4 to
5 on that of ``whole-2`` (its path depth report), while the SRAM branch
keeps two, which is the difference in lead. The figures of
``whole-1`` met every release 1.2 target that it measured except the drop,
which ``whole-2``'s buffers fix.
