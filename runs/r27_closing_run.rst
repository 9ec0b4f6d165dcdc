r27: closing run of the repaired layouts
========================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit
660997d with an empty build folder, eight threads for the flow and four for
each sign-off run. The run built the monitor layout and the grade first,
then ran the released, grade, ECN and compact lanes side by side and
compared the layouts at the end. It wrote every row of runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS xlat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xlat_monitor: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xlat_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xlat_ecn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xlat_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

69 of the 70 steps of the project's own passed. The one that failed is the compact derivative's clock check,
which stands in signoff/pending:

.. code-block:: text

   PASS  clock_slew_slow_func     worst 55.8 ps at u_register_file.g_context[1].u_gate.u_icg/CLK of 12083 clock pins
   FAIL  macro_clock_slow         1 of 18 macro clock pins outside their band:
                                  u_lookup.u_template_low.u_ram/clk -85.7 ps (template, -80 to 0)
   PASS  macro_clock_typical      18 macro clock pins in their bands
   PASS  macro_clock_fast         18 macro clock pins in their bands

Layouts
-------

Each layout rebuilt with the DEF of the run that first built it with these
settings: the 1.0 GHz and monitor layouts and the ECN layout as r26, the
grade as the trial of its 9 ps hold padding, and the derivative as r25.

.. list-table:: The five layouts in this run
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - Grade
     - ECN
     - Compact
   * - setup at SS, func / shift
     - +78.0 / +785.6 ps
     - +40.1 / +633.4 ps
     - +78.1 / +785.6 ps
     - +21.4 / +804.9 ps
   * - hold at FF
     - +7.9 ps
     - +7.5 ps
     - +7.9 ps
     - +6.7 ps
   * - worst clock pin at SS
     - 47.7 ps
     - 55.9 ps
     - 47.7 ps
     - 55.8 ps
   * - drop at 1.25 times, VDD / VSS
     - 2.612% / 2.027%
     - 2.814% / 2.426%
     - 2.612% / 2.027%
     - 1.661% / 2.058%
   * - power at the workload
     - 94.69 mW
     - 113.83 mW
     - 94.74 mW
     - 95.45 mW
   * - cells placed, synthesized
     - 41,711, 36,282
     - 41,276, 36,370
     - 41,842, 36,231
     - 42,281, 36,231
   * - flip-flops, all in the chains
     - 11,928
     - 11,928
     - 11,937
     - 11,937
   * - SLVT share
     - 3.6%
     - 5.0%
     - 3.7%
     - 4.2%
   * - line rate, latency
     - 256.0 Gb/s, 14 cycles
     - 307.7 Gb/s, 14 cycles
     - 256.0 Gb/s, 14 cycles
     - 256.0 Gb/s, 14 cycles

The ECN patch was proved in its first round. It adds 133 gates, 9 scan
flops and 53 buffers that shield start nets, removes 64 dead cells and
moves none; its 59 changed ends keep at least +144.3 ps of setup and
+15.6 ps of hold.

.. list-table:: DEF checksums of this run (sha256, first 16 digits)
   :header-rows: 1

   * - Layout
     - DEF
   * - 1.0 GHz (xlat)
     - 88da5f091be39f68...
   * - monitor (xlat_monitor)
     - 49060ee5b14e4c93...
   * - grade (xlat_fast)
     - 2eabd02a1b1458bf...
   * - ECN (xlat_ecn)
     - 9d33cdc7e57660d1...
   * - compact (xlat_compact)
     - 0a75bc64c12ad7a9...

The hand-off manifests of the 1.0 GHz and monitor layouts note files
changed in the clone while the views were written: runs/signoff.csv, which
the run's ``--record`` rewrote, and the README's layout picture, renewed
from this run's 1.0 GHz layout.

What was not run
----------------

The release bars (``--release``) were not applied, since the derivative's
open item would fail them. No mutant seed other than the sign-off
command's default was drawn, and the period probe of the bench was run
only on the reset runs and ``registers`` (r25).
