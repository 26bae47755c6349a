.. ============================================================================
..  integration.rst                notes for chip integration
.. ============================================================================

=============================
Commit unit: integration
=============================

1 Design
========

``cmt`` is the exception and interrupt commit unit of one SMT2 core, and
the server processor carries one in each of its 128 cores. It is delivered
as one hardened, flat block on ASAP7 with its supply pins on M9. Its ports,
registers and behaviour are given in "Commit unit: interface", and its sizes,
floorplan and timing budgets in "Commit unit: specification".

These notes and the views are of release 1.2, a new layout of release
1.1's function from its RTL with the pins, outline and supply grid of
release 1.1 (section 8, and "Commit unit: specification", section 14).
Release 1.1 was a functional ECO on the routed release 1.0 block
("Commit unit: specification", section 13). At the interface it changes
only when an interrupt is taken: a completion
that marks the head faulting or serializing holds the interrupt off while
it is on its way to the head ("Commit unit: interface", section 3.1.1).
The ports, pins, outline, supply grid and clock tree are those of release
1.0, and every release 1.0 cell keeps its place, so a parent floorplanned
around release 1.0 takes release 1.1 unchanged, and release 1.2 with new
timing views. The completion inputs
``cp_valid``, ``cp_thread``, ``cp_index``, ``cp_fault`` and ``cp_restart``
now also reach the interrupt decision in the cycle they arrive, inside
their budget of section 9.1 of the specification.

2 Views
=======

The views described here are those of release 1.2, which ``make views``
wrote in ``build/cmt/views/`` from the final database of the whole run
``whole-3``, in its clean clone at ``d77ab62``, whose design, flow and
constraints release 1.2's commit ``53ba578`` keeps. Those of release 1.1
were written by the same target at ``14dc83c`` in
``build/cmt-1.1/views/``. Each view is read back in the session that
writes it, and the target fails if one cannot be read. The views are
build results and are not kept in the repository.

2.1 Files
---------

The files and the sessions that write them are given in the table below.
Every session runs the router's OpenROAD commands with four threads.

================================ ==================================================== ===================================
File                             Content                                              Made by
================================ ==================================================== ===================================
``cmt.gds``                      routed layout, merged with the kit's cell layouts    GDS merge of ``make final``
                                                                                      (``flow/gds.py``), copied
``cmt.lef``                      abstract: outline, pins, obstructions                ``flow/views_layout.tcl``
``cmt.v``                        routed netlist without taps, fill and decap          ``flow/views_layout.tcl``
``cmt_physical.v``               routed netlist with every instance and the supply    ``flow/views_layout.tcl``
                                 connections
``cmt.spef``                     extracted parasitics of the routed block             ``flow/views_layout.tcl``
``cmt_func.sdc``,                flat constraints of modes ``func`` and ``shift``     ``flow/views_sdc.tcl``, one session
``cmt_shift.sdc``                                                                     for each mode
``cmt_SS.lib``, ``cmt_TT.lib``,  timing models in mode ``func``, libraries            ``flow/views_model.tcl``, one
``cmt_FF.lib``                   ``cmt_SS``, ``cmt_TT`` and ``cmt_FF``                session for each corner
================================ ==================================================== ===================================

2.2 Abstract
------------

The LEF abstract is written by the router's abstract writer from the
routed block, and its obstructions are then set by layer as given in the
table below.

=========== ===================================================================
Layer       Obstruction
=========== ===================================================================
M1 to M7    the whole outline, so the parent routes no signal across the block
M8          the block's shapes only, which are the landings of its supply stacks
M9          none, since M9 carries only the supply pins
implants    the whole outline
=========== ===================================================================

Signal pins keep their routed shapes, on the edges and layers given in
section 5. ``VDD`` and ``VSS`` are pins made of the M9 straps, and the
parent lands its vias on them. On reading back, the abstract must have the
die's size, one pin for each port with the port's direction and use, each
pin shape of the database on the same layer, every signal pin shape on the
outline, every supply pin shape on M9 and M1 to M7 closed. Every M9 shape of
the block must lie inside a supply pin.

2.3 Timing models
-----------------

Each model is written in a session that loads its corner alone, since with
several corners loaded the fast model takes the slow corner's
clock-to-output times. Its conditions are given in the table below.

================== =============================================================
Item               Condition
================== =============================================================
Corner             SS, TT or FF cell libraries, one for each file
Mode               ``func``, with ``test_mode`` and ``scan_en`` held at 0
Parasitics         ``cmt.spef``
Constraints        ``cmt_func.sdc`` without its ``set_driving_cell`` lines
Clocks             propagated through the routed tree, so each arc holds the
                   insertion delay, and the clock pins carry the tree's
                   minimum and maximum path
