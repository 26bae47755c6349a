<!-- ======================================================================== -->
<!--  README.md                    commit unit block repository              -->
<!-- ======================================================================== -->

# Monteria-CMT: exception and interrupt commit unit

`cmt` is the exception and interrupt commit unit of one SMT2 server core. It
holds the reorder status of both threads (512 entries), retires up to four
entries per cycle from one thread's head, tracks the oldest fault of each
thread, keeps 64 rename-map snapshots per thread in four 64x256 SRAMs and the
entry payloads in four 128x64 SRAMs, and on a fault, an interrupt or a
serializing entry it flushes the thread, restores a map to rename and
redirects fetch. A 32-bit AHB-Lite slave on the 400 MHz fabric clock holds
the vector bases, interrupt masks, trap records and counters. The block is
one flat level on ASAP7 at 900 MHz. The repository holds the RTL, its
reference model and testbench, constraints by mode, the flow from synthesis
to GDS, the sign-off configuration, the documents and the run records.

![Routed layout of cmt](doc/layout_routed.png)

The picture shows the routed block of release 1.3 (run `whole-4`),
drawn by `make routed-picture` from the final DEF: the checkpoint SRAMs
along the north edge as two facing pairs with their channel logic between
them, the payload SRAMs on the west side under their M5 and M6 supply mesh,
the status array in the centre, and the upright M9 supply straps, pairs
every 10 um over the logic and four narrow ones over each SRAM's centre. M1
is left out. The placed block, with cells and macros only, is in
[doc/layout.png](doc/layout.png).

## Release 1.3

Release 1.3 holds a done serializing head's serialize recovery in the
cycle after a completion with `cp_fault` or `cp_restart` to it is at the
ports, so that a fault that such a completion carries gives a fault
recovery ("Commit unit: interface", section 3.1). In release 1.2 the
serialize decision read only the head's status bits, which such a
completion reaches a cycle later, and the fault was lost. The change is
one term in `rtl/recovery_ctrl.sv` (commit `7e59d1c`). The completion stop
bench gained 40 episodes on serializing entries, which failed on the RTL
of release 1.2 (run `hold-1`, 253 failure lines) and pass with the change,
and two faults for the hold stand in the sign-off configuration
([runs/serialize-hold.rst](runs/serialize-hold.rst)).

Release 1.3 is a new run of the flow of release 1.2, with its margins,
constraints and pins, on the new RTL. It is commit `bfc105a`. It is
**signed off**: the whole run `whole-4` (`make -k signoff
SIGNOFF_ARGS=--record` from a clean clone of `4bfc26d` with an empty HOME,
whose design, flow and constraints `bfc105a` keeps) gave SIGNOFF PASS in
both modes at every corner, with 29 checks passed and all 11 goals met,
and the release run `whole-4-bars` (`signoff run signoff/cmt.toml
--release` at `bfc105a`, on the build of `whole-4`) gave SIGNOFF PASS with
30 checks passed, the lock, faults and record checks among them, the
record holding all 15 figures of `cmt` to the committed
`runs/signoff.csv`. Every project check passed on `whole-4` except the
stage margin correlation, whose rule did not settle on the new netlist
(0 escapes; see the known weaknesses). `make views` failed on the build of
`whole-4` in its timing model step, so release 1.3 has no hand-off views
yet, and the views of release 1.2 do not match its netlist.

## Release 1.2

Release 1.2 recovers the area and power that release 1.0 spent on its
clock schedule and margins, at the function, pins and outline of release
1.1 ("Commit unit: specification", section 14). It is a new layout from the
RTL of release 1.1, folded into the sources at `18848f5`.

Release 1.2 is commit `53ba578`, replaced by release 1.3 for its lost
fault on a serializing head. It was **signed off**: the whole run
`whole-3` (`make -k signoff SIGNOFF_ARGS=--record` from a clean clone of
`d77ab62`, whose design, flow and constraints `53ba578` keeps) gave SIGNOFF
PASS in both modes at every corner with all 11 goals met, every one of the
project's own checks passed on its build, and the release run
`whole-3-bars` (`signoff run signoff/cmt.toml --release` at `53ba578`, on
the build of `whole-3`) gave SIGNOFF PASS with 29 checks passed and 5 not
applicable, every release bar, the lock check passed and the record check
holding all 15 figures of `cmt` to the committed `runs/signoff.csv`. Its views and what changed for the parent are given in
[doc/integration.rst](doc/integration.rst), section 8.

