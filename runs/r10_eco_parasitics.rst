r10: ECO on sign-off's parasitics
=================================

Run r08 lost slack against r05 in two places, so the closure aim of losing
no slack in either mode was not met. Hold at FF fell from +5.1 to +2.1 ps,
and setup in ``shift`` at SS from +781.9 to +762.9 ps. This run found the
cause of each on r09's routed layout, tried the fix there with the sign-off
command's slack check alone, and then stopped a first closing run that
showed a fault of the make rules.

Hold at FF
----------

The worst hold ends are the write-data pins of context macro 0, whose clock
comes 18 ps after the registers' mean. The ECO stage decided which ends to
pad with the router's own extraction, which read these ends about 3 ps
better than the sign-off command does. Read with the command's own
parasitics (``signoff run --only parasitics``), the ECO's timer gave the
same figure as sign-off to 0.2 ps:

.. code-block:: text

   sign-off, r09 layout       wd_in[67]  +2.1 ps
   ECO timer, own extraction             +5.2 ps  (nothing under the 5 ps margin, layout kept)
   ECO timer, sign-off's SPEF wd_in[64]  +1.9 ps

The ECO stage now has the sign-off command extract the final layout first
and repairs from those parasitics, with a margin of 6 ps for the new cells'
wires, which are estimated until they are routed.

Setup in shift
--------------

The shift mode's worst path is the 1 ns bound from the APB slave's address
registers into the register file. Since full scan the capture registers
are scan flops, whose setup time grows with the edge at D:

.. code-block:: text

   u_apb_slave.address_q[2]/QN     SDFHx1   113 ps
   _51815_/Y                       INVx1     65 ps   edge 109 ps at D
   u_register_file.access_address_q[2]/D    setup 54 ps    slack +762.9 ps

The ECO stage now gives each driver of an edge slower than 50 ps at a
crossing's capture register the smallest stronger cell of the same kind and
threshold voltage that brings the edge under the limit. On r09's layout it
resized eleven inverters (INVx1 to INVx2 up to INVx5).

Trials on r09's layout
----------------------

Both fixes together on r09's routed layout, judged by ``signoff run
--only slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - edge limit 60 ps
     - edge limit 50 ps
   * - hold at FF (SS, TT)
     - +2.1 ps (+17.6, +18.3)
     - +6.6 ps (+29.0, +19.0)
     - +6.5 ps (+29.0, +19.0)
   * - setup at SS, ``func`` and ``shift``
     - +81.8 ps, +762.9 ps
     - +81.8 ps, +784.0 ps
     - +81.8 ps, +785.7 ps
   * - cells changed by the ECO
     - 0
     - 26
     - 27

At 60 ps the routed edge of two inverters came out at 67 ps and the shift
setup only 2 ps above r05, so the limit was set to 50 ps. Beyond that the
larger inverters load the source register, and the gain is small.

The stopped closing run
-----------------------

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit
7c109ce ran the ECO step as planned (38 cells padded or resized, hold from
-4.3 to +8.6 ps in the ECO's own timing). The sign-off step then ran the ECO
a second time, since it named the ECO target as a prerequisite and that
target had no output of its own. The second pass extracted the changed
layout again and resized five of the inverters once more, because their
routed edges came out between 50.5 and 52.8 ps. The run was stopped there.
The ECO stage now writes ``6_eco.txt`` and follows the final stage's stamp,
and it restores the final files from copies of the routed layout before it
starts, so it never works on its own result (commit 326c001). On a rebuild
of the layout a second ``make eco`` then did nothing, and the single ECO gave
hold at FF +6.5 ps, setup +81.8 ps and shift setup +785.7 ps by the sign-off
command's slack check. The closing run r11 follows.

Not run here: no whole sign-off run; r11 gives it.
