r13: closing run of the released layout and the M8 opening
==========================================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit
f36c363 beside the project's own checkout, so that the lock check compares
with the lock, with an empty build folder, eight threads for the flow and
four for the sign-off command. The run rebuilt release 1.1's layout, whose
DEF has the same checksum as in r11 and r12, signed it off with
signoff/xlat.toml, then cut the M8 opening over the monitor's bump and
signed that layout off with signoff/xlat_monitor.toml. Both configurations
passed with the lock among their checks, and so did every step of the
project's own:

.. code-block:: text

   SIGNOFF PASS xlat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock         1 of 1 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  frozen       25 of 25 items passed, 453 s
   PASS  grid         7 of 7 items passed, 944 s
   PASS  slack        36 of 36 items passed, 1032 s
   PASS  ir           2 of 2 items passed, 1456 s
   PASS  routing      6 of 6 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 2438 s
   SIGNOFF PASS xlat_monitor: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  eco                        671 s
   PASS  signoff-run               2635 s
   PASS  handoff                     41 s
   PASS  check-handoff              108 s
   PASS  check-handoff-bad           39 s
   PASS  check-slvt                   1 s
   PASS  check-drop                   0 s
   PASS  check-floorplan-final       76 s
   PASS  scan-sim                     8 s
   PASS  xcheck                       0 s
   PASS  xcheck-netlist               1 s
   PASS  test-signoff-checks          1 s
   PASS  scan-sim-bad                32 s
   PASS  xcheck-bad                   1 s
   PASS  xcheck-netlist-bad           3 s
   PASS  monitor                     21 s
   PASS  signoff-run-monitor       2500 s
   PASS  check-drop-monitor           0 s
   PASS  check-floorplan-monitor     67 s
   PASS  compare-drop-monitor         9 s
   PASS  handoff-monitor             42 s
   PASS  check-handoff-monitor      107 s
   PASS  check-monitor-window         5 s
   PASS  check-monitor-window-bad    19 s
   24 passed, 0 failed

The run wrote the rows of ``xlat_monitor`` into runs/signoff.csv. The rows
of ``xlat`` came out unchanged.

The cut
-------

The ECO cut the same two straps as in r12, and the frozen check found no
change but on M8: no cell added, removed, resized or moved, no change on
M1 to M7, V1 to V8 or M9, and two nets (VDD and VSS) rerouted. The picture
of the keep-out that the run drew is the same file as r12's
(runs/images/r12_monitor_window.png).

.. code-block:: text

   PASS  gds/M8                   block metal within 1.135 um of the clear area (166.135, 72.635) to (183.865, 77.365) um: none
   PASS  gds/M9                   block metal within 1.135 um of the clear area (165.000, 65.135) to (185.000, 84.865) um: none
   PASS  lef/M8                   obstructions over the clear area (166.135, 72.635) to (183.865, 77.365) um: none
   PASS  lef/keep-out             obstructions in the keep-out (162.500, 62.500) to (187.500, 87.500) um on M1 to M7: none
   PASS  released                 .../results/asap7/xlat/base/6_final.def unchanged
   PASS  released                 .../results/asap7/xlat/base/6_final.gds unchanged

Before and after
----------------

Both layouts were signed off in this run, so each figure below is r13's.
The drop is the sign-off command's at the workload's power at TT (0.70 V),
compared pin by pin by eco/compare_drop.py (``build/flow/reports/monitor_drop.txt``),
and the figure at 1.25 times is the measured drop scaled by 1.25.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 layout
     - With the M8 opening
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks with frozen
   * - setup, func, SS
     - +81.8 ps
     - +81.8 ps
   * - hold, FF
     - +6.5 ps
     - +6.5 ps
   * - power at the workload
     - 94.7 mW (estimate)
     - 94.7 mW (estimate)
   * - VDD drop at the workload
     - 14.628 mV, 2.090%
     - 14.630 mV, 2.090%
   * - VDD drop at 1.25 times
     - 2.612%
     - 2.612%
   * - VSS drop at the workload
     - 11.348 mV, 1.621%
     - 11.348 mV, 1.621%
   * - VSS drop at 1.25 times
     - 2.026%
     - 2.026%
   * - worst VDD pin within 10 um of the keep-out
     - 3.543 mV
     - 3.527 mV
   * - worst VSS pin within 10 um of the keep-out
     - 2.590 mV
     - 2.579 mV
   * - drc and lvs checks
     - pass, 158,210 marker lines of the stock classes
     - pass, the same 158,210 lines

The worst instances and their places are those of r12: for VDD the payload
FIFO's register files ``g_lane[2]`` at (72.06, 16.08) um (14.630 mV after,
14.628 before), ``g_lane[1]`` at (60.70, 16.08) um and ``g_lane[3]`` at
(88.42, 16.08) um, and for VSS tag macro 0 at (7.62, 135.50) um (11.348 mV
before and after), FIFO lane 0 at (44.34, 16.08) um and the tag macro's
clock buffer at (15.39, 156.06) um. The largest rise at any pin is 0.080 mV
for VDD and 0.008 mV for VSS.

Every slack item reads as in r11, and so does the timing of both
hand-offs. The read-back check of the opening's views gave the same gaps as
release 1.1's (setup 5.24, 3.76 and 2.89 ps low at SS, TT and FF, at
``s_axis_tlast``). The opening's hand-off manifest notes one uncommitted change, the record
file that the run had written by then.

Release
-------

The clone was then moved on to commit 6f653dc, which holds this run's
record file and changes only documents and run records besides, and
``signoff run --release`` ran on the same build with each configuration.
Both passed with the release bars, and their reports give the verdict PASS
with ``release`` set, so commit 6f653dc is release 1.2:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xlat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       25 of 25 items passed, 244 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xlat_monitor: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked here: the monitor's ground and signals, for which the block
leaves no way out of the keep-out (doc/integration.rst).
