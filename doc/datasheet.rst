.. ============================================================================
..  datasheet.rst                  hand-off datasheet of the routed block
.. ============================================================================

=============================
Commit unit: datasheet
=============================

1 Design
========

``cmt`` is the exception and interrupt commit unit of one SMT2 core,
delivered as one routed and extracted flat block on ASAP7. ``clk_core``
runs at 900 MHz (1.111 ns) and ``hclk`` at 400 MHz (2.5 ns), in the modes
``func`` and ``shift``. The block holds eight SRAM macros, and its supply
pins are on M9. Ports and behaviour are given in "Commit unit: interface",
and sizes, floorplan and timing budgets in "Commit unit: specification".

This datasheet is of release 1.2, which keeps the function, pins, outline
and supply grid of release 1.1 and recovers area and power through its
clock schedule, scan order and stage margins ("Commit unit:
specification", section 14). Release 1.1 was the functional ECO on
release 1.0 (section 13 there), which holds an interrupt off while a fault
or restart completion to the head is on its way to the head's status
("Commit unit: interface", section 3.1.1); release 1.2 builds that change
from its RTL. Tables drawn from an earlier run say so.

This datasheet gathers what the parent needs besides those documents: the
hand-off views, the technology set-up of the flow, the layer RC table, the
stage margins and the results of both correlation checks. Each figure names
the run that made it.

2 Views
=======

The hand-off views of release 1.2 were written by ``make views`` from the
final database of the whole run ``whole-3``, in its clean clone at
``d77ab62``, whose design, flow and constraints release 1.2's commit
``53ba578`` keeps, and each was read back. The views of release 1.1 were written by the same
target at ``14dc83c`` from the final database of its ECO. ``make views``
writes the views of the block that main builds into ``build/cmt/views/``.
The views are build results and are not kept in the repository. They are
listed in the table below. Their content, their assumptions and the read-back
rules are given in "Commit unit: integration", section 2.

================ =================== ========================= ====================
View             File                Make target               Corner and mode
================ =================== ========================= ====================
layout           ``cmt.gds``         ``make final``, copied by all
                                     ``make views``
abstract         ``cmt.lef``         ``make views``            all
netlist          ``cmt.v``           ``make views``            all
physical netlist ``cmt_physical.v``  ``make views``            all
parasitics       ``cmt.spef``        ``make views``            SS, TT and FF, one
                                                               extraction
constraints      ``cmt_func.sdc``    ``make views``            all, ``func``
constraints      ``cmt_shift.sdc``   ``make views``            all, ``shift``
timing model     ``cmt_SS.lib``      ``make views``            SS, ``func``
timing model     ``cmt_TT.lib``      ``make views``            TT, ``func``
timing model     ``cmt_FF.lib``      ``make views``            FF, ``func``
================ =================== ========================= ====================

The SRAMs appear in ``cmt.gds`` as their LEF abstracts, without a drawn
layout. Arcs of the timing models that pass through an SRAM rest on its
typical-only view and are estimates.

3 Technology set-up
===================

The technology set-up reads the kit's platform and writes the libraries
and cell lists that synthesis and every layout stage use. It fails if the
platform lacks a library, a LEF or a cell that the flow names.

3.1 Libraries and corners
-------------------------

The kit's 7.5-track NLDM libraries are read in three threshold flavours,
fifteen libraries at each corner. The corners and their use are given in
the table below.

====== ======= =========== =================================================
Corner Supply  Temperature Use
====== ======= =========== =================================================
SS     0.63 V  100 C       synthesis, setup repair and setup sign-off
FF     0.77 V  0 C         hold repair and hold sign-off
TT     0.70 V  25 C        power and static drop, timing model ``cmt_TT.lib``
====== ======= =========== =================================================

Floorplan and placement time at SS, and the later layout stages load SS
and FF together. Sign-off times each corner in a session of its own. The
kit has one set of extraction rules, so one extraction serves all three
corners. The constraints derate cells and nets by 5%, early and late, and
the SRAMs by 10%.

3.2 Threshold flavours
----------------------

LVT is the base flavour. The flops, clock buffers, tie cells, taps and
port buffers are LVT, and fill is placed in all three flavours. RVT is free
at every stage. SLVT is barred from synthesis, so only timing repair brings
it in, and SLVT cells must stay at or below 25% of the instances of the
final netlist, without fill, taps and decap ("Commit unit: specification",
section 9.4). ``make check-slvt`` holds the routed block to that cap.

3.3 Cells not used
------------------

The cells that the flow bars, and the reasons, are given in the table
below. The counts are those that the technology set-up of the datasheet
build of ``f09e00a`` reported, over all three flavours.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Cells
     - Count
     - Barred from
     - Reason
   * - ``*x1p*`` and ``*xp*`` (fractional drives, the ``HB`` delay cells
       among them), ``SDF*``, ``ICG*``
     - 243
     - every stage
     - the platform's own list, kept as it is
   * - ``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``
     - 9
     - every stage
     - no scan flop of the same edge, drive and outputs, so the scan swap
       could not replace them in place
   * - SLVT cells
     - 202
     - synthesis
     - SLVT enters by timing repair only
   * - RVT and SLVT flops
     - 34
     - synthesis
     - an RVT flop's slower clock-to-output costs logic elsewhere

The scan flops (``SDF*``) enter only by the scan swap after the floorplan,
and the clock gates (``ICG*``) only where the RTL instantiates them.
``DFFASRHQNx1`` is allowed in the reset synchronizer alone, whose flops are
the only ones with an asynchronous clear and the only ones outside the scan
chains. Because the ``HB`` delay cells are barred, hold is repaired with
buffers. In all, 252 cells are barred from layout and 376 from synthesis.

3.4 Layers
----------

The use of each metal layer is given in the table below.

========= ===================================================================
Layers    Use
========= ===================================================================
M1        cell pins and the followpin supply rails
M2        signal routing and the followpin supply rails
M3        signal routing
M4 to M7  signal and clock routing, and the block's signal pins (M4 and M6
          on the west and east edges, M5 and M7 on the north and south)
