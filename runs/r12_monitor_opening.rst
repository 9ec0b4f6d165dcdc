r12: first sign-off of the M8 opening
=====================================

The top level has no way from the process monitor's bump at (175, 75) um
down to the monitor, because eight M8 straps of the block cross the
keep-out (doc/design_review.rst, case M1). The fix is a metal-only ECO on
release 1.1's layout. eco/monitor_window.tcl finds the keep-out as the hard
placement blockage that is also obstructed on M7, and the bump's footprint
as the M9 obstruction inside it. It cuts the two M8 straps nearest the
footprint's centre across the footprint's width and writes its own
database, DEF and GDS under ``build/flow/results/asap7/xlat/monitor``.

This run was made in the project's checkout on commit 99bdbd9 with the ECO's
files not yet committed, from an empty build folder. ``make eco`` rebuilt
release 1.1's layout first, and its DEF has the same checksum as r11's.

.. code-block:: text

   monitor: keep-out (162.500, 62.500) to (187.500, 87.500) um
   monitor: bump footprint (165.000, 65.000) to (185.000, 85.000) um
   monitor: 6 M8 straps cross the footprint
   monitor: no V7 or V8 lies on the metal to be removed
   monitor: VDD strap at y = 73.500 um cut from x = 165.000 to 185.000 um
   monitor: VSS strap at y = 76.500 um cut from x = 165.000 to 185.000 um
   monitor: VDD segment (2.888, 72.500) to (165.000, 74.500) um meets M9 through 26 V8 arrays
   monitor: VDD segment (185.000, 72.500) to (230.500, 74.500) um meets M9 through 8 V8 arrays
   monitor: VSS segment (5.588, 75.500) to (165.000, 77.500) um meets M9 through 26 V8 arrays
   monitor: VSS segment (185.000, 75.500) to (233.280, 77.500) um meets M9 through 8 V8 arrays
   monitor: M8 open from (165.000, 71.500) to (185.000, 78.500) um

The DEF differs from the released one only in the M8 shapes of the two
straps.

.. image:: images/r12_monitor_window.png
   :alt: The keep-out on M8, V8 and M9 before and after the cut, with the keep-out, the bump footprint and the M8 clear area outlined

The keep-out area from (155, 55) to (195, 95) um on M8, V8 and M9, drawn by
eco/monitor_picture.py from the released GDS (left) and the cut one (right).
The keep-out is outlined in green, the bump's footprint in magenta and the
M8 clear area of the integration notes in teal.

Sign-off
--------

``signoff run signoff/xlat_monitor.toml`` gave SIGNOFF FAIL with 28 checks
passed. Two failed:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed, 432 s
           fail layer/M8: 2 changes: VDD (wire 2000 new at 2.888 73.5), VSS (wire 2000 new at 5.588 76.5)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xlat_monitor: run once with --record, and commit it

The ``layers`` key of the frozen table names the layers that are held, not
those that may change, so the first configuration held M8, the one layer
that the ECO changes, and no other. It now lists every routing and cut
layer of the layout but M8 (M1 to M7, V1 to V8 and M9). With that
configuration ``--only frozen`` passed 25 of 25 items: no port, cell,
connection, clock-tree cell, place, pin, outline or shape on those layers
changed, and two nets (VDD and VSS) count as rerouted. The record has no
row for the new configuration until a run with ``--record`` writes one,
which the closing run does.

Every slack item (36) and every grid, routing, LVS and power item reads as
in r11, to the last digit. The timing of the hand-off views equals r11's.

Drop
----

Static drop at the workload's power at TT (0.70 V), from the sign-off
command's analysis of each layout, compared pin by pin by
eco/compare_drop.py. The figure at 1.25 times is the measured drop scaled by
1.25. The limit is 3% at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layout
     - Worst drop
     - At 1.25 times
     - Worst within 10 um of the keep-out
     - Run
   * - VDD
     - release 1.1
     - 14.628 mV, 2.090%
     - 2.612%
     - 3.543 mV
     - r11
   * - VDD
     - cut
     - 14.630 mV, 2.090%
     - 2.612%
     - 3.527 mV
     - r12
   * - VSS
     - release 1.1
     - 11.348 mV, 1.621%
     - 2.026%
     - 2.590 mV
     - r11
   * - VSS
     - cut
     - 11.348 mV, 1.621%
     - 2.026%
     - 2.579 mV
     - r12

.. list-table:: Worst instances after the cut (taps, fill and row ends left out)
   :header-rows: 1

   * - Rail
     - Instance
     - Location (um)
     - Before (r11)
     - After (r12)
   * - VDD
     - ``u_payload_fifo.g_lane[2].u_ram.u_ram``
     - (72.06, 16.08)
     - 14.628 mV
     - 14.630 mV
   * - VDD
     - ``u_payload_fifo.g_lane[1].u_ram.u_ram``
     - (60.70, 16.08)
     - 13.981 mV
     - 13.982 mV
   * - VDD
     - ``u_payload_fifo.g_lane[3].u_ram.u_ram``
     - (88.42, 16.08)
     - 12.843 mV
     - 12.846 mV
   * - VSS
     - ``u_lookup.tag_ways[0].u_tag_ram.u_ram``
     - (7.62, 135.50)
     - 11.348 mV
     - 11.348 mV
   * - VSS
     - ``u_payload_fifo.g_lane[0].u_ram.u_ram``
     - (44.34, 16.08)
     - 11.176 mV
     - 11.176 mV
   * - VSS
     - ``u_lookup_tag_ways_0_u_tag_ram_u_ram_clk_clock_buffer``
     - (15.39, 156.06)
     - 11.028 mV
     - 11.028 mV

The worst VDD drop stays at the payload FIFOs on the south edge, about
100 um from the keep-out, and rises by 0.002 mV. The largest rise at any pin is
0.080 mV for VDD, at a filler cell at (84.40, 72.63) um, and 0.008 mV for
VSS. The worst pins within 10 um of the keep-out read 0.016 mV (VDD) and
0.011 mV (VSS) lower than before. Changes of this size were not traced
further. The planned cut passes the limit with the same margin as release
1.1, so no smaller opening was tried.

Own checks
----------

``make handoff-monitor`` wrote the views of the cut layout into
``build/flow/handoff_monitor``, and ``make check-handoff-monitor`` passed
(6 checks). ``make check-monitor-window`` passed 9 checks: no block metal
within 1.135 um of the M8 and M9 clear areas in the hand-off's GDS, no M9
over the footprint, no obstruction over the clear areas or in the keep-out
below M8 in the abstract, and the released DEF and GDS unchanged since
before the cut. ``make check-monitor-window-bad`` passed. It judged the
released layout, whose straps and abstract failed ``gds/M8`` and ``lef/M8``,
a copy of the cut GDS with each cut end 0.9 um short, which failed
``gds/M8`` alone, and a changed checksum, which failed ``released``. This
build had not signed off the released layout, so that target read the
released layout from r11's hand-off, which holds the same GDS.

Not run here: the released layout's own sign-off and hand-off on this
build, and a release run. The closing run does both configurations from a
clean clone.
