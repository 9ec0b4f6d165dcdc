r19: closing run and release 1.3
================================

``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit
c72b9ae beside the project's own checkout, so that the lock check compares
with the lock, with an empty build folder, eight threads for the flow and
four for each sign-off run. Each of the three sign-off runs applied the
release bars, so nothing could stand open, and signoff/pending was empty.
The run took 110 minutes, and every one of the 39 steps of the project's
own passed.

.. code-block:: text

   SIGNOFF PASS xlat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xlat_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     figures: bench_ingress_gbps=307.7 bench_latency_cycles=14 synth_cells=36641 cell_area_um2=7317
       power_mw=113.59 period_ns=0.832 setup_slack_ns=0.022504 hold_slack_ns=0.008999 max_delays_ns=0.832
   SIGNOFF PASS xlat_monitor: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` carries ``"release": true``. The record file was not
renewed: every configuration's figures lie within the record check's bounds
of runs/signoff.csv.

Layouts
-------

Both released layouts have r13's DEF checksums (eeb1f886... and
3aa0e781...), so release 1.2 rebuilds unchanged. The grade's DEF
(5d80c15a...) is the one that run r18's rebuild of commit 1f2938c gave in
another clone. Its global-route stage ended with no overflow after the second
route (the congestion picture of r18 is this run's too), and detailed routing
with 0 violations.

.. image:: images/r19_grade_layout.png
   :alt: Final layout of the 1.2 GHz grade with the cells coloured by unit, the two template macros apart along the north edge

The grade's final layout, coloured by unit as in the README's picture.

Own steps
---------

.. code-block:: text

   PASS  signoff-run                   2386 s
   PASS  check-handoff                  105 s
   PASS  check-clock-tree               290 s
   PASS  signoff-run-monitor           2639 s
   PASS  check-handoff-monitor          126 s
   PASS  fast-signoff-run              2470 s
   PASS  fast-check-handoff             115 s
   PASS  fast-check-clock-tree          298 s
   PASS  check-pins-fast                  4 s
   PASS  check-monitor-window-fast        5 s
   39 passed, 0 failed

The read-back checks, now bounded at 2 ps either way, read these largest gaps:

.. code-block:: text

   xlat       PASS  timing/setup/slow   706 ports, largest gap -0.60 ps at m_axis_tvalid
              PASS  timing/hold/slow    706 ports, largest gap -0.44 ps at m_axis_tdata[253]
   xlat_fast  PASS  timing/setup/slow   706 ports, largest gap -0.55 ps at apb_prdata[0]
              PASS  timing/hold/slow    706 ports, largest gap +1.03 ps at s_axis_tready
              PASS  timing/hold/fast    706 ports, largest gap +0.37 ps at s_axis_tready

Grade against run r17
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r19
   * - setup at SS, func
     - +23.9 ps
     - +22.5 ps
   * - hold at FF
     - +8.1 ps
     - +9.0 ps
   * - setup at SS, shift
     - +583.5 ps
     - +592.5 ps
   * - global-route overflow at the end of the stage
     - 10 tracks
     - 0
   * - worst clock pin at SS
     - 48.3 ps
     - 49.5 ps
   * - power at the workload
     - 113.53 mW
     - 113.59 mW
   * - drop at 1.25 times, VDD and VSS
     - 2.811%, 2.422%
     - 2.812%, 2.423%
   * - cells and cell area
     - 41,498, 7,317 um2
     - 41,497, 7,317 um2
   * - hand-off views against flat timing, worst gap
     - -12.72 ps (apb_psel hold at SS)
     - +1.03 ps (s_axis_tready hold at SS)

Release 1.3 is commit c72b9ae, the commit of this run. The commits after it
change only documents and run records.
