r21: closing run and release 1.4
================================

``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit
a7ca250 (119 minutes) beside the project's own checkout, so that the lock check compares
with the lock, with an empty build folder, eight threads for the flow and
four for each sign-off run. The run built the monitor layout and the grade
first, then ran the released, grade and ECN lanes side by side and compared
the layouts at the end. Each of the four sign-off runs applied the release
bars, so nothing could stand open, and signoff/pending was empty.

.. code-block:: text

   SIGNOFF PASS xlat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xlat_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xlat_ecn: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xlat_monitor: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` carries ``"release": true``, and the record check held
every configuration to runs/signoff.csv, ``xlat_ecn`` to r20's row.

Layouts
-------

The released layouts have r13's DEF checksums (eeb1f886... and
3aa0e781...) and the grade r19's (5d80c15a...), so releases 1.2 and 1.3
rebuild unchanged. The ECN layout's DEF (3a5b8d9c...) is r20's, built in
another checkout. The patch was proved in its first round, and synthesis of
the patched RTL again kept the 11,926 released registers and added the same
nine.

.. list-table:: The ECN layout in this run
   :header-rows: 1

   * - Figure
     - ECN layout
     - Monitor layout (release 1.2)
   * - setup at SS, func / shift
     - +81.75 / +785.7 ps
     - +81.8 / +785.7 ps
   * - hold at FF
     - +6.36 ps
     - +6.5 ps
   * - worst changed end, setup / hold
     - +94.4 / +12.7 ps
     -
   * - ``wd_in[70]`` hold at FF
     - +23.5 to +58.3 ps
     - tied low
   * - cells placed, added, removed, moved
     - 41,615, 210, 60, 0
     - 41,465
   * - cell area
     - 7,294.6 um\ :sup:`2`
     - 7,280.3 um\ :sup:`2`
   * - power at the workload
     - 94.68 mW
     - 94.65 mW
   * - line rate, latency
     - 256.0 Gb/s, 14 cycles
     - 256.0 Gb/s, 14 cycles

Own steps
---------

A selection of the 57 steps, the sign-off runs and every step of the ECN
lane and of the comparison among them:

.. code-block:: text

   PASS  ecn-final                      516 s
   PASS  signoff-run-ecn               2849 s
   PASS  check-ends-ecn                  12 s
   PASS  check-ends-ecn-bad               0 s
   PASS  equiv-ecn                       29 s
   PASS  bench-released-ecn             719 s
   PASS  handoff-ecn                     40 s
   PASS  check-handoff-ecn              119 s
   PASS  check-drop-ecn                   0 s
   PASS  check-floorplan-ecn             90 s
   PASS  scan-sim-ecn                     6 s
   PASS  xcheck-netlist-ecn               1 s
   PASS  check-clock-tree-ecn           347 s
   PASS  check-monitor-window-ecn         5 s
   PASS  signoff-run                   2641 s
   PASS  signoff-run-monitor           2750 s
   PASS  fast-signoff-run              2831 s
   PASS  compare-drop-ecn                20 s
   PASS  compare-drop-ecn-bad            17 s
   PASS  check-pins-ecn                   4 s
   57 passed, 0 failed

What was not run
----------------

The grade keeps release 1.3's function, so it was not patched. No mutant
seed other than the sign-off command's default was drawn in this run.