The plan gives the SRAM clocks a branch of their own from the root buffer
and, while the SRAM clocks lead the registers by less than 65 ps at SS, one
more buffer stage on the registers' side of the root net (one on
`whole-3`), so that the SRAM inputs meet their hold by the tree; orders
each scan chain by clock leaf once the tree stands; reads the port
constraints after each stage's wire estimate, so that the port budgets
count from the same register pin as sign-off's; lowers the hold margins to
12, 9 and 8 ps; takes the stage setup margins by the rule of specification
10.2 as restated; keeps the pins of release 1.1 from a committed pin
table; and derives the layer RC table again with via resistance. The plan
was reviewed before its first whole run ("Commit unit: design review",
section 4). Three whole runs were made
([runs/release-1.2.rst](runs/release-1.2.rst)); the first two failed and
are kept there with their causes:

- `whole-1` (`c506fcb`): SIGNOFF FAIL on the drop alone, VDD 1.21% at an
  SRAM clock buffer.
- `whole-2` (`35b9c16`): SIGNOFF FAIL on the goals of cell area (6,347.0
  um2) and power (63.09 mW); the SRAM clocks led the registers by only 25
  to 33 ps, and the SRAM inputs took 1,317 hold buffers.
- `whole-3` (`make -k signoff SIGNOFF_ARGS=--record` from a clean clone
  of `d77ab62` with an empty HOME): SIGNOFF PASS, 27 checks passed and 7 not
  applicable (lock, frozen, antenna, rebuilt, levels, faults, record), all
  11 goals met, and every project check passed, with each bad case
  failing for its reason.

The targets of release 1.2 against `whole-3`, with release 1.1 and
`whole-2` beside, are given in the table below.

| Target | Release 1.2 target | Release 1.1 | whole-2 (`35b9c16`) | whole-3 (`d77ab62`) | Status |
|---|---|---|---|---|---|
| Hold buffers at SRAM inputs (path report census) | at most 540 | 2,674 (release 1.0) | 1,317 | 0 | met |
| Hold buffers on scan hops | at most 690 | 1,372 (release 1.0) | 243 | 238 | met |
| Hold buffers behind input ports | at most 3,532 | 3,532 (release 1.0) | 3,534 | 3,293 | met |
| Hold buffers, all | at most 4,800 | 7,639 (release 1.0) | 5,273 | 3,649 | met |
| Cell area, no fill, decap or tap (goal) | at most 6,300 um2 | 6,537.4 | 6,347.0 | 6,197.5 | met |
| Power at TT, workload activity (goal) | at most 63.0 mW | 63.71 | 63.09 | 62.525 | met |
| Setup slack at SS in func (goal) | at least +30 ps | +110.1 | +103.7 | +103.8 | met |
| Hold slack at FF and SS, both modes (goals) | at least +6 ps | +10.5 (FF), +29.2 (SS) | +8.2 (FF), +28.1 (SS) | +10.1 (FF), +31.2 (SS) | met |
| Outline, pins, positions, layers, order (pin table check) | equal to release 1.1 | | equal | equal, 1,919 pins | met |
| Stage margin correlation, before the ECO repair | 0 escapes, rule settled | | 0 escapes, not settled | 0 escapes, settled: 171.1, 186.5, 57.3, 35.9 ps against 179, 187, 62, 42 | met |
| Layer RC with via resistance | within 5% per layer | 2.89% without vias | 1.72% | 2.93% on the layers (M7), 0.00% on the vias | met |
| SRAM clock lead at SS, TT and FF (skew check) | 30 to 130 ps | none | 25.0 to 33.4 ps at SS | 73.3 to 85.3 (SS), 54.0 to 62.0 (TT), 43.8 to 49.7 (FF) | met |
| Static drop, VDD and VSS (locked) | at most 1.0% | 0.94%, 0.90% | 0.79%, 0.66% | 0.86%, 0.76% | met |
| Decap cells (record) | as release 1.0 | 46,333 | 48,340 | 48,884 | filled as release 1.0 |

Sign-off figures are those of the whole run; the census is that of the
path report (`make path-report`) and the lead, pins, margins and layer RC
those of the project's checks, all on the build of `whole-3`. The SRAM
inputs' setup at SS with the SS lead is at least +196.7 ps (the enable of
a checkpoint SRAM), read on that build by a scratch timing session that
is not a project check; sign-off's setup check covers those paths in the
worst slack of +103.8 ps. The known weaknesses below list what is open.