Derates            those of the SDC, 5% on cells and nets and 10% on the SRAMs,
                   in the setup and hold checks
SRAMs              typical views at every corner, so arcs through an SRAM are
                   estimates
================== =============================================================

The model would count the clock port's driving cell into every arc, so the
constraints that write it have none. The input slew and the output load are
the tables' indexes, and the parent's own drivers and loads select the
values. The clock uncertainty of the SDC does not enter the checks, and the
parent adds its own. The clock-to-output times and the clock tree paths are
the delays at the corner without derate. A model written at SS without the
uncertainty gave the same tables, and one without the derates the same
clock-to-output times and clock tree paths. Exceptions given with ``-to`` or
``-through`` are left out, and these are the bounds between the two clocks,
inside the block.

Every output has a clock-to-output arc and every data input a setup and a
hold arc, with the exceptions given in the table below.

================== =============================================================
Port               Arcs
================== =============================================================
``rst_core_n``     setup only, since its hold is not timed
``test_mode``,     none, since they are held by case analysis
``scan_en``
``ahb_htrans[0]``  none, since the block does not read it
================== =============================================================

On reading back, the model and the abstract are loaded with ``cmt.v``, and
the cell's pins must equal the netlist's ports by name and direction, as
must the abstract's signal pins. ``cmt.spef`` must annotate every net of
``cmt.v`` that has a load.

2.4 Constraints
---------------

Each mode's SDC is read on the final database with SS, TT and FF loaded and
the clocks propagated through the tree, and written out flat. The file is
self-contained and needs none of sign-off's helpers. It holds the clocks,
their uncertainty, the derates, the case values, the port delays, the
output loads, the input driving cells and the exceptions. Times are in ps
and loads in fF.

The port budgets count from the register nearest the mean clock arrival at
every corner, which each delay names by ``-reference_pin``. These are pins
inside the block, so at the parent they take the block instance's path.
The driving cell (``BUFx2_ASAP7_75t_L``) names no library, so it is found at
whichever corner the reader loads.

On reading back, the flat file replaces the mode's own constraints in the
same session. The worst setup and hold slack at each corner must then agree
within 0.1 ps, the clocks, case values and counts of exceptions must be
those of the mode's own SDC, and every signal port other than a clock or a
held input must have a delay or a bound.

2.5 Netlists and parasitics
---------------------------

``cmt.v`` leaves out the taps, fill and decap cells and has no supply
ports, for timing and simulation. ``cmt_physical.v`` holds every instance
with its ``VDD`` and ``VSS`` connections, for layout against schematic
checks and power analysis. On reading back, ``cmt_physical.v`` must give
the database's count of instances of each cell.

The kit has one set of extraction rules, with a single model, so one
extraction serves SS, TT and FF, and ``cmt.spef`` is read at each of them.
The SPEF names nets as ``cmt.v`` does, and only nets without a load, such
as an unused full-adder carry and a tie output, have no parasitics. The
router's timer matches a net that the SPEF names otherwise by its pins,
with a warning only, so the target fails on that warning.

2.6 GDS
-------

``cmt.gds`` is the merge of the final DEF with the kit's cell layouts. The
merge reads the file back, and its top cell must have the outline and the
count of cells that were written.

3 Clocks
========

The block has two clocks, ``clk_core`` at 900 MHz and ``hclk`` at 400 MHz.
They are asynchronous. The clocks of "HP 9000/735 Second Generation PA-RISC
Snakes Workstation" (section 6.2) come from one oscillator in a fixed 3:2:1
ratio, but these two need no common source, no fixed ratio and no phase
relation. Each register access that crosses between them passes the
block's handshake, and each port is synchronous to one of them. The
``rn_``, ``cp_``, ``fr_`` and ``irq_`` ports belong to ``clk_core``, and
the ``ahb_`` ports and ``hresetn`` to ``hclk``. The parent declares the two
clocks on the block's clock pins and treats them as asynchronous to each
other.

Port budgets count from the mean clock arrival at the block's port
registers, as given in the specification, section 9. The Liberty views
carry the block's clock insertion delay, so the parent balances its port
registers against it. The block meets hold at its inputs with a minimum
external delay of 0. In scan shift both clocks run at 100 MHz.

Timed flat at the parent, hold inside a block can read 4 to 6 ps worse
than in the block alone. The block's hold repair therefore aims 8 ps past
zero at its last stage (12 and 9 ps at the clock tree and global route
stages), which covers that allowance of 6 ps with 2 ps to spare. The whole
run of release 1.2 gives +10.1 ps at FF in both modes (``whole-3``,
``runs/release-1.2.rst``), against +10.5 ps for release 1.1 and +10.7 ps
for release 1.0.

4 Resets
========

