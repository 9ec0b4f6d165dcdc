r17: closing run of the three configurations
============================================

``make signoff`` from a clean clone of commit ee70b68 beside the project's
own checkout, so that the lock check compares with the lock, with an empty
build folder, eight threads for the flow and four for each sign-off run.
The run builds release 1.2's layout and its M8 opening in one lane and the
1.2 GHz grade in another, side by side, and compares the grades' abstracts
and openings once both lanes are done. The record file was not renewed:
every configuration's figures were held to runs/signoff.csv.

The released layout's DEF has r13's checksum (eeb1f886...), and so has the
M8 opening's (3aa0e781...), so release 1.2 rebuilds unchanged. The run took
101 minutes. The grade's DEF (0f9d2ffb...) equals the one that a
rebuild of the same settings in another clone gave before.

.. code-block:: text

   SIGNOFF PASS xlat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xlat_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     figures: bench_ingress_gbps=307.7 bench_latency_cycles=14 synth_cells=36641 cell_area_um2=7317
       power_mw=113.53 period_ns=0.832 setup_slack_ns=0.023937 hold_slack_ns=0.008097 max_delays_ns=0.832
   SIGNOFF PASS xlat_monitor: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own steps
---------

.. code-block:: text

   PASS  eco                            520 s
   PASS  signoff-run                   2381 s
   PASS  handoff                         38 s
   PASS  check-handoff                   98 s
   PASS  check-handoff-bad               33 s
   PASS  check-slvt                       0 s
   PASS  check-drop                       0 s
   PASS  check-floorplan-final           90 s
   PASS  scan-sim                         5 s
   PASS  xcheck                           0 s
   PASS  xcheck-netlist                   1 s
   PASS  test-signoff-checks              1 s
   PASS  scan-sim-bad                    30 s
   PASS  xcheck-bad                       0 s
   PASS  xcheck-netlist-bad               4 s
   PASS  check-clock-tree               259 s
   PASS  check-clock-tree-bad            90 s
   PASS  monitor                         17 s
   PASS  signoff-run-monitor           2271 s
   PASS  check-drop-monitor               0 s
   PASS  check-floorplan-monitor         66 s
   PASS  compare-drop-monitor             9 s
   PASS  handoff-monitor                 37 s
   PASS  check-handoff-monitor          105 s
   PASS  check-monitor-window             4 s
   PASS  check-monitor-window-bad        12 s
   PASS  fast-eco                       535 s
   PASS  fast-signoff-run              2311 s
   PASS  fast-handoff                    37 s
   FAIL  fast-check-handoff             102 s
   PASS  fast-check-slvt                  0 s
   PASS  fast-check-drop                  0 s
   PASS  fast-check-floorplan-final      61 s
   PASS  fast-scan-sim                    5 s
   PASS  fast-xcheck-netlist              2 s
   PASS  fast-check-clock-tree          285 s
   PASS  check-pins-fast                  4 s
   PASS  check-pins-fast-bad              7 s
   PASS  check-monitor-window-fast        4 s
   38 passed, 1 failed

Every step of the project's own passed but one, ``fast-check-handoff``,
which stands in signoff/pending:

.. code-block:: text

   FAIL  timing/hold/slow         706 ports, largest gap -12.72 ps at apb_psel, 1 ports off
     apb_psel flat -26.25, view -38.97 ps
   FAIL  timing/hold/typical      706 ports, largest gap -8.97 ps at apb_psel, 1 ports off
   FAIL  timing/hold/fast         706 ports, largest gap -6.87 ps at apb_psel, 1 ports off

The path from ``apb_psel`` to ``u_apb_slave.request_q`` ends in the OA331x1
cell ``_62907_`` of the synthesized netlist, whose A1 and B1, and A2 and A3,
share nets. At SS the router's timer, which writes the timing views, times
its B1-to-Y fall at 17.8 ps, and the sign-off timer at 30.8 ps, with the
same input edge and load (read in both on the grade's layout of r16). The
views therefore read that input's hold 12.7 ps low. Views written by
OpenROAD's own timer from the same layout and parasitics read the same
hold 6.7 ps high and missed the outputs' setup by up to 68 ps, so they were
not kept. The released layout's path into the same register enters its
OA331 at another pin, and its views pass.

The grade
---------

.. list-table:: Worst slack of the grade by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +23.9
     - +104.7
     - +149.3
     - +33.9
     - +18.8
     - +8.1
   * - shift
     - +583.5
     - +668.7
     - +713.7
     - +33.0
     - +18.8
     - +8.1

The worst setup end is still the enable of the egress skid buffer's clock
gate from ``m_axis_tready``, and the worst hold end at FF is the write data
of context macro 3. Against r16, setup gained 4.0 ps and hold at FF 1.4 ps,
after the tree step put the APB slave's two clock gates behind a buffer of
their own, sized up four leaf buffers and the clock gates of two counters.

.. list-table:: The grade's figures by stage
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
     - Tree and hold repair
     - Final
   * - setup at SS (ps)
     - missed by 21, by synthesis's estimate
     - +5.5
     - +11.0
     - +23.9 (sign-off)
   * - cell area (um2)
     - 5,715.5
     - 7,100.3
     - 7,272.9
     - 7,317
   * - SLVT share
     - 11.3%
     - 9.8% (3,957 of 40,183)
     - 9.6% (3,961 of 41,441)
     - 9.5% (3,961 of 41,498)

Global routing overflowed by 18 tracks at its first full route and by 10
tracks at the end of the stage, in ten single gcells at the keep-out's
corners, by the high template's channel and over the FIFOs (the crosses
below). The template channel's mouth, 70 tracks in r15's attempt 1, holds
none. Detailed routing ended with no violation, and this overflow stands in
signoff/pending, since the grade's plan asks for none.

.. image:: images/r17_grade_congestion.png
   :alt: Routing congestion of the grade at global route, with ten crosses at single gcells

The drop at the workload is 15.74 mV (2.25%) on VDD at FIFO lane 2 and
13.57 mV (1.94%) on VSS at tag macro 0, 2.81% and 2.42% at 1.25 times, with
3% allowed. The clock check passed at every corner and mode: the worst
clock pin reads 48.3 ps at SS, templates arrive 27 to 67 ps and FIFOs 13 to
42 ps before the registers' mean, tags and contexts within 15 ps of it. The
grade's abstract matches release 1.2's in every signal pin, the outline, the
M8 and M9 supply metal outside the monitor's footprint, and the keep-out,
and its opening passes the opening check.

.. image:: images/r17_grade_layout.png
   :alt: Final layout of the 1.2 GHz grade with the cells coloured by unit, the template macros each with a channel of its own

The grade's final layout, drawn by flow/picture_units.tcl, coloured by unit
as the README's picture of release 1.2.

Not run
-------

``signoff run --release`` was not run, since no release is named while an
own check fails. The period probe and the testbench's bad cases were not
run again; the testbench is the locked one of r14.
