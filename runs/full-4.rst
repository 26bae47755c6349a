.. ============================================================================
..  full-4.rst                     fourth whole sign-off run, both modes
.. ============================================================================

======================================
Fourth whole sign-off run, both modes
======================================

1 Run
=====

``full-4`` is ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit ``b024702``: technology set-up, synthesis, floorplan, grid, scan,
placement, clock tree, routing, finishing, the ECO stage, the GDS merge, the
whole ``signoff run`` with 12 jobs in modes ``func`` and ``shift`` at SS, TT
and FF, the project's own checks and the path report, 114 minutes in all. The flow took about six minutes and the sign-off run 91 minutes, most of it in the port census of the clock and constraint checks, beside the end of ``full-3``. It wrote
``runs/signoff.csv``.

Since ``full-2`` the grid has an M5 and M6 mesh over each payload SRAM,
narrow M9 straps over every SRAM's centre and no M8 (``runs/grid-3.rst``),
the outline is held at its size at RTL freeze, every stage from synthesis
to global routing repairs setup to its margin, and the layer RC table was
derived again from this block. The RTL is that of the freeze.

The verdict of each check is given in the table below.

=========== ======= ======================================================
Check       Verdict Note
=========== ======= ======================================================
lock        pass
design      pass    twelve runs
bench       pass    3,995 retired per 1,000 cycles, recovery 5 cycles
coverage    pass    lines 99.1%, branches 98.3%
mutants     pass    29 of 30 over all modules, 20 of 20 in control logic
gatesim     pass    24 of 24 runs on both netlists
size        pass    36,522 logic cells of 96,000
equiv, rtl  pass
structure   pass    ``ahb_htrans[0]`` unread, as allowed
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass    no router marker, no open or short
power       pass    63.2 mW at TT
ir          pass    1.05% VDD, 0.83% VSS at the parent's feed points
drc         pass    no judged marker
lvs         pass
corners     pass
parasitics  pass
slack       pass    42 of 42 items
clocks      pass    port registers within 21.4 ps of the mean, slew 46.0 ps
electrical  pass    13 of 13 items
sdc         pass    23 of 23 items
constrained pass    19 of 19 items
exceptions  pass    3 of 3 items
goals       pass    die 27,482.7 um2 within 26,600 to 27,650
frozen      n/a     the configuration freezes nothing
rebuilt     n/a     no committed view is listed
levels      n/a     no hardened block
faults      n/a     no fault is listed
record      n/a     15 figures written to ``runs/signoff.csv``
antenna     n/a     the kit has no antenna rules
=========== ======= ======================================================

The last line of the report was this:

::

   SIGNOFF PASS cmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Timing
========

The worst slack of each mode and corner is given in the table below, in
picoseconds.

====== ====== ====== =====
Mode   Corner Setup  Hold
====== ====== ====== =====
func   SS     +82.4  +16.4
func   TT     +167.2 +12.4
func   FF     +209.9 +4.2
shift  SS     +326.6 +16.4
shift  TT     +578.5 +12.4
shift  FF     +697.0 +4.2
====== ====== ====== =====

Paths through the SRAMs are estimates, since their views are typical only
and carry a 10% derate. The flow's own figures after the ECO stage were
+67.8 ps setup at SS and +5.2 ps hold at FF.

3 Worst paths and hold buffers
==============================

``make path-report`` (run by ``make signoff``) times the final layout one
corner per session, as sign-off does, and writes
``build/cmt/reports/paths.txt``. Its worst figures equal sign-off's. The
five worst setup endpoints at SS in ``func`` are given in the table below.

== ======== ===== ================================ ==================================================================
#  Slack ps Depth Units                            Start and end
== ======== ===== ================================ ==================================================================
1  +82.4    19    ``u_rob_status`` to alloc        ``g_capture[3].index_q[1]`` to thread 1 ``occupancy_q[3]``
2  +91.4    1     port to ``u_ckpt_store``         ``rn_ckpt_valid`` to the pair 0 capture gate's enable
3  +92.7    1     port to ``u_ckpt_store``         ``rn_ckpt_valid`` to the pair 1 capture gate's enable
4  +93.6    18    ``u_rob_status`` to fault        ``g_capture[2].index_q[2]`` to tracker 0 ``cause_q[1]``
5  +94.8    17    ``u_rob_status`` to alloc        thread 0 entry 182 ``fault_q`` to thread 0 ``occupancy_q[6]``
== ======== ===== ================================ ==================================================================

Depth counts the cells on the data path, of which paths 1, 4 and 5 have
five, five and no buffers or inverters. What would be tried next on each:

- Path 1. The completion capture index is decoded into thread 1's occupancy count
  through 19 cells. The path's LVT and RVT cells can move to SLVT, which
  is at 1.84% of its 25% cap, and the occupancy logic can be placed next
  to the completion capture flops.
- Paths 2 and 3. The checkpoint-valid port meets each capture clock gate's enable
  with one buffer; the enable must settle before the gated clock's early
  edge. Placing each capture gate in its channel under the port's pin
  would shorten the wire.
- Path 4. The same capture index feeds thread 0's fault cause through 18 cells; a
  copy of the index register for the fault trackers would drop most of the
  five buffers and inverters at its fan-out.
- Path 5. An entry's fault bit reaches the occupancy count through an XOR pair;
  SLVT on the path, as for path 1, is the first step.