``rst_core_n`` may be asserted at any time, asynchronously. Its release is
synchronized inside the block. The functional flops take the reset
synchronously, so ``clk_core`` must run while ``rst_core_n`` is low, for at
least two cycles. The block takes inputs from the third ``clk_core`` edge
after ``rst_core_n`` rises and ignores a valid-only input sampled at an
earlier edge, so rename writes its reset snapshot in a cycle in which that
thread's ``rn_disp_ready`` is high, no later than the cycle in which that
thread's first group is taken ("Commit unit: interface", sections 1.2 and
2.3). ``hresetn`` is released synchronously to ``hclk`` by the fabric, within
the AHB input budget, and the block uses it without a synchronizer. The first
transfer may start in the first ``hclk`` cycle in which ``hresetn`` is high.

The two resets are independent. Either may be asserted alone, in
mid-traffic, and they may be released in any order. While the core is in
reset the slave answers ERROR, and an ``hclk`` reset leaves the core
registers as they are. The outcome of an access in flight and the end of
the ERROR window are given in "Commit unit: interface", section 4.3. In scan
test (``test_mode`` high) ``rst_core_n`` bypasses the core reset
synchronizer.

5 Pins and power
================

Pins lie on the edges given in the specification, section 6.3. Rename is
to the north and completions to the south, both on M5 and M7. Fetch and
interrupts are to the west and AHB to the east, both on M4 and M6. The
north edge is dense, so rename's ports should face it directly.

The supply pins ``VDD`` and ``VSS`` are the block's vertical M9 straps. The
parent feeds them from above with horizontal supply straps of its own,
VDD and VSS alternating every 10 um, so that each net has a strap every
20 um. VDD straps cross the block at y = 10 + 20k um and VSS straps at
y = 20 + 20k um, counted from the block's lower edge. In this kit the only
layer above M9 is the pad layer (``Pad``), so the parent's straps are drawn
on it and land on each M9 strap of the same net that they cross with a V9
array (via rule ``Pad_M9``). The pad layer's wide-metal spacing is 2 um, and
its density must stay within 20 to 80% in every 100 um window, which straps
of 4 to 6 um at this pitch meet. These crossings are the feed points.
Sign-off feeds the grid at exactly these points, listed in
``signoff/cmt.sources.toml``, which ``flow/power_sources.py`` writes from
the final DEF.

