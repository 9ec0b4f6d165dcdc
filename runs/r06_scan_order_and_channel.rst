r06: full scan, chains along the tree, and the template channel
================================================================

Trials of the flow at eight threads on the RTL of commit 1546744, judged
at the tree stage and at global route and taken on to routing where they
looked right. They decided the layout of commits a543d3f to 2adb3f6. The
baseline is the layout of r05 (commit 60ca962), whose global-route figures
were not kept at the time: that commit was rebuilt to global route at
eight threads for this record, and gave the same netlist.

Full scan and chain order
-------------------------

In r05 the scan swap left out the synchronizer stages and the registers
that capture data from the other clock (87 flops), and stitching ordered
the chains by location at the first global placement, before the clock
tree existed. Neighbours in a chain then sat under different leaf buffers,
and the hold repair of the shift paths took 5,207 buffers.

Every flop is now swapped. Stitching puts each synchronizer's first stage
right ahead of its own second stage in the chain of its clock, so no chain
ends on a first stage and a first stage feeds only its second stage. After
the tree is built, the chains are read back from the scan ports and laid
out again leaf net by leaf net, in the order of a walk down the tree, and
cut into seven even chains on ``clk`` and one on ``pclk``:

.. code-block:: text

   scan_reorder: 11840 flops on clk under 428 leaf nets
   scan_reorder: 86 flops on pclk under 8 leaf nets
   scan_reorder: before, 3338 of 11918 chain links within one leaf net
   scan_reorder: after, 11476 of 11918 chain links within one leaf net
   report: hold buffers by path end: scan 7, register 596, macro 9, port 0, other 9

The last line is the tree stage's report of the first trial: 7 hold
buffers on scan paths, against 5,207 at the end of r05.

Hold repair at global route
---------------------------

Taken to routing, that trial ended with 2,122 hold buffers, because the
stock global-route step repairs every end to the 8 ps margin once more.
It inserted 1,501 buffers for 167 ends that missed by up to 7 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 167 endpoints with hold violations.
   ...
       final |       9 |    1501 |            0 |    +0.5% |   9.797 |   0.000 | ...
   [INFO RSZ-0032] Inserted 1501 hold buffers.

The stock repair is now skipped, and the global-route hook repairs design
rules, setup and the hold ends under a few picoseconds. With a margin of 4
ps the routed layout had 763 hold buffers (10 on scan paths), and the
sign-off command's slack check passed at every corner of both modes:
setup +116.6 ps and hold +4.4 ps at the fast corner in ``func``, against
+64.5 and +5.1 ps in r05. The margin is now 6 ps.

Template channel
----------------

Global routing overflowed in every layout so far, always in the channel
between the two template macros and at its south end, where more than a
thousand M4 pins of the two macros face each other across 5.78 um:

.. code-block:: text

   Total          3985703        892142           22.38%             2 /  6 / 229
   [INFO GRT-9011] Tightest area (197.2, 109.4) (199.5, 111.7) um: 109% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - Trial
     - Channel
     - Below the channel
     - Overflow at global route
   * - r05, rebuilt
     - 5.78 um
     - as placed
     - 229
   * - full scan, chains along the tree
     - 5.78 um
     - as placed
     - 236
   * - cells under the channel held to 40%
     - 5.78 um
     - 40%
     - 198
   * - pair moved west to x = 156.28 um
     - 10.0 um
     - as placed
     - 120
   * - both
     - 10.0 um
     - 40%
     - 19

The pair now starts at x = 156.28 um, 3.5 um east of the context macros,
which gives the channel the 10 um that the floorplan asks for, and the
cells in the 12 um below its mouth are held to 40%. The 19 tracks left are
all at the channel's south end, and the router ended with 0 violations.

Moving the pair changed the clock tree. The north macros now hang from the
net one level below the root and still reach their clock 18 to 35 ps after
the registers, where r05 had them within 12 ps, so hold repair put about
1,000 buffers on macro inputs. The routed layout of this trial had 41,696
cells, 1,738 of them hold buffers (4 on scan paths, 601 on register data
pins, 1,060 on macro pins).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - chains along the tree, 4 ps at global route
     - with the wider channel (layout of 2adb3f6)
   * - flops in the chains
     - 11,839 of 11,926
     - 11,926 of 11,926
     - 11,926 of 11,926
   * - hold buffers, of them on scan paths
     - 6,232, 5,207
     - 763, 10
     - 1,738, 4
   * - cells (taps and fill aside)
     - 46,006
     - 40,523
     - 41,696
   * - cell area
     - 7,521 um2
     - 7,208 um2
     - 7,322 um2
   * - global-route overflow
     - 229
     - 236
     - 19
   * - router violations
     - 0
     - 0
     - 0
   * - setup, hold (sign-off's slack check)
     - +64.5 ps, +5.1 ps
     - +116.6 ps, +4.4 ps
     - see r07

The shift mode's worst setup fell from +781.9 to +763.9 ps in the second
trial. It is the 1 ns bound on the APB address crossing, whose capture
registers are now scan flops with a longer setup time.

Not done in these trials: no whole sign-off run, which r07 gives, and no
attempt yet to bring the north macros' clock back in line with the
registers after the move of the template pair.