## Release 1.1

Release 1.1 holds an interrupt off while a completion that marks the head
faulting or serializing is on its way to the head's status ("Commit unit:
interface", section 3.1.1). In release 1.0 an interrupt decided in the two cycles
between such a completion at the ports and its status bits flushed the
entry, which then ran again. It was made as a functional ECO on the routed
release 1.0 database: the RTL, model and bench change was one patch,
applied to a copy, and the ECO stages synthesized it, patched the routed
netlist (568 cells added, 163 removed), placed and routed the new cells with
every release cell locked, and repaired the new logic on extracted
parasitics ("Commit unit: specification", section 13).

Release 1.1 is commit `4b8c3ba`. It is **signed off**: the whole run
`release-1.1` (`make -k signoff SIGNOFF_ARGS=--record` from a clean clone
of `86f4be4`, whose design, flow and constraints `4b8c3ba` keeps) gave
SIGNOFF PASS for `signoff/cmt_eco.toml` in both modes at every corner, with
29 checks passed and the ECO's goals met, and the project's own checks
passed on both layouts. The release run `release-1.1-bars` (`signoff run
signoff/cmt_eco.toml --release` in the same clone at `4b8c3ba`) gave
SIGNOFF PASS with every release bar, 30 checks passed and the record check
holding all 15 figures of `cmt_eco` to the committed `runs/signoff.csv`.
Both runs are recorded in [runs/release-1.1.rst](runs/release-1.1.rst).

The change now stands in the RTL, the reference model and the bench
themselves (commit `18848f5`), and main builds one design, the next
release, from that RTL. The ECO stages and their configuration left main
with it, since the patch can't be applied twice and release 1.0's final
DEF can't be rebuilt from the new RTL.

## Rebuilding a release

Each release is rebuilt from its own commit, in a clean clone:

| Release | Commit | Command |
|---|---|---|
| 1.0 | `bb65b0e` | `make -k signoff`, then `signoff run signoff/cmt.toml --release --out build/signoff-release` |
| 1.2 | `53ba578` | `make -k signoff`, then `signoff run signoff/cmt.toml --release --out build/signoff-release` |
| 1.3 | `bfc105a` | `make -k signoff`, then `signoff run signoff/cmt.toml --release --out build/signoff-release` |
| 1.1 | `4b8c3ba` | `make eco-final`, then `signoff run signoff/cmt_eco.toml --release --out build/signoff-release`; the project's checks on it with `make eco-checks` at `fee867b`, whose rule no longer reaches release 1.0's stages with the patched RTL |

