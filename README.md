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

![Placed layout of cmt](doc/layout.png)

The picture shows the placed block at commit `f4f8dcc`, drawn by `make
layout-picture` from the placed DEF: the checkpoint SRAMs along the north
edge as two facing pairs with their channel logic between them, the payload
SRAMs on the west side and the status array in the centre.

## Targets and measured results

The design is **not signed off**. The table gives each target against the
latest measurement, with the commit and the run behind it. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clk_core setup, func, SS, 5% OCV, 33 ps uncertainty | 1.111 ns, slack at least 0 | +90 ps | full-1 | met |
| Hold at FF and SS, both modes, 8 ps uncertainty | slack at least 0 | +6.6 ps (FF) | full-1 | met |
| Scan shift mode, both clocks at 100 MHz | slack at least 0 | +243 ps setup at SS | full-1 | met |
| Clock tree, port registers near the mean arrival | 5% of the period or 30 ps | not finished in full-1 (an earlier run of the check passed, 17.1 ps at most) | full-1 | open |
| Port budgets, constraints, exceptions | the locked budgets | early run passes on the placed DEF; not finished in full-1 | CI, full-1 | open |
| Slew, capacitance, port buffers | Liberty and SDC limits | rst_core_n had no port buffer; buffered since `4c352aa` | full-1 | fixed, to confirm |
| Sustained retirement | at least 3,900 per 1,000 cycles | 3,995 | full-1 (bench) | met |
| Recovery loop without contention | at most 6 cycles | 5 | full-1 (bench) | met |
| Instances (no fill, taps or decap) | about 48,000 | 48,405 | full-1 | met |
| SLVT share of instances | at most 25% | 2.2% (1,057) | full-1 | met |
| Starting utilization | 50% | 48.8% at floorplan, 52.8% final | checks on grid-1 | met |
| Outline | 3:2, long side north | core 197.6 x 131.8 um | full-1 | met |
| Signal layers, supply layers | M1 to M7, M8 and M9 | routing check passed | full-1 | met |
| Static IR drop per rail | at most 2% | 2.27% VDD, 2.07% VSS | full-1 | open |
| DRC | no rule beyond a stock block's | M7.W.2: 1,406 markers, 25 after the grid fix | full-1, grid-1 | open |
| Router's checker | no marker | 0 (full-1); 4 on M2 after the grid fix | full-1, grid-1 | open |
| LVS, equivalence, RTL match, gate simulation | pass | pass | full-1 | met |
| Layer RC, estimate against extraction | within 5% per layer | 5.34% (M4) | checks on grid-1 | open |
| Scan chains | 16 chains shift | 16 of 16 | checks on grid-1 | met |
| Control outputs after reset, four states | none unknown | 0 | checks on grid-1 | met |
| Coverage of lines and branches | at least 90% | 99.1% and 98.2% | fn-1 | met |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 20 of 20 | CI at `3e7c188` | met |
| Setup margin per stage | no endpoint that meets its margin at global routing fails after extraction | 0 escapes at a 10 ps margin | checks on grid-1 | met |

The runs are these. `full-1` is `make signoff` from a clean clone of commit
`a00b662` (synthesis to GDS and the whole `signoff run`). `grid-1` is the
layout rebuilt at commit `f4f8dcc` after the grid fix, checked with
`signoff run --only drc,grid,routing,power,ir`, and the project's own checks
ran on that layout (`make checks`). `fn-1` is `signoff run --only
lock,design,bench,coverage,mutants` at commit `0885730`. Timing figures rest
on the SRAMs' typical-only views with a 10% derate, and power and IR drop on
their abstract models, so both are estimates.

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Status

The RTL, the reference model and the self-checking testbench are complete
at full size (512 entries, all eight SRAMs, both clocks, both modes, scan and
clock gating). The bench's twelve runs pass in the simulator, coverage and
mutants meet their bars, and the placed, scan-stitched netlist is proved
equal to the RTL in CI. The flow runs from synthesis to a routed, filled GDS
in about ten minutes, and the first whole sign-off run met timing in both
modes at every corner, LVS and equivalence. The design is not signed off:
static IR drop at the payload SRAMs, a maximum-width DRC rule in the SRAM
supply stacks, four router markers, the layer RC correlation and the
run record are open, and the clock, constraint and exception checks of the
whole run are recorded in [runs/full-1.rst](runs/full-1.rst). RTL freeze has
not been declared.

Flat timing across a hierarchy does not apply: the block is one flat level,
so its own timing is the whole of it.

## Using the repository

The tools needed are the `signoff` command (the project's sign-off, required),
OpenROAD, Verilator, Yosys, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, plus the team's synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which holds everything that names them.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cmt.toml --only lock,design,bench,coverage,mutants`,
synthesis, the equivalence check of the synthesized netlist against the RTL,
the floorplan and placement stages (which fail on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence check of the placed, scan-stitched netlist against the RTL,
`signoff run --early` on the placed DEF, and the floorplan and scan check with
its bad case.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | technology set-up and synthesis into `build/cmt/synth` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching |
| `make final` | clock tree, routing, finishing, ECO stage, final DEF, netlist and GDS |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make checks` | the project's own checks (scan shift, four-state reset, SLVT share, utilization, clock skew, layer RC and stage margin correlation) |
| `make -f tb/bench.mk bench-384` | the fill and random runs at 384 entries |

Every stage saves its database in `build/cmt/STAGE` and is redone only when
the content of its inputs changes. `build/` may be a link to a folder under
`/var/cache`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, clocks, units, memories, floorplan, grid, budgets and verification plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers and behaviour at the ports |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | views, clocks, resets, pins, power feed and scan for chip integration |
| [runs/runs.rst](runs/runs.rst) | the table of runs and their records |