M5, M6    also the supply mesh over each payload SRAM
M8        supply via stacks only, with no straps
M9        supply straps, which are the block's ``VDD`` and ``VSS`` pins
========= ===================================================================

Signals route on M2 to M7, and the clock tree on M4 to M7. M7 is the top
signal layer, and M8 and M9 carry only the supply. Sign-off holds signal
wires to M7 and supply wires to M9. The tree is built from
LVT buffers (``BUFx4`` to ``BUFx24``) without inverters, so every leaf net
keeps the clock's polarity.

3.5 SRAM views
--------------

The eight SRAMs are the kit's abstract macros ``fakeregfile_128x64`` (four)
and ``fakeram7_64x256`` (four). Their Liberty views are typical only
(0.70 V, 25 C) and are read unchanged at SS, TT and FF, with the doubled
derate of section 3.1. Their LEF views are abstracts with pins and
obstructions. The platform has no layout and no usable behavioural model
for them, so the project writes its own models. Sign-off takes their power
as 3.0 mW for each ``fakeram7_64x256`` and 1.5 mW for each
``fakeregfile_128x64``. Every timing figure of a path through an SRAM, and
every power and static drop figure, is therefore an estimate.

4 Layer RC
==========

The flow estimates wires from placement on with a layer RC table derived
from this block's own extraction (``flow/layer_rc.tcl``, written by ``make
layer-rc`` from a routed build). The table gives resistance and
capacitance per um for M2 to M7, a resistance for each via, and one value
each for signal and clock wires. The specification's target is that on the
signed-off run the estimated capacitance and RC delay of the routed signal
nets lie within 5% of extraction on each layer ("Commit unit:
specification", section 10.1). ``make check-rc-correlation`` extracts a
routed build afresh and compares. Layers with less than 1% of the wire are
not judged.

.. include:: datasheet_layer_rc.inc

Extraction does not depend on the SRAMs' timing views, so these figures are
measurements and not estimates.

5 Stage margins
===============

Each stage that repairs timing aims at its setup margin plus the setup
target, and at its hold margin, held in ``flow/margins.tcl``. The
specification's target is that no endpoint that meets its margin at any
stage from synthesis through global routing fails setup after extraction,
and that the margins have settled ("Commit unit: specification", section
10.2). ``make check-margin-correlation`` times every endpoint at each of
these stages as the flow estimated it, times the routed block before the
ECO stage's repair again after a fresh extraction, and compares. It times
setup in mode ``func``, with the scan enable held at 0.

.. include:: datasheet_margins.inc

The ECO stage repairs on the extracted parasitics of the finished block,
so its estimate is the extraction itself, and the check does not measure
it. Every slack is timed with the SRAMs' typical-only views, so the slacks
and losses of paths that start or end at an SRAM are estimates.

6 Figures and runs
==================

The tables of sections 4 and 5 are generated by ``make datasheet-tables``
(``doc/datasheet_tables.py``) from the logs of the two correlation checks,
the layer RC table and the margins, and are not edited by hand. Each
names its run. To renew them from another run, the checks are run on that
run's routed build, and the tables are written again with the run's name,
as in this example::

   make check-rc-correlation check-margin-correlation
   make datasheet-tables DATASHEET_RUN="release run NAME"

The sources of the figures are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figures
     - Source
     - Basis
   * - layer RC values
     - ``make layer-rc``, committed as ``flow/layer_rc.tcl``
     - measurement
   * - layer RC comparison
     - ``make check-rc-correlation``
     - measurement
   * - stage margins
     - ``flow/margins.tcl``
     - flow setting
   * - stage losses and escapes
     - ``make check-margin-correlation``
     - measurement, estimate on SRAM paths
