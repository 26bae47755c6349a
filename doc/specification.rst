.. ============================================================================
..  specification.rst              commit unit design specification
.. ============================================================================

=============================
Commit unit: specification
=============================

1 Design
========

``cmt`` is the exception and interrupt commit unit of one SMT2 server core.
It holds the reorder status of both threads, retires up to four entries per
cycle from one thread's head, tracks the oldest fault of each thread and
stores rename-map snapshots. On a fault, an interrupt or a serializing entry
it flushes the thread, returns a saved map to rename and redirects fetch. A
32-bit AHB-Lite slave on the fabric clock gives software the vector bases,
interrupt masks and status. As in the 56-entry instruction reorder buffer of
"The HP PA-8000 RISC CPU" (IEEE Micro, 1997, section "Key hardware
features"), the reorder status is the central control of the core's
retirement.

The block is implemented flat as one level, with top module ``cmt``. At
about 48,000 instances and eight SRAM macros one level fits the tools, and
it keeps the recovery loop and the rename edge, the two critical structures,
in one timing graph. The kit is ASAP7. LVT is the base cell flavour, SLVT is
capped (section 9.4) and RVT is free for leakage recovery. Ports, registers, parameters and the behaviour seen at the ports
are specified in "Commit unit: interface", and this document does not repeat
them.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Both are defined on their
ports, in both modes, under the names in the table below.

============ ============ =========== ============ ===================
Clock        Port         func period shift period Uncertainty (setup)
============ ============ =========== ============ ===================
clk_core     ``clk_core`` 1.111 ns    10 ns        33 ps
hclk         ``hclk``     2.5 ns      10 ns        75 ps
============ ============ =========== ============ ===================

Hold uncertainty is 8 ps on both clocks. There are no generated or divided
clocks. Clock gates are the only cells on the clock paths apart from the
tree (section 8).

2.2 Modes and corners
---------------------

The block has a functional mode and a scan shift mode. The constants that
each mode holds by case analysis, and its clocks, are given in the table
below.

===== ============= =========== ============ =========================
Mode  ``test_mode`` ``scan_en`` Clocks       Core reset
===== ============= =========== ============ =========================
func  0             0           as in 2.1    through the synchronizer
shift 1             1           both 100 MHz bypasses the synchronizer
===== ============= =========== ============ =========================

Sign-off times the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF,
0.77 V) in both modes. ASAP7 has one set of extraction rules, so both corners
use the same parasitics. Derates are 5% early and late on cells and nets,
and 10% on the SRAMs, whose views are typical only. Power and static drop
are taken at the typical corner (TT, 0.70 V).

2.3 Resets
----------