The lock that sign-off compares now holds release 1.1's bench and model at
their own paths, which the commits of releases 1.0 and 1.1 keep only in
the patch. Beside the current lock the lock check therefore fails at
those two commits, and passes at release 1.2's (`signoff run
--only lock`, run at `bb65b0e` and `4b8c3ba`), and it is the only check
that reads the lock.

## Release 1.0

Release 1.0 is commit `bb65b0e`. It is **signed off**: the whole run
`release-1.0` (`make -k signoff SIGNOFF_ARGS=--record` from a clean clone
of `71aeca6`, whose design, flow and constraints `bb65b0e` keeps) gave
SIGNOFF PASS in both modes at every corner, every one of the project's own
checks passed on its layout, and the release run `release-1.0-bars`
(`signoff run signoff/cmt.toml --release` in the same clone at `bb65b0e`)
gave SIGNOFF PASS with every release bar, 29 checks passed and the
record check holding all 15 figures to the committed `runs/signoff.csv`. Both are recorded in
[runs/release-1.0.rst](runs/release-1.0.rst), and every run is listed in
[runs/runs.rst](runs/runs.rst). Its hand-off views were built by `make
views` at `bb65b0e`, and those of release 1.1 by the same target at
`14dc83c`, described in the integration notes and the datasheet
([doc/integration.rst](doc/integration.rst),
[doc/datasheet.rst](doc/datasheet.rst)).

## Targets and measured results

The table gives each target against the measurement of `whole-4`, the
whole run of release 1.3 (`make -k signoff SIGNOFF_ARGS=--record` from a
clean clone of `4bfc26d`), with `whole-3`, the whole run of release 1.2,
beside it. The targets of release 1.2 stand in its own section above.

| Target | Specification | Measured, release 1.3 (`whole-4`) | Release 1.2 (`whole-3`) | Run | Status |
|---|---|---|---|---|---|
| clk_core setup, func, SS, 5% OCV, 33 ps uncertainty | 1.111 ns, slack at least 0 | +114.1 ps at SS (TT +196.1, FF +227.1) | +103.8 ps | whole-4 | met |
| Hold at FF and SS, both modes, 8 ps uncertainty | slack at least 0 | +7.8 ps at FF, +31.9 ps at SS | +10.1 ps, +31.2 ps | whole-4 | met |
| Scan shift mode, both clocks at 100 MHz | slack at least 0 | +228.9 ps at SS | +256.2 ps | whole-4 | met |
| Clock tree, port registers near the mean arrival | 5% of the period or 30 ps | port registers at most 14.6 ps from the mean arrival, clock-pin slew 46.0 ps, 0 of 1,833 port registers over | 14.2 ps | whole-4 | met |
| Port budgets, constraints, exceptions | the locked budgets | sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | same | whole-4 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | 13 of 13 items | same | whole-4 | met |
| Sustained retirement | at least 3,900 per 1,000 cycles | 3,995 | 3,995 | whole-4 (bench) | met |
| Recovery loop without contention | at most 6 cycles | 5 | 5 | whole-4 (bench) | met |
| Instances, without taps, fill and decap | about 48,000 | 45,014 with the 8 SRAMs, from the final DEF | 44,937 | whole-4 | met |
| SLVT share of instances | at most 25% | 0.30% | 1.67% | whole-4 (checks) | met |
| Outline, die area | 3:2, long side north; 26,600 to 27,650 um2 | 201.96 x 136.08 um, 27,482.7 um2 | same | whole-4 (goals) | met |
| Utilization at the floorplan | 49 to 51% | 49.43% at floorplan, 52.48% final | 49.35%, 52.37% | whole-4 (checks) | met |
| Signal layers, supply layers | M1 to M7; supply above | routing check passed, no router marker; supply on M9, M5 and M6 over the payload SRAMs | same | whole-4 | met |
| Static IR drop per rail, the block's share | at most 1.0% per rail (locked) | 0.81% VDD, 0.74% VSS | 0.86%, 0.76% | whole-4 | met |
| DRC | no rule beyond a stock block's | no judged marker | same | whole-4 | met |
| LVS, equivalence, RTL match, gate simulation | pass | pass | pass | whole-4 | met |
| Layer RC, estimate against extraction | within 5% per layer | 3.68% at most (M6), with via resistance; vias 0.00% | 2.93% (M7) | whole-4 (checks) | met |
| Clock skew and insertion over registers | skew within 10% of the period | clk_core 30.2 ps, insertion 271.5 ps at SS; 26.2 and 23.7 ps at TT and FF | 29.6 ps, 261.7 ps | whole-4 (checks) | met |
| SRAM clock lead | 30 to 130 ps at SS, TT, FF | 76.0 to 87.5, 56.7 to 63.6, 46.4 to 51.1 ps | 73.3 to 85.3, 54.0 to 62.0, 43.8 to 49.7 ps | whole-4 (checks) | met |
| Scan chains | 16 chains shift | 16 of 16 | 16 of 16 | whole-4 (checks) | met |
| Control outputs after reset, four states | none unknown | 0 | 0 | whole-4 (checks) | met |
| Coverage of lines and branches | at least 90% | 99.1% and 98.3% | same | whole-4 | met |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | whole-4 | met |
| Faults of the configuration | each fails its test | 4 of 4 | 2 of 2 (`stop-1`) | whole-4 | met |
| Setup margin per stage | no escape, rule settled | 0 escapes at every stage, not settled: 151.8, 186.4, 124.1, 31.6 ps against 179, 187, 62, 42 | 0 escapes, settled | whole-4 (checks) | **missed** |
| Cell area, power (goals) | at most 6,300 um2, 63.0 mW | 6,226.8 um2, 62.427 mW | 6,197.5 um2, 62.525 mW | whole-4 (goals) | met |
| CI time, `.ci/run` on a clean clone | under 20 minutes | 12.5 minutes at `59c4bdd` | 11 minutes | CI check | met |

Release 1.1's ECO had targets of its own ("Commit unit: specification",
section 13.3), against the frozen figures of `release-1.1`:

| Figure | Target | Measured |
|---|---|---|
| cells added | at most 650 | 568 |
| cells moved | 0 | 0 |
| nets rerouted | at most 3,400 | 2,331 |
| cells removed (not a target) | | 163, listed in `signoff/cmt_eco.frozen.toml` |
| ports, pins, pin order, outline, clock tree | unchanged | unchanged |

Timing figures rest on the SRAMs' typical-only views with a 10% derate, and
power and IR drop on their abstract models, so both are estimates.
[signoff/pending](signoff/pending) lists no open item. The release 1.2
column gives the figures of `whole-3`
([runs/release-1.2.rst](runs/release-1.2.rst)).

## Known weaknesses

- Release 1.3: the stage margin correlation fails on `whole-4`, because
  the margin rule of specification 10.2 did not settle on the new netlist.
  No endpoint that met its stage's margin failed after extraction, but the
  rule's losses of synthesis, the clock tree and global routing (151.8,
  124.1 and 31.6 ps) lie outside the tolerance of their margins (179, 62
  and 42 ps). Check run `iter-1` took the margins that the rule gave and
  did not settle either (117.2, 188.7, 38.2 and 34.9 ps), so release 1.3
  keeps the margins of release 1.2 (runs/serialize-hold.rst, section 4.1).
- Release 1.3: `make views` stops at the timing model step on the build
  of `whole-4` (`views_model.tcl`, line 70, a query that found nothing),
  after writing and reading back the LEF, SPEF, netlists and both SDCs.
  Release 1.3 has no Liberty views, and the datasheet and integration
  notes still give release 1.2's views.
- Release 1.3: hold at FF is +7.8 ps, a scan hop with no hold buffer,
  against the goal of +6 ps, so a parent that reads hold inside the block
  6 ps worse keeps 1.8 ps. With the parent's straps at 40 um per net the
  block drops 1.09% on VDD (`make ir-feed40` on `whole-4`).

- An interrupt decided before a completion with `cp_restart` reaches the
  ports still flushes that entry, up to the redirect's own cycle, since the
  unit cannot see a completion that has not arrived. The interface keeps
  release 1.0's contract: an entry whose side effect a flush cannot undo is
  dispatched serializing, or holds its side effect until its retire pulse
  (doc/design_review.rst, finding ECO-01).
- The netlist patch copies 532 cells for a change that adds 229 in
  synthesis, because synthesis merged the decision into the find-first over
  the stop mask and part of that tree comes along. The worst setup path at
  SS is now a release path, from a head index flop that also drives the new
  compares through a tap buffer, at +110.1 ps against +114.9 ps in release
  1.0.
- The ECO made room for its cells by removing fill and decap cells around
  them and filled the gaps with fill cells without metal after routing, so
  release 1.1 has 46,333 decap cells against 50,250. Release 1.2 is filled
  as release 1.0 was, with 48,884. No check judges decap,
  since the drop analysis is static.
- The stage margin correlation was not run again for release 1.1: the ECO
  has no stages of its own, and those of release 1.0 are unchanged.
- The make of the whole run `release-1.1` was stopped during its sign-off
  runs, because its rule for the ECO's checks would have rebuilt release 1.0
  from the patched RTL; the project's checks then ran from the fixed commit
  on the same build (runs/release-1.1.rst, section 3).
- Releases 1.0 and 1.1 keep the stage margins of `ir-base`, the worst
  losses over all endpoints, which did not settle (check run `margins-1`,
  runs/release-1.0.rst, section 6). Specification 10.2 restates the rule
  for release 1.2.
- The drop of release 1.2 is within the block's share with 0.14% left on
  VDD and 0.24% on VSS. The worst cells are an SRAM clock buffer in the
  payload channel (VDD) and the rows behind the north input ports (VSS). A
  parent with straps at 40 um per net takes release 1.2 to 1.13% on VDD,
  at a checkpoint SRAM's clock buffer (run `whole-3-f40`), and took
  release 1.0 to 1.19%.
- Release 1.2: the SRAM clock lead follows the depth of the register tree
  below the root, which changes with the netlist (about 100 ps on
  `whole-1`, 25 to 33 ps on `whole-2`). The flow measures it once the SRAM
  branch stands and adds up to three lead stages on the registers' side
  of the root net; one stage gave 73.3 to 85.3 ps at SS on `whole-3`. A
  netlist whose tree needs more than three stages, or whose lead overshoots
  130 ps with one, fails the skew check; the SRAMs' latency is measured
  only after the tree is built, not planned before it.
- Release 1.2: the bound of 200 ps and the 98th percentile of the margin
  rule were chosen on check runs `depth-4` to `depth-7`, after the
  worst-loss rule had failed to settle on them, and `depth-6` and
  `depth-7` are among the runs that chose it (specification 10.2).
  `whole-3` is the first run judged by it that did not choose it, and it
  repeats `depth-7`'s layout, since the flow is deterministic and its
  inputs did not change. The endpoints past the percentile (4 to 10 a
  stage) rest on the setup target of 30 ps that each stage repairs to on
  top of its margin. Over all endpoints synthesis and placement still lose
  up to 478.3 and 547.4 ps, on endpoints that keep hundreds of
  picoseconds or that take port and hold buffers later (review finding
  R12-03).
- Release 1.2: the port budgets take the register pin nearest the mean
  clock arrival when the constraints are read, so a stage that read them
  before its wire estimate chose a pin up to 11.3 ps from the mean, and
  the input ports took hold buffers that sign-off does not ask for (check
  run `depth-4`). The tree and global route stages now read them after
  their estimates (3,825 to 3,293 port buffers on one netlist). Only
  `depth-7` and `whole-3`, on the same netlist, ran with that order, so
  how far the port buffers move with the netlist under it is not measured
  (runs/release-1.2.rst, section 2).
- Release 1.2: the ECO stage repairs only negative slack, so the setup
  target of +30 ps and the hold target of +6 ps rest on the earlier stages
  and on the sign-off goals (review finding R12-04). The SRAM views' 10%
  derate reaches their delays and not their setup and hold checks (R12-07).
- The input ports need two to three hold buffers each at FF, from the
  early and late derates on the reference pin's and the capture register's
  clock paths, which share no credit, and the hold time, uncertainty and
  margin. Clocking the capture gates earlier took the buffers to the SRAM
  inputs and the status array (runs/release-1.2.rst, section 2).
- The router-marker repair of the ECO stages ran on the routed blocks of
  both releases and found no marker, so it has rerouted nets only for the
  two named by hand in release 1.0 (`ECO_REROUTE`).
- One mutant survived the draws up to release 1.2 (bit 6 of a payload
  copy's read tag stuck at 0); `whole-4`'s draw, which follows the new
  netlist, does not hold it, and it was not run again. It
  throws away one head-copy read in 64 and reads it again, which delays a
  recovery but never its payload; by analysis the worst case is a recovery
  of 6 cycles at a head that has just moved, at the interface's bound.

## Status

The RTL, the reference model and the self-checking testbench are complete
at full size (512 entries, all eight SRAMs, both clocks, both modes, scan and
clock gating). The six cases of a second reading of the plan have their
tests, and two of them changed the RTL (each thread's own wide-register
staging, and no interrupt at a serializing head); see
[doc/design_review.rst](doc/design_review.rst), section 2.

**RTL freeze** is declared on the RTL of commit `077c1f4`, which the
signed-off run `full-2` built: ROB_ENTRIES = 512, 36,932 standard cells and
8 SRAMs after synthesis, of which 6,428 are registers, and 4,938.1 um2 of
standard-cell area (12,108.5 um2 with the SRAMs), from the synthesis of
`full-2`. The RTL has not changed since. With the stage margins, synthesis
of the same RTL gives 36,881 cells and 5,003 um2 of standard cells (12,173.2
um2 with the SRAMs), and after routing `release-1.0` has 49,103 instances
with the SRAMs. Every RTL change names its reason (a report, a review finding or
a failing test) in its commit message.

Release 1.1 changed that RTL in a copy, through a patch of 36 lines in
`recovery_ctrl.sv` and 10 in `cmt.sv`, which synthesized to 37,110 cells,
229 more, with the same 6,428 registers. Commit `18848f5` applies the same
change to the RTL itself, for the reason given in its message (interface
3.1.1, review finding ECO-01, and the interrupt run that fails on the
release 1.0 RTL). With the margins of release 1.2 it synthesizes to
36,461 cells (`whole-3`), and after routing release 1.2 has 44,937
instances with the SRAMs.

Flat timing across a hierarchy does not apply: the block is one flat level,
so its own timing is the whole of it.

## Using the repository

The tools needed are the `signoff` command (the project's sign-off, required),
OpenROAD, Verilator, Yosys, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, plus the team's synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which holds everything that names them.

The test command, which CI runs through `.ci/run`, is:

    make -k -j 4 --output-sync=target ci

It runs two sign-off commands side by side: `signoff run signoff/cmt.toml
--only lock,design,bench,coverage` and `signoff run signoff/cmt.toml --only
mutants`. The mutants build a bench of their own, and in one command they
would wait for the first bench to pass. Sign-off's bench check runs the
testbench of `design.json`; its coverage and mutant checks also count the
completion stop bench (`tests/completion_stop_tb.sv`), an extra bench of the
configuration, which the test command runs on the four-state simulator as
well (`make extra-benches`). Beside these run synthesis, the equivalence
check of the synthesized netlist against the RTL, the floorplan and
placement stages (which fail on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the equivalence
check of the placed, scan-stitched netlist against the RTL, `signoff run
--early` on the placed DEF, the floorplan and scan check with its bad case,
the pin table check with its bad case, and the bad cases of the three stage
margin checks. Each rule writes files of its own, so only their dependencies
order them. Once they have all passed, `signoff run signoff/cmt.toml --only
faults` plants each fault of the configuration (`tests/faults`) in a copy of
the project and requires the test that names it to fail; it runs last
because it copies the build folder.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off's bench, coverage and mutant checks, as the two commands `make bench-checks` and `make mutants` |
| `make extra-benches` | the extra benches of the sign-off configuration on the four-state simulator (the completion stop bench) |
| `make faults` | sign-off's faults check: each fault in `tests/faults` must fail the test that its entry names |
| `make synth` | technology set-up and synthesis into `build/cmt/synth` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching |
| `make final` | clock tree, routing, finishing, ECO stage, final DEF, netlist and GDS |
| `make views` | hand-off views of the final block into `build/cmt/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode), each read back ([doc/integration.rst](doc/integration.rst), section 2) |
| `make signoff` | the block from a clean checkout to GDS, the sign-off command, the project's own checks and the path report |
| `make checks` | the project's own checks (scan shift, four-state reset, SLVT share, utilization, clock skew with the SRAM clock lead, layer RC with vias, stage margin correlation by the rule, and the outline and pins against `doc/pins_1.1.csv`) |
| `make checks-bad` | each of those checks on its bad input, which must fail for its reason |
| `make sources` | writes the parent's feed points on the M9 straps into `signoff/cmt.sources.toml` from the final DEF; the final views fail while the committed list differs |
| `make layer-rc` | derives the layer RC table `flow/layer_rc.tcl` from the routed block |
| `make path-report` | the five worst setup paths at SS in `func`, the worst hold path at FF in each mode and the hold-buffer census held to the release 1.2 targets, into `build/cmt/reports/paths.txt` (run by `make signoff`) |
| `make ir-map` | the worst drop of the payload SRAMs, the checkpoint SRAMs, the standard cells and the densest rows, from the last sign-off drop analysis |
| `make ir-feed40` | the drop analysis with the parent's feed points at 40 um per net |
| `make datasheet-tables DATASHEET_RUN=NAME` | the datasheet's layer RC and stage margin tables from the two correlation checks' logs |
| `make routed-picture` | draws `doc/layout_routed.png` from the final DEF |
| `make signoff SIGNOFF_ARGS=--record` | the whole run, writing its figures to `runs/signoff.csv` |
| `make -f tb/bench.mk bench-384` | the fill and random runs at 384 entries |
| `make -f tests/probes/probes.mk probes` | port timing probes outside the test command: inputs after a core reset, the ERROR window after a short core reset, recovery latency, the drain window and the interrupt sample ([runs/port-probes.rst](runs/port-probes.rst)) |

A release takes two runs in one clean clone. `make -k signoff
SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, which is committed, and
`signoff run signoff/cmt.toml --release --out build/signoff-release`
then holds the block to the release bars and to that file, with nothing
open.

Every stage saves its database in `build/cmt/STAGE` and is redone only when
the content of its inputs changes. `build/` may be a link to a folder under `/var/cache`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, clocks, units, memories, floorplan, grid, budgets and verification plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers and behaviour at the ports |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | views, clocks, resets, pins, power feed and scan for chip integration |
| [doc/datasheet.rst](doc/datasheet.rst) | hand-off views, technology set-up, layer RC and stage margin tables with their correlation results |
| [runs/runs.rst](runs/runs.rst) | the table of runs and their records |
