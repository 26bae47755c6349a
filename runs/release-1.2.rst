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
is release 1.1's, folded into the sources at ``18848f5``. Three whole runs
were made, each ``make -k signoff SIGNOFF_ARGS=--record`` from a clean
clone with an empty HOME:

- ``whole-1`` at ``c506fcb``, the flow of ``trial-2`` below, before the
  layer RC table and the margins were derived again.
- ``whole-2`` at ``35b9c16``, with the drop fix, the new layer RC table and
  the margins of ``margins-d``.
- ``whole-3`` at ``d77ab62``, the flow of check run ``depth-7``: the lead
  stage, the port constraints read after the wire estimates, and the
  margins 179, 187, 62 and 42 ps with the restated rule.

The release run ``whole-3-bars`` runs ``signoff run signoff/cmt.toml
--release --out build/signoff-release`` at the commit that adds
``whole-3``'s recorded figures (``runs/signoff.csv``) and these documents
to ``d77ab62``, which changes no design, flow or constraint file. It runs
in a clean clone of that commit beside the main checkout, where the
lock check finds the lock, with its build folder linked to ``whole-3``'s
build. Release 1.2 is commit ``53ba578``. The verdicts are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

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
   * - ``whole-3``
     - ``d77ab62``
     - PASS, 27 passed, 7 not applicable
     - none; every project check passed, and each bad case failed for its
       reason
   * - ``whole-3-bars``
     - ``53ba578``
     - PASS, 29 passed, 5 not applicable
     - none

The verdict lines of ``whole-3-bars``, as sign-off printed them, are
given below, and the goals of the release 1.2 targets after them, summed up
from its ``report.json``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  macros       11 of 11 items passed, 101 s
   PASS  crossings    7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  corners      11 of 11 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  rtl          6 of 6 items passed, 883 s
   PASS  routing      6 of 6 items passed, 918 s
   PASS  bench        16 of 16 items passed, 993 s
   PASS  coverage     3 of 3 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 1231 s
   PASS  power        4 of 4 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  ir           2 of 2 items passed, 1329 s
   PASS  clocks       16 of 16 items passed, 4523 s
   PASS  exceptions   3 of 3 items passed, 4523 s
   PASS  constrained  19 of 19 items passed, 4523 s
   PASS  sdc          23 of 23 items passed, 4525 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   goals: cell_area_um2 6197.5 (at most 6300), power_mw 62.525 (at most 63),
   setup_slack_func_SS_ns 0.10376 (at least 0.03), hold_slack_func_FF_ns and
   hold_slack_shift_FF_ns 0.010084, hold_slack_func_SS_ns and
   hold_slack_shift_SS_ns 0.031174 (each at least 0.006)

``whole-1`` took 53 minutes of sign-off, ``whole-2`` 111, ``whole-3`` 76
and ``whole-3-bars`` 75, most of it in the clock and constraint audit at
SS. In ``whole-3`` the flow from synthesis to GDS took about 3 minutes,
and the whole make 96. The project's checks
of ``whole-2`` ran from ``1f3dbd6``, which changes only checks and
documents after ``35b9c16``, on the same build. Those of ``whole-3``
(``make -k checks path-report path-report-limits-bad``) ran in a second
make call in ``whole-3``'s own clone while its sign-off ran, once the
final layout stood; the make of the whole run then found them up to
date. ``make views``, the pictures and ``make ir-feed40`` (run
``whole-3-f40``) ran the same way.

``whole-3`` repeats check run ``depth-7``, which ran the same flow inputs
on another machine, at the same pinned thread count: the cell area and
class census, the clock skew, margin, layer RC and hold-buffer figures of
the two runs agree to the last digit given. The two final DEFs were not
compared, since ``depth-7``'s build did not outlive its machine.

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