Each domain has its own active-low reset. ``rst_core_n`` is asynchronous. It
enters a reset synchronizer (``reset_sync``) that asserts asynchronously and
releases after two ``clk_core`` edges. The unit takes inputs from the third
``clk_core`` edge after ``rst_core_n`` rises, ignores a valid-only input
sampled at an earlier edge, and raises dispatch ready no earlier than that
edge, so no transfer is taken while the core logic is in reset ("Commit unit:
interface", sections 1.2 and 2.2). In ``test_mode`` the port bypasses the
synchronizer. ``hresetn`` is released synchronously to ``hclk`` by the fabric,
as AHB requires, so the ``hclk`` domain takes it directly as its synchronous
reset. A synchronizer on it would hold the slave in reset for two cycles in
which the master may already start a transfer. The functional flops take their
reset synchronously, because no ASAP7 scan flop has an asynchronous clear.
Only the reset synchronizer flops have one, and they are the only flops
outside the scan chains.

A core reset alone empties both threads, drops the output valids, holds
dispatch ready low and resets the core registers. The ``hclk`` side stays
alive and answers register accesses with an ERROR response, told of the
reset by a synchronized copy of the core reset. An ``hclk`` reset alone
returns the AHB slave to idle and abandons any access in flight. The core
registers, the vector bases and masks included, keep their values, and the
core side goes on retiring. The port-level outcome of each case, including
an access in flight, is given in "Commit unit: interface", section 4.3.

2.4 Clock crossing
------------------

Register accesses cross between the domains through ``cdc_handshake``. It
is one request and acknowledge handshake with a four-phase level protocol
and two-flop synchronizers (``sync_2ff``) on the request and the
acknowledge. The address and write data are held stable in the ``hclk``
domain, and the read data in the ``clk_core`` domain, while the level is
high, so the crossing is qualified by the synchronized request or
acknowledge. Only the request, the acknowledge and their synchronizers are
reset. The held address, write data and read data have no reset, so a reset
of one side never changes a value that the other side may be sampling. A
side leaving reset first waits for the other side's level to be low, so a
reset of either side leaves no stale acknowledge and repeats no access.

The receiving side captures held data no earlier than two of its clock
periods after the level leaves the sending flop, because the level must
first pass both synchronizer flops. Each crossing path is bounded by a
maximum delay of one ``clk_core`` period, the shorter of the two (section
9.3), so the data has settled well before it is captured.

3 Units and pipeline
====================

3.1 Units
---------

The RTL is divided into the units in the table below, one module per file.
Sizes follow the parameter ``ROB_ENTRIES`` (section 5).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Status array
     - ``rob_status``
     - Valid, done, fault, serialize and checkpoint bits of each entry, in
       flops. Four allocation writes, six completion writes, the retire
       clear and the thread flush in one cycle.
   * - Allocation
     - ``alloc_ctrl``
     - Tail pointer and free count of each thread, registered dispatch
       ready that counts the group in flight.
   * - Retire scan
     - ``retire_scan``
     - Head pointer of each thread. Find-first from the head over the
       thread's stop mask in one cycle, and a retire count of up to four.
   * - Fault tracker
     - ``fault_tracker``
     - One per thread. Ages the six completions against the head and keeps
       the oldest stop event with its cause and 48-bit address.
   * - Payload store
     - ``payload_store``
     - Four 128x64 two-port SRAMs, one per retire slot, and the tagged head
       payload copy of each thread.
   * - Checkpoint store
     - ``ckpt_store``
     - Four 64x256 single-port SRAMs, two per thread.
   * - Recovery
     - ``recovery_ctrl``
     - One decision per thread in each cycle. Sequences fault, serialize
       and interrupt recovery and owns the single restore bus.
   * - Interrupts
     - ``irq_ctrl``
     - Pending, mask and enable of each thread, line priority, request to
       recovery.
   * - Core registers
     - ``csr_core``
     - Vector bases, masks, trap record, retire and recovery counters, wide
       register staging for each thread.
   * - AHB slave
     - ``ahb_slave``, ``cdc_handshake``
     - AHB-Lite protocol on ``hclk`` with wait states during the crossing.
   * - Wrappers
     - ``sram_2p_128x64``, ``sram_sp_64x256``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``
     - Kit macros and cells behind the project's own ports.

3.2 Dispatch and allocation
---------------------------

North inputs are captured in the dispatch or snapshot input flops before use.
A group taken in cycle n is therefore allocated in cycle n+1, and ready must
count the group still held in the input flops. Ready of thread ``t`` is set
for the next cycle only if its free count, less the group held in the input
flops, less four more when ready is already high, is at least four. The free
count already includes the entries of a retire pulse in the same cycle, since
the occupancy flop takes the retire count a cycle before the pulse leaves its
output flop. Ready is computed from flops alone and leaves the block straight
from a flop. It drops in the cycle in which a recovery of the thread is
decided and stays low through the drain window, and a group of that thread
captured in that window is discarded. The unit returns no entry numbers. It
allocates exactly the sequence that rename numbers with its own tail counter.

3.3 Retirement and recovery decisions
-------------------------------------

The retire turn alternates between the threads from cycle to cycle, and a
thread with nothing to retire gives its turn to the other. The retiring
thread retires up to four entries from its head. The count stops at the first
entry that is not done, at the first stop (a faulting or serializing entry)
and at a recovery decision. The find-first from the head over the 256-entry
stop mask of one thread is done in one cycle.

Independently of the retire turn, ``recovery_ctrl`` examines the head entry
of each thread in each cycle and registers at most one decision for it, by
the priority given in "Commit unit: interface", section 3.1. A decision stops
that thread's retirement in the same cycle and freezes its head until the
restore has gone out, so no entry is both retired and flushed. Because the
check does not wait for the retire turn, a thread whose head faults is
recovered even while the other thread retires at full rate.

The retire output carries one thread a cycle. A done serializing entry is
retired by its recovery and reported ahead of the turn, with a count of 1,
in a cycle in which the other thread's group waits, so no retirement goes
unreported. An interrupt is never decided while the head is a serializing
entry, done or not: the entry may have read a device or changed system
state, so it must retire and not run again. A thread that waits for an
interrupt parks on an ordinary entry that is never completed
("Commit unit: interface", section 3.1).

The recovery needs the payload (PC and checkpoint ID) of the frozen head.
Each thread keeps a copy of its head payload tagged with the entry index.
The copy is valid only from a read started after that entry's write, so it
never carries the payload of an entry already retired or overwritten. The
recovering thread has priority on the payload read port, and the checkpoint
read starts only when the tag matches the frozen head. The wait is at most
two cycles and falls only on a head that has just moved or has just been
written, and it stays within the loop limit as counted.

3.4 Recovery schedule
---------------------

The loop limit and the way it is counted are given in "Commit unit:
interface", section 3.3. The planned schedule without contention, for a fault
whose causing entry is already the thread's head in the cycle before its
faulting completion is at the ports, is given in the table below.

===== =======================================================================
Cycle Work
===== =======================================================================
0     faulting completion at the south ports, captured at the end of the cycle
1     status bits and fault tracker updated
2     stop seen at the head, recovery decision registered
3     checkpoint SRAM address from the tagged head payload, trap vector add
4     SRAM data through the thread mux into the restore output flops
5     restore and redirect valid at the outputs
===== =======================================================================

The schedule leaves one cycle to the limit. A serialize recovery follows the
same path from the cycle in which the done serializing entry is seen at the
head, and an interrupt recovery from its decision. The single restore bus
serves decisions in order, thread 0 first when both threads decide in one
cycle, so a second recovery waits for the first restore.

3.5 Snapshots
-------------

A snapshot stays live until the next checkpointed entry of its thread
retires, because the entries between two checkpoints name the older
snapshot. Retiring a checkpointed entry therefore releases the previous
snapshot of that thread, and the release count goes out with the retire
count. A snapshot write and a restore read of the same thread in one cycle
meet on a single-port SRAM. The read wins and the write is dropped, since
it belongs to the path being flushed. A dispatch group holds at most one
checkpointed entry, because only one snapshot write per cycle fits the
single-port SRAMs.

No snapshot exists after a core reset until rename writes one. Rename writes
its reset map into a slot of each thread in a cycle in which that thread's
ready is high, no later than the cycle in which the thread's first group is
taken ("Commit unit: interface", section 2.3), and the entries before the
first branch name it, so a fault, serialize or interrupt recovery on those
entries restores a written map, and the first branch to retire releases a slot
that exists.

4 Memories
==========

The eight macros are the kit's abstract SRAMs, listed in the table below.
The power figures are given estimates from the abstract models.

=========== ===== ====================== ================ ======================== ==========
Use         Count Kit macro              Size             Ports                    Power
=========== ===== ====================== ================ ======================== ==========
Payload     4     ``fakeregfile_128x64`` 8.36 x 33.6 um   1R1W, pins on left edge  1.5 mW each
Checkpoints 4     ``fakeram7_64x256``    33.25 x 46.8 um  1RW, pins on left edge   3 mW each
=========== ===== ====================== ================ ======================== ==========

Entry ``e`` of the reorder buffer (``e = t x ENTRIES + i`` for index ``i``
of thread ``t``) lives in payload SRAM ``e mod 4`` at word ``e / 4``. Four
consecutive entries of a thread therefore always fall in four different
SRAMs, so a dispatch group is written in one cycle, one entry in each SRAM.
Each payload word holds the 64-bit dispatch payload. A 512-bit snapshot is one word in each of its
thread's two checkpoint SRAMs, and the word address is the checkpoint ID.
The pair of SRAMs that holds map bits 0 to 255 of both threads is called
pair A, and the pair for bits 256 to 511 pair B.

The timing views of both macros are typical only, with 218 ps from clock to
output and 50 ps of setup and hold. Figures that rest on them are
estimates. That includes the slack of SRAM paths and the restore path of cycle
4 above, which leaves about 830 ps after the access for the thread mux and
the wire to the output flops. The kit ships no usable behavioural model for
either macro, so the project writes its own. Both models return X on a read
of a word that is written in the same cycle.

5 Size
======

The first estimate of 48,000 instances (placed cells without fill, taps or
decap) is broken down in the table below. It is uncertain by a factor of
about 1.5 until the first synthesis.

=========================================================== =========
Part                                                        Instances
=========================================================== =========
flops with their scan muxes                                 6,000
status update and completion decode                         15,000
find-first and age compare                                  4,000
other logic with the repair, clock tree and hold buffers    23,000
total                                                       48,000
=========================================================== =========

``ROB_ENTRIES`` may be set from 384 to 512 in steps of 8. A step of 8 keeps
the entries of each thread a multiple of 4, so the payload interleave of
section 4 holds across the wrap, and 256 entries per thread keep the index
at 8 bits. Retirement stays at four per cycle at any setting. About 40
instances scale with each entry, so the parameter moves the count by about
11%. The first synthesis runs at 512 and at 384 entries to measure that
slope, and ``ROB_ENTRIES`` is then set to come nearest 48,000 instances
after placement. If 48,000 lies outside the parameter's reach, the planned
size in this specification is corrected from the measurement. The design is
neither padded nor cut. Both trial syntheses are recorded in
``runs/synth-trial.rst``, and the cell count and cell area stated here are
fixed from the measurement at RTL freeze.

The measured sizes at 512 entries are given in the table below, from the
whole run ``full-2`` of commit ``dd8a094`` (``runs/runs.rst``), whose RTL is
the RTL at freeze. The final count of 48,161 instances lies within 1% of the
planned 48,000, so ``ROB_ENTRIES`` stays at 512 and the plan needs no
correction. The first whole run, ``full-1``, counted 35,534, 39,234 and
48,405 before the RTL changes of the second reading of the plan, and about
5,400 of its instances were hold buffers, mostly behind the input ports,
whose minimum external delay is 0.

============================================ =========
Stage                                        Instances
============================================ =========
synthesized netlist (6,428 registers)        36,940
placed, with scan flops and port repair      39,570
routed and finished, with tree and hold      48,161
============================================ =========

Instances count cells and macros without taps, fill and decap. The locked
sign-off figure ``cells`` (96,000) bounds the synthesized netlist, which
may reach 1.5 times that figure.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a 3:2 rectangle with its long side north, sized at 50%
utilization (standard cells, taps and macros over the core). About 6,500
um2 of cells and 7,350 um2 of macros give a core of 27,700 um2, which at
3:2 is 204 x 136 um. The final core size was fixed from the measured area
at RTL freeze, 12,755 um2 of cells with their scan twins and macros: a core
of 197.64 x 131.76 um inside a 2.16 um margin, which gives a die of 201.96
x 136.08 um (27,482.7 um2). Later netlists keep this outline, and their
utilization at the floorplan must stay within 49 to 51%.

6.2 Macros and channels
-----------------------

The checkpoint SRAMs sit in a row along the north edge as two facing pairs,
pair A to the west of pair B. Within each pair one SRAM is mirrored, so both
pin edges face a 20 um channel between them. The snapshot input flops, the
thread mux and the restore output flops of that pair's 256 bits sit in the
channel, under their north pins. The payload SRAMs sit at the west edge
below the checkpoint row, in two columns of two, all mirrored so their pins
face east toward the core logic. A channel between the columns holds
the logic of the west column. The payload SRAMs are close to the redirect
outputs, the dispatch input flops and the retire scan. The status array
fills the centre, thread 0 west of thread 1, with the completion input
flops and fault trackers between it and the south edge. The AHB slave, the
crossing and the core registers sit at the east edge.

The placement of each macro is given in the table below. A mirrored SRAM
is flipped about its vertical axis, so its pins lie on its east edge.

================= ============================= ======================================
Macros            Place                         Orientation
================= ============================= ======================================
checkpoint pair A north edge, west half         west SRAM mirrored, east SRAM as drawn
checkpoint pair B north edge, east half         west SRAM mirrored, east SRAM as drawn
payload           west edge, two columns of two all mirrored
================= ============================= ======================================

The macros keep a halo for the hold buffers on their pins, since the SRAM
pins need about 50 ps of hold at each corner. The channels between macros
are kept for their own logic by placement blockages.

6.3 Pins and layers
-------------------

Pins are placed by edge as given in the table below. Horizontal edges take
pins on the vertical layers and vertical edges on the horizontal ones.

===== ================================================================== ===== ======
Edge  Ports                                                              Pins  Layers
===== ================================================================== ===== ======
North ``rn_`` (dispatch, snapshot write, ready, retire, restore)         1,331 M5, M7
South ``cp_``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, 430   M5, M7
      ``scan_in[14:0]``, ``scan_out[14:0]``
West  ``fr_``, ``irq_``                                                  66    M4, M6
East  ``ahb_``, ``hclk``, ``hresetn``, ``scan_in[15]``, ``scan_out[15]`` 90    M4, M6
===== ================================================================== ===== ======

On the north edge the dispatch and retire pins lie at the west end,
nearest the payload SRAMs and the retire scan. The 512 snapshot and 512 restore map pins of each pair
lie above that pair, and the snapshot and restore control pins between the
pairs. The north edge carries about 6.5 pins per micrometre. Signals route
on M1 to M7, and M7 is the top signal layer. The macros block M1 to M4, so
north pins reach their channels over the macros on M5 to M7. Power uses M9,
the rails on M1 and M2 and a mesh on M5 and M6 over each payload SRAM.

7 Power grid
============

7.1 Structure
-------------

The grid has followpin rails on M1 and M2 and upright M9 straps of both
nets, 1.6 um wide. Via stacks join each M9 strap to the rails of its net
and to the M4 supply pins of the checkpoint SRAMs that it crosses. The
block's supply pins (``VDD``, ``VSS``) are its M9 straps. M8 is not used,
because an M8 strap along the rows would cut the other net's rails off
their M9 stacks.

Each payload SRAM carries its own M5 and M6 mesh. M5 straps 0.12 um wide at
a 1.2 um pitch cross all of its M4 supply pins, with a V4 cut at each
crossing of a pin of the same net, and stay 1 um clear of its signal pin
edge. M6 straps 0.288 um wide at a 1.536 um pitch join the M5 straps with
V5 arrays and reach the M9 straps through stacks of three rows and four
columns of cuts. The payload columns carry no north traffic, so M5 and M6
over them take no tracks from the north pins or the checkpoint channels.

M9 straps are placed from the floorplan. Four narrow straps, 0.96 um wide
at a 2.0 um pitch, cross every SRAM at its centre, where it draws its
current. Each channel between two macros gets a strap of each net near
each macro edge, 1.8 um and 4.6 um from it, since the rails end there, and
a channel wider than 16 um also gets a VSS strap in its middle. Rows that
start at a macro edge with no macro across get a pair at that edge.
Elsewhere pairs fill every gap wider than the regular pitch, derived below.

7.2 Strap pitch
---------------

Sign-off judges the static drop at the typical corner, so the 2% limit is
14 mV on each supply net. Drops across a hierarchy add, and the block takes half
of the limit (7 mV), leaving the other half to the chip grid above its
feed points ("Commit unit: integration", section 5). The inputs to the bound
are given in the table below.

=================================== ============== ====================================
Quantity                            Value          Basis
=================================== ============== ====================================
macro power                         18 mW          4 x 3 mW + 4 x 1.5 mW, estimate
cell power                          15 mW          estimate, see below
current in each supply net          47 mA          33 mW at 0.70 V
cell area                           20,400 um2     core less macros
cell current density                1.05 uA/um2    21.4 mA over the cell area
current along one rail              0.57 uA/um     a rail of each net every 0.54 um
rail resistance                     28 ohm/um      M1 and M2, 18 nm wide, in parallel
=================================== ============== ====================================

The cell power estimate counts about 8 mW in the clock tree and flops, 4 mW
in logic and 1 mW of leakage at the typical corner, rounded up to 15 mW. It
is replaced by the sign-off power of the workload run on the first routed
layout.

Of the block's 7 mV, 4 mV go to the rails between straps, 1 mV to the via
stacks and 2 mV to the straps between feed points. A rail fed by two straps
of its net at pitch ``p`` drops most at the midpoint::

   drop = i r p^2 / 8 = 0.57 uA/um x 28 ohm/um x p^2 / 8 = 2.0 uV/um2 x p^2
   p <= sqrt(4 mV / 2.0 uV/um2) = 45 um

The regular M9 pitch is 40 um for each net, with the straps of the two nets
20 um apart. The rails then drop 3.2 mV, which leaves room for cell power
25% above the estimate. Along a strap at that pitch the load is 42 uA/um on
0.25 ohm/um, which drops at most 2 mV with feed points no more than 39 um
apart.

The SRAMs load the straps above them harder than cells do, about 92 uA/um
along a checkpoint SRAM and 64 uA/um along a payload column. Each checkpoint
SRAM therefore carries two straps of each net, and each payload column
carries straps of both nets.

7.3 As built and measured
-------------------------

The grid as built differs from the bound above. A drop estimate at
placement gave 2.8% on the rails at 40 um per net, so the M9 straps were
first placed 1.6 um wide at 20 um per net. The first sign-off power of the
workload (check run ``grid-1`` in ``runs/full-1.rst``) is 63 mW, of which
48 mW is in the SRAMs by their Liberty views, against the 33 mW assumed
above.

The drop analysis draws each SRAM's current at its centre, from every M4
supply pin. With M9 stacks on the pins only, each pin's current crossed up
to 2.85 um of M4 and a stack of about 20 ohm with a single V5 cut, and M8
straps over the SRAMs took the room of two thirds of the stacks. The whole
run ``full-2`` measured 1.91% on VDD and 1.63% on VSS, at the payload
SRAMs. The mesh over each payload SRAM, the narrow straps over every SRAM's
centre, the removal of M8 and the channel straps of section 7.1 took the
SRAMs to at most 0.62% (check runs ``grid-3`` and ``grid-4``,
``runs/grid-3.rst``), so the standard cells set the drop.

The whole run ``full-4`` (``runs/full-4.rst``) then measured 1.05% on VDD
and 0.83% on VSS, 0.05% over the block's share of 1.0% on VDD, at a root
buffer of a gated clock's tree. The drop lay in the rails and stacks
between the 20 um pairs, so the regular pitch is now 10 um per net (check
runs ``grid-6`` and ``grid-6h``, ``runs/grid-6.rst``). The release run
``release-1.0`` (``runs/release-1.0.rst``) measured the drop map given in
the table below, in millivolts, by ``make ir-map``.

==================== ===== ===== ==============================================
Region               VDD   VSS   Worst instance
==================== ===== ===== ==============================================
payload SRAMs        4.33  2.62  bank 0 (VDD), bank 2 (VSS)
checkpoint SRAMs     2.16  2.42  pair 1, thread 1
standard cells       6.55  6.26  SRAM clock buffer at (34.45, 44.55) (VDD),
                                 input buffer at (95.72, 132.84) (VSS)
five densest rows    6.54  6.26  north input buffers
==================== ===== ===== ==============================================

The worst drops are 0.94% on VDD and 0.89% on VSS at 63.6 mW, within the
block's share on both nets. The cells now set both figures, at the SRAM
clock buffers in the payload channel and in the rows behind the north
input ports, where the hold buffers of the inputs crowd (0.23 mW in the
row at y = 133.11 um).

Sign-off feeds the grid at the parent's feed points, every 20 um along each
strap ("Commit unit: integration", section 5). All drop figures rest on the
SRAMs' abstract models and are estimates.

8 Scan and clock gating
=======================

All flops are scan flops, except the reset synchronizer flops. The scan
flops are swapped in after the floorplan, and sixteen chains are stitched by
location after the first global placement. Chains 0 to 14 hold the
``clk_core`` flops and chain 15 holds the ``hclk`` flops, so no chain
crosses a clock domain and no lockup latch is needed. The ``clk_core``
chains differ in length by at most one flop, about 390 flops each at the
first estimate. No chain ends on the first stage of a synchronizer. The
kit's scan flop has only an inverted output, so the shift simulation
predicts each chain's output from its inversions.

Clock gating uses the kit's integrated clock gate behind ``clock_gate``, on
each register group of eight flops or more with a common enable. The test
enable of the gates is tied to ``scan_en``, so all flops are clocked in
shift. ``scan_en`` is distributed by a buffer tree.

9 Timing
========

9.1 Port budgets in func
------------------------

Each port's external delay is given by its edge. The in-block time is the
period less the external delay and the setup uncertainty. Budgets count
from the mean clock arrival at the port registers. The scan ports keep 40%
of the period in func too, because a scan flop's scan input is timed
whatever ``scan_en`` holds. The func budgets are given in the table below,
in picoseconds.

===== ===================================== ======== ====== ======== =========== ========
Edge  Ports                                 Clock    Period External Uncertainty In-block
===== ===================================== ======== ====== ======== =========== ========
North ``rn_`` inputs                        clk_core 1111   722      33          356
North ``rn_`` outputs                       clk_core 1111   722      33          356
South ``cp_`` inputs                        clk_core 1111   555      33          523
West  ``fr_`` outputs                       clk_core 1111   445      33          633
West  ``irq_`` inputs                       clk_core 1111   390      33          688
East  ``ahb_`` inputs, ``hresetn``          hclk     2500   1000     75          1425
East  ``ahb_`` outputs                      hclk     2500   1000     75          1425
South ``scan_in[14:0]``, ``scan_out[14:0]`` clk_core 1111   444      33          634
East  ``scan_in[15]``, ``scan_out[15]``     hclk     2500   1000     75          1425
===== ===================================== ======== ====== ======== =========== ========

The north budget of 356 ps covers a clock-to-output and the wire from a
channel flop to its pin. It does not cover an SRAM access followed by the
thread mux and the wire across the die, so each north input is captured in
a flop within a few cells of its pin and each output is driven straight
from a flop. Completions, interrupt requests and AHB inputs are also
registered before use, with one exception from release 1.1 on. The thread,
index, fault and restart bits of each completion port are compared with
the heads in the cycle they arrive, and the result holds off the
interrupt decision ("Commit unit: interface", section 3.1.1). That path
runs from the ``cp_`` pins through about nine cells to the decision flops
of ``recovery_ctrl`` and to the dispatch ready flops of ``alloc_ctrl``,
inside the 556 ps that the completion budget leaves. The minimum external
delay is 0 on all ports. Inputs
are timed as driven by ``BUFx2_ASAP7_75t_L`` and outputs as loaded with 4 fF.

9.2 Port budgets in shift
-------------------------

In shift both clocks run at 10 ns, and every port has a budget of 40% of
the shift period. The tester holds the functional ports during shift, so
they take the scan ports' budget. The shift budgets are given in the table
below, in picoseconds.

===== ===================================== ======== ====== ======== =========== ========
Edge  Ports                                 Clock    Period External Uncertainty In-block
===== ===================================== ======== ====== ======== =========== ========
South ``scan_in[14:0]``, ``scan_out[14:0]`` clk_core 10000  4000     33          5967
East  ``scan_in[15]``, ``scan_out[15]``     hclk     10000  4000     75          5925
N S W ``rn_``, ``cp_``, ``fr_``, ``irq_``   clk_core 10000  4000     33          5967
East  ``ahb_``, ``hresetn``                 hclk     10000  4000     75          5925
===== ===================================== ======== ====== ======== =========== ========

9.3 Exceptions
--------------

The timing exceptions of the block are listed in the table below with their
reasons. There are no false paths beyond these and no clock groups, because
a clock group would remove the bound on the crossing.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Exception
     - Modes
     - Reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - both
     - 0 in functional operation, 1 in scan shift
   * - maximum delay of 1.111 ns and no hold check between the clocks
     - both
     - crossing paths, qualified by the synchronized level (section 2.4)
   * - maximum delay of 1.111 ns and no hold check from ``rst_core_n``
     - both
     - asynchronous input, into the reset synchronizer in func and
       straight to the functional flops in shift

The maximum delays ignore clock latency. 1.111 ns is the longest maximum
delay that the sign-off limits allow.

9.4 Threshold flavours
----------------------

SLVT cells are at most 25% of the instances of the final netlist (without
fill, taps and decap), and LVT is unrestricted. Synthesis maps without SLVT
cells, so only timing repair brings them in. The rename edge, the restore
path and the recovery loop must close under this cap.

10 Correlation targets
======================

10.1 Layer RC
-------------

The pre-extraction resistance and capacitance of each routing layer (M1 to
M7) and the resistance of each via are derived from the extraction of
this block, with the platform's via resistance on the cuts as sign-off
extracts, and the flow estimates with them from placement on. On the
signed-off run the estimated capacitance and the estimated RC delay of
the routed signal nets must lie within 5% of extraction, summed over all
nets on each layer, and each via's resistance within 5% of its extracted
mean. The table of values and the comparison on that run are hand-off
items.

10.2 Setup margin by stage
--------------------------

Each stage from synthesis through global routing repairs setup to a margin
held in the flow's settings, plus the setup target of 30 ps (section 14.3).
The target is that no endpoint that meets its margin at any of these
stages fails setup after extraction. Synthesis slack is taken as synthesis
times its netlist, with ideal clocks and wires by fan-out. Placement is
timed from its database with ideal clocks, the clock tree and global
routing stages with the built tree, all with the flow's wire estimates,
and extraction is that of the routed layout before the ECO stage's
repair, with the platform's via resistance.

The margin of global routing is the worst loss of slack of any endpoint
between global routing and extraction. The margins of synthesis,
placement and the clock tree are the 98th percentile (nearest rank) of
the losses of the endpoints that are left with less than 200 ps of slack
after extraction, so near critical, and whose worst path after extraction
holds logic and no hold buffer. The margin check classes each endpoint
under 200 ps by its worst path after extraction (``logic``, ``hold`` or
``wire``) and fails if one has no class. The rule has settled when the
losses of a complete run, by the same rule, lie within 10% or 10 ps,
whichever is larger, of the margins that the run used. Whatever the rule,
no endpoint that meets its stage's margin may fail setup after extraction.

Each part of the rule answers a run that did not settle:

- An endpoint that keeps more than 200 ps after extraction can lose more
  without coming near failure, and taking its loss made the margins grow
  with each run (run ``margins-1``).
- A path of buffers and wire alone, such as the north capture registers'
  paths from their ports, and a path that holds a hold buffer lose the
  port and hold buffers that later stages add. No repair of synthesis,
  placement or the clock tree acts on that loss, and the hold repair that
  adds the buffers keeps its own setup margin, so these paths are left
  out ("Commit unit: design review", finding R12-03).
- The worst loss of the logic endpoints under 150 ps, the rule of the
  first release 1.2 runs, rests on 30 to 47 endpoints, and one path's
  global route sets it. In check runs that shared synthesis and placement
  it gave 182.7, 283.1 and 147.7 ps at placement, the 283.1 ps on one
  clock gate's enable. Under 200 ps about 240 to 520 logic endpoints
  count, and their 98th percentile moved by 8.5 ps at placement over the
  same runs. The endpoints past the percentile (4 to 10) are covered by
  the setup target of 30 ps that each stage repairs to on top of its
  margin, and the escape count shows whether that held.

The bound of 200 ps and the 98th percentile were chosen on the check runs
``depth-4`` to ``depth-7``, after the worst-loss rule had failed to settle
on them. By the 98th percentile ``depth-6`` and ``depth-7`` settled; by the
99th ``depth-7`` alone, and by the 95th none, as synthesis lost only 146 to
152 ps by it against its margin of 179 ps.

The margins of release 1.2 are given in the table below, with the losses
by the rule of check run ``depth-7``, which used them (run record, section
2).

============= ========= ============= =========================
Stage         Margin ps Loss by rule  Release 1.0 margin ps
============= ========= ============= =========================
synthesis     179       171.1         407
placement     187       186.5         224
clock tree    62        57.3          145
global route  42        35.9          27
============= ========= ============= =========================

Over all endpoints release 1.0 lost 418.7, 229.5, 79.8 and 25.2 ps, on
endpoints that kept hundreds of picoseconds: the first stage of the AHB
acknowledge synchronizer and the fetch redirect PC from synthesis, whose
crossings and the bound on ``rst_core_n`` (section 9.3) synthesis does not
time, and registers behind the input ports and the SRAM inputs, which lose
the hold buffers that come later. The near-critical endpoints that set
the margins of synthesis and placement are mostly the north capture
registers, whose loss is the port and hold buffers that later stages add
and that no repair of those stages acts on ("Commit unit: design review",
finding R12-03).

11 Verification and sign-off
============================

11.1 Testbench
--------------

This specification, "Commit unit: interface" and the reference model
(``model/cmt_model.sv``) come before the RTL. The self-checking testbench
is written from them by someone other than the RTL's author. It compares
the outputs with the model in each cycle, valid or not, and ends with
``BENCH PASS``. Interface assertions in the testbench check the rename
side's obligations, among them at most one checkpoint bit in a group. All
runs together stay under 40 seconds. Each run is chosen by ``+test=NAME``,
and the random run is made with ``+seed=1`` and ``+seed=2``. The runs are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Stimulus and checks
   * - workload
     - Rename offers a full group in each cycle, alternating threads, with
       one checkpointed entry in each group and no fault, serialize or
       interrupt. Prints ``FIGURE retired_per_kcycle N`` over the steady
       window (at least 3,900) and gives the activity for power.
   * - fault
     - Faults at the head with the other thread retiring at full rate, on
       both parities of the alternation. An early fault at head+4 behind
       four done entries with a branch in the last older group. A snapshot
       write in the cycle of the restore read. Prints
       ``FIGURE recovery_cycles N``, the worst loop latency seen without
       contention, which must stay within the loop limit.
   * - serialize
     - Serializing entries, one right after a branch group. The entry
       retires alone and fetch restarts at its restart PC. A done
       checkpointed serializing head of one thread swept around a group of
       four done entries of the other, and against a thread that retires
       four entries in each cycle. Its retire pulse (count 1, release 1)
       goes ahead of the group, and thread 0's goes first when both heads
       are done in one cycle.
   * - interrupt
     - An interrupt swept from 4 cycles before to 4 cycles after each of
       these: the thread's retire turn, a fault completion and the
       completion of a serializing entry at the head. An interrupt pending
       while a serializing head is not yet complete, taken only at the next
       head after its serialize recovery. An idle entry that never
       completes, flushed by an interrupt with its PC and flags in the trap
       record. A level line held through its trap, taken again only once
       the enable is set, and one-cycle pulses while masked or disabled,
       which are lost. An interrupt pending at the first dispatch after a
       flush, swept over four cycles. An interrupt raised in each cycle of
       a fault recovery. Every entry is retired or flushed, never both, and
       the fault's trap record survives.
   * - dual
     - Recoveries of both threads, in one cycle and overlapping, with the
       rename model dispatching to a recovering thread until it samples
       the restore. The first allocation after the drain equals the resume
       entry and the new path retires.
   * - fill
     - One thread dispatching in each cycle with completions held back
       from near full. The tail does not pass the head, and each completion
       lands on the entry that rename numbered.
   * - core_reset
     - First, the reset snapshot cases. After a core reset, a thread's
       first group holds a serializing entry 1, a fault on entry 0, an
       interrupt taken on entry 0 or a branch in slot 2. Rename writes the
       reset snapshot in a cycle in which the thread's ready is high,
       before that group or in the cycle that offers it. The
       restored map equals the reset map, and the first branch to retire
       releases the reset slot. Then a core reset alone in mid-traffic,
       swept over ten phases of one register access, with registers and
       responses held to the outcomes that the model allows, and an access
       in the first cycle after it ends. In every run, each entry of a taken
       group names a slot written since reset, and one snapshot of each
       thread is live once the traffic has drained.
   * - bus_reset
     - An ``hclk`` reset alone in mid-traffic, swept over ten phases of one
       register access, with registers and responses held to the outcomes
       that the model allows, and a NONSEQ write in the first cycle after
       it ends, read back. An ``hclk`` reset of one edge swept over 24
       cycles of back-to-back reads of registers with distinct values, at
       four ``hclk`` phases, with a read in the first cycle after it.
   * - registers
     - The register map and reset values. Wide registers written in halves
       with a fault forced between them, read in halves across a trap and
       across a carry. ERROR cases, and a software write to IRQ_ENABLE in
       the cycle of a trap clear. The halves of both threads interleaved
       over the port: TRAP_PC, TRAP_ADDR and RETIRED read with and without a
       trap of each thread between the halves, and VBASE written, then
       checked by traps.
   * - completions
     - Completions to free entries, two ports on one entry, fault and
       restart together, completions to a draining thread and to done
       entries.
   * - random
     - Random traffic of all kinds against the model.

The fill run is also made at 384 entries, outside the sign-off bench, which
runs the design at its set size.

Interface section 3.1 gives when a completion with ``cp_fault`` or
``cp_restart`` to an entry that is already done stops that entry. Its
marks reach the status only at the end of the cycle after it (interface,
section 3.1.1), so two units compare each captured completion in that
cycle. The retire scan compares it with the row and bank of every entry in
the head window and holds a matching entry back. The recovery control
compares it with each thread's head and holds the serialize decision, as
it holds the interrupt decision. Two one-line faults in the row that the
retire scan compares pass all twelve runs of the testbench (run
``stop-1``), and so did the RTL of release 1.2, which lacked the hold of
the serialize decision.

The completion stop bench (``tests/completion_stop_tb.sv``) sends the
second completion in the cycle before the one in which the entry could
first retire or be decided. It runs three sets of episodes in each thread.

- 20 episodes fill the thread from its head, retire 0 to 11 older entries
  and send one ordinary entry a plain completion and then one with a
  fault or a restart. In a settled episode the entry is the head and the
  second completion follows the plain one by a cycle. In a moved one the
  entry is done, its four older entries complete in one cycle, and the
  second completion is at the ports in the cycle in which they retire. In
  a window episode one to three older entries complete in one cycle, and
  the second completion is at the ports in the cycle before they retire.
- 14 episodes send a done serializing entry, dispatched so or made so by
  a first completion with ``cp_restart``, a completion with ``cp_fault``
  in the cycle before its serialize decision. The entry is settled at the
  head, or moves to it as one to four older entries retire in the cycle of
  that completion. The bench expects a fault restore and reads the fault's
  trap record (cause, kind, flags, PC and address) over the AHB port.
- 6 episodes send such an entry a second completion with ``cp_restart``
  and the same restart PC instead. The entry retires alone no earlier than
  the fourth cycle after it, and the bench expects a serialize restore and
  an unchanged trap record.

The bench fails a retire pulse that passes the entry, and checks the older
entries' retire pulse, the restore's cycle (5 cycles after the second
completion where the entry is settled, and for every fault on a
serializing entry, else within the bound of interface section 3.3),
thread, kind, entry, resume, map and redirect PC, and the entries retired.
The stopped entries lie in every bank, from entry 4 to entry 137, after
reset and after recoveries of both kinds. It is an extra bench of the
sign-off configuration, so sign-off's coverage and mutant checks count it.
Sign-off's bench check runs only the testbench. The test command also runs
it on the four-state simulator (``make extra-benches``). Four faults stand
in the configuration (``tests/faults``, run by sign-off's faults check),
and the bench must fail on each with its retire message: the two row
faults, the serialize decision without the captured completion, and the
serialize decision held by a captured ``cp_fault`` alone.

11.2 Project checks
-------------------

The project's scripts measure what the sign-off command does not. They
are given in the table below. Each fails when it cannot run.

================================ =====================================================
Check                            Passes when
================================ =====================================================
scan shift simulation            a pattern shifts through each chain unchanged
four-state reset simulation      no control output is unknown after reset
SLVT share                       within the cap of section 9.4
floorplan and scan targets       utilization, keep-outs, pin sides, macro orientation,
                                 chains and routing layers match sections 6 to 8
layer RC correlation             within the target of section 10.1
setup margin by stage            no endpoint meeting its margin fails (section 10.2)
================================ =====================================================

The block is one level, so no flat timing across a hierarchy is needed.

11.3 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in
``signoff/cmt.toml`` with the locked limits in ``signoff/cmt.limits.toml``.
It checks the testbench on the RTL and on the synthesized and final
netlists, coverage and mutants, equivalence, clock-domain crossings, setup
and hold in both modes at both corners with extracted parasitics and the
derates of section 2.2, port budgets and port skew, slew, capacitance and
fanout, placement, routing, the power grid, static drop, DRC and LVS. The
two bench figures are locked goals.

Each landing runs ``signoff run --only lock,design,bench,coverage`` and
``--only mutants``, the extra benches on the four-state simulator, the flow
through global placement with an equivalence check of its last netlist
against the RTL, ``signoff run --early`` on the placed design, the floorplan
and scan check, the pin table check and the bad cases of the stage margin
checks, and then ``signoff run --only faults``. ``make signoff`` rebuilds
the block from a clean checkout to GDS and runs the command and the project
checks. The block is signed off when one such run gives SIGNOFF PASS and the
project checks pass.
Until then each miss stands in ``signoff/pending`` with its figure.

12 Risks
========

The rename edge has the least time inside the block and the most pins, and
the restore buses run 512 bits from the checkpoint row to that edge. The
find-first over 256 entries and the six completion writes are fixed at one
cycle each, and the recovery loop at its limit, all under the SLVT cap.
The cell count at 512 entries is uncertain by a factor of about 1.5 until
the first synthesis.

13 Release 1.1
==============

Release 1.1 was built as below at its own commit. From release 1.2 on the
change stands in the RTL, and the ECO stages of section 13.2 are no longer
part of the flow.

13.1 Change
-----------

Release 1.1 holds an interrupt off while a completion that marks the head
faulting or serializing is on its way to the head's status
("Commit unit: interface", section 3.1.1). Each completion port's thread
and index are compared with the heads, at the ports and in the capture
registers, and a match with ``cp_fault`` or ``cp_restart`` adds one term to
the interrupt decision of ``recovery_ctrl``. No port, register or memory is
added, and the fault and serialize decisions are unchanged, so the loop of
section 3.4 keeps its schedule.

13.2 ECO on the release 1.0 database
------------------------------------

Release 1.1 is made as a functional ECO on the routed release 1.0
database. The RTL, scripts and constraints of release 1.0 stay as they
are, so ``make`` rebuilds that database, and its final DEF must keep the
MD5 sum recorded in ``runs/release-1.0.rst``. The RTL, model and testbench
changes are one patch, ``eco/interrupt_window.patch``, which ``make``
applies to a copy. The ECO then runs as the stages below.

1. The patched RTL is synthesized with the script and constraints of
   release 1.0.
2. The netlist patch (``eco/netlist_patch.py``) simulates the routed and
   the new netlist on the same 8,192 random vectors. Every data input of a
   register, clock gate or macro whose function differs takes the new
   netlist's logic, copied gate by gate back to the first routed nets of
   the same function. Where moving the loads of one routed net onto a new
   net puts several inputs right, only that net's new logic is copied. A
   routed net that feeds four or more new pins feeds them through one new
   buffer. Routed gates that then drive nothing are removed, and the
   patched netlist is simulated again against the new one.
3. Layout (``eco/layout.tcl``) places each new cell at the mean of the
   cells it connects to, in the room of the fill and decap cells around
   it, with every release cell locked. The touched nets are routed again
   by incremental global routing and detailed routing, and the gaps take
   fill without metal.
4. Repair (``eco/repair.tcl``) runs setup and hold repair on extracted
   parasitics with every release cell kept as it is, so only new cells are
   sized and buffers go in on any net. The nets of the changed cells are
   routed again.

No flop is added, so the scan chains and the clock tree stay as they are.

13.3 Targets from the synthesized difference
--------------------------------------------

The synthesized difference and the netlist patch are given in the table
below.

================================= =========== =========== ==========
Figure                            Release 1.0 Release 1.1 Difference
================================= =========== =========== ==========
cells after synthesis             36,881      37,110      +229
registers after synthesis         6,428       6,428       0
data inputs with a new function                           17
cells copied by the patch                                 532
tap buffers                                               36
routed cells removed                                      163
nets touched by the patch                                 1,569
================================= =========== =========== ==========

The 17 data inputs are the decision registers of ``recovery_ctrl``
(``busy_q``, ``waiting_q``, ``kind_q``, ``line_q`` and ``first_q``) and the
two dispatch ready flops of ``alloc_ctrl``, which read the decision. The
patch copies more cells than synthesis adds, because synthesis merged the
decision into the find-first over the stop mask, and part of that tree
comes along with the new term.

The ECO's own targets are goals on the frozen figures of the sign-off
command, given in the table below.

=============== ====== =====================================================
Figure          Bound  Derivation
=============== ====== =====================================================
cells added     650    the patch's 568 cells and up to 82 repair buffers
cells moved     0      every release cell stays in place
nets rerouted   3,400  the 1,569 nets of the patch and the nets of repaired
                       cells, with as many again for neighbouring wires
                       that the router moves
=============== ====== =====================================================

13.4 Verification
-----------------

The patch changes the reference model and the interrupt run. The model
fails an interrupt that flushes an entry whose fault or restart completion
was at the ports in or before the earliest cycle in which the interrupt
can have been decided. The interrupt run sweeps the line around a restart
completion to the head on both threads, and covers a fault, a fault with a
restart, two ports on one entry, a plain completion, every completion port
with a fault-only and a plain completion, an entry that reaches the head
as older ones retire, completions dropped in a drain window, both threads
at once, the other thread's index, an ``IRQ_MASK`` write over the bus and
a core reset. The run must fail on the release 1.0 RTL. The twelve runs
stay under 40 seconds together.

Release 1.1 is signed off with ``signoff/cmt_eco.toml``, which includes
the locked limits and the modes and ports of release 1.0, freezes the
release's ports, pins, pin order, outline, placement and clock tree, and
holds the targets of section 13.3 as goals. ``make signoff`` runs it beside
``signoff/cmt.toml`` and runs the project's checks of section 11.2 on both
layouts, the setup margin by stage aside, together with both equivalence
checks of the patched RTL.

14 Release 1.2
==============

Release 1.2 keeps the function, pins and outline of release 1.1 and
recovers the area and power that release 1.0 spent on its clock schedule
and margins. Its RTL is that of release 1.1, now in the sources
themselves. This section gives where the area and power go, the change
made for each class, the figure that a clock tree trial gave for it, and
the targets.

14.1 Area and power by class
----------------------------

The standard-cell area and power of release 1.1 (run ``release-1.1``) are
given by class in the table below, from the sign-off power report at TT
with the workload's activity and the cells' LEF sizes
(``checks/area_classes.py``). Hold buffers are the repair's ``holdN``
cells, and the clock tree counts the tree builder's buffers. Cell area
leaves out decap, fill and taps, as the sign-off figure does.

================== ====== ========= ======== =============================
Class              Cells  Area um2  Power mW Cause
================== ====== ========= ======== =============================
logic              30,660 3,130.7   2.27     synthesis, with its margin
registers          6,428  2,343.4   6.33     scan flops, 468 um2 for scan
hold buffers       7,639  632.4     2.38     clock schedule and margins
repair buffers     2,561  211.4     1.08     setup and electrical repair
port buffers       1,893  141.5     0.91     a buffer at every port
clock tree         270    65.8      2.37     four or five stages
clock gates        41     10.8      0.04
SRAM clock buffers 8      1.4       0.16
standard cells     49,500 6,537.4   15.53
decap              46,333 10,076.4  0        decap and fill share the rows
fill               50,884 1,236.6   0
SRAMs (8)          8      7,348.0   30.18    by their views, typical only
================== ====== ========= ======== =============================

The sign-off figure of 63.71 mW also holds the SRAMs' power by the
limits' abstract figures. The hold buffers take 15.6% of the instances and
2.4 mW, because they switch with the data they delay. By the path report
of release 1.0, 3,532 of them sit behind input ports (1,195 endpoints),
2,674 at SRAM inputs, 1,372 on scan hops, 50 between input ports and scan
inputs and 11 between flops.

14.2 Changes and trial figures
------------------------------

Each change is judged by the hold census that the clock tree and global
route stages write (``cts_census.txt``, ``global_route_census.txt``),
which counts each hold buffer under the worst hold path through it, as the
path report does. The trial figures below come from run ``trial-2``, the
flow of this section to the final layout with the pins of release 1.1.

**SRAM inputs.** The SRAM views ask for about 50 ps of hold on every input
at every corner, while a flop's clock-to-output at FF is 33 to 34 ps on
the trial's hold paths. With the SRAM clock pins at flop depth, each
write-data, address and enable input took three or four hold buffers. The
SRAM clock pins now hang on a branch of their own from the root buffer's
output: a trunk buffer for each SRAM group (``BUFx16f``) and one buffer
beside each macro's clock pins (``BUFx8``, 3 um clear of the macro), two
stages against the registers' four or five. A load on the root net delays
every branch alike, so the registers' skew does not change, while a load
on a net further down, as release 1.0's own SRAM buffers were, delays only
its branch. The SRAM clocks then lead the registers' mean arrival by as
much as the register tree below the root is deeper than the branch. On
the trial the lead was 97 to 109 ps at SS after extraction (87 to 95 ps
at SS, 64 to 69 ps at TT and 51 to 56 ps at FF as a midway latency), and
the SRAM inputs needed no hold buffer. The worst SRAM input kept +163.7 ps
of setup at SS (the enable of a checkpoint SRAM in the restore read), and
the restore data to ``restore_q`` +777.7 ps. On the netlists of the
derived margins the register tree was shallower and the lead 26 to 57 ps,
with one or two buffers on each SRAM input (run record, section 2), as the
tree builder's depth follows the netlist: 5 to 6 buffer levels from the
port on the trial's netlist, 4 to 5 on that of ``whole-2``. The flow
therefore measures the lead once the branch stands. While the smallest
lead at SS falls short of 80 ps by more than 15 ps, the register side of
the root net gets one more buffer of the root buffer's cell beside the
root buffer, which the SRAM trunks skip, up to three such stages. The
stage is common to every register, so the registers' skew does not change,
nor do the port budgets, which count from their mean arrival; it adds its
delay to their insertion, and it takes load off the root net, which
brings the SRAM branch earlier too. On ``whole-2``'s placement one stage
raised the lead from 27 to 34 ps to 71 to 80 ps at SS, and the SRAM
inputs' hold buffers at the tree stage fell from 1,257 to none (check run
``depth-1``). On release 1.2's netlist one stage was added, and the
whole run ``whole-3`` measured a lead of 73.3 to 85.3 ps at SS, 54.0 to
62.0 ps at TT and 43.8 to 49.7 ps at FF after extraction, with no hold
buffer at an SRAM input and the worst SRAM input setup at SS +196.7 ps. The skew check holds the lead to 30 to 130 ps at SS, TT and
FF (section 14.3): the lower bound serves the SRAM inputs' hold, judged at
FF, and the upper bound their setup, judged at SS. The trial's
macro buffers were ``BUFx12f`` 1 um from the macro, and drew the worst
supply drop of the block (1.21% on VDD at a payload SRAM's buffer, in the
channel between the SRAM columns), so they went back to release 1.1's
size.

**Scan hops.** A hop between two flops on one leaf net sees only that
net's wire skew, while a hop between leaves sees the difference of their
insertion delays. Once the tree stands, each chain keeps its flops, its
ports and its last flop, and is ordered leaf by leaf, the leaves in
nearest order from the scan input and the flops in nearest order inside a
leaf. The hops between leaves fell from 2,382 to 449, and the scan-hop
buffers at global route from 1,505 (the same flow without the new order)
to 220. The 16 chains keep their
lengths (421 or 422 flops on ``clk_core``).

**Input ports.** With a minimum input delay of 0, data leaves the port at
the clock edge of a reference register pin at the registers' mean
arrival. Sign-off puts the early derate on that pin's clock path and the
late one on the capture register's, with no credit for their common path
(about 15 ps at FF). The capture registers behind the 14 capture gates sit
a few ps after the reference, and the hold time (about 7 ps at FF), the
hold uncertainty (8 ps) and the stage's hold margin come on top, against
about 17 ps of port and port buffer. The need is two to three buffers of
10 to 12 ps at FF for each of about 1,200 endpoints. The hold margins now
keep about 3 ps over the parent's allowance of 6 ps (12, 9 and 8 ps at
the clock tree, global route and ECO stages, against 14, 11 and 9). Two
ways of clocking the capture gates earlier were tried (run record,
section 2). Moving them to the root buffer's output delayed the whole
tree and broke hold. A trunk buffer for each unit's gates took about one
buffer from each port endpoint, but the capture registers then launched
earlier into the SRAMs and the status array, whose hold took the buffers
back, so the capture gates stay on the tree as built.

