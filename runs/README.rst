Runs
====

Each row is one run of the flow on the full design at eight threads, with
the sign-off command at four. WNS and TNS are setup at the slow corner,
hold is the worst hold slack at the fast corner, both from the sign-off
command where it ran and from the flow's own report otherwise. Cells count
every placed instance but fill and taps. Overflow is the global router's
total in tracks after its first full route of the stage, and DRC is the
router's markers after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - r01
     - clock tree and hold repair
     - +57.4
     - 0
     - +7.8
     - 284
     - not routed
     - 7,371
     - 43,658
     - r01_first_placement.rst
   * - r02
     - GDS, whole sign-off (FAIL, 23 checks passed)
     - +98.8
     - 0
     - +2.7
     - not kept, and its layout scripts were never committed, so it cannot be rebuilt
     - 0
     - 7,565
     - 46,915
     - r02_first_signoff.rst
   * - r03
     - GDS, whole sign-off (FAIL, 27 passed)
     - not kept (as r02)
     - 0
     - −0.6
     - not kept (as r02)
     - 0
     - not kept (as r02)
     - not kept (as r02)
     - r03_hold_and_drop.rst
   * - r04
     - ECO and GDS, whole sign-off (FAIL on the record alone, 28 passed)
     - +64.5
     - 0
     - +5.1
     - 229, from its commit rebuilt to global route (r06)
     - 0
     - 7,521
     - 46,006
     - r04_eco_signoff.rst
   * - r05
     - make signoff with ``--record``: SIGNOFF PASS, every own check passes
     - +64.5
     - 0
     - +5.1
     - 229, as r04
     - 0
     - 7,521
     - 46,006
     - r05_signed_off.rst
   * - r06, chains along the tree
     - GDS, sign-off's slack check only
     - +116.6
     - 0
     - +4.4
     - 236
     - 0
     - 7,208
     - 40,523
     - r06_scan_order_and_channel.rst
   * - r06, wider template channel
     - GDS, sign-off's slack check only
     - +100.1
     - 0
     - +5.5
     - 19
     - 0
     - 7,322
     - 41,696
     - r06_scan_order_and_channel.rst

   * - r07
     - make signoff with ``--record``: SIGNOFF FAIL (crossings, slack), one own check failed
     - +81.8
     - 0
     - −1.0
     - 36
     - 0
     - 7,279
     - 41,442
     - r07_first_closing_run.rst
   * - r08
     - make signoff with ``--record``: SIGNOFF PASS, every own check passes
     - +81.8
     - 0
     - +2.1
     - 36
     - 0
     - 7,279
     - 41,449
     - r08_closing_run.rst
   * - r09
     - release 1.0: make signoff, then the sign-off command with ``--release``
     - +81.8
     - 0
     - +2.1
     - 36
     - 0
     - 7,279
     - 41,449
     - r09_release.rst
   * - r10, ECO on sign-off's parasitics
     - ECO on r09's layout, sign-off's slack check only; a closing run stopped after its second ECO
     - +81.8
     - 0
     - +6.5
     - 36
     - 0
     - not counted
     - not counted (r09's 41,449 and 27 cells changed)
     - r10_eco_parasitics.rst
   * - r11
     - make signoff with ``--record``: SIGNOFF PASS with the lock, every own check passes; then release 1.1 with ``--release``
     - +81.8
     - 0
     - +6.5
     - 36
     - 0
     - 7,280
     - 41,465
     - r11_closing_run.rst
   * - r12
     - metal-only ECO of r11's layout (M8 opening for the monitor), its own sign-off: FAIL on the frozen table's layers and the missing record row, 28 checks passed; frozen passes once fixed
     - +81.8
     - 0
     - +6.5
     - r11's
     - 0
     - 7,280
     - 41,465
     - r12_monitor_opening.rst
   * - r13
     - make signoff with ``--record`` from a clean clone: SIGNOFF PASS for the released layout and for the M8 opening with its frozen table, every own check passes (24 steps); then release 1.2 with ``--release`` on both configurations
     - +81.8
     - 0
     - +6.5
     - r11's
     - 0
     - 7,280
     - 41,465
     - r13_closing_run.rst
   * - r14
     - testbench only: the period probe, then the sign-off command's design, bench, gate-simulation, coverage and mutant checks with ``--record`` on release 1.2's rebuilt layouts (PARTIAL, every check run passed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - r13's layout
     - r13's layout
     - r14_bench_periods.rst
   * - r15
     - 1.2 GHz grade, placed trial: three attempts to global routing at 832 ps (release 1.2's settings; no flavour changes in repair; the grade's floorplan and grid), figures of the third
     - +19.7
     - 0
     - +6.7
     - 11 (1 at the end of the stage)
     - not run
     - 7,279
     - 41,580
     - r15_grade_placed_trial.rst
   * - r16
     - 1.2 GHz grade, routed with the ECO: sign-off FAIL on the record alone (hold at FF +5.6 ps), then with the ECO's 7.5 ps hold margin SIGNOFF PASS with ``--record``
     - +19.9
     - 0
     - +6.7
     - 11
     - 0
     - 7,320
     - 41,824
     - r16_grade_first_signoff.rst
   * - r17
     - make signoff from a clean clone: SIGNOFF PASS for xlat, xlat_monitor and xlat_fast, 38 of 39 own steps (the grade's hand-off read-back check fails), no release; figures of the grade (the released layout's are r13's)
     - +23.9
     - 0
     - +8.1
     - 18 (10 at the end of the stage)
     - 0
     - 7,317
     - 41,498
     - r17_closing_run.rst
   * - r18
     - 1.2 GHz grade: views rewritten on r17's layouts with joint inputs timed one at a time; grade rebuilt to the ECO with a second global route in OpenROAD (figures of the ECO's timing and the final stage's report)
     - +28.6
     - 0
     - +8.4
     - 18 (0 after the second route)
     - 0
     - 7,315
     - 41,492
     - r18_views_and_global_route.rst
   * - r19
     - make signoff with the release bars from a clean clone: SIGNOFF PASS for xlat, xlat_monitor and xlat_fast, 39 of 39 own steps, release 1.3; figures of the grade (the released layout's are r13's)
     - +22.5
     - 0
     - +9.0
     - 18 (0 after the second route)
     - 0
     - 7,317
     - 41,497
     - r19_release_1_3.rst
   * - r20
     - ECN functional ECO of the monitor layout to GDS, its sign-off with --record: SIGNOFF PASS for xlat_ecn (29 checks)
     - +81.8
     - 0
     - +6.4
     - not globally routed again; the patch's nets are routed incrementally
     - 0
     - 7,295
     - 41,615
     - r20_ecn_first_signoff.rst
   * - r21
     - make signoff with the release bars from a clean clone: SIGNOFF PASS for xlat, xlat_monitor, xlat_fast and xlat_ecn, 57 of 57 own steps, release 1.4; figures of the ECN layout (the others are r13's and r19's)
     - +81.8
     - 0
     - +6.4
     - not globally routed again (as r20)
     - 0
     - 7,295
     - 41,615
     - r21_release_1_4.rst
   * - r22
     - testbench only: mutant draws with seeds 2, 3 and 4 on xlat and xlat_ecn before and after the new tests, then the sign-off command's design, bench, gate-simulation, coverage and mutant checks with ``--record`` on all four configurations' rebuilt layouts (PARTIAL, every check run passed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - r21's layouts
     - r21's layouts
     - r22_mutant_draws.rst
   * - r23
     - compact derivative, placement and global route of three grids (placed trial); figures of attempt 1's placement, tree and detailed routing, and attempt 2's overflow
     - +75.4
     - 0
     - +9.3
     - 366 (0 after the second route)
     - 0
     - 7,051
     - 39,553
     - r23_compact_placed_trial.rst
   * - r24
     - compact derivative, five layouts to GDS with the ECO; the third and the fifth give SIGNOFF PASS (28 checks, --record on the fifth, commit 4e17085), the first fails on a clock pin; figures of the fifth, whose macro clock arrivals stay in signoff/pending
     - +57.7
     - 0
     - +6.3
     - 177 (0 after the second route)
     - 0
     - 7,362
     - 41,948
     - r24_compact_first_signoff.rst
   * - r25
     - register file repair, all five layouts rebuilt by make signoff with ``--record``: SIGNOFF PASS for xlat, xlat_fast, xlat_ecn and xlat_compact; the project's clock check failed on three (clock gates up to 107.6 ps, macro clocks out of their bands), and the run was stopped; figures of the 1.0 GHz layout
     - +46.3
     - 0
     - +7.4
     - 71
     - 0
     - 7,233
     - 41,144
     - r25_register_repair.rst
   * - r26
     - tree wires bounded at 60 um and gates sharpened, make signoff with ``--record``: SIGNOFF PASS for xlat, xlat_monitor, xlat_fast and xlat_compact, xlat_ecn failed its frozen check; 68 of 70 own steps; figures of the 1.0 GHz layout
     - +78.0
     - 0
     - +7.9
     - 92
     - 0
     - 7,270
     - 41,711
     - r26_bounded_tree.rst
   * - r27
     - closing run, make signoff with ``--record`` from a clean clone of 660997d: SIGNOFF PASS for all five configurations, 69 of 70 own steps, the one failure the derivative's clock check in signoff/pending; figures of the 1.0 GHz layout
     - +78.0
     - 0
     - +7.9
     - 92
     - 0
     - 7,270
     - 41,711
     - r27_closing_run.rst
   * - r28
     - make signoff with ``--record`` from a clean clone of a commit that put the record queue's pairs into the frozen bench's ``exceptions`` run (not kept): the lock check failed for xlat, xlat_fast and xlat_ecn on the two changed frozen files, every other check of the three passed; stopped before the monitor and derivative sign-off runs; layouts those of r27
     - +78.0
     - 0
     - +7.9
     - 92
     - 0
     - 7,270
     - 41,711
     - r28_frozen_bench.rst
   * - r29
     - closing run, make signoff with ``--record`` from a clean clone of 960aa10 with the added bench: SIGNOFF PASS for all five configurations, 72 of 73 own steps, the one failure the derivative's clock check in signoff/pending; figures of the 1.0 GHz layout, layouts those of r27
     - +78.0
     - 0
     - +7.9
     - 92
     - 0
     - 7,270
     - 41,711
     - r29_added_bench.rst

``signoff.csv`` is generated: the sign-off command writes it in a run with
``--record`` (``make signoff SIGNOFF_OPTIONS=--record``), here run r11 for
``xlat``, run r13 for ``xlat_monitor``, run r16 for ``xlat_fast`` and run
r20 for ``xlat_ecn`` and run r24 for ``xlat_compact``, and later runs are held to its figures. Run r27
wrote every row again, for the layouts built from the repaired register file. Run r14 renewed the bench figures of both with the new testbench,
and they came out unchanged, as did run r22's for all four. Run r29 wrote every row again, and none changed.
