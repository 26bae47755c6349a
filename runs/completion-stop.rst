.. ============================================================================
..  completion-stop.rst            the completion stop bench and its two faults
.. ============================================================================

=======================================
Completion stop bench and its two faults
=======================================

1 What is measured
==================

A completion with ``cp_fault`` or ``cp_restart`` to an entry that is
already done keeps the entry from retiring from the cycle after the one in
which it is at the ports. The retire scan holds such an entry back by
comparing each captured completion with the row of each bank's entry in
the head window ("Commit unit: specification", section 11.1). Two one-line
faults in that row are planted by the patches in ``tests/faults``:

- ``row_after_down``: the row of a bank counts down instead of up when the
  bank's entry retires (``row_after`` in ``rtl/retire_scan.sv``);
- ``resume_row_half``: after a flush, banks 0 to 2 take bits 7:3 of the
  resume entry as their row instead of bits 7:2, where the resume entry's
  bank is at or below theirs (``resume_bank_row``).

The completion stop bench (``tests/completion_stop_tb.sv``) is the test for
both. The runs below show that the testbench passes on each fault, that the
new bench fails on each, and that it passes, with every other test, on the
RTL as it stands. The RTL did not change.

2 Runs
======

2.1 stop-1
----------

``stop-1`` ran in a clean clone of commit ``59cf10b`` with an empty HOME,
on the four-state simulator:

- ``make extra-benches``: the completion stop bench, 40 episodes, passed
  (``BENCH PASS``) in 0.5 s.
- ``make faults``: sign-off's faults check, 2 of 2 items passed in 7 s.
  Each fault made ``make extra-benches`` exit with 2 and print the bench's
  retire message.
- In a copy of the commit with each patch applied, the testbench's twelve
  runs (``tests/run_bench.sh`` on the four-state simulator) and then the
  completion stop bench.

The results on the two faults are given in the table below.

================= ========================= ==================================
Fault             Testbench, twelve runs     Completion stop bench
================= ========================= ==================================
row_after_down    12 passed, 15.6 s          failed; 40 of 40 episodes fail
resume_row_half   12 passed, 14.9 s          failed; 26 of 40 episodes fail
================= ========================= ==================================

The first failure of each is shown below.

::

   row_after_down:  BENCH FAIL: cycle 21: thread 0 retired 1 entries from 4, passing entry 4,
                    whose completion with a fault or restart was at the ports in cycle 19
   resume_row_half: BENCH FAIL: cycle 44: thread 0 retired 2 entries from 4, passing entry 5,
                    whose completion with a fault or restart was at the ports in cycle 42

Under ``row_after_down`` a bank's row is wrong after its first retire, and
every episode fails. Under ``resume_row_half`` the row is wrong only in
banks 0 to 2 at or above the resume entry's bank, after a flush to a
resume entry in row 1 or above. Each of the 14 episodes that pass stops
an entry whose bank the fault leaves right: bank 3, a bank below the
resume entry's, or, in the first episode of each thread, any bank after
the reset, as the passing episodes' log lines show. In each failing
episode the entry retires and no restore follows, so the bench prints a
second failure for it.

The testbench was not run on the faults under sign-off's simulator here.

2.2 stop-ci
-----------

``stop-ci`` is ``.ci/run`` in a clean clone of ``59cf10b`` with an empty
HOME. It passed (rc 0) in 13.2 minutes. Its sign-off figures with the
completion stop bench counted beside the testbench are given below.

========================= =================================================
Check                     Result
========================= =================================================
bench                     16 of 16 items, the testbench's twelve runs
coverage                  lines 99.1% (677 of 683), branches 98.3% (285 of 290)
mutants                   29 of 30 and 20 of 20, survivor 29 as before
faults                    2 of 2
========================= =================================================

The coverage and mutant figures equal those of the testbench alone, as the
check's notes give them. The 50 mutants that sign-off draws include
neither row fault, and the testbench already caught the 49 it catches.
