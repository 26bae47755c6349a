.. ============================================================================
..  synth-trial.rst                trial synthesis at 512 and 384 entries
.. ============================================================================

======================================
Trial synthesis at 512 and 384 entries
======================================

1 Runs
======

The full RTL of commit ``514c7a5`` was synthesized twice with
``tools/synth.tcl`` and ``constraints/func.sdc`` at the slow corner: once as
committed (``ROB_ENTRIES`` 512) and once from a copy of ``rtl/`` in the
scratch folder with the default set to 384. Both runs map to LVT and RVT
cells with LVT flops, no SLVT, four threads and high effort. The results
are given in the table below. Slack is the synthesis estimate of the layout
(wires, buffers at the ports, no clock tree depth at the ports); the ideal
figures of ``report_results`` time wires by fan-out alone, before any
repair.

================================ ================ ================ =========
Figure                           512 entries      384 entries      Per entry
================================ ================ ================ =========
Cells                            35,310           30,538           37.3
Registers                        6,312            5,512            6.25
Cell area (um2)                  11,923.0         11,287.1         4.97
LVT / RVT cells                  7,931 / 27,371   7,778 / 22,752
Estimated slack, clk_core (ps)   +2               +1
Ideal WNS / TNS (ps)             -32 / -174       -49 / -600
Wall time                        78 s             71 s
================================ ================ ================ =========

The parameter moves about 37 cells and 6 registers per entry, so the step
from 384 to 512 adds 4,772 cells, 14% of the count at 512. The plan's
estimate was about 40 instances per entry.

2 Size against the plan
=======================

The plan expects about 48,000 placed instances at 512 entries. The
synthesized netlist has 35,310 cells. A first global placement with repair
of an earlier working-tree netlist (35,853 cells) held 38,959 instances
without taps, 8.7% above its netlist. At that growth 512 entries gives
about 38,400 placed instances, and 512 is the top of the parameter's range,
so 48,000 is out of reach. ``ROB_ENTRIES`` stays at 512, and the planned size
in the specification is to be corrected from the placed count.

3 Crossing bound in synthesis
=============================

The first trials carried the SDC's crossing bound (1111 ps between the
clocks) into synthesis. Synthesis keeps one required time per pin, so the
hclk paths into a synchronizer or a held-data flop took the crossing's
required time too, and the latest path of both builds ran from ``hresetn``:

::

   Note: [FLOW-040] 37274 cells, 6312 of them registers, area 12068.7; the clock
   of 1111 ps is missed by 8 ps, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from hresetn to
   u_ahb_slave.u_crossing.u_acknowledge_sync.first$_SDFF_PP0_/D

In timing sign-off that path has 1425 ps. The synthesis script now cuts the
crossings between the clocks; they start and end at flops, and layout and
sign-off keep the bound. The figures at medium effort, on the same RTL, are
given in the table below.

============================ ============= ============= ============= =============
Run                          512, bound    512, cut      384, bound    384, cut
============================ ============= ============= ============= =============
Estimated slack (ps)         -8            0             -7            +4
Latest path                  from hresetn  status array  from hresetn  retire scan
Cells                        37,274        37,386        32,188        32,553
============================ ============= ============= ============= =============

4 Effort and flop flavour
=========================

Left free, synthesis took RVT flops for 98% of the registers at either
effort, to save leakage. With the flops held to LVT (``dont_use_synth.txt``) and high effort
the 512 build has fewer cells and a better ideal slack, as the table below
shows. Both settings are now in the flow.

==================================== ========== ========== ===========
Run at 512 entries                   Cells      Area (um2) Ideal WNS
==================================== ========== ========== ===========
Medium effort, free flop flavour     37,386     12,066.5   -66 ps
High effort, free flop flavour       36,313     11,985.7   -58 ps
High effort, LVT flops               35,310     11,923.0   -32 ps
==================================== ========== ========== ===========

5 Checks
========

The netlist of each build was proved equal to the RTL by the equivalence
check (``make equiv``, exit 0 in under 30 s). The check was seen to fail once:
a copy of the netlist with one ``AND2x2`` turned into ``OR2x2`` gave
``NOT-EQUIVALENT (exit 1)``. The placed netlist of an earlier working tree, with
its scan flops swapped in and sixteen chains stitched, was also proved equal
to the RTL with ``scan_en`` and ``test_mode`` held at 0.

The script's own check on flops without a scan twin was seen to fail once
too: a scratch design with one more register under an asynchronous reset
stopped with ``flops without a scan twin outside the reset synchronizer``.

Synthesis does not time hold, and its slacks rest on estimated wires and
ideal clocks. The early sign-off of both modes passed on the synthesized
netlist and on the placed DEF, and the crossing check passed on the placed
DEF with the entries of ``signoff/cmt.toml`` (the core reset's assertion
through its synchronizer's clear is listed and not verified). Whether the status array's completion writes
(the latest paths at 512 entries) close after layout is not yet known.