The static drop limit of 2% per rail covers the whole path from the bumps
to the cells. The drops of the levels of a hierarchy add, so the limit is
divided between them, and the block takes half of it, 1.0% (7 mV), from its
feed points. The block's drop is given in the table below for the feed
points at 20 um per net and, for a sparser parent, at 40 um per net
(``make ir-feed40``, at release 1.1's commit ``make eco-feed40``).

====================================== ============ ============
Feed points                            VDD          VSS
====================================== ============ ============
20 um per net, release 1.2             0.86%        0.76%
(``whole-3``)
40 um per net, release 1.2             1.13%        0.78%
(``whole-3-f40``)
20 um per net, release 1.1             0.94%        0.90%
(``release-1.1``)
40 um per net, release 1.1             1.20%        0.90%
(``release-1.1-feed40``)
20 um per net, release 1.0             0.94%        0.89%
(``release-1.0``)
40 um per net, release 1.0             1.19%        0.89%
(``release-feed40``)
====================================== ============ ============

For release 1.2, at 40 um the SRAMs drop up to 0.56% (checkpoint) and
0.68% (payload) on VDD, against 0.31% and 0.62% at 20 um. The worst cell
on VDD is an SRAM clock buffer at both pitches: one of the checkpoint
SRAMs' in the north channel at 40 um, one of the payload SRAMs' in the
west channel at 20 um. On VSS the worst cell lies in the row behind the
north input ports at both pitches (the drop map of ``flow/ir_map.py``,
which ``make ir-map`` and ``make ir-feed40`` print).

At 20 um per net the block stays within its share on both nets, so the
chip grid is left 1.14% on VDD and 1.24% on VSS from its bumps to the
feed points. A parent with straps at 40 um per net takes the block to
1.13% on VDD, over its share, and leaves the chip grid 0.87%. All these
figures rest on the SRAMs' abstract models and are estimates.

6 Scan
======

The block has 16 scan chains. Chains 0 to 14 hold the ``clk_core`` flops
and use ``scan_in[14:0]`` and ``scan_out[14:0]`` on the south edge. Chain
15 holds the ``hclk`` flops and uses ``scan_in[15]`` and ``scan_out[15]``
on the east edge. No chain crosses a clock domain, so each clock can shift
its chains alone. ``test_mode`` and ``scan_en`` are both held high while
the chains shift and must both be low in functional operation. The chain order
and length follow from the routed netlist. The kit's scan flop has only an
inverted output, so a chain may invert its data, and patterns are made from
the routed netlist.

7 Obligations of the neighbours
===============================

The block relies on its neighbours for the rules in the table below. The
testbench models each neighbour with these rules, and its interface
assertions can be reused at the parent.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Neighbour
     - Obligation
   * - rename
     - A dispatch group holds at most one checkpointed entry, so rename ends
       a group at its second branch. The valid slots of a group are
       contiguous from slot 0, and a group offered while its thread's ready
       is low is not taken.
   * - rename
     - Rename numbers the entries itself, with its own tail counter for
       each thread. The counter starts at 0 after a core reset and at
       ``rn_restore_resume`` after a restore, and slot ``s`` of a group
       taken at tail ``T`` is entry ``(T + s) mod ENTRIES``.
   * - rename
     - Rename writes a snapshot at each branch into the slot named by the
       branch's checkpoint ID. It does not reuse a snapshot slot that an
       unretired entry still names, and it frees slots by the count in
       ``rn_retire_release``.
   * - rename
     - On a restore, rename drops the flushed path of the thread and
       rebuilds its map from ``rn_restore_map`` with its own history.
   * - execution clusters
     - A completion names its entry by thread and 8-bit index. A fault
       carries its cause and faulting address, and a serializing entry's
       completion carries the restart PC. A later completion to a faulting
       or serializing entry carries the same address ("Commit unit:
       interface", section 2.5).
   * - execution clusters
     - The redirect is also the thread's flush. No completion of a flushed
       entry may arrive after the ``DRAIN``\ th cycle after the redirect. The
       block drops each completion of the thread in that window, but a
       later one would land on a reallocated entry.
   * - fetch
     - ``fr_redirect_valid`` is a one-cycle pulse without ready. Fetch takes
       each pulse and restarts the thread at ``fr_redirect_pc``. The parent
       also carries the pulse to the execution clusters as the flush.
   * - interrupt sources
     - ``irq_req`` lines are levels synchronous to ``clk_core``, so an
       asynchronous source is synchronized in the parent. A device holds
       its line until software clears it at the source.
   * - AHB fabric
     - Only aligned word transfers are served, and others get the
       two-cycle ERROR response, as do all transfers in the ERROR window
       of a core reset ("Commit unit: interface", section 4.3).
       ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not connected. The slave
       holds ``ahb_hreadyout`` low while an access crosses.
   * - software
     - The 48-bit registers are written and read low half first. Each trap
       clears the thread's interrupt enable, which software sets again
       after reading the trap record.

8 Release 1.2
=============

Release 1.2 is a new layout of release 1.1's function, made from its RTL
(runs/release-1.2.rst). What it changes for integration is given below,
from the whole run ``whole-3`` and its views.

- Pins: none. The outline, the signal pins' names, shapes, positions,
  layers and order, and the supply pins are those of release 1.1. The
  floorplan places every signal pin from a table written from release
  1.1's final DEF (``doc/pins_1.1.csv``), and ``make check-pins`` fails on
  any difference; it passed on ``whole-3`` (1,919 pins).
- Timing views: written again, since every cell and wire is new. The
  parent replaces release 1.1's ``cmt.lef``, netlists, ``cmt.spef``, both
  mode constraints and the three timing models together, and balances
  against the new models.
- Clock schedule: the clock insertion delay to the registers is 261.7 ps
  at SS, 197.1 ps at TT and 161.6 ps at FF by the skew check on
  ``whole-3``, against 246.2 ps at SS for release 1.1, with a register
  skew of 29.6, 25.6 and 24.1 ps. The SRAM clock pins hang on a branch of
  their own from the root buffer, and the registers' side of the root net
  has one more buffer stage (specification, section 14.2), so the SRAM
  clocks lead the registers' mean arrival by 73.3 to 85.3 ps at SS, 54.0
  to 62.0 ps at TT and 43.8 to 49.7 ps at FF. The SRAMs are inside the
  block and have no port, so the lead is not seen at the pins. The port
  registers stay within the clocks bar of sign-off and the port budgets
  count from the registers' mean arrival as before, so no port register
  schedule changes for the parent.
- Hold: +10.1 ps at FF and +31.2 ps at SS in both modes at sign-off,
  against +10.5 ps and +29.2 ps for release 1.1, so a parent whose flat
  timing reads hold inside the block up to 6 ps worse keeps 4.1 ps.
- Power: 62.525 mW at TT with the workload's activity by sign-off,
  against 63.71 mW for release 1.1. The standard cells take 14.34 mW
  against 15.53 mW, and the SRAMs' figures are unchanged.
- Drop: 0.86% on VDD and 0.76% on VSS at 20 um per net, and 1.13% and
  0.78% at 40 um per net (section 5).
