.. ============================================================================
..  place-first.rst                first placements of the full-size block
.. ============================================================================

=======================================
First placements of the full-size block
=======================================

1 Runs
======

Two placements decided the RTL work of the trial netlist. Both run the flow
of ``flow/layout.mk`` at 512 entries: the floorplan sized at 50% from the
measured cell and macro area, the power grid, the scan swap, timing-driven
global placement, chain stitching, design repair and detailed placement.
Slack is setup at the slow corner with 5% derates, the locked uncertainty
and ideal clocks, timed by the placement stage's own report.

- ``place-0`` placed the netlist synthesized from the working tree of
  23:02 on 2026-12-19, before the path shortening of commits ``cc8f828``
  and ``63cda75`` (status update, retire scan, allocation and tracker).
- ``place-1`` is the placement inside the whole run ``full-1`` from a clean
  clone of commit ``a00b662`` (``make signoff``).

The figures are given in the table below.

========================= ============= =============
Figure                    place-0       place-1
========================= ============= =============
Synthesized cells         35,853        35,534
Registers                 not recorded  6,378
Placed instances, no taps 38,959        39,234
SLVT instances            not counted   940 (2.4%)
Core (um)                 194.4 x 129.6 197.6 x 131.8
Utilization               50.2%         50.0%
WNS / TNS (ps)            +9.0 / 0      +80.0 / 0
Endpoints within 100 ps   1,791         11
========================= ============= =============

2 Paths
=======

In ``place-0`` the worst paths all started at the completion capture flops
and decoded an entry index into the status bits of that entry through 27
cells, most of them SLVT after repair. The retire scan's find-first over
the stop mask came next (+22 ps), starting at a low-drive scan flop. The
RTL then kept each bank's head row one-hot in flops, searched the stop mask
in two parallel halves, formed the allocation sums from flops ahead of the
late retire count and compared fault ages as a shallow tree.

In ``place-1`` the worst path runs from a status bit of thread 1 through
the retire window to the head pointer of that thread, 974 ps against a
required 1,054 ps:

::

   Startpoint: u_rob_status.g_thread[1].g_entry[104].serialize_q$_SDFFE_PP0P_
   Endpoint: u_retire_scan.g_thread[1].head_index_q[6]$_SDFFE_PP0P_
                                973.71   data arrival time
                               1053.70   data required time
                                 79.99   slack (MET)

The worst slack by pair of units is given in the table below.

================================== ========= =========
Start unit to end unit             Worst ps  Endpoints
================================== ========= =========
u_rob_status to u_retire_scan      80.0      3
u_rob_status to u_alloc_ctrl       82.1      3
u_recovery_ctrl to u_recovery_ctrl 83.0      1
u_rob_status to u_rob_status       86.2      3
u_alloc_ctrl to u_fault_tracker    99.1      1
================================== ========= =========

3 Size
======

The placed count of 39,234 instances (macros included, taps, fill and
decap excluded) at 512 entries, the top of the parameter's range, lies
below the planned 48,000. ``ROB_ENTRIES`` therefore stays at 512, and the
specification's planned size is corrected from this measurement. The
clock tree, hold buffers and the repairs after routing add to the count;
the whole run gives the final figure.

4 Not checked here
==================

Hold, clock skew and the port budgets after the tree are not judged at
placement. The early sign-off of the placed DEF (constraints, exceptions,
taps) passed in both modes, and the placed, scan-stitched netlist was
proved equal to the RTL with ``scan_en`` and ``test_mode`` at 0.
