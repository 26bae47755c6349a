.. ============================================================================
..  runs.rst                       table of the flow runs
.. ============================================================================

====
Runs
====

Each run that decided something is listed in the table below, with its
record named in the last column. Sign-off rows give the worst setup slack
at SS and hold slack at FF of the whole run, the overflow of the flow's
global route and the DRC markers of the sign-off deck. Synthesis slacks are the ideal figures of
the synthesis report (ideal clocks, wires by fan-out, no repair); the
record gives the estimate of the layout beside them. Rows at a layout
stage give the flow's own figures after that stage. Synthesis times no
hold, and has no overflow or DRC count. Synthesis areas are those of the
synthesis report, which include the eight SRAMs (7,170.4 um2 by their
Liberty views); layout areas are standard cells alone.

================ ========== ======= ========== ======== ======== ===== ======== ===== ========== ==================
Run              Date       Commit  Stage      WNS (ps) TNS (ps) Hold  Overflow DRC   Area (um2) Record
================ ========== ======= ========== ======== ======== ===== ======== ===== ========== ==================
synth-512-a      2026-12-19 514c7a5 synthesis  -29      -62      n/a   n/a      n/a   12,068.7   synth-trial.rst
synth-384-a      2026-12-19 514c7a5 synthesis  -47      -1,434   n/a   n/a      n/a   11,390.2   synth-trial.rst
synth-512-b      2026-12-19 514c7a5 synthesis  -66      -541     n/a   n/a      n/a   12,066.5   synth-trial.rst
synth-384-b      2026-12-19 514c7a5 synthesis  -52      -255     n/a   n/a      n/a   11,418.5   synth-trial.rst
synth-512-c      2026-12-19 514c7a5 synthesis  -58      -668     n/a   n/a      n/a   11,985.7   synth-trial.rst
synth-512        2026-12-19 514c7a5 synthesis  -32      -174     n/a   n/a      n/a   11,923.0   synth-trial.rst
synth-384        2026-12-19 514c7a5 synthesis  -49      -600     n/a   n/a      n/a   11,287.1   synth-trial.rst
place-0          2026-12-19 working placement  +9.0     0        n/a   n/a      n/a   not kept   place-first.rst
place-1          2026-12-20 a00b662 placement  +80.0    0        n/a   n/a      n/a   5,541.1    place-first.rst
full-1           2026-12-20 a00b662 sign-off   +90      0        +6.6  0        1,406 not kept   full-1.rst
grid-1           2026-12-20 f4f8dcc sign-off   n/a      n/a      n/a   0        25    6,317.2    full-1.rst
grid-2           2026-12-20 46d2415 sign-off   n/a      n/a      n/a   0        43    n/a        full-2.rst
audit-1          2026-12-20 f4f8dcc sign-off   n/a      n/a      n/a   n/a      n/a   n/a        full-2.rst
full-2           2026-12-20 dd8a094 sign-off   +66.2    0        +6.0  0        0     6,398.6    full-2.rst
ir-base          2026-12-20 ef12baa sign-off   n/a      n/a      n/a   0        n/a   n/a        grid-3.rst
grid-3           2026-12-20 9f870d4 sign-off   n/a      n/a      n/a   0        0     n/a        grid-3.rst
grid-4           2026-12-20 working sign-off   n/a      n/a      n/a   0        0     n/a        grid-3.rst
grid-5           2026-12-20 f0c67b6 sign-off   n/a      n/a      n/a   0        n/a   n/a        grid-3.rst
feed-40          2026-12-20 b024702 sign-off   n/a      n/a      n/a   0        n/a   n/a        grid-3.rst
full-3           2026-12-20 9d2e6af sign-off   +124.9   0        +4.1  0        0     n/a        full-4.rst
full-4           2026-12-20 b024702 sign-off   +82.4    0        +4.2  0        0     6,396.5    full-4.rst
grid-6           2026-12-20 working sign-off   n/a      n/a      n/a   0        0     n/a        grid-6.rst
grid-7           2026-12-20 working sign-off   n/a      n/a      n/a   0        n/a   n/a        grid-6.rst
grid-6h          2026-12-20 working sign-off   +114.9   0        +10.7 0        0     6,489.6    grid-6.rst
release-1.0      2026-12-20 71aeca6 sign-off   +114.9   0        +10.7 0        0     6,489.6    release-1.0.rst
release-feed40   2026-12-20 71aeca6 sign-off   n/a      n/a      n/a   0        n/a   n/a        release-1.0.rst
release-1.0-bars 2026-12-20 bb65b0e sign-off   +114.9   0        +10.7 0        0     6,489.6    release-1.0.rst
margins-1        2026-12-20 working ECO        +59.6    0        +11.9 0        n/a   6,551.1    release-1.0.rst
eco-0            2026-12-20 working ECO        failed   n/a      n/a   n/a      0     n/a        release-1.1.rst
eco-1            2026-12-20 working ECO        +20.0    0        +11.8 n/a      0     n/a        release-1.1.rst
eco-2            2026-12-20 working ECO        +56.3    0        +11.9 n/a      0     n/a        release-1.1.rst
eco-3            2026-12-20 working ECO        +94.1    0        +11.8 n/a      0     n/a        release-1.1.rst
eco-4            2026-12-20 working ECO        +107.9   0        +11.9 n/a      0     6,537.4    release-1.1.rst
release-1.1      2026-12-21 86f4be4 sign-off   +110.1   0        +10.5 0        0     6,537.4    release-1.1.rst
release-1.1-bars 2026-12-21 4b8c3ba sign-off   +110.1   0        +10.5 0        0     6,537.4    release-1.1.rst
release-1.1-f40  2026-12-21 fee867b sign-off   n/a      n/a      n/a   0        n/a   n/a        release-1.1.rst
trial-2          2026-12-21 working global rte +115.7   0        +11.1 n/a      n/a   6,175.4    release-1.2.rst
whole-1          2026-12-21 c506fcb sign-off   +113.7   0        +9.7  0        0     6,175.4    release-1.2.rst
margins-a        2026-12-21 working global rte +76.3    0        +9.2  n/a      n/a   n/a        release-1.2.rst
margins-b        2026-12-21 working global rte +84.2    0        +9.1  n/a      n/a   n/a        release-1.2.rst
run-c            2026-12-21 working global rte +79.5    0        +9.1  n/a      n/a   n/a        release-1.2.rst
margins-d        2026-12-21 working global rte +113.6   0        +11.1 n/a      n/a   n/a        release-1.2.rst
whole-2          2026-12-21 35b9c16 sign-off   +103.7   0        +8.2  0        0     6,347.0    release-1.2.rst
depth-1          2026-12-21 working clock tree +110.0   0        +10.4 n/a      n/a   n/a        release-1.2.rst
depth-2          2026-12-21 working ECO        +91.8    0        +10.7 n/a      n/a   6,226.0    release-1.2.rst
depth-3          2026-12-21 working ECO        +115.2   0        +10.8 n/a      n/a   6,210.5    release-1.2.rst
depth-4          2026-12-21 working ECO        +88.1    0        +11.6 n/a      n/a   6,251.6    release-1.2.rst
depth-5          2026-12-21 working ECO        +89.0    0        +10.7 n/a      n/a   6,238.7    release-1.2.rst
depth-6          2026-12-21 working ECO        +99.5    0        +11.9 n/a      n/a   6,246.6    release-1.2.rst
depth-7          2026-12-21 working ECO        +104.3   0        +10.5 n/a      n/a   6,197.5    release-1.2.rst
whole-3          2026-12-21 d77ab62 sign-off   +103.8   0        +10.1 0        0     6,197.5    release-1.2.rst
whole-3-f40      2026-12-21 d77ab62 sign-off   n/a      n/a      n/a   0        n/a   n/a        release-1.2.rst
whole-3-bars     2026-12-21 53ba578 sign-off   +103.8   0        +10.1 0        0     6,197.5    release-1.2.rst
probes-1         2026-12-22 c48b25c simulation n/a      n/a      n/a   n/a      n/a   n/a        port-probes.rst
stop-1           2026-12-22 59cf10b simulation n/a      n/a      n/a   n/a      n/a   n/a        completion-stop.rst
stop-ci          2026-12-22 59cf10b CI         n/a      n/a      n/a   n/a      n/a   n/a        completion-stop.rst
hold-1           2026-12-22 ea3e998 simulation n/a      n/a      n/a   n/a      n/a   n/a        serialize-hold.rst
hold-2           2026-12-22 4bfc26d simulation n/a      n/a      n/a   n/a      n/a   n/a        serialize-hold.rst
faults-2         2026-12-22 274e803 simulation n/a      n/a      n/a   n/a      n/a   n/a        serialize-hold.rst
check-1          2026-12-22 working sign-off   +114.1   0        +7.8  0        n/a   n/a        serialize-hold.rst
whole-4          2026-12-22 4bfc26d sign-off   +114.1   0        +7.8  0        0     6,226.8    serialize-hold.rst
iter-1           2026-12-22 working ECO        +112.2   0        +9.0  0        n/a   n/a        serialize-hold.rst
whole-4-bars     2026-12-22 bfc105a sign-off   +114.1   0        +7.8  0        0     6,226.8    serialize-hold.rst
================ ========== ======= ========== ======== ======== ===== ======== ===== ========== ==================

Runs ``a`` carry the crossing bound into synthesis at medium effort, runs
``b`` cut it, run ``c`` adds high effort, and the runs without a letter hold
the flops to LVT as well. The 384-entry runs use a scratch copy of the RTL
with the default changed. The probe run ``probes-1`` measures port timing in
simulation and has no layout figures. ``stop-1`` runs the completion stop
bench, the faults check and the testbench on each planted fault, and
``stop-ci`` is the test command on the same commit. ``stop-1`` builds no
layout, and ``stop-ci`` only the test command's floorplan and placement.
``hold-1`` runs the completion stop bench on the RTL of release 1.2 and
``hold-2`` on the RTL with the serialize hold, ``faults-2`` is sign-off's
faults check, and ``check-1`` and ``iter-1`` run the flow on the RTL with
the hold in a working tree: ``check-1`` at the committed margins, with
sign-off's slack and electrical checks, and ``iter-1`` at the margins that
the rule gave on ``whole-4``. The global route of ``whole-4`` ends with 63
gcell edges over their adjusted capacity, each with free tracks, which the
Overflow column counts as 0.
