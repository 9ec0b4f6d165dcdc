r20: first sign-off of the ECN functional ECO
=============================================

This run built the ECN layout for the first time and signed it off. ECN at
decapsulation and encapsulation (Tunnelling of Explicit Congestion
Notification (RFC 6040), sections 4.1 and 4.2) is added as a functional ECO
of the monitor layout, release 1.2's current hand-off. The RTL and bench
changes are patches (eco/ecn_rtl.patch, eco/ecn_bench.patch) that make
applies to a copy of the sources under ``build/ecn/src``; the released
files, flows and layouts are unchanged. The build ran in the checkout, with the released and monitor layouts
rebuilt at the start of the work (DEF checksums eeb1f886... and 3aa0e781...,
those of r13 and r19), and the sign-off ran in the ECN lane of ``make
signoff`` with ``SIGNOFF_OPTIONS=--record`` at commit 2197ea9:

.. code-block:: text

   SIGNOFF PASS xlat_ecn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.08175 ns (at least 0), u_head_queue.patch_index_q[0]$_DFFE_PP_/QN to u_patch.patched_data[38]$_DFF_P_/D
   pass hold/func/FF: 0.006356 ns (at least 0), u_register_file.g_context[1].word_q[10]$_DFF_P_/QN to u_lookup.context_ways[0].u_context_ram.u_ram/wd_in[42]
   frozen placement: 0 changes; clock_tree: 0 changes; listed: 0 frozen.except names that match no change
   goals cells_moved: 0 (at most 0); cells_added = 210; cells_removed = 60

The record check had no row of ``xlat_ecn`` to compare, so this run wrote
it (runs/signoff.csv). The ECN layout's DEF has checksum 3a5b8d9c....

Netlist and patch
-----------------

Synthesis of the patched RTL with the released script, constraints and
eight threads keeps every one of the 11,926 released registers under its
name and adds nine (``make ecn-registers``):

.. code-block:: text

   new u_lookup.context_stage_q[88]   new u_lookup.result_context_q[88]   new u_parser.checked_q[159]
   new u_parser.newest_q[111]         new u_parser.oldest_q[111]
   new u_parser.window_beat0[24]      new u_parser.window_beat0[25]
   new u_parser.window_beat0[28]      new u_parser.window_beat0[29]

eco/ecn_patch.py simulates the monitor layout's netlist and the new one on
the same 16,384 random words at every start point (register, port, macro
output) and takes a compare point as changed where its word moved, or where
its word is nearly constant and its cone reaches a new register. It found
42 (12 bits of the outer checksum's partial sums, the outer type of service
bits 1:0, the head builder's reason, exception, strip descriptor and
counter strobes, the check stage and record queue bits, the context
select, the four window bits and the four ``wd_in[70]`` pins of the
context macros). Each changed cone is copied down to nets whose word the
layout already has: 151 gates (20 FAx1, 59 inverters, 21 AO32 and others),
and 60 gates, repair buffers and tie cells of the old cones drive nothing
after it. Each round is proved, the layout's netlist with the patch against
the new netlist register by register, before the layout is touched. The
first round was proved.

A first version of the patch read names from release 1.2's synthesized
netlist. The layout built from it failed the sign-off command's
equivalence: "13 of 11935 registers' next states differ from the
synthesised netlist: u_head_builder.count_exception,
u_head_builder.count_translated, u_head_builder.descriptor[0] ...". In the
monitor layout, 60 gates keep their synthesized names but compute another
function (their inputs were rewired by the repairs), and 469 are gone. The
patch is since worked out on the layout's own netlist, and equivalence
passes (registers 11,935 of 11,935, macro inputs 1,842 of 1,842).

Placement of the new cells
--------------------------

Every start cell stays locked. The first placement set each new gate once
at the mean of its placed neighbours' pins, which strings a chain of new
gates out between its ends. The outer checksum's path then ran through a
select 100 um from the template logic that feeds it and the adders that
read it. The changed ends were judged with the sign-off command's
parasitics of the routed patch, or, for the trials marked, with the
router's own extraction:

.. list-table:: Worst changed end (setup, ps) for each placement of the patch
   :header-rows: 1

   * - Placement
     - Worst changed end
     - Note
   * - one pass at the mean of placed neighbours
     - -574.7 (sign-off parasitics)
     - ``_44970_/Y`` 25.2 fF to the select at x = 98.8 um
   * - pulled to the mean of all pins until settled
     - -435.6 (sign-off parasitics)
     - the select between its far inputs
   * - nets driven by the gate weighted 3, 8, 30
     - -166.4, +3.6, +53.2 (router)
     - at weight 30 a released end, ``u_parser.checked_q[7]``, fell to +18.4 ps, since new gates far from their drivers loaded ``u_ingress.beat_first`` and ``_39107_``
   * - weight 30 and a buffer beside the driver for new loads over 10 um away
     - +60.2 (router)
     - one such buffer sat on the checksum path itself (29.5 ps)
   * - the same, buffers for loads over 20 um away (kept)
     - +94.4 (sign-off parasitics)
     - 49 start nets shielded, the block's worst setup back on released paths

