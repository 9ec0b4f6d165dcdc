r29: closing run with the added bench
=====================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit
960aa10 with an empty build folder, eight threads for the flow and four for
each sign-off run. The commit adds the bench of tests/bench with its
``record_queue`` run and bad case (doc/design_review.rst, P1), lists it in
every sign-off configuration as an extra bench, and adds its runs to the
released and ECN lanes. The RTL, constraints, flow and the frozen bench are
those of run r27.

.. code-block:: text

   SIGNOFF PASS xlat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xlat_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xlat_ecn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xlat_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xlat_monitor: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

72 of the 73 steps of the project's own passed. The one that failed is the
compact derivative's clock check, as in r27, which stands in
signoff/pending:

.. code-block:: text

   FAIL  macro_clock_slow         1 of 18 macro clock pins outside their band: u_lookup.u_template_low.u_ram/clk -85.7 ps (template, -80 to 0)

The added bench's steps:

.. code-block:: text

   PASS  extra-bench                     88 s
   PASS  extra-bench-bad                  0 s
   PASS  ecn-extra-bench                 68 s

Layouts and figures
-------------------

The five final DEFs have the checksums of run r27 (88da5f091be39f68... for
the 1.0 GHz layout), so every layout figure is r27's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - Grade
     - ECN
     - Compact
   * - setup at SS / hold at FF
     - +78.0 / +7.9 ps
     - +40.1 / +7.5 ps
     - +78.1 / +7.9 ps
     - +21.4 / +6.7 ps
   * - mutants, all / control (default draw)
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 99.74%
     - 100% / 99.74%
     - 100% / 99.75%
     - 100% / 99.75%

The two control survivors are those of runs r14 and r22. The sign-off
command notes that the percentages of the frozen bench alone are those that
bind at a release, and with the added bench they are the same. The added
bench ran on the RTL only; the command's gate simulation ran the frozen
bench alone. runs/signoff.csv came out unchanged.
