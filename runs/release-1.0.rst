.. ============================================================================
..  release-1.0.rst                whole run and release run of release 1.0
.. ============================================================================

======================================
Release 1.0, whole run and release run
======================================

1 Runs
======

Release 1.0 is commit ``bb65b0e``. Its design, flow and constraints are
those of commit ``71aeca6``, and it adds only ``runs/signoff.csv`` from the
run below, the record of ``runs/grid-6.rst`` and documents.

``release-1.0`` is ``make -k signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit ``71aeca6``, with an empty home folder: technology set-up,
synthesis, floorplan, grid, scan, placement, clock tree, routing,
finishing, the ECO stage, the GDS merge, the whole ``signoff run`` with 12
jobs in modes ``func`` and ``shift`` at SS, TT and FF, the project's own
checks and the path report. The flow took 4 minutes and the sign-off run
131 minutes, of which the clock and constraint audit at SS took 2 hours
on one thread for each mode. It wrote ``runs/signoff.csv``, which commit
``bb65b0e`` holds.

``release-1.0-bars`` is ``signoff run signoff/cmt.toml --release -j 12
--out build/signoff-release`` in the same clone, pulled forward to
``bb65b0e`` (only ``runs/signoff.csv`` and documents changed, so the
build stayed as it was). It compares the figures with the committed
``runs/signoff.csv``, and no item may be open.

Since ``full-4`` the M9 pairs over the logic are 10 um apart for each net
in place of 20 um, and hold repair aims 6 ps further past zero at the clock
tree, global routing and ECO stages (``runs/grid-6.rst``). The RTL is that
of the freeze. The final DEF has the same checksum as that of check run
``grid-6h`` (``3e19e8b5c4dd57cf1d60240422900a20``).

The verdict of each check in ``release-1.0`` is given in the table below.

=========== ======= ======================================================
Check       Verdict Note
=========== ======= ======================================================
lock        pass
design      pass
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
routing     pass    no router marker, no open or short in 51,687 nets
power       pass    63.57 mW at TT
ir          pass    0.94% VDD, 0.89% VSS at the parent's feed points
drc         pass    no judged marker
lvs         pass
corners     pass
parasitics  pass
slack       pass    42 of 42 items
clocks      pass    port registers within 12.8 ps of the mean, slew 50.0 ps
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

2 Release run
=============

``release-1.0-bars`` ran from 17:26 to 19:44 (138 minutes), most of it in
the same clock and constraint audit. Every check gave the verdict it gave
in ``release-1.0``, and the record check, which the whole run leaves out
when it writes the file, passed 17 of 17 items: each of the 15 figures
equals its value in ``runs/signoff.csv`` as committed in ``bb65b0e``, none
is missing and none is unmeasured. No item was open, and
``signoff/pending`` lists none.

The last line of the report was this:

::

   SIGNOFF PASS cmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Timing
========

The worst slack of each mode and corner is given in the table below, in
picoseconds.

====== ====== ====== =====
Mode   Corner Setup  Hold
====== ====== ====== =====
func   SS     +114.9 +29.2
func   TT     +199.0 +18.6
func   FF     +230.9 +10.7
shift  SS     +320.1 +29.2
shift  TT     +566.7 +18.6
shift  FF     +689.8 +10.7
====== ====== ====== =====

The worst setup path at SS runs from the port ``rn_ckpt_map[300]`` to a
snapshot flop of checkpoint pair 1, and the worst hold path at FF is a scan
hop from a fault tracker's address flop to a recovery PC flop, in both
modes. Paths through the SRAMs are estimates, since their views are
typical only and carry a 10% derate. The flow's own figures after the ECO
stage were +123.3 ps setup at SS and +11.2 ps hold at FF.

4 Worst paths and hold buffers
==============================

``make path-report`` (run by ``make signoff``) times the final layout one
corner per session, as sign-off does, and writes
``build/cmt/reports/paths.txt``. Its worst figures equal sign-off's. The
five worst setup endpoints at SS in ``func`` are given in the table below.

== ======== ===== ======= ================================================================
#  Slack ps Depth Buffers Start and end
== ======== ===== ======= ================================================================
1  +114.9   5     5       ``rn_ckpt_map[300]`` to pair 1 ``map_q[44]``
2  +115.7   4     4       ``rn_ckpt_map[259]`` to pair 1 ``map_q[3]``
3  +116.0   5     5       ``rn_ckpt_map[466]`` to pair 1 ``map_q[210]``
4  +117.0   5     5       ``rn_ckpt_map[275]`` to pair 1 ``map_q[19]``
5  +117.7   5     5       ``rn_ckpt_map[272]`` to pair 1 ``map_q[16]``
== ======== ===== ======= ================================================================

Each is a snapshot input of checkpoint pair 1, whose only cells are the
four or five hold buffers that the minimum input delay of 0 calls for.
The input delay of 722 ps leaves 389 ps inside the block, and the chain of
buffers and the wire to the pair take the rest but 115 ps. In ``full-4``
the worst path was the completion capture index into an occupancy count
(+82.4 ps), which now keeps more. A minimum input delay agreed with rename
would remove most of these buffers and give the slack back.

