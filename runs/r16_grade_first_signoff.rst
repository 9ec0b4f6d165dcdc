r16: first sign-offs of the 1.2 GHz grade
==========================================

``make FLOW_VARIANT=fast eco`` built the grade of commit 11db026 in the
project's checkout (the layout of run r15's attempt 2, routed, with the
ECO), and ``signoff run signoff/xlat_fast.toml -j 6`` judged it. Every check
passed but the record, since runs/signoff.csv had no row for the grade yet:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        15 of 15 items passed, 479 s
   PASS  slack        36 of 36 items passed, 623 s
   PASS  ir           2 of 2 items passed, 1532 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_ingress_gbps=307.7 bench_latency_cycles=14 synth_cells=36641 cell_area_um2=7320
     power_mw=113.46 period_ns=0.832 setup_slack_ns=0.019202 hold_slack_ns=0.005578 max_delays_ns=0.832
   SIGNOFF FAIL xlat_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The same commit rebuilt both released layouts (``make monitor`` in a clean
clone at eight threads) with r13's DEF checksums, eeb1f886... for release
1.1's layout and 3aa0e781... for the M8 opening.

Slack and hold
--------------

.. list-table:: Worst slack by mode and corner (ps), from the sign-off command's timing tables
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +19.2
     - +102.6
     - +147.2
     - +20.9
     - +11.8
     - +5.6
   * - shift
     - +585.5
     - +670.1
     - +714.5
     - +20.9
     - +11.8
     - +5.6

The worst setup end is the enable of the egress skid buffer's clock gate,
from ``m_axis_tready``. The worst hold end at FF is the scan input of
``u_apb_slave.address_q[0]``. Hold at FF is 0.9 ps under release 1.2's +6.5
ps, which the grade's plan does not allow. The ECO had padded ends under 6
ps in its own timing, which read this end 0.3 ps better than sign-off. The
grade's ECO now pads ends under 7.5 ps (``XLAT_ECO_HOLD_MARGIN`` in
flow/config_fast.mk), and the released layouts keep 6 ps.

Second run
----------

With that margin, ``make FLOW_VARIANT=fast eco SIGNOFF_THREADS=4`` on commit
cc2e0c0 rebuilt the grade from the floorplan. The ECO changed 51 cells and
ended at +7.4 ps of hold in its own timing. A rebuild of the same commit in
another clone gave the same DEF (f13c4478...). ``signoff run
signoff/xlat_fast.toml -j 6 --record`` then passed every check and wrote the
grade's rows of runs/signoff.csv:

.. code-block:: text

   figures: bench_ingress_gbps=307.7 bench_latency_cycles=14 synth_cells=36641 cell_area_um2=7320.2
     power_mw=113.46 period_ns=0.832 setup_slack_ns=0.019858 hold_slack_ns=0.006727 max_delays_ns=0.832
   SIGNOFF PASS xlat_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack of the second run by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +19.9
     - +102.7
     - +147.2
     - +21.9
     - +11.7
     - +6.7
   * - shift
     - +585.8
     - +670.3
     - +714.7
     - +21.9
     - +11.7
     - +6.7

Hold at FF is now +6.7 ps, at the data input of ``u_apb_slave.address_q[1]``.
The drop figures below are the same in both runs to 0.01 mV.

Drop
----

.. list-table:: Drop at the workload's power, 113.46 mW (estimate, the macros' power is assumed)
   :header-rows: 1

   * - Rail
     - Worst
     - Instance
     - At 1.25 times
   * - VDD
     - 15.74 mV, 2.25%
     - ``u_payload_fifo.g_lane[2].u_ram.u_ram`` at (72.06, 16.08) um
     - 2.81%
   * - VSS
     - 13.56 mV, 1.94%
     - ``u_lookup.tag_ways[0].u_tag_ram.u_ram`` at (7.63, 135.50) um
     - 2.42%

Release 1.2's grid drew 14.63 mV at lane 2 with 94.69 mW (r11). Scaled by
the power, 17.53 mV would be expected there without the grade's FIFO
straps, so they cut about 10% at sign-off, as the early analysis of r15
read. This comparison rests on the scaling and was not measured on a
layout of release 1.2's grid at the grade's power.

Not run
-------

The project's own checks were not run on the first run's layout, and no
hand-off was written from it. The closing run r17 rebuilds the second
run's layout and runs them.
