r28: the record queue's test in the frozen bench
================================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of a commit
that put the record queue's pairs (doc/design_review.rst, P1) into the
``exceptions`` run of the released testbench, with its bad case in the
released bench's list. That commit was not kept. The RTL, constraints and
flow were those of commit cb5714c. The run was stopped after the released,
grade and ECN sign-off runs had ended, before the monitor layout's and the
derivative's.

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 2 of 47 locked files are missing or changed: tb/xlat_tb_tests.sv, tests/cases/bench_bad_cases.txt
   SIGNOFF FAIL xlat (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL xlat_fast (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL xlat_ecn (not signed off): 28 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults, record

Cause and fix
-------------

The released testbench and its list of bad cases are frozen, and the lock
check holds them to their frozen copies. The test therefore moved to a
bench of its own in tests/bench (run ``record_queue``), whose class extends
the frozen bench's, with its own list of bad cases. The sign-off
configurations list it as an extra bench (run r29).

What the run showed
-------------------

Every other check of the three configurations passed. The pairs passed
gate simulation inside ``exceptions`` on the synthesized and the final
netlist from every start (``gatesim`` 22 of 22 items for xlat and xlat_fast,
24 of 24 for xlat_ecn), which the sign-off command's gate simulation does not
do for the added bench. The five final DEFs had the checksums of run r27.

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r28
   * - xlat setup at SS / hold at FF
     - +78.0 / +7.9 ps
     - +78.0 / +7.9 ps
   * - xlat_fast setup at SS / hold at FF
     - +40.1 / +7.5 ps
     - +40.1 / +7.5 ps
   * - xlat_ecn setup at SS / hold at FF
     - +78.1 / +7.9 ps
     - +78.1 / +7.9 ps
   * - coverage, lines / branches (xlat)
     - 100% / 99.74%
     - 100% / 99.74%

Not run: the monitor and derivative sign-off runs, the comparison steps,
and the hand-off of the monitor and derivative layouts.
