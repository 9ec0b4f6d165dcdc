r25: register file repair, rebuilt layouts and their clock trees
================================================================

Two faults of the register file and its APB crossing, shared by every
configuration, were mended in the RTL (doc/design_review.rst, A1 and A2),
and every layout was rebuilt from it by the flow as it stood.

Faults and mend
---------------

With both resets at their minimum lengths, ``rst_n`` ended about 6 ns after
the fall, but the APB slave cleared its request only at the third ``pclk``
edge after ``presetn`` fell (20 to 30 ns). A request left high at power-up,
or by an access that the resets cut, was then taken by the register file as
a new access with the slave's unreset address and data. The ``_HI``
snapshot of the counters had no reset at all. The register file now has a
synchronizer of ``presetn`` on ``clk`` (``u_apb_reset_sync``): while it
shows ``presetn`` low, no request is copied and the ``clk`` reset keeps no
acknowledge. The snapshot's clock gate opens in reset and the reset clears
it. ``presetn`` is bounded at 1 ns (832 ps in the grade) into both of its
synchronizers.

Tests, before and after the mend
--------------------------------

``reset_both`` starts a write to ``CTRL``, ``COUNTER1_LO``,
``STAGE_CONTEXT3`` and an entry read in ``TABLE_CMD`` and lets both resets
fall 0.1 to 2.1 ns after the slave raises its request, then reads every
register and sends four tunneled packets; the reset runs and ``registers``
read the ``_HI`` snapshot after each reset. On the design before the mend:

.. code-block:: text

   reset_clk   ERROR rst_n of 4 cycles after a COUNTER2_LO read of high word 12345678:
               COUNTER2_HI read 12345678, expected its reset value 00000000
   reset_both  ERROR both resets 0.10 ns after the request of a write of 00000001 to 004:
               CTRL read 00000001, expected its reset value 00000000
   reset_both  (random start, seed 1) ERROR after both resets, order 0, before any _LO read:
               COUNTER0_HI read 8f59538e, expected its reset value 00000000

The write was carried out at delays of 0.10 to 1.10 ns, and the entry read
was copied again after the tag clear at every delay. With only the snapshot
mended the sweep still failed in both simulators and from three random
starts. With the whole mend all eleven runs pass in both simulators and
from random starts (seeds 1 to 3, and 1,200 seeds of ``reset_both`` in a
probe), and ``make bench-repair-bad`` fails each undone half with the lines
above.

The four-state reset check now makes five APB accesses after both resets.
On the synthesized netlist of the design before the mend ``apb_pready`` and
``apb_pslverr`` went unknown at the first access and stayed so:

.. code-block:: text

   XCHECK FAIL: apb_pready is unknown (X, bits 0) at 83300
   XCHECK FAIL: apb_pready is x 16 cycles of pclk into the read of CTRL at 233300
   XCHECK FAIL: 6 faults in the responses of 5 APB accesses

The register file's state, acknowledge and busy flops had taken the
unknown request after ``rst_n``. The RTL of that design passed the check,
because its case default returns the state to idle once the request falls.
With the mend the RTL, the synthesized netlist and the ECN layout's
synthesized netlist pass.

Layouts
-------

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit
f9049ec rebuilt all five layouts. The ECN patch was proved in its first
round on the new monitor layout; it adds the same nine flops and removes 63
dead cells, so the frozen table of signoff/xlat_ecn.toml lists them. The
sign-off command passed on four of the five before the run was stopped:

.. code-block:: text

   SIGNOFF PASS xlat: 28 passed             setup +46.3 ps SS, hold +7.4 ps FF
   SIGNOFF PASS xlat_fast: 28 passed        setup +43.8 ps SS, hold +6.6 ps FF
   SIGNOFF PASS xlat_ecn: 29 passed         setup +46.2 ps SS, hold +7.4 ps FF
   SIGNOFF PASS xlat_compact: 28 passed     setup +21.4 ps SS, hold +6.7 ps FF

The project's clock check failed on three layouts:

.. code-block:: text

   xlat     FAIL clock_slew_slow_func  36 of 12074 pins above 60 ps: 36 gate pins,
                 worst u_head_queue.g_entry[3].u_gate.u_icg/CLK 107.6 ps
            FAIL macro_clock_slow      3 of 18 macro clock pins outside their band:
                 context way 1 -86.8 ps, templates -86.1 and -86.5 ps
   fast     FAIL clock_slew_slow_func  2 of 12074 pins above 60 ps,
                 worst u_register_file.u_teid_gate.u_icg/CLK 76.6 ps
   compact  FAIL macro_clock_slow      u_lookup.u_template_low.u_ram/clk -85.7 ps (template, -80 to 0)

Cause and fix
-------------

The released layout's tree came out with five levels where the layout
before the mend had seven. Its root buffer (BUFx12) drove 14 loads across
the die: five leaf buffers, the six head-queue clock gates, and the clock
buffers of context way 1 and both templates, which had climbed to it. Its
output edge was 103 ps. Before the mend the root drove four loads and no
gate read over 59.6 ps on the placement's estimate. A change of two flops
had moved the tree builder to another topology, so the fix bounds the
tree rather than this one net.

The tree stage was rerun on r25's placement with each candidate, and each
gate's clock pin read at SS on the placement's estimate (which had read
109.9 ps where the routed layout read 107.6 ps):

.. list-table:: Clock gates over 60 ps at the tree stage, released layout
   :header-rows: 1

   * - Tree settings
     - Gates over 60 ps
     - Worst gate pin
     - Macro clocks out of band
   * - as built in r25
     - 36
     - 109.9 ps
     - 3
   * - gate sharpening (``XLAT_CLOCK_PIN_SLEW`` 50)
     - 31
     - 79.2 ps
     - not read
   * - buffers at most 60 um apart (``CTS_BUF_DISTANCE``)
     - 7
     - 71.1 ps
     - not read
   * - both, 40 um
     - 0
     - 45.7 ps
     - template low -89.5 ps
   * - both, 60 um
     - 0
     - 46.5 ps
     - none

Both at 60 um now hold for every layout (flow/config.mk): the grade's worst
gate at the tree stage reads 50.6 ps and the derivative's 48.3 ps, with no
gate over 60 ps. Run r26 is the closing run on them.

What was not run
----------------

The monitor layout's sign-off and the comparison lane were stopped when the
clock fault was found, and the hand-off views of r25's layouts were not
kept. The ``registers`` run does not catch the power-up snapshot in
Verilator's default zero start; the four-state and random-start runs do.
