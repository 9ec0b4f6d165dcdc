r26: bounded clock tree, first run
==================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit
97c9ab1, which bounds the tree's wires at 60 um (``CTS_BUF_DISTANCE``) and
sharpens the clock gates in every layout (run r25). The released layout
and the grade met the project's clock check, and three faults were left
for the next run.

.. code-block:: text

   SIGNOFF PASS xlat: 28 passed           setup +78.0 ps SS, hold +7.9 ps FF
   SIGNOFF PASS xlat_fast: 28 passed      setup +40.1 ps SS, hold +6.0 ps FF
   SIGNOFF PASS xlat_compact: 28 passed   setup +6.2 ps SS, hold +4.4 ps (SS)
   SIGNOFF FAIL xlat_ecn: 28 passed; failed: frozen

   xlat     PASS clock_slew_slow_func  worst 47.7 ps at u_insert_aligner.carry_q[142]$_DFF_P_/CLK
            PASS macro_clock_slow      18 macro clock pins in their bands
   fast     PASS clock_slew_slow_func  worst 55.9 ps at u_register_file.u_teid_gate.u_icg/CLK
            PASS macro_clock_slow      18 macro clock pins in their bands
   compact  FAIL clock_slew_slow_func  2 gate pins, worst u_strip_aligner.u_newer_gate.u_icg/CLK 177.9 ps
            FAIL macro_clock_slow      8 of 18 macro clock pins outside their band

Faults and fixes
----------------

* The ECN layout failed the frozen check: the monitor layout's repair
  buffers have other names in the new tree (``rebuffer4601`` and
  ``rebuffer4602`` removed by the patch, ``rebuffer4502`` listed and
  absent). The list of exceptions is now written by
  ``make ecn-frozen-list`` (eco/ecn_frozen_list.py) from the ECO's cell list,
  which holds the same nine new flops and 64 removed cells. With it the
  frozen check passes on this run's ECN layout (11 of 11 items).
* The grade's hold at FF came out +6.0 ps, on ``s_axis_tdata[247]`` into
  the ingress register, under release 1.2's +6.5 ps that the grade must not
  fall below. Its ECO had padded the ends to 7.5 ps by its own reading
  (7.7 ps after routing, by the router's extraction), and sign-off read
  1.7 ps less. The grade's ECO now pads to 9 ps; on a rebuilt
  grade sign-off's slack check reads +7.47 ps at FF and +40.1 ps of setup.
* In the compact derivative the 60 um bound moved the leaf net of
  ``u_strip_aligner.u_newer_gate`` south-east of the first FIFO pair:
  driver at (84.9, 32.9), gate at (118.2, 10.3), and routing took the net
  round the pair with 236 um of wire. The gate read 48.3 ps on the
  placement's estimate and 177.9 ps routed. The derivative keeps its tree
  unbounded (its settings clear ``CTS_BUF_DISTANCE``), which rebuilds r25's
  derivative, with every clock pin under 60 ps and one template clock out
  of its band. Its setup margin here was +6.2 ps against r25's +21.4 ps.

The run ended with 68 of its 70 own steps passed: the monitor layout
(SIGNOFF PASS, 29 checks, with its drop, floorplan, hand-off and opening
checks) and every comparison of abstracts, openings and drop passed, and
the two failures were the ECN layout's sign-off and the derivative's clock
check above.
