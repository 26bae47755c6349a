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

The picture shows the placed block: the checkpoint SRAMs along the north edge
as two facing pairs with their channel logic between them, the payload SRAMs
on the west side and the status array in the centre.

## Targets and measured results

The design is **not signed off**. The table gives each target against the
latest measurement, with the commit and the run behind it. Runs are listed in
[runs/runs.rst](runs/runs.rst).

RESULTS_TABLE

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Status

STATUS_TEXT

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