The port budgets take the register pin nearest the mean clock arrival at
the moment the constraints are read, and a flow stage that reads them
before its wire estimate takes the pin nearest the mean without wires.
On the netlist of check run ``depth-4`` that pin lay 11.3 ps ahead of the
mean at SS and 5.4 ps at FF once global routes were estimated, so every
port endpoint took hold buffers for about 5 ps that sign-off, which
chooses the pin with extracted wires, does not ask for. The tree and
global route stages now read the constraints after their wire estimates;
the pin then lies within 0.2 ps of the mean, and the port buffers at
global route fell from 3,825 to 3,293 on the same netlist (check runs
``depth-6`` and ``depth-7``). An earlier trial of this order (run
``margins-a``) had raised them from 3,504 to 4,064 on another netlist;
where its pin chosen without wires lay was not measured.

**Stage margins.** Synthesis repaired setup to 407 ps, because the rule
took the worst loss of any endpoint, which falls on endpoints that keep
hundreds of picoseconds. The rule is restated in section 10.2, and each
stage repairs to its margin plus the setup target of 30 ps. The margins
were taken by the rule from the previous complete run: 221, 201, 62 and
26 ps from release 1.0 for the trial, and 204, 187, 46 and 41 ps from
check run ``margins-d`` for ``whole-2``, with the layer RC table derived
again with via resistance (section 10.1). Neither settled. Release 1.2
uses 179, 187, 62 and 42 ps, reached over check runs ``depth-2`` to
``depth-6`` and held by the rule as restated in section 10.2, by which
check run ``depth-7`` settled (section 10.2). Synthesis of release 1.2
gives 36,461 cells with these margins (12,111.3 um2 with the SRAMs by
the synthesis report), against 36,881 for release 1.0 and 37,110 for
release 1.1's patched netlist.