The worst hold paths at FF are given in the table below.

====== ====== ============================================================================
Mode   Slack  Path
====== ====== ============================================================================
func   +4.2   thread 1 entry 185 ``valid_q`` QN to entry 182 ``valid_q`` SI, no cell between
shift  +4.2   the same scan hop
====== ====== ============================================================================

The flow repaired hold with 6,293 buffers (538.4 um2). Each is counted
under the worst hold path through it, as given in the table below.

=========================== ======= ========= ======== ==================
Path served                 Buffers Endpoints Worst ps Near an SRAM
=========================== ======= ========= ======== ==================
flop to SRAM input          2,708   643       18.8     2,693
input port to flop D        2,680   1,193     8.9      1,895
flop to scan input          852     820       5.2      279
input port to scan input    42      16        9.3      0
flop to flop D              11      10        22.7     0
=========================== ======= ========= ======== ==================

The SRAM inputs need about 50 ps of hold by their views, mostly the
checkpoint SRAMs' write data (4,011 buffers in ``u_ckpt_store``). Hanging
the SRAM clock pins earlier on the tree than their launching flops would
remove most of them. The input ports have a minimum external delay of 0
from the registers' mean clock arrival, and their capture flops sit behind
clock gates that clock them later; a minimum output delay agreed with the
neighbours would remove most of these. The scan hops take about one buffer
each between branches of the tree. Only 17 of the port buffers are set by
``func``, the rest by ``shift``.

4 Supply drop
=============

Both rails passed at 63.2 mW: 1.05% on VDD and 0.83% on VSS from the
parent's feed points. ``make ir-map`` splits the drop by region, as given
in the table below, in millivolts.

==================== ===== ===== ==============================================
Region               VDD   VSS   Worst instance
==================== ===== ===== ==============================================
payload SRAMs        4.33  2.62  bank 0 (VDD), bank 2 (VSS)
checkpoint SRAMs     2.84  3.34  pair 0, thread 1
standard cells       7.37  5.82  clock root buffer at (61.67, 76.41) (VDD)
five densest rows    5.82  5.13  north input flops in the control channel
==================== ===== ===== ==============================================

The block's share is 1.0% (specification, section 7.2), so VDD misses it
by 0.05%, at a root buffer of a gated clock's tree. With the parent's
straps at 40 um per net (run ``feed-40`` on a build with the same final
DEF) the drop was 1.25% on VDD and 0.89% on VSS.

5 Stage margins
===============

The margin correlation check compares the setup slack of every endpoint at
each stage with its slack after extraction. Its table for this layout is
given below.

============ ========= ========= ========== ======= =========================================
Stage        Endpoints Margin ps Worst loss Escapes Endpoint of the worst loss
============ ========= ========= ========== ======= =========================================
synthesis    8,387     407       427.5      0       ``u_ahb_slave.ahb_hreadyout`` D
placement    14,916    224       283.9      0       ``u_csr_core.u_response_gate.u_icg`` ENA
clock tree   14,916    145       169.1      0       ``u_retire_scan`` ``row_q[5]`` D
global route 14,916    27        24.3       0       payload bank 1 ``wdata_in[27]``
============ ========= ========= ========== ======= =========================================

No endpoint that met its margin at global routing failed setup after
extraction. The margins are the worst losses of the previous complete run
(``ir-base``), as the specification asks, and this run's losses exceed
three of them, so the next run's margins would be 428, 284, 170 and 25 ps.
The largest losses fall on endpoints that keep hundreds of picoseconds.

6 Project checks
================

The project's own checks on the ``full-4`` layout gave the figures in the
table below.

============================== ================== ===========
Check                          Figure             Limit
============================== ================== ===========
scan shift simulation          16 of 16 chains    16
four-state reset simulation    0 unknown outputs  0
SLVT share                     1.84%              25%
utilization, floorplan         49.58%             50% planned
utilization, final             53.14%
clock skew, extracted          50.1 ps            111 ps
clock insertion, extracted     253 ps
layer RC correlation           2.69% (M6)         5%
setup margin correlation       0 escapes          0
============================== ================== ===========

7 Check runs before it
======================

``full-3`` was the same whole run on commit ``9d2e6af``, before the layer
RC table was derived again. It gave SIGNOFF PASS (28 checks passed, +124.9
ps setup at SS and +4.1 ps hold at FF in ``func``), but the project's layer
RC check failed: extraction gave M7 5.03% more capacitance than the table,
over the 5% target. The table was derived again from that layout (commit
``b024702``), and this run's largest error is 2.69%. ``full-3``'s timing
audit took 110 minutes beside the other runs.

An earlier whole run on commit ``f0c67b6`` was stopped after 15 minutes,
when its check run ``grid-5`` showed 4.70% on VDD (``runs/grid-3.rst``).

8 Hand-off views
================

``make views`` in the same clone after the run wrote the ten hand-off views
into ``build/cmt/views`` in 76 seconds (GDS, LEF, the Liberty models at SS,
TT and FF, both netlists, the SPEF and the SDC of each mode) and read each
one back.

9 Not checked
=============

The DRC deck covered 59 of the die's 294 windows, as sign-off draws them.
The release run (``signoff run --release``) was not run. The layout checks
for clock skew and layer RC, and the extracted stage of the margin check,
give vias no resistance; the path report and sign-off give them the
platform's.
