r18: the grade's timing views and its global-route overflow
=============================================================

Run r17 left two items of the 1.2 GHz grade open: its timing views read
``apb_psel``'s hold up to 12.7 ps below flat timing, over the read-back
check's 6 ps, and its global routing ended with 10 tracks of overflow. This
run found the cause of each and fixed both. The views were rewritten on r17's
layouts (clone of ee70b68, its build kept); the global route was tried on
the grade's flow at 4 to 8 threads and then rebuilt at 1f2938c at eight
threads, with the ECO and a whole grade sign-off.

Timing views
------------

The hold path from ``apb_psel`` ends in the cell ``_62907_`` (OA331x1),
whose inputs A1 and B1, and A2 and A3, share nets. Both timers give each of
its seven conditional B1-to-Y fall arcs 32.4 to 35.6 ps alone
(``report_dcalc``), but on the path the router's timer read 17.8 ps and the
sign-off timer 30.8 ps. The router's timer lets inputs that carry one signal
switch together by default, which hastens the gate, and the sign-off timer
and a top that reads the views time each input alone. With the router's
timer set to time them one at a time in the hand-off sessions
(tools/view_timer.tcl), the views of all three configurations read back
within 1 ps of flat timing at every corner:

.. list-table:: Largest gap of view against flat port slack (ps), read-back check, r17's layouts
   :header-rows: 1

   * - Configuration and check
     - SS
     - TT
     - FF
   * - grade hold, before
     - -12.72 (apb_psel)
     - -8.97 (apb_psel)
     - -6.87 (apb_psel)
   * - grade setup, before
     - -3.67 (s_axis_tlast)
     - -2.58 (s_axis_tlast)
     - -2.02 (s_axis_tlast)
   * - grade hold, after
     - +0.88
     - +0.55
     - +0.39
   * - grade setup, after
     - +0.96
     - +0.44
     - -0.32
   * - xlat and xlat_monitor hold, after
     - -0.44
     - -0.37
     - -0.34
   * - xlat and xlat_monitor setup, after
     - -0.60
     - -0.35
     - -0.44

The read-back check's pessimistic bound is therefore tightened from 6 to
2 ps, the same as its optimistic one, and the bad view is still rejected.
Views written by OpenSTA's ``write_timing_model`` from the same layout and
constraints were tried again: their clock-to-output arcs read 34 ps
(``pclk``) and 68 ps (``clk``) later than flat timing, with or without the
derates, so they were not kept.

Global-route overflow
---------------------

The grade's global router stopped its rounds with the report
``10 gcell edges exceed the adjusted capacity by 10 tracks; all have free
tracks``: it ends once each edge over its derated capacity still has a
physical track free, whatever number of rounds it is given. The ten edges
lay apart (at the keep-out's corners, beside the high template and at FIFO
lane 2's pins), each one track over. Two changes of the layout were tried
and judged at global route:

.. list-table:: Trials on the grade's placement, overflow in tracks
   :header-rows: 1

   * - Trial
     - First full route
     - End of the stage
   * - flow as in r17 (rebuilt at e00d734)
     - 18
     - 10
   * - placer's routability target 0.9 in place of 1.0
     - 22
     - 21
   * - on the layout of the row above, cells around each overflowing gcell padded by one or two sites, then placed and routed again, four rounds
     - 21 at the start
     - 30 and 68
   * - OpenROAD's global router on the same tree-stage layout, the platform's 25% layer adjustments
     - 0, in five extra rounds
     -
   * - second global route in OpenROAD on the stage's repaired layout (commit 1f2938c)
     - 18
     - 0, in four extra rounds

Both layout changes moved the overflow rather than ending it. OpenROAD's
router, on the same DEF with the same settings, goes on until no edge is
over, so the grade's stage now ends with a route in OpenROAD
(flow/grt_open.tcl), and the detailed router reads its guides
(flow/route_guides.tcl). It routed them with 0 violations. The released
layouts keep their own global routes and r13's checksums.

.. code-block:: text

   Full route of the stage (final congestion table in 5_1_grt_open.log):
     total overflow: 0 tracks
     layer    resource     demand    usage  overflow
     M2         658017     174413   26.51%         0
     M3         842874     289761   34.38%         0
     M4         666112     172584   25.91%         0
     M5         697008     130663   18.75%         0
     M6         588761      98940   16.80%         0
     M7         537605      26713    4.97%         0

.. image:: images/r18_grade_congestion.png
   :alt: Routing congestion of the grade's guides at global route, with no gcell marked as overflowing

The ECO then read setup +28.6 ps and hold +8.4 ps on the sign-off
command's parasitics (r17: +23.9 and +8.1 ps at sign-off).
