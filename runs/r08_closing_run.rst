r08: closing run with the record
================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit
91f84d0 with an empty build folder, eight threads for the flow and four for
the sign-off command. While the sign-off command ran, the clone was moved
on to commit 3c29121, which changes only the bounds of the hand-off
check, so the steps after the command used that check. The clone lay
outside the project's usual place, so the lock check had no lock to
compare with; the release run r09 checks it. The command passed, and so
did every step of the project's own:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS xlat: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  eco                        213 s
   PASS  signoff-run               1906 s
   PASS  handoff                     34 s
   PASS  check-handoff              101 s
   PASS  check-handoff-bad           33 s
   PASS  check-slvt                   1 s
   PASS  check-drop                   0 s
   PASS  check-floorplan-final      106 s
   PASS  scan-sim                     4 s
   PASS  xcheck                       0 s
   PASS  xcheck-netlist               1 s
   PASS  test-signoff-checks          1 s
   PASS  scan-sim-bad                21 s
   PASS  xcheck-bad                   1 s
   PASS  xcheck-netlist-bad           2 s
   15 passed, 0 failed

The run wrote runs/signoff.csv. One fault of the steps showed afterwards:
``check-floorplan-final`` depended on the ECO stage, so it ran the ECO a
second time after the sign-off command. That pass read the command's fresh
parasitics, found hold ends under its 5 ps margin, changed 13 cells and
rewrote the final layout, so the floorplan check and the scan and reset
simulations after it judged that changed layout, not the signed one. The
hand-off before it was made from the signed layout. The check no longer
runs the ECO (commit 8c36986), and the release run r09 rebuilds the signed
layout from the same inputs; the cell counts by class below are r09's.

The first ECO stage padded 11 cells, from -0.6
ps to +5.2 ps of hold in its own timing. Global routing overflowed by 36
tracks after its first route and 31 at the end of the stage, all at the
south end of the template channel; the router ended with 0 violations. The
congestion at global route:

.. image:: images/r08_congestion.png
   :alt: Routing congestion at global route, with the few overflowing gcells at the mouth of the template channel

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - flops in the chains
     - 11,839 of 11,926
     - 11,926 of 11,926
   * - hold buffers, of them on scan paths
     - 6,232, 5,207
     - 1,295, 8
   * - hold buffers on register, macro and other paths
     - 858, 100, 67
     - 725, 533, 29
   * - placed cells (taps and fill aside), cell area
     - 46,006, 7,521 um2
     - 41,449, 7,279 um2
   * - setup slack at SS, ``func`` and ``shift``
     - +64.5 ps, +781.9 ps
     - +81.8 ps, +762.9 ps
   * - hold slack at FF, SS and TT
     - +5.1 ps, +22.5 ps, +11.6 ps
     - +2.1 ps, +17.6 ps, +18.3 ps
   * - drop at the workload's power, VDD and VSS
     - 2.091%, 1.627%
     - 2.090%, 1.621%
   * - drop at 1.25 times that power, VDD and VSS
     - 2.614%, 2.034%
     - 2.612%, 2.026% (3% allowed)
   * - power at the workload, of it in the macros
     - 94.7 mW, 80.9 mW
     - 94.7 mW, 80.8 mW
   * - clock latency at SS, skew, slew at the registers
     - 249 ps, 62 ps, 32 ps
     - 253 ps, 64 ps, 33 ps
   * - SLVT share
     - 4.0%
     - 4.1% (1,718 of 41,449 cells)
   * - global-route overflow, router and DRC markers
     - 229, 0, 0
     - 36, 0, 0

Hold buffers on scan paths fell by 99.8%, well past the 80% aimed at, and
setup at the slow corner in ``func`` gained 17 ps. Two slack figures are
worse than in r05, so the aim of losing no slack in either mode is not met:

* Hold at the fast corner is +2.1 ps against +5.1 ps. The worst ends are
  the context macros' write data, whose clock arrives 18 to 35 ps after the
  registers' mean since the template pair moved (r06). The ECO stage pads
  every end under 5 ps in its own timing, which reads these ends about 3
  ps better than sign-off does.
* Setup in ``shift`` at the slow corner is +762.9 ps against +781.9 ps. The
  worst path is the 1 ns bound on the APB address crossing, whose capture
  registers are now scan flops with a longer setup time, so this is the
  price of the full scan rather than of the chain order.

The macros' timing views are typical only, so every figure of a path
through them is an estimate, and the macro power in the drop analysis is
each macro's Liberty power plus the specification's figure.
