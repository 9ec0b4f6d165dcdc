r09: release 1.0
================

A clean clone of commit 9c9be60, beside the project's own checkout so that
the lock check compares with the lock, with an empty build folder. ``make
signoff`` ran first, at eight threads for the flow and four for the
sign-off command, against the record of r08. While the command ran, the
clone was moved on to commit 8c36986, which changes only the dependency of
the final floorplan check (r08) and documents, so the steps after the
command used that rule. Then ``signoff run signoff/xlat.toml --release`` ran
on the same build, with no file changed in between, and passed with the
release bars: its report gives the verdict PASS with ``release`` set.

.. code-block:: text

   make signoff
   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS xlat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   15 passed, 0 failed

   signoff run signoff/xlat.toml --release
   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS xlat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is the one that r08 signed off, rebuilt from the same inputs:
the ECO stage again padded 11 cells, and every figure that the record
holds came out within its bounds. Its figures are r08's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
   * - setup slack at SS, ``func`` and ``shift``
     - +81.8 ps, +762.9 ps
   * - hold slack at FF
     - +2.1 ps
   * - drop at the workload's power and at 1.25 times, VDD
     - 2.090%, 2.612%
   * - power at the workload
     - 94.7 mW, 80.8 mW of it in the macros
   * - placed cells, cell area, utilization
     - 41,449, 7,279 um2, 51.7%
   * - hold buffers, of them on scan paths
     - 1,295, 8
   * - router and DRC markers
     - 0 and 0

The hand-off views in ``build/flow/handoff`` were made by this run and read
back by ``check-handoff``; their manifest names commit 8c36986. The macros
have only a typical timing view, so the figures of paths through them are
estimates, and the drop counts each macro's Liberty power plus the
specification's figure.
