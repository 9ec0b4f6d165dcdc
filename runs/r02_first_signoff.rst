r02: first whole sign-off of the routed block
=============================================

The first route to GDS and the first whole run of the sign-off command,
four threads. The routed block met setup at the slow corner with +98.8 ps
and hold at the fast corner with +2.7 ps, and 23 checks passed.

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.6294 % (at most 2.4), 25.4 mV at u_payload_fifo.g_lane[2].u_ram.u_ram (72.06, 16.08)
           fail drop/VSS: 3.102 % (at most 2.4), 21.7 mV at u_payload_fifo.g_lane[0].u_ram.u_ram (44.34, 16.08)
   FAIL  gatesim      2 of 20 items passed
           fail synth/test=workload: ... ERROR egress keep 7cc2c7e8 on a beat that is not the last
   FAIL  structure    5 of 6 items passed
           fail unread_input: s_axis_tuser[11] ... s_axis_tuser[15]
   ERROR mutants      Yosys cannot read the RTL: ... unexpected TOK_IMPORT
   ERROR coverage     ... NBA region did not converge
   SIGNOFF FAIL xlat (not signed off): 23 passed; failed: coverage, mutants, gatesim, structure, ir, record

Causes and fixes
----------------

* The drop peaked at the payload register files on the south edge, which
  sit between the VDD bump sites at x = 25 and 125 um. The grid was
  strengthened there, and the power window was narrowed to the workload's
  sustained traffic so that the activity is the peak one.
* The testbench judged the egress outputs from a random start before the
  reset had acted. The monitors now wait for the reset.
* The five dropped bits of the ingress user field are listed as allowed
  unread inputs, with the reason from the interface document.
* The tag model imported its fault package in the module header, which the
  mutant reader rejects. The import moved into the module body.
* With line coverage on, the bench's interface wiring of the design's
  outputs made the simulator loop at time 0. The outputs now reach the
  bench as arguments.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - checks passed
     - 23
     - 27
   * - IR drop, VDD
     - 3.63%
     - within 2.4%
   * - setup slack, slow
     - +98.8 ps
     - see r03
   * - hold slack, fast
     - +2.7 ps
     - −0.6 ps at one input
