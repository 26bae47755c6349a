.. ============================================================================
..  full-2.rst                     second whole sign-off run, both modes
.. ============================================================================

======================================
Second whole sign-off run, both modes
======================================

1 Run
=====

``full-2`` is ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit ``dd8a094``: technology set-up, synthesis, floorplan, grid, scan,
placement, clock tree, routing, finishing, the ECO stage, the GDS merge, the
whole ``signoff run`` with 12 jobs in modes ``func`` and ``shift`` at SS, TT
and FF, and the project's own checks. The flow took about four minutes and
the sign-off run 88 minutes, most of it in the port census of the clock
and constraint checks. It wrote ``runs/signoff.csv``.

Since ``full-1`` the grid feeds the payload SRAMs with two straps of each
net, the channels with two pairs, and sign-off feeds the grid at the
parent's feed points rather than over whole straps. The ECO stage reroutes
the nets at the router checker's markers, the stages use the layer RC table
derived from this block, and the RTL gives each thread its own wide-register
staging and takes no interrupt at a serializing head.

The verdict of each check is given in the table below.

=========== ======= ======================================================
Check       Verdict Note
=========== ======= ======================================================
lock        pass
design      pass    twelve runs
bench       pass    3,995 retired per 1,000 cycles, recovery 5 cycles
coverage    pass    lines 99.1%, branches 98.3%
mutants     pass    27 of 30 over all modules, 20 of 20 in control logic
gatesim     pass    24 of 24 runs on both netlists
size        pass    36,855 logic cells of 96,000
equiv, rtl  pass
structure   pass    ``ahb_htrans[0]`` unread, as allowed
crossings   pass    7 of 7
placement   pass
macros      pass
grid        pass
routing     pass    no router marker, 446,243 um of wire
power       pass    62.9 mW, of which 48.2 mW in the SRAMs
ir          pass    1.91% VDD, 1.63% VSS at the parent's feed points
drc         pass    no judged marker
lvs         pass
corners     pass
parasitics  pass
slack       pass    42 of 42 items
electrical  pass    13 of 13 items
clocks      pass    skew 25.7 ps, port registers 12.2 ps from the mean
sdc         pass    23 of 23 items
constrained pass    19 of 19 items
exceptions  pass    16 exceptions over 17,012 endpoints
goals       pass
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
func   SS     +66.2  +21.9
func   TT     +183.1 +13.2
func   FF     +227.7 +6.0
shift  SS     +291.9 +21.9
shift  TT     +556.3 +13.2
shift  FF     +699.3 +6.0
====== ====== ====== =====

Paths through the SRAMs are estimates, since their views are typical only
and carry a 10% derate. The flow's own figures after the ECO stage were
+53.2 ps setup at SS and +7.0 ps hold at FF. The setup slack at SS fell from
+90 ps in ``full-1``, mostly from the interrupt hold-off, which lengthened
the head reductions that the retire count uses. The flow's global route left
85 gcell edges over their adjusted capacity, all with free tracks, and
detailed routing ended with no marker, so the ECO stage had nothing to
reroute.

3 Check runs before it
======================

Two check runs decided the changes that this run confirms.

``grid-2`` rebuilt the layout with the grid change of commit ``46d2415`` on
the RTL of ``912c1b1`` and ran ``signoff run --only
drc,routing,grid,power,ir,macros``. The figures before and after are given
in the table below.

================================ ============ ============== ==============
Figure                           grid-1       grid-2         full-2
================================ ============ ============== ==============
Feed                             whole straps parent points  parent points
IR drop VDD                      2.27%        1.80%          1.91%
IR drop VSS                      2.07%        1.60%          1.63%
M7.W.2 markers                   25           0              0
M5.W.3 markers                   0            43             0
router's checker markers         4            0              0
power                            63 mW        63.1 mW        62.9 mW
================================ ============ ============== ==============

The report's lines of ``grid-2`` for the new failure were these:

::

   FAIL  drc          3 of 5 items passed, 1159 s
           fail rule/M5.W.3: 43 of 'M5 horizontal width may not be an even
           integer multiple of its minimum width' at (29.70, 17.20) in cmt, ...

The five-column SRAM stacks that cleared M7.W.2 gave M5 pads 0.48 um wide,
20 times the M5 width. Four columns give 0.366 um (commit ``84ac2a8``), and
a drop analysis of that layout fed at the same points read 1.78% and 1.58%.

``audit-1`` ran ``signoff run --only clocks,sdc,constrained,exceptions`` on
the ``grid-1`` layout, which ``full-1`` had not finished. It took 78
minutes, and each of the four checks passed every item except the pending
row that it was asked to remove. It measured 26.9 ps of clock skew, port
registers at most 14.2 ps from the mean arrival and 40.5 ps of clock-pin
slew.

4 Project checks
================

The project's own checks on the ``full-2`` layout gave the figures in the
table below.

============================== ================== ===========
Check                          Figure             Limit
============================== ================== ===========
scan shift simulation          16 of 16 chains    16
four-state reset simulation    0 unknown outputs  0
SLVT share                     0.71%              25%
utilization, floorplan         49.3%              50% planned
utilization, final             53.1%
clock skew, extracted          36.7 ps            111 ps
clock insertion, extracted     246 ps
layer RC correlation           1.78% (M2)         5%
setup margin correlation       0 escapes          0
============================== ================== ===========

5 Open items
============

Nothing is open, and ``signoff/pending`` lists no item. The run confirms
the structure and electrical fixes made after ``full-1``, and clears the
IR drop, DRC, router, layer RC and timing-audit items that it left open.
What the run did not check, and what rests on estimates, is stated in the
README: the SRAM models are abstract and typical only, the drop leaves the
chip grid 0.09% on VDD, and three mutants survive.
