.. ============================================================================
..  grid-3.rst                     supply drop within the block's share
.. ============================================================================

====================================
Supply drop within the block's share
====================================

1 Cause
=======

The whole run ``full-2`` measured 1.91% on VDD and 1.63% on VSS from the
parent's feed points, against the block's share of 1.0% (specification,
section 7.2). Run ``ir-base`` repeated its drop analysis on a rebuild of the
same flow (commit ``ef12baa``, the flow of ``dd8a094`` with the outline goal
added to the limits) with ``signoff run --only ir,power``, and gave the same
1.91% and 1.63%. ``make ir-map`` splits the drop map by region, as given in
the table below, in millivolts.

================== ===== =====
Region             VDD   VSS
================== ===== =====
payload SRAMs      13.38 11.39
checkpoint SRAMs   12.43 11.04
standard cells     7.60  7.93
================== ===== =====

The drop analysis draws each SRAM's current at the centre of the SRAM, from
every M4 supply pin. The segment list of the analysis showed about 0.5 mA
per pin of a payload SRAM flowing along the pin to a stack 0.95 um or 2.85
um away, through 4.8 to 14.5 ohm of M4, and up a stack of about 20 ohm,
of which 11.8 ohm is its single V5 cut. Only 15 of the 44 VDD pins of each
payload SRAM had a stack, because the M8 straps over the SRAMs took the
room of the others. Of the four 0.96 um straps planned over each payload
SRAM at a 1.9 um pitch, the grid generator dropped the second and fourth
and put straps of its own beside them. The checkpoint SRAMs had the same
stacks and the same M8 straps, and the second net's straps were thinner
than the first's, since each net was filled in on its own.

2 Changes
=========

Run ``grid-3`` (commit ``9f870d4`` on the netlist of ``ef12baa``) changed
the grid as follows:

- Each payload SRAM has its own M5 and M6 mesh. M5 straps 0.12 um wide at
  a 1.2 um pitch cross all of its M4 pins, with a V4 cut at each crossing
  of a pin of the same net, and stay 1 um clear of the pin edge. M6 straps
  0.288 um wide at a 1.536 um pitch join them with V5 arrays, and reach the
  M9 straps through stacks of three rows and four columns. The payload
  columns carry no north traffic, so M5 and M6 over them are free.
- Four narrow M9 straps, 0.96 um wide at a 2.0 um pitch, cross every SRAM
  at its centre, where it draws its current.
- The M8 straps over the SRAMs are gone.
- Pairs fill the gaps between placed straps, so both nets keep one pitch.
- Each channel between two macros gets straps of both nets near each macro
  edge, where the rails end.

These changes were chosen with the same drop solver run on the ``ir-base``
cells under each candidate grid, and judged on routed layouts with
``signoff run --only ir,grid,macros,power,drc,routing``, each in its own
``--out``. Run ``grid-4``, the tree of ``9f870d4`` with one change, put a
VDD strap 1.8 um from the west edge of the 14 um channel between the
payload columns, where the SRAM clock buffers sit, in place of VSS. The
other channel straps planned there stood within 2.8 um of the checkpoint
SRAM's narrow straps above and were left out by the grid generator.

3 Results
=========

The drop of each region is given in the table below, in millivolts, with
the verdicts of the checks run.

===================== ======= ======= ======= ======= ======= =======
Figure                ir-base         grid-3          grid-4
--------------------- --------------- --------------- ---------------
Net                   VDD     VSS     VDD     VSS     VDD     VSS
===================== ======= ======= ======= ======= ======= =======
payload SRAMs         13.38   11.39   4.34    2.62    4.32    2.62
checkpoint SRAMs      12.43   11.04   2.84    3.34    2.84    3.34
standard cells        7.60    7.93    7.78    5.61    7.27    6.36
worst, % of 0.7 V     1.91    1.63    1.11    0.80    1.04    0.91
power (mW)            62.9            62.7            62.7
grid, macros          not run         pass            pass
drc, routing          not run         pass            pass
===================== ======= ======= ======= ======= ======= =======

The SRAMs now drop at most 0.62%, and the standard cells set the figure.
In ``grid-3`` the worst cell was an SRAM clock buffer at the west side of
the payload channel (12.53, 44.55), 5 um from the nearest VDD strap, and in
``grid-4`` an input flop of the north edge in the channel between the
checkpoint pairs (90.05, 133.65), 4.9 um from its VDD strap and 3.7 um
above the last VDD feed point.

``grid-5`` (commit ``f0c67b6``, with the stage margins) put the two nets
2.8 um apart at each edge of the wide channels as well. The grid generator
left out the second strap of each such pair without an error, and the
drop map showed it at once: 32.90 mV (4.70%) on VDD at an input flop of the
control channel (90.05, 132.57), whose nearest VDD strap was gone, and
11.41 mV on VSS. The run was stopped, and the whole run started on that
commit was stopped with it. The grid returned to the channel straps of
``grid-4`` with a pair distance of 4.4 um, channel straps now keep 3.4 um
from every strap, and the grid script fails if a planned M9 strap was not
built. That check fails on the ``grid-5`` grid, at the VDD strap planned
at x = 40.01 um.

4 The release layout
====================

The whole run ``full-4`` (commit ``b024702``: the ``grid-4`` grid with the
pair distance kept, the stage margins and the layer RC table derived again)
measured the figures in the table below, in millivolts.

===================== ======= =======
Region                VDD     VSS
===================== ======= =======
payload SRAMs         4.33    2.62
checkpoint SRAMs      2.84    3.34
standard cells        7.37    5.82
five densest rows     5.82    5.13
worst, % of 0.7 V     1.05    0.83
===================== ======= =======

The worst cell is a root buffer of a gated clock's tree at (61.67, 76.41),
and the block misses its share of 1.0% on VDD by 0.05%. The SRAMs, which
set 1.91% before, now drop at most 0.62%.

5 Feed points at 40 um
======================

``make ir-feed40`` runs the same drop analysis with the parent's straps at
40 um per net. On the ``grid-3`` layout it gave 1.15% on VDD and 0.89% on
VSS. On the layout of ``full-4`` (run ``feed-40``, on a build with the same
final DEF) it gave 1.25% on VDD and 0.89% on VSS, with the SRAMs at 0.78%
(payload) and 0.89% (checkpoint) and the same clock buffer worst.

6 Not checked
=============

The DRC deck of these check runs covered 59 of the die's 294 windows, as
sign-off draws them. The layouts of these runs were built before the stage
margins of commit ``6607bed``, so their timing is not that of the release.