Each new flop enters a chain just ahead of the nearest flop of chains 0 to
6 on its own clock leaf (the four window bits on the parser's ``beat0``
gate, the others on their neighbours' gates): chains 4, 5 and 6 now hold
1,693, 1,694 and 1,697 flops. The patch placed and routed in 8 s.

Repair and first full sign-off
------------------------------

With the changed ends over both margins (hold 7.5 ps, setup 82 ps), the
repair changed only what repair of the patch's nets found. The first full
layout sign-off failed electrical: "slew/func/SS: 4 pins over; worst
ecn_46687/A 0.3814 ns (at most 0.32), u_lookup.hit_stage_q$_DFF_P_/SI
0.3628 ns". The repair stage had skipped its design repair when no changed
end missed a margin; it now always repairs slew and load on the patch's
nets (one resize, one buffer), and the run passes electrical.

.. list-table:: Changed ends (58), worst slack over both modes and corners, sign-off parasitics
   :header-rows: 1

   * - End
     - Setup (ps)
     - Hold (ps)
   * - ``u_encapsulator.checksum_partial_q[17]/D``, worst setup
     - +94.4
     - +84.5
   * - ``u_encapsulator.checksum_partial_q[16]/D``
     - +108.6
     - +111.6
   * - ``u_parser.oldest_q[111]/D``, worst hold
     - +629.0
     - +12.7
   * - ``u_lookup.context_ways[0..3].u_context_ram.u_ram/wd_in[70]``
     - +577.8 to +628.6
     - +23.5, +49.9, +57.1, +58.3 at FF

The repair's one buffer and one resize fixed the two slews and moved only
the ends below. Every other changed end reads the same before and after.

.. list-table:: Changed ends that the repair moved, routed patch against final layout (setup and hold, ps)
   :header-rows: 1

   * - End
     - Before repair
     - After repair
   * - ``wd_in[70]`` of context ways 0, 1, 2, 3
     - +559.0 to +508.3, hold +48.6, +75.2, +81.4, +82.8
     - +628.6 to +577.8, hold +23.5, +49.9, +57.1, +58.3
   * - ``u_lookup.hit_stage_q/SI``
     - +661.0, hold +70.9
     - +850.4, hold +21.1
   * - ``u_lookup.result_context_q[88]/D``
     - +588.5, hold +109.7
     - +666.1, hold +86.6

``build/flow/ecn/changed_ends.txt`` lists all 58, and ``check-ends-ecn``
fails any under +81.8 ps of setup or +6.5 ps of hold. The block's worst
figures stay on release 1.2's paths: setup +81.75 ps at SS (release 1.2
+81.8 ps) and hold +6.36 ps at FF (release 1.2 +6.5 ps), the same
``wd_in[42]`` end.

.. image:: images/r20_ecn_patch.png
   :alt: The ECN layout with the 210 added cells marked in green, in the parser at the west, the lookup's context stage and the encapsulator east of the keep-out

Bench
-----

The locked limits allow twelve bench runs, so the patched bench keeps the
eleven released runs and adds one, ``test=ecn,seed=1``, which covers the
table in all eight formats with ECN_COPY set and clear, reason 14 against
BYPASS, LOOKUP_MISS and the parser's reasons, the counters, the entry write
and read of bit 70, 32 writes of bit 70 against lookups in flight and random
traffic. A first bench with four ECN runs failed the design item
("bench/runs: 16 runs (at most 12)"). Coverage is 100% of lines and 99.75%
of branches (the one branch left is the released one), and the mutants
check caught 30 of 30 and 18 of 20 in control logic, with the two survivors
of release 1.2. The check's draw put no mutant on the new lines;
``make ecn-bench-bad`` plants seven there and ``test=ecn`` fails on each.
The released bench, unchanged, passes on the patched RTL and on both
netlists (``bench-released-ecn``: bench 15 of 15, gatesim 22 of 22).

Own checks
----------

In the same build, ``check-slvt-ecn`` (4.2% SLVT), ``check-floorplan-ecn``
(18 checks, the chain wiring and 11,935 of 11,935 registers in the chains
among them), ``scan-sim-ecn`` (8 chains in order, every one of 11,935
flip-flops), ``xcheck-netlist-ecn`` (every control output known after
reset), ``equiv-ecn`` (the ECN netlist proved equal to the patched RTL) and
``check-ends-ecn`` passed, and so did the rest of the lane:
``bench-released-ecn``, ``handoff-ecn`` and ``check-handoff-ecn`` (every port
of the views within 0.45 ps of flat timing), ``check-drop-ecn`` (VDD 2.612%,
VSS 2.026% at 1.25 times, as the monitor layout), ``check-clock-tree-ecn``
(worst clock pin 57.2 ps at SS, 41.0 at TT, 34.4 at FF; all 18 macro clock
pins in their bands) and ``check-pins-ecn`` against the monitor layout's
abstract.

Two steps failed. ``compare-drop-ecn`` ran the monitor ECO's comparison,
which wants the same pins on both sides ("VDD: the two analyses list
different pins"); the ECN layout has its own comparison now
(eco/ecn_drop.py, with a bad case), which reads the worst drop the same to
0.002 mV and every shared pin within +0.076 and -0.245 mV.
``check-monitor-window-ecn`` failed on "released ... base/6_final.gds
changed": this checkout's released GDS had been written again since the
monitor stage summed it, with the same DEF checksum, because the GDS is not
the same byte for byte from one writing to the next. The check holds within
one build, and the closing run runs it so.