**Decap.** The layout is filled with decap before detailed routing and
with metal-free fill after it, as release 1.0 was, and the area census
counts the decap cells. The trial had 48,995.

The trial's final layout had the class figures in the table below, from
its DEF, against release 1.1.

================== ========== ========= ============ ===========
Class              Cells, 1.1 Area, 1.1 Cells, trial Area, trial
================== ========== ========= ============ ===========
logic              30,660     3,130.7   30,158       3,070.5
registers          6,428      2,343.4   6,428        2,343.3
hold buffers       7,639      632.4     3,725        339.5
repair buffers     2,561      211.4     2,697        209.3
port buffers       1,893      141.5     1,888        141.6
clock tree         270        65.8      260          57.7
clock gates        41         10.8      41           10.8
SRAM clock buffers 8          1.4       10           2.7
standard cells     49,500     6,537.4   45,207       6,175.4
================== ========== ========= ============ ===========

Areas are in um2. Release 1.2 as built (whole run ``whole-3``) has
44,929 standard cells and 6,197.5 um2, with 3,649 hold buffers (328.2
um2); its classes are given in the run record, section 5.

14.3 Targets
------------

The targets of release 1.2 are given in the table below. Each is a goal
of the sign-off configuration where sign-off gives the figure, and else a
project check that fails past it. Every locked limit and goal still holds.

=================================== ======================= ==================================
Figure                              Release 1.2             Where it is judged
=================================== ======================= ==================================
hold buffers at SRAM inputs         at most 540             path report census
hold buffers on scan hops           at most 690             path report census
hold buffers behind input ports     at most 3,532           path report census
hold buffers, all                   at most 4,800           path report census
cell area                           at most 6,300 um2       goal on ``cell_area_um2``
power at TT, workload activity      at most 63.0 mW         goal on ``power_mw``
setup slack at SS in func           at least +30 ps         goal on ``setup_slack_func_SS_ns``
hold slack at FF and SS, both modes at least +6 ps          goals on the four hold figures
outline, pins and pin order         equal to release 1.1    pin table check
SRAM clock lead at SS, TT and FF    30 to 130 ps            clock skew check
stage margin correlation            0 escapes, rule settled margin correlation check
layer RC, with via resistance       within 5% per layer     layer RC check
=================================== ======================= ==================================

The pin table (``doc/pins_1.1.csv``) is generated from the final DEF of
release 1.1 by ``checks/pin_table.py`` and committed with its generator.
