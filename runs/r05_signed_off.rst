r05: make signoff with the record
=================================

``make signoff SIGNOFF_OPTIONS=--record`` on the layout of commit 60ca962,
the layout of r04, rebuilt through the ECO stage (no change) and the
hand-off views, with four threads for the sign-off command. The command
gave its first pass, and every step of the project's own passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS xlat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  eco                         11 s
   PASS  handoff                     21 s
   PASS  signoff-run               2097 s
   PASS  check-slvt                   0 s
   PASS  check-drop                   0 s
   PASS  check-floorplan-final       63 s
   PASS  scan-sim                     3 s
   PASS  xcheck                       0 s
   PASS  test-signoff-checks          1 s
   PASS  scan-sim-bad                 5 s
   PASS  xcheck-bad                   1 s
   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
   * - setup slack, slow corner (func, shift)
     - +64.5 ps, +781.9 ps
   * - hold slack, fast corner
     - +5.1 ps
   * - drop at the workload's power, VDD and VSS
     - 2.091%, 1.627%
   * - drop at 1.25 times that power, VDD and VSS
     - 2.614%, 2.034% (3% allowed)
   * - power at the workload
     - 94.7 mW, of which 80.9 mW in the macros
   * - clock latency, skew and slew at the registers
     - 249 ps, 62 ps, 32 ps
   * - skew at the port registers
     - 45 ps
   * - SLVT share
     - 4.0% of 46,006 cells
   * - router and DRC markers
     - 0 and 0

The run wrote runs/signoff.csv. The macros have only a typical timing view,
so the figures of the paths through them are estimates. The macro power in
the drop analysis is each macro's Liberty power plus the specification's
figure, which is more than the specification's figure alone. The check
of the floorplan targets on the final layout judges the keep-out by its
metal, because the final layout no longer carries the routing blockages.

Not checked by this run: the order of the scan chains (the shift run takes
their lengths from the stitcher's list), and 87 flip-flops that stay
outside the chains, which signoff/pending lists.