The check runs ``depth-2`` to ``depth-7`` ran the flow from synthesis to
the finish stage with the lead stage of ``depth-1`` and looked for stage
margins that settle. Their losses are given in the table below, in
picoseconds for synthesis, placement, the clock tree and global routing,
by two rules: the worst loss of the logic endpoints left with less than
150 ps after extraction, the rule of the first release 1.2 runs, and the
rule of specification 10.2 as it now stands (the 98th percentile of the
logic endpoints under 200 ps, and the worst loss of any endpoint at global
routing), by which a run has settled when each loss lies within 10% or 10
ps of the margin it used. The losses of ``depth-2`` to ``depth-6`` were
read from their margin logs by a scratch script; ``depth-7``'s are the
margin check's own.

======= ================ ======================== ========================= =======
Run     Margins used     Worst, logic under 150   Rule of 10.2              Settled
======= ================ ======================== ========================= =======
depth-2 204, 187, 46, 41 179.0, 243.2, 83.4, 33.8 158.1, 205.6, 109.1, 33.8 no
depth-3 179, 243, 83, 34 no endpoint              not computed              no
depth-4 179, 187, 46, 34 166.1, 182.7, 69.3, 46.3 158.7, 184.5, 84.9, 46.3  no
depth-5 179, 187, 69, 47 155.2, 283.1, 59.6, 32.8 161.0, 193.0, 70.1, 32.8  no
depth-6 179, 187, 62, 42 171.8, 147.7, 42.4, 33.9 167.5, 192.9, 65.3, 33.9  yes
depth-7 179, 187, 62, 42 not computed             171.1, 186.5, 57.3, 35.9  yes
======= ================ ======================== ========================= =======

The worst loss under 150 ps rested on 30 to 47 endpoints and moved by
135 ps at placement between runs that shared synthesis (``depth-4`` to
``depth-6``), the 283.1 ps of ``depth-5`` on a single clock gate's enable.
The bound of 200 ps and the 98th percentile were chosen on these runs,
after the worst-loss rule had failed on them (specification 10.2), so
``depth-6`` and ``depth-7`` are the runs that chose the rule as well as
the runs that it settles on; the whole run ``whole-3`` is the first run
judged by it that did not choose it (section 6).

3 Timing
========

The worst slack of each mode and corner of ``whole-3`` at sign-off is
given in the table below, in picoseconds, with ``whole-2`` and release
1.1 (``release-1.1``) beside it.

====== ====== ============= ============ ============= ============ ========= ========
Mode   Corner Setup whole-3 Hold whole-3 Setup whole-2 Hold whole-2 Setup 1.1 Hold 1.1
====== ====== ============= ============ ============= ============ ========= ========
func   SS     +103.8        +31.2        +103.7        +28.1        +110.1    +29.2
func   TT     +193.7        +18.2        +188.1        +17.8        +197.2    \-
func   FF     +233.1        +10.1        +221.6        +8.2         +232.0    +10.5
shift  SS     +256.2        +31.2        +256.2        +28.1        +317.6    \-
shift  FF     +674.1        +10.1        \-            +8.2         \-        \-
====== ====== ============= ============ ============= ============ ========= ========

Every goal on timing held (setup at SS in func at least +30 ps, hold at
FF and SS in both modes at least +6 ps). Port registers lay within
14.2 ps of the mean arrival at SS against the bar of 55.5 ps.

