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
registers and behaviour are given in ``doc/interface.rst``, and its sizes,
floorplan and timing budgets in ``doc/specification.rst``.

2 Views
=======

The Makefile builds the views in the table below from the routed database.

======= ============== ===============================================
View    Corners, modes Content
======= ============== ===============================================
GDS                    routed layout, merged with the kit's cells
LEF                    outline, pins with their layers, obstructions
Liberty SS, TT, FF     port timing of the routed block
netlist                routed netlist with the scan chains stitched
SPEF                   extracted parasitics of the routed block
SDC     func, shift    the block's clocks, port budgets and exceptions
======= ============== ===============================================

Each Liberty view is written for its corner alone, from the SDC without
the input driving cells, so the arcs count no driver delay. Arcs through
the SRAMs rest on their typical-only views and are estimates. The LEF
obstructs M1 to M9 over the whole outline apart from the pins, so the
parent routes no signal across the block.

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

4 Resets
========

``rst_core_n`` may be asserted at any time, asynchronously. Its release is
synchronized inside the block. The functional flops take the reset
synchronously, so ``clk_core`` must run while ``rst_core_n`` is low, for at
least two cycles. ``hresetn`` is released synchronously to ``hclk`` by the
fabric, within the AHB input budget, and the block uses it without a
synchronizer. The first transfer may start in the first ``hclk`` cycle in
which ``hresetn`` is high.

The two resets are independent. Either may be asserted alone, in
mid-traffic, and they may be released in any order. While the core is in
reset the slave answers ERROR, and an ``hclk`` reset leaves the core
registers as they are. The outcome of an access in flight and the end of
the ERROR window are given in ``doc/interface.rst``, section 4.3. In scan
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
y = 20 + 20k um, counted from the block's lower edge. The parent lands a
via array on each M9 strap of the same net that it crosses, and these
crossings are the feed points. Sign-off feeds the grid at exactly these
points, listed in ``signoff/cmt.sources.toml``, which
``flow/power_sources.py`` writes from the final DEF. A parent that feeds
the block more sparsely adds drop along the M9 straps, at about 0.25 ohm
per um of strap.

The static drop limit of 2% per rail covers the whole path from the bumps
to the cells. The drops of the levels of a hierarchy add, so the limit is
divided between them. The plan gave the block half of it, measured from its
feed points. As built, the block drops 1.91% on VDD and 1.63% on VSS from
these feed points (specification, section 7.3), so the chip grid must
deliver to them within 0.09% on VDD and 0.37% on VSS, or the block's share
must be reduced with more supply metal over its SRAMs.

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
       completion carries the restart PC.
   * - execution clusters
     - The redirect is also the thread's flush. No completion of a flushed
       entry may arrive later than ``DRAIN`` cycles after the redirect. The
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
       two-cycle ERROR response, as do all transfers while the core is in
       reset. ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not connected.
       The slave holds ``ahb_hreadyout`` low while an access crosses.
   * - software
     - The 48-bit registers are written and read low half first. Each trap
       clears the thread's interrupt enable, which software sets again
       after reading the trap record.
