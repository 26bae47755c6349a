.. ============================================================================
..  full-1.rst                     first whole sign-off run, both modes
.. ============================================================================

=====================================
First whole sign-off run, both modes
=====================================

1 Run
=====

``full-1`` is ``make signoff`` from a clean clone of commit ``a00b662``:
technology set-up, synthesis, floorplan, grid, scan, placement, clock tree,
routing, finishing, the ECO stage, the GDS merge and the whole ``signoff
run`` with 12 jobs, in modes ``func`` and ``shift`` at SS, TT and FF. The
flow took about six minutes. The sign-off groups that had finished when
this record was written are given in the table below.

=========== ======= ================================================
Check       Verdict Note
=========== ======= ================================================
lock        pass
design      pass
bench       pass    3,995 retired per 1,000 cycles, recovery 5 cycles
coverage    pass
mutants     pass    survivors 29 (all) and 98 (control)
gatesim     pass    24 of 24 runs on both netlists
size        pass    35,508 logic cells of 96,000
equiv, rtl  pass
structure   fail    ``ahb_htrans[0]`` unread
crossings   pass    7 of 7
placement   pass
macros      pass
grid        pass
routing     pass
power       pass
ir          fail    2.27% VDD, 2.07% VSS
drc         fail    1,406 markers of M7.W.2
lvs         pass
corners     pass
parasitics  pass
slack       pass    42 of 42 items
electrical  fail    ``rst_core_n`` without a port buffer
antenna     n/a     the kit has no antenna rules
=========== ======= ================================================

The clock, constraint and exception checks (clocks, sdc, constrained,
exceptions) run a port census against extracted parasitics, which took
over an hour a mode. The early run of CI passes sdc, constrained and
exceptions on the placed DEF, and an earlier run of the clocks check on a
routed layout of the same flow passed 16 of 16 items (skew 31.5 ps, port
registers at most 17.1 ps from the mean arrival, clock-pin slew 41.8 ps at
TT). The run had reached 835 of 1,911 ports of the func census after an
hour, so it was stopped with those four checks unfinished. They stand open
in ``signoff/pending``, and a check that did not finish counts as failed.

2 Timing
========

The worst slack reported at each corner is given in the table below, in
picoseconds.

====== ====== ===== ====
Mode   Corner Setup Hold
====== ====== ===== ====
func   SS     +90   +22.9
func   TT     +176  +12.5
func   FF     +223  +6.6
shift  SS     +243  +22.9
shift  TT     +525  +12.5
shift  FF     +682  +6.6
====== ====== ===== ====

Paths through the SRAMs are estimates, since their views are typical only
and carry a 10% derate.

3 Failures and fixes
====================

The report's lines for the failures were these:

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 1406 of 'Max. horizontal width of M7 : 640nm' at (80.62, 29.16) in cmt, ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.271 % (at most 2), 15.9 mV at u_payload_store.g_bank[2].u_sram.u_macro (28.75, 29.904)
           fail drop/VSS: 2.0697 % (at most 2), 14.5 mV at u_payload_store.g_bank[2].u_sram.u_macro (28.75, 29.52)

- ``ahb_htrans[0]`` distinguishes IDLE from BUSY and NONSEQ from SEQ, which
  the slave answers alike. It is listed under ``[[allow]]`` with that reason
  (commit ``e3743de``).
- ``buffer_ports`` passes over the core reset, whose loads include the
  synchronizer's asynchronous clears. The clock tree stage now buffers every
  input that still meets logic (commit ``4c352aa``).
- The M7 markers lie in a column under each M9 strap, one per rail: the M2
  to M9 via stacks carried M7 pads as wide as the 1.6 um strap. Holding M7 to
  its minimum width in the core stacks (commit ``f4f8dcc``) left 25 markers,
  all in the SRAM stacks, in the check run ``grid-1`` below. The same
  setting on the SRAM stacks cut them off their M4 pins.
- The drop peaks at the payload SRAM nearest the south-west corner, fed
  through the M4 to M9 stacks of its macro grid. It is not mended yet.

4 Check run grid-1
==================

The layout was rebuilt at commit ``f4f8dcc`` and checked with ``signoff run
--only drc,grid,routing,power,ir``. The figures before and after the grid
change are given in the table below.

================================ ============ =============
Figure                           full-1       grid-1
================================ ============ =============
M7.W.2 markers                   1,406        25
router's checker markers         0            4 (M2 end of line)
IR drop VDD / VSS                2.27 / 2.07% 2.27 / 2.07%
grid, power                      pass         pass
================================ ============ =============

The four router markers sit between two signal nets at (46.8, 11.4) um and
came with the new netlist, not with the grid. The project's own checks on
the grid-1 layout gave 16 of 16 scan chains, no unknown control output,
SLVT 1.96%, utilization 48.8% at the floorplan and 52.8% final, clock skew
69.1 ps with 269 ps insertion, and a layer RC error of 5.34% on M4, over
its 5% limit.
