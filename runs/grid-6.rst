.. ============================================================================
..  grid-6.rst                     logic straps at 10 um, hold margins
.. ============================================================================

===================================
Logic straps at 10 um, hold margins
===================================

1 Cause
=======

The whole run ``full-4`` dropped 1.05% on VDD from the parent's feed
points, 0.05% over the block's 1.0% share, at a root buffer of a gated
clock's tree (``runs/full-4.rst``). The SRAMs were at most 0.62%, so the
rails and stacks between the 20 um M9 pairs over the logic set the figure.
The project's own run of the drop analysis had put the cells at 4.9 mV with
pairs every 10 um.

``full-4`` also left +4.2 ps of hold at FF. A parent's flat timing can read
hold inside a block 4 to 6 ps worse than the block alone, so that slack
would not hold at the top.

2 Runs
======

Each run is the layout of a clean clone, judged with ``signoff run
--only`` in its own ``--out``, beside the first part of a whole run.

- ``grid-6``: commit ``83174fe`` with the regular M9 pitch (``strap_pitch``
  in ``flow/pdn.tcl``) at 10 um per net, and the parent's feed points
  written again for the added straps. Checks ir, grid, macros, power, drc
  and routing.
- ``grid-7``: the same at 14 um per net. The router's checker left 3
  markers after its first pass and 0 after the last. Its check run was
  stopped once ``grid-6`` had passed, since 10 um leaves more room.
- ``grid-6h``: ``grid-6`` with hold margins of 14, 11 and 9 ps at the clock
  tree, global routing and ECO stages, 6 ps over those of ``full-4``.
  Checks as ``grid-6`` plus placement, parasitics, slack and electrical.

``grid-6`` and ``grid-6h`` are the trees of commits ``b3b657f`` and
``71aeca6`` before the comments of those commits were written.

3 Results
=========

The figures of each run are given in the table below. Drops are in
millivolts, from ``make ir-map``.

===================== ======= ======= ======= ======= ======= =======
Figure                full-4          grid-6          grid-6h
--------------------- --------------- --------------- ---------------
Net                   VDD     VSS     VDD     VSS     VDD     VSS
===================== ======= ======= ======= ======= ======= =======
payload SRAMs         4.33    2.62    4.33    2.62    4.33    2.62
checkpoint SRAMs      2.84    3.34    2.16    2.42    2.16    2.42
standard cells        7.37    5.82    6.44    5.40    6.55    6.26
worst, % of 0.7 V     1.05    0.83    0.92    0.77    0.94    0.89
feed points           133     126     168     162     168     162
power (mW)            63.2            63.2            63.6
cells after routing   50,802          51,173          52,285
SS setup (ps)         +82.4           not run         +114.9
FF hold (ps)          +4.2            not run         +10.7
===================== ======= ======= ======= ======= ======= =======

Routing, grid, macros and DRC passed in ``grid-6`` and ``grid-6h``, and
the router's checker ended both at 0 markers. With the stacks of the added
straps the wire length rose 1.8%, from 468,695 um in ``full-4`` to 476,950
um in ``grid-6`` (500,760 um in ``grid-6h``, with its hold buffers). In ``grid-6`` the worst cell is an SRAM clock
buffer at the east side of the payload channel (34.45, 81.27). In
``grid-6h`` the hold buffers behind the north input ports crowd the rows
at the north edge (0.23 mW in the row at y = 133.11 um, against 0.13 mW in
``grid-6``), and an input buffer there (95.72, 132.84) sets the VSS figure.
Both nets now stay within the block's share, with 0.06% left on VDD and
0.11% on VSS.

4 Decision
==========

Both changes went into the release: the 10 um pitch in ``b3b657f`` and
the hold margins in ``71aeca6``. The whole run on ``71aeca6`` is recorded
in ``runs/release-1.0.rst``.

5 Not checked
=============

``grid-6`` was not timed, and neither run checked the testbench, the
netlists, LVS, antennas, the clocks or the constraints. The DRC deck
covered 59 of the die's 294 windows, as sign-off draws them.