The SRAM inputs' setup at SS, with the SRAM clocks leading by 73.3 to
85.3 ps, was read on ``whole-3``'s build by a scratch timing session at
SS with the path report's extraction, which is not a project check: the
worst SRAM input kept +196.7 ps (the enable ``ce_in`` of a checkpoint
SRAM, from a thread's head index register through eleven cells of
enable logic), and the worst path from an SRAM output +720.7 ps (a payload
SRAM's read data into a head copy). Sign-off's setup check times the same
paths within its worst slack of +103.8 ps.

4 Hold buffers
==============

The path report's census of ``whole-3`` is given in the table below, with
the targets, ``whole-2`` and release 1.0's path report, the last that
counted them.

====================== ======= ======= =========== ======= =========
Path served            whole-3 whole-2 Release 1.0 Target  Verdict
====================== ======= ======= =========== ======= =========
input port to flop D   3,293   3,534   3,532       3,532   met
flop to SRAM input     0       1,317   2,674       540     met
flop to scan input     238     243     1,372       690     met
flop to flop D         71      137     11
input port to scan     47      42      50
all                    3,649   5,273   7,639       4,800   met
====================== ======= ======= =========== ======= =========

The 3,293 port buffers serve 1,209 endpoints, 2.7 each, and their worst
hold path keeps +10.3 ps at FF. The 238 scan-hop buffers serve 217 endpoints. The
hold buffers take 328.2 um2 and 1.36 mW (section 5).

5 Area and power by class
=========================

The classes of ``checks/area_classes.py`` on the sign-off power report of
release 1.1 and of ``whole-3`` are given in the table below, with area in
um2 and power in mW at TT with the workload's activity. The clock tree
holds the lead stage (``clk_core_lead``), and the SRAM clock branch its
trunk and macro buffers.

================== ========= ========= ======== ======== ========= =========
Class              Cells 1.1 Cells 1.2 Area 1.1 Area 1.2 Power 1.1 Power 1.2
================== ========= ========= ======== ======== ========= =========
logic              30,660    30,129    3,130.7  3,073.1  2.27      2.172
registers          6,428     6,428     2,343.4  2,343.6  6.33      6.355
hold buffers       7,639     3,649     632.4    328.2    2.38      1.356
repair buffers     2,561     2,529     211.4    234.0    1.08      1.133
port buffers       1,893     1,890     141.5    144.1    0.91      0.798
clock tree         270       253       65.8     61.8     2.37      2.299
clock gates        41        41        10.8     10.8     0.04      0.037
SRAM clock branch  8         10        1.4      2.0      0.16      0.192
standard cells     49,500    44,929    6,537.4  6,197.5  15.53     14.342
decap              46,333    48,884    10,076.4 11,113.1 0         0
fill               50,884    25,966    1,236.6  539.8    0         0
taps                         3,182              92.8               0
SRAMs              8         8         7,348.0  7,348.0  30.18     30.183
================== ========= ========= ======== ======== ========= =========

The hold buffers of release 1.1 by cause were those of release 1.0's path
report (section 4): 3,532 behind input ports, 2,674 at SRAM inputs, 1,372
on scan hops, 50 from input ports to scan inputs and 11 between flops;
those of ``whole-3`` are 3,293, 0, 238, 47 and 71. The sign-off power of
``whole-3`` is 62.525 mW against 63.71 mW, which also holds the SRAMs'
power by the limits' abstract figures. The standard cells saved 339.9 um2
and 1.19 mW, of which the hold buffers 304.2 um2 and 1.02 mW. Decap cells
numbered 48,884, against 46,333 in release 1.1 and 50,250 in release 1.0,
since the layout is filled with decap before detailed routing as release
1.0 was; the fill after routing is metal-free filler. Release 1.1's
class table (specification 14.1) did not count taps.

6 Stage margins
===============

The margin correlation of ``whole-3`` extracted the routed layout before
the ECO stage's repair, with via resistance. Its losses by the rule of
specification 10.2 against the margins it used are given in the table
below, in picoseconds, with those of release 1.0 (``ir-base``, all
endpoints) and ``whole-2`` (the rule of the time).

============ ====== ============ ============ ======= ======= ==================
Stage        Margin Loss by rule Worst loss   Settled Escapes Release 1.0 margin
============ ====== ============ ============ ======= ======= ==================
synthesis    179    171.1        478.3        yes     0       407
placement    187    186.5        547.4        yes     0       224
clock tree   62     57.3         78.9         yes     0       145
global route 42     35.9         35.9         yes     0       27
============ ====== ============ ============ ======= ======= ==================

The rule counted 239 endpoints under 200 ps after extraction whose path
holds logic and no hold buffer; 35 more held logic and hold buffers and
1,230 only buffers and wire, and every endpoint under the bound had a
class. Every loss by the rule lies within 10% or 10 ps of its margin, so
the margins have settled, and no endpoint that met its stage's margin
failed setup after extraction. ``whole-2`` had lost 234.0, 219.9, 57.9 and
39.0 ps by the rule of its time against 204, 187, 46 and 41 ps. The
worst losses over all endpoints fall on the data input of the AHB ready
output register at synthesis, a status register's scan input at placement
and a status register's serialize bit at the clock tree (margin log); the
rule leaves them to the percentile and the setup target, and the escape
count shows that no such endpoint failed. The global route stage's worst
loss is its rule loss, on a status register's done bit.

7 Supply drop
=============

The static drop of each run at the parent's feed points, 20 um per net, is
given in the table below, with ``whole-3-f40`` (``make ir-feed40``, feed
points at 40 um per net) beside it.

============= ====== ====== ============================================
Run           VDD    VSS    Worst cell (VDD; VSS)
============= ====== ====== ============================================
release-1.1   0.94%  0.90%  SRAM clock buffer; north input rows
whole-1       1.21%  0.70%  ``BUFx12f`` SRAM clock buffer, payload channel
whole-2       0.79%  0.66%
whole-3       0.86%  0.76%  SRAM clock buffer at (36.23, 81.27), payload
                            channel; decap at (95.15, 132.84), north rows
whole-3-f40   1.13%  0.78%  SRAM clock buffer at (148.28, 128.79), north
                            channel; the same decap
============= ====== ====== ============================================

On ``whole-3`` the payload SRAMs dropped 0.62% and the checkpoint SRAMs
0.31% on VDD, the densest rows 0.64% (``flow/ir_map.py``). The SRAM clock
buffers are ``BUFx8``, 3 um clear of the macros, as in ``whole-2``.
The lock's limit of 1.0% holds at the 20 um feed pitch, which is the
parent's (integration notes, section 5); at 40 um the block goes over it.

8 Project checks
================

The project's own checks on ``whole-3`` gave the figures in the table
below, with ``whole-2``'s beside them.

============================== ================================ ============================ =======
Check                          whole-3                          whole-2                      Verdict
============================== ================================ ============================ =======
scan shift simulation          16 of 16 chains                  16 of 16 chains              pass
four-state reset simulation    0 unknown outputs                0 unknown outputs            pass
SLVT share                     1.67%                            1.49%                        pass
utilization, floorplan, final  49.35%, 52.37%                   49.44%, 52.95%               pass
clock skew at SS, registers    29.6 ps, insertion 261.7 ps      39.9 ps, insertion 243.3 ps  pass
clock skew at TT and FF        25.6 ps and 24.1 ps              not run                      pass
SRAM clock lead, SS, TT, FF    73.3-85.3, 54.0-62.0, 43.8-49.7  25.0 to 33.4 ps at SS        pass
layer RC with vias             2.93% layers, 0.00% vias         1.72% layers, 0.00% vias     pass
stage margin correlation       0 escapes, settled               0 escapes, not settled       pass
outline and pins               0 differences, 1,919 pins        0 differences                pass
hold-buffer census             see section 4                    see section 4                pass
============================== ================================ ============================ =======

The bad cases (``make checks-bad`` and ``make path-report-limits-bad`` on
``whole-3``'s build) each failed for its reason: the scan shift, reset, SLVT,
utilization, clock skew (register skew and SRAM lead), layer RC, margin
(an escape, an unsettled margin and an unclassed endpoint), pin table and
hold-buffer census checks.

9 Open
======

Release 1.2 is made at ``53ba578``, and every target of release 1.2 is
met on ``whole-3`` (README, section "Release 1.2"). What stays open is
listed among the README's known weaknesses: the margin rule's bound and percentile were chosen on the
check runs that it settles, and ``whole-3`` repeats one of them; the SRAM
lead is measured and corrected after the tree is built rather than
planned before it; the ECO stage repairs only negative slack (review
finding R12-04); the SRAM views' derate does not reach their setup and
hold checks (R12-07); and the input ports still take 2.7 hold buffers an
endpoint at FF. Sign-off's lock check found no lock beside ``whole-3``'s
clone, which stood outside the project's own folder, and was not
applicable there; it passed in ``whole-3-bars``.
