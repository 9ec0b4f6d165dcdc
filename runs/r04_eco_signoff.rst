r04: ECO, credit fix and the denser top grid
============================================

The layout of commit 8edc6dc (RTL of commit 1546744), with the ECO stage
on the routed database, taken through a whole sign-off run at four
threads. Every check but the record passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   ERROR record       runs/signoff.csv has no row for xlat: run once with --record, and commit it
   SIGNOFF FAIL xlat (not signed off): 28 passed; failed: record

Causes and fixes
----------------

Between r03 and r04 the drop at the payload register files crept back to
2.40% on VDD once the power window covered only the sustained traffic. The
register files sit on the south edge about 50 um from the nearest VDD
bumps and draw about 7 mW each with their Liberty power and the
specification's 1.5 mW. The M8 and M9 straps now alternate every 3 um from
7.5 um in, at the layer's widest 2 um, so each bump footprint holds three
or four straps of its own net, and the M5 straps are doubled across the
register files. The separate VDD straps around the keep-out no longer fit
between the denser straps, and the mesh itself now runs close round the
keep-out.

The one hold miss of r03, at ``s_axis_tdata[229]``, was repaired by the
ECO stage. The packet-limit run showed that a seventh packet was taken
while the oldest one's last beat waited in the egress registers, so the
credit now returns on the egress handshake (commit 1546744). The workload
still measures 256 Gb/s and 14 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup slack, slow corner
     - not kept
     - +64.5 ps
   * - hold slack, fast corner
     - −0.6 ps
     - +5.1 ps
   * - drop, worst rail
     - within 2.4%
     - 2.09%
   * - power at the workload
     - not kept
     - 94.7 mW, of which 80.9 mW in the macros
   * - clock skew at the registers
     - not kept
     - 62 ps
   * - cell area
     - not kept
     - 7,521 um2, utilization 52.4%

Not checked here: the record, which needs a run with ``--record``.
