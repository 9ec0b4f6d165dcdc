r01: first placement of the full design
=======================================

The first synthesis, floorplan, placement, clock tree and hold repair of
the full-size RTL, at the flow of commit 1810a03 with the RTL of commit
015d03f, eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - Slow WNS
     - Fast hold
   * - synthesis
     - 36,191 (11,926 registers)
     - 16,817 with macros
     -
     - estimate +13 ps
     -
   * - placement
     - 39,739 and 5,910 taps
     - 7,033 and 11,167 of macros
     - 50.6%
     - +62.5 ps
     -
   * - clock tree and hold repair
     - 43,658 and 5,910 taps
     - 7,371
     - 51.6%
     - +57.4 ps
     - +7.8 ps

The die is 235.44 x 159.84 um. The tag-to-context path (tag ``rd_out``
through parity, compare and way select to the context ``ce_in``) had
+172.8 ps after placement and +99.9 ps after the clock tree. The worst
setup paths after the tree were the one's complement sums of the
translator (``checksum_q``, ``l4_delta_q``) and the 64-bit counters, each
a ripple of about 16 full adders. Global routing showed an overflow of 284,
with the worst spot at 114% at the mouth of the template macros' channel.

Sizing
------

At ``HEADER_WINDOW_BYTES`` = 128 the placed count after the tree and hold
repair is 43,658 cells and 5,910 taps, 49,568 in all, about 1% below the
planned 50,000. A larger window only stores bytes that no check reads and
delays the record, so the parameter stays at 128.

Decisions
---------

With every flip-flop in LVT the early drop analysis read 3.2% against the
2.4% limit, so the flip-flops are taken in RVT and the logic in LVT, and
timed placement keeps the flavour it is given. The early drop analysis
from the bump feed points then read 1.68% on VDD and 2.30% on VSS, with
default activity. SLVT was 3% of cells.
