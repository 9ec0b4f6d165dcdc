r15: placed trial of the 1.2 GHz grade
======================================

The grade is release 1.2's RTL timed at an 832 ps ``clk`` in the same
outline. The plan stops it at the first placed trial unless the worst
setup slack at the slow corner is within about 5% of the period (-42 ps).
It names the tag-to-context path, the translator's sums, the 64-bit
counters and the ports as the long paths, and predicts about -68 ps for the
first of them.

Each attempt was rebuilt in a clone of commit c18d627, with the stage
report's counter class as in the next commit, from an empty folder of the
grade, at eight threads. The attempts differ only in settings given on the
make command line, which override those of flow/config_fast.mk:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Attempt
     - Settings
   * - 0
     - release 1.2's floorplan, grid and repair settings at 832 ps (``SKIP_VT_SWAP=0 XLAT_TEMPLATE_CHANNELS=shared XLAT_FIFO_STRAPS=0``, feed points without the M8 opening)
   * - 1
     - as 0, with no repair step changing a cell's flavour (``SKIP_VT_SWAP=1``)
   * - 2
     - the grade as committed: as 1, with a channel for each template macro, M6 and M7 straps over the payload FIFOs, and the M8 opening over the monitor's bump drawn by the grid step

Synthesis is the same in all three: 36,655 cells (36,144 at 1.0 GHz),
5,715.5 um\ :sup:`2` of cells, 11.3% SLVT (4,126 cells), with its own
estimate of the layout missing 832 ps by 21 ps.

Setup by class
--------------

Worst setup slack in ps at the slow corner from the stage reports, with the
count of failing ends in brackets. At placement the clocks are ideal. After
the tree they are propagated, and setup and hold are repaired at both
corners.

.. list-table::
   :header-rows: 1

   * - Attempt, stage
     - Tag to context
     - Translator sums
     - Counters
     - Ports
     - Others (unit)
   * - 0, placement
     - -91.1 (4)
     - -4.6 (3)
     - +43.5
     - +57.2
     - -154.6 (183) ``u_lookup``
   * - 0, tree
     - +30.6
     - +21.2
     - +52.2
     - +4.6
     - +4.8 ``u_parser``
   * - 1, placement
     - +62.1
     - +42.3
     - +77.3
     - +57.7
     - +24.0 ``u_parser``
   * - 1, tree
     - +65.5
     - +32.8
     - +76.5
     - +14.5
     - +23.1 ``u_patch``
   * - 2, placement
     - +68.1
     - +59.5
     - +80.2
     - +48.6
     - +5.5 ``u_encapsulator``
   * - 2, tree
     - +56.5
     - +26.0
     - +76.0
     - +10.9
     - +26.4 ``u_patch``

In attempt 0 the floorplan's repair, which runs before flow/floorplan.tcl
stores the setting that keeps each cell's flavour, mended one failing end
by resizing 23,356 cells, 22,736 of them from LVT to RVT. The placed
netlist held 35,928 RVT cells against 11,926 flip-flops, and placement
missed by 154.6 ps (``u_lookup.hit_q[0]`` to the template address). With no
repair changing a flavour (attempt 1) the floorplan's repair only sized up
7,229 cells, and placement met 832 ps with 24.0 ps to spare. The worst path
after the tree is then ``m_axis_tready`` to the egress clock gates' enable
(+14.5 ps). The tag-to-context path holds +62 to +68 ps, against the
plan's -68 ps: synthesis at 832 ps and the repair at both corners shortened
it, so none of the plan's other levers (SLVT on the critical cones, skew
scheduled between tags and contexts) was needed.

Global routing and congestion
-----------------------------

Attempt 1 overflowed global routing by 70 tracks at its first full route
and by 68 at the end of the stage, most at the south mouth of the template
macros' shared channel, where about 1,040 M4 pins leave through 10 um.

.. image:: images/r15_congestion_shared.png
   :alt: Routing congestion of attempt 1, with the crosses of the overflow at the template channel's mouth

Attempt 2 places both templates R0, pins to the west, each with a 6.76 um
channel of its own (the high template between the context macros and the
low one), so each mouth takes half of the wires. Its first full route
overflowed by 11 tracks and the end of the stage by 1 track, in one gcell at
(139.7, 42.2) um, away from every channel. Setup at global route was +19.7
ps.

.. image:: images/r15_congestion_apart.png
   :alt: Routing congestion of attempt 2, with one cross in the south centre

Both pictures were drawn by flow/picture_congestion.tcl from the global
routes of these runs.

Early drop
----------

The early analysis at placement runs at the typical corner with the grade's
macro access power (3.6 and 1.8 mW). Attempts 0 and 1 read VDD 16.89 and
16.92 mV (2.41% and 2.42%, over the 2.4% allowed at the workload) at payload
FIFO lane 2, (72.06, 16.08) um. Two ways to cut it were tried in the
project's build folder, each once from the floorplan with the settings of
attempt 1 and the templates' own channels:

.. list-table::
   :header-rows: 1

   * - FIFO pairs from x (um)
     - Extra straps
     - VDD worst (mV)
     - VSS at the FIFOs (mV)
   * - 40.16 and 67.88 (release 1.2)
     - none (attempt 1)
     - 16.92, lane 2
     - 14.76, lane 0
   * - 33.0 and 80.0
     - none
     - 14.35, lane 2
     - 18.52, lane 0
   * - 37.6 and 80.0
     - none
     - 14.90, lane 2
     - 18.42, lane 0
   * - 40.16 and 67.88 (release 1.2)
     - M6 and M7 over the FIFOs (attempt 2)
     - 14.94, lane 2
     - 15.05, lane 0

Moving the lanes between a VDD and a VSS site cut VDD by 12% but moved the
worst drop to VSS at lane 0, as the design review's case G4 expects. M6
straps midway between the others across the FIFOs' height and M7 straps
midway across their width cut VDD at lane 2 by 11.7% with the FIFOs where
release 1.2 has them, and VSS at lane 0 rose by 0.3 mV, so the grade keeps
those places. The worst VSS
figure of attempt 2 at placement, 17.09 mV at the clock gate
``u_ingress.u_beat_gate.u_icg``, comes from the clock gates' loads before
the tree: release 1.2 read 16.30 mV at a clock gate at this stage and 11.35
mV at sign-off.

Not run
-------

Attempt 0 was not taken to global routing. The FIFO trials were run once
each in the project's build folder and not rebuilt from a commit. No
synthesis at another effort or with other Vt rules was tried, since the
placed timing met the period.