The worst hold path at FF is the same in both modes: a scan hop from
``g_tracker[1].u_fault_tracker.address_q[30]`` to
``u_recovery_ctrl.load_pc[15]``, +10.7 ps, with no cell between.

The flow repaired hold with 7,639 buffers (632.5 um2), against 6,293 in
``full-4``. Each is counted under the worst hold path through it, as given
in the table below.

=========================== ======= ========= ======== ==================
Path served                 Buffers Endpoints Worst ps Near an SRAM
=========================== ======= ========= ======== ==================
input port to flop D        3,532   1,195     13.5     2,516
flop to SRAM input          2,674   795       15.7     2,668
flop to scan input          1,372   1,323     12.7     503
input port to scan input    50      16        13.1     0
flop to flop D              11      11        23.6     0
=========================== ======= ========= ======== ==================

The larger hold margin took most of its 1,346 added buffers behind the
input ports (852 more) and on scan hops (520 more). The SRAM inputs need
about 50 ps of hold by their views, mostly the checkpoint SRAMs' write
data (4,238 buffers in ``u_ckpt_store``).

5 Supply drop
=============

Both rails passed at 63.57 mW: 0.94% on VDD and 0.89% on VSS from the
parent's 168 VDD and 162 VSS feed points. ``make ir-map`` splits the drop
by region, as given in the table below, in millivolts.

==================== ===== ===== ==============================================
Region               VDD   VSS   Worst instance
==================== ===== ===== ==============================================
payload SRAMs        4.33  2.62  bank 0 (VDD), bank 2 (VSS)
checkpoint SRAMs     2.16  2.42  pair 1, thread 1
standard cells       6.55  6.26  SRAM clock buffer at (34.45, 44.55) (VDD),
                                 input buffer at (95.72, 132.84) (VSS)
five densest rows    6.54  6.26  input buffers of the north ports
==================== ===== ===== ==============================================

Both nets are within the block's share of 1.0% (specification, section
7.2), with 0.06% left on VDD and 0.11% on VSS. With the parent's straps at
40 um per net (run ``release-feed40``, ``make ir-feed40`` on a build with
the same final DEF) the drop was 1.19% on VDD and 0.89% on VSS, with an
input buffer of the north ports worst.

6 Stage margins
===============

The margin correlation check compares the setup slack of every endpoint at
each stage with its slack after extraction. Its figures for this layout
are given in the table below.

============ ========= ========= ========== =======
Stage        Endpoints Margin ps Worst loss Escapes
============ ========= ========= ========== =======
synthesis    8,387     407       418.7      0
placement    14,916    224       229.5      0
clock tree   14,916    145       79.8       0
global route 14,916    27        25.2       0
============ ========= ========= ========== =======

No endpoint that met its margin at global routing failed setup after
extraction. The margins are still those taken from ``ir-base``. The
specification's rule takes them from the previous complete run, which
would have given 428, 284, 170 and 25 ps from ``full-4``. That change was
not made for the release, since it moves synthesis and placement and had
not been tried. The losses from synthesis and placement exceed their
margins by 11.7 and 5.5 ps, on endpoints that keep hundreds of
picoseconds.

The check run ``margins-1`` tried the rule afterwards: the tree of commit
``7a1b137`` with margins of 428, 284, 170 and 25 ps, built to the ECO stage
and given the margin correlation check. It lost 453.3, 302.2, 163.4 and
23.7 ps, with no escape, and the flow's own setup slack at SS after the
ECO stage fell from +123.3 to +59.6 ps, with 758 more cells. The losses
from synthesis and placement grew with their margins, so taking the next
margins from the last losses does not converge there, and larger margins
cost setup at the end. It was not signed off.

7 Project checks
================

The project's own checks on this layout gave the figures in the table
below.

============================== ================== ===========
Check                          Figure             Limit
============================== ================== ===========
scan shift simulation          16 of 16 chains    16
four-state reset simulation    0 unknown outputs  0
SLVT share                     3.72%              25%
instances with the SRAMs       49,103
utilization, floorplan         49.58%             50% planned
utilization, final             53.49%
clock skew, extracted          44.8 ps            111 ps
clock insertion, extracted     245.2 ps
layer RC correlation           2.50%              5%
setup margin correlation       0 escapes          0
============================== ================== ===========

The SLVT share rose from 1.84% in ``full-4`` to 3.72%, and the instances
from 47,620 to 49,103, with the hold buffers of the larger margins.

8 Hand-off views
================

``make views`` in the same clone after the run wrote the ten hand-off views
into ``build/cmt/views`` in 88 seconds (GDS, LEF, the Liberty models at SS,
TT and FF, both netlists, the SPEF and the SDC of each mode) and read each
one back. The SDC of ``func`` read back gives +113.6 ps setup at SS and
+11.9 ps hold at FF with ``cmt.spef``.

9 Not checked
=============

The DRC deck covered 59 of the die's 294 windows, as sign-off draws them.
The layout checks for clock skew and layer RC, and the extracted stage of
the margin check, give vias no resistance, while the path report and
sign-off give them the platform's. Global routing ended with 203 gcell
edges over their adjusted capacity by 212 tracks, all with free tracks
(69 edges in ``full-4``), and detailed routing ended with no marker.
