r11: closing run with the record
================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit
326c001 beside the project's own checkout, so that the lock check compares
with the lock, with an empty build folder, eight threads for the flow and
four for the sign-off command. The command passed with the lock among its
checks, and so did every step of the project's own:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS xlat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  eco                        570 s
   PASS  signoff-run               2048 s
   PASS  handoff                     35 s
   PASS  check-handoff               95 s
   PASS  check-handoff-bad           36 s
   PASS  check-slvt                   0 s
   PASS  check-drop                   0 s
   PASS  check-floorplan-final       73 s
   PASS  scan-sim                     6 s
   PASS  xcheck                       0 s
   PASS  xcheck-netlist               2 s
   PASS  test-signoff-checks          1 s
   PASS  scan-sim-bad                28 s
   PASS  xcheck-bad                   0 s
   PASS  xcheck-netlist-bad           3 s
   15 passed, 0 failed

The run wrote runs/signoff.csv, which commit 594877a holds. The clone was
then moved on to that commit, which changes only documents, run records
and that file, and ``signoff run signoff/xlat.toml --release`` ran on the same
build with the release bars. It passed, and its report gives the verdict
PASS with ``release`` set, so commit 594877a is release 1.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS xlat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

 The ECO stage ran once, before the sign-off
command, and every later step judged the layout that the command passed.
It read hold with the command's own parasitics and resized eleven
inverters into the APB crossing's capture registers:

.. code-block:: text

   eco: 11 crossing ends with an edge slower than 50.0 ps
   eco: setup 81.5 ps, hold -4.3 ps, slew 0, capacitance 0, fanout 0
   eco: 38 cells new, resized or moved
   eco: 76 nets to route again

Every stage up to global and detailed routing is the same as in r08 and
r09 (the routed DEF has the same checksum), so the global-route overflow is
r08's, 36 tracks after the first route and 31 at the end of the stage, at
the south end of the template channel, and the congestion picture of r08
(runs/images/r08_congestion.png) is this run's as well. The router ended
with 0 violations.

Against r05 and r08
-------------------

With r11 the closure aims are met: hold buffers on scan paths fell by 99.8%
against r05, and no slack figure is worse than r05's in either mode. Cell
counts are from the stage report of the final database after the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
     - r11
   * - hold buffers, of them on scan paths
     - 6,232, 5,207
     - 1,295, 8
     - 1,311, 9
   * - hold buffers on register, macro and other paths
     - 858, 100, 67
     - 725, 533, 29
     - 726, 547, 29
   * - placed cells (taps and fill aside), cell area
     - 46,006, 7,521 um2
     - 41,449, 7,279 um2
     - 41,465, 7,280 um2
   * - setup slack at SS, ``func`` and ``shift``
     - +64.5 ps, +781.9 ps
     - +81.8 ps, +762.9 ps
     - +81.8 ps, +785.7 ps
   * - hold slack at FF, SS and TT
     - +5.1 ps, +22.5 ps, +11.6 ps
     - +2.1 ps, +17.6 ps, +14.3 ps
     - +6.5 ps, +25.2 ps, +14.3 ps
   * - drop at the workload's power, VDD and VSS
     - 2.091%, 1.627%
     - 2.090%, 1.621%
     - 2.090%, 1.621%
   * - drop at 1.25 times that power, VDD and VSS
     - 2.614%, 2.034%
     - 2.612%, 2.026%
     - 2.612%, 2.026% (3% allowed)
   * - power at the workload, of it in the macros
     - 94.7 mW, 80.9 mW
     - 94.7 mW, 80.8 mW
     - 94.7 mW, 80.8 mW
   * - clock latency at SS, skew, slew at the registers
     - 249 ps, 62 ps, 32 ps
     - 253 ps, 64 ps, 33 ps
     - 253 ps, 64 ps, 33 ps
   * - SLVT share
     - 4.0%
     - 4.1%
     - 4.1% (1,718 of 41,465 cells)
   * - global-route overflow, router and DRC markers
     - 229, 0, 0
     - 36, 0, 0
     - 36, 0, 0

Hold slack is the worst over both modes at each corner (r08's record gave
the functional mode's +18.3 ps at TT, and its shift mode read +14.3 ps), and
r05's figures are those of its record. The worst hold end
at FF is still a write-data pin of context macro 0, now +6.5 ps. The worst
setup in ``shift`` is still the APB address crossing, at +785.7 ps behind an
INVx4. The router's own timing of the final layout, in the hand-off's
``timing/summary.txt``, reads hold at FF 3.3 ps higher and shift setup 3.6
ps lower than the command.

The macros' timing views are typical only, so every figure of a path
through them is an estimate, and the macro power in the drop analysis is
each macro's Liberty power plus the specification's figure.
