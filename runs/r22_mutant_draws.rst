r22: further mutant draws and the testbench after release 1.4
===============================================================

The testbench is to be frozen again for another implementation of the ECN
layout's function, so every survivor of the sign-off command's mutant check
that a test can catch must be caught first. Release 1.4's notes listed two
survivors of a second draw (``--seed 2``) on the ECN sources. This run drew
three more sets of mutants on both the released and the ECN configuration,
answered every survivor with a test or a proof, drew again, and then ran
the sign-off command's function checks on all four configurations with the
new testbench. The RTL, constraints, flow settings and layout scripts did
not change, so no layout differs and no release is named.

The draws
---------

Each draw is ``signoff run CONFIG --only mutants --seed N`` with a folder of
its own, at four threads, on signoff/xlat.toml and signoff/xlat_ecn.toml
(the patched sources of ``make ecn-tree``). The first set ran on release
1.4's testbench (commit 481d190), the second on the new one (commit
2a12b29). A draw in between, at commit f2bf740, still left the patch stage's
take condition (M7) alive in the seed-3 draws, which led to the lone short
packets of ``exceptions``. Each draw holds 30 mutants over all modules and 20 in control
logic. The command replaces a mutant that it proves equivalent, and sets
aside one that only changes a RAM's pins while idle or a clock gate's test
pin; neither counts.

.. list-table:: Caught of drawn (all; control), and the survivors
   :header-rows: 1
   :widths: 12 6 16 16 50

   * - Configuration
     - Seed
     - Release 1.4's bench
     - New bench
     - Survivors and their answer (doc/design_review.rst)
   * - xlat
     - 2
     - 29 of 30; 19 of 20
     - 30 of 30; 19 of 20
     - tag way 2 set address bit 7 stuck at 1 (M1, caught); decide condition stuck at 1 (M5, proved)
   * - xlat_ecn
     - 2
     - 29 of 30; 19 of 20
     - 30 of 30; 19 of 20
     - the same two (M1, M5)
   * - xlat
     - 3
     - 28 of 30; 18 of 20
     - 30 of 30; 19 of 20
     - outer checksum carry term (M2, caught); insert aligner tail bit (M3, caught); build condition (M6, open); patch take condition (M7, caught)
   * - xlat_ecn
     - 3
     - 29 of 30; 18 of 20
     - 30 of 30; 19 of 20
     - M2, M6, M7 (the tail bit was not drawn on these sources)
   * - xlat
     - 4
     - 30 of 30; 15 of 20
     - 30 of 30; 16 of 20
     - ``apb_pready`` reset gating (M4, caught); strip aligner drop (M8, open); table response state (M9, proved); result pending clear (M10, open); translator sum gate in reset (M11, proved)
   * - xlat_ecn
     - 4
     - 30 of 30; 15 of 20
     - 30 of 30; 16 of 20
     - the same five (M4, M8 to M11)

The second set keeps only control survivors. Three change no port in any
reachable state and are decided by proofs (``make proof-mutants``). Two
(M6, M10) only let a short exception leave one cycle sooner, which the
specification allows, and one (M8) can show at no port by reasoning, but
its proof gave no verdict in 900 s. doc/design_review.rst, section Mutant
draws after release 1.4, gives each case.

Testbench changes
-----------------

* ``tables`` ends with a capacity pattern: all 64 templates, in four
  shapes with drawn outer addresses, and 1,024 live entries (every set of
  every way, TEIDs drawn to hash to their set, an IPv4 source of their own),
  each entry and template read back over APB and one translated packet sent
  through each entry.
* ``exceptions`` sends each short packet length in each format alone,
  after a translated packet and after an idle block.
* The APB monitor holds ``apb_pready`` low from the third ``pclk`` edge
  after ``presetn`` falls, and the APB master keeps an access up through
  the first two edges, where the block may still end it.
* The ECN run (in eco/ecn_bench.patch) runs its random traffic in four
  seeded rounds, and each live write of bit 70 changes the IPv4 source, new
  TEID and DSCP with it, at a swept phase, so that a write whose bit 70
  lands a cycle late leaves a packet that matches no table version.

.. list-table:: Simulated time and Verilator time of the changed runs at 1.0 ns
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``tables``
     - 37.9 us, 0.6 s
     - 504.7 us, 5.0 to 5.6 s
   * - ``ecn`` (patched sources)
     - 95.5 us, 1.1 to 1.3 s
     - 164.8 us, 2.1 to 2.8 s
   * - all released runs together
     - 5.0 s
     - 9.1 s (the command's figure ``rtl_simulation_s`` is 7.5 s, limit 40 s)

Each new check was seen to fail on a planted change. The planted RTL
changes ``bench_pready_mutant``, ``bench_tag_way2_bit7``,
``bench_context_way1_bit4``, ``bench_outer_checksum_carry``,
``bench_tail_byte_bit`` and ``bench_patch_take_mutant`` pass every run of
release 1.4's bench (the last with the design's assertions off, as the
mutant check runs):

.. code-block:: text

   bench-bad: bench_pready_mutant         ERROR apb_pready 1 at pclk edge 3 after presetn fell, with the block held in reset
   bench-bad: bench_presetn_sweep_gap     ERROR no offset put the finish of access kind 0 at the second edge after presetn fell
   bench-bad: bench_tag_way2_bit7         ERROR capacity way 2 set 0 TEID: register 020 read 4ce94e6b, expected 1c45257c
   bench-bad: bench_context_way1_bit4     ERROR capacity way 1 set 0 IPv4 source: register 030 read 506b8110, expected 83bacd00
   bench-bad: bench_template_high_bit5    ERROR capacity template 0 bytes 40 to 43: register 068 read 5c916ba0, expected 11f83240
   bench-bad: bench_outer_checksum_carry  ERROR packet 2967 (capacity way 0 set 48 template 3 ...): outer IPv4 header checksum
   bench-bad: bench_tail_byte_bit         ERROR packet 2935 (capacity way 0 set 16 template 1 ...): template byte 37
   bench-bad: bench_patch_take_mutant     ERROR packet 154 (lone 33 fmt 0 UDP L 70, 33 bytes in, ...): byte 0 of an exception
   bench-bad: every bad case failed as it must
   ecn-bench-bad: ecn_copy_late1           ERROR packet 739 (live fmt 1 TCP ...)
   ecn-bench-bad: ecn_no_phase_sweep       ERROR live writes leave the slot offset between 0 and 4 cycles after the reference edge, not one value

The template fault (``bench_template_high_bit5``) is no survivor: the
``formats`` and ``random`` runs of release 1.4's bench already fail on it,
and it stands as the bad case of the capacity pattern's template part.
``ecn_copy_late1`` also fails release 1.4's ECN run at seed 1, by the phase
of that draw rather than by construction. ``make bench-periods`` passed in
both simulators at f2bf740 and again at aa1110c, whose testbench is that of
2a12b29 (293 runs each), and so did ``make
ecn-bench-bad`` (nine cases).

Proofs
------

``make proof-mutants`` ran at commit aa1110c in 660 s, one task at a time,
and every task gave the verdict that it wants (a wanted failure must end
with a trace on its own assertion):

.. list-table::
   :header-rows: 1

   * - Case
     - Task
     - Wanted
     - Verdict and time
   * - M5
     - decide invariant; decide miter
     - pass; pass
     - pass 7 s; pass 59 s
   * - M5
     - reach with the hit arriving; reach with the hit held; head builder alone
     - fail; fail; fail
     - fail 6 s; fail 6 s; fail 1 s
   * - M6
     - early build reached; build miter
     - fail; fail
     - fail 7 s; fail 24 s
   * - M10
     - pending miter
     - fail
     - fail 50 s
   * - M7
     - stripped beat without its head reached; miter; patch alone
     - fail; fail; fail
     - fail 30 s; fail 201 s; fail 1 s
   * - M11
     - exception heads' fields unread; miter; translator alone
     - pass; pass; fail
     - pass 115 s; pass 13 s; fail 2 s
   * - M9
     - table response state invariant; register file alone
     - pass; fail
     - pass 3 s; fail 135 s

``make proof-mutants-ecn`` ran the same tasks on the ECN layout's patched
sources and passed in 811 s. ``make proof-mutants-bad`` (37 s) and ``make
proof-decide-bad`` (18 s) failed each proof on its planted change. ``make proof-mutants-open`` holds
the two proofs that gave no verdict within 900 s when they were written, in
a worktree of commit 2f6acdf, and were not run again: the strip aligner's
drop invariant (M8) and the register file's miter of every output, which
proved six of seven outputs and not the read data (M9, decided by its
invariant). A second try of the drop invariant at commit f941a0a, with a limit of
3,600 s, was stopped after about 17 minutes at frame 23 of the proof, with
the clauses of its frames still growing (11,609 in the deepest).
The equivalence checker was tried on M5 first and gave no answer
(tools/README.rst).

Re-check of the four configurations
-----------------------------------

The layouts were rebuilt by ``make monitor fast-eco`` and ``make ecn-final``
from a clean clone of commit 481d190, with the DEF checksums of r13, r19
and r20 (eeb1f886..., 3aa0e781..., 5d80c15a..., 3a5b8d9c...). Between that
commit and 2a12b29 only the testbench, its bad cases, the ECN bench patch,
the proofs with their include in the Makefile, and tools/README.rst
changed. The sign-off command then ran
``--only design,bench,gatesim,coverage,mutants --record`` on each
configuration at 2a12b29, at three threads each, all four side by side (a
first pass at f2bf740, before the lone short packets, passed alike):

.. list-table:: Function checks on the new testbench (every check passed; seconds of each check, side by side)
   :header-rows: 1

   * - Configuration
     - design
     - bench
     - gatesim
     - coverage, lines and branches
     - mutants, all and control
   * - xlat
     - 14 of 14, 52 s
     - 15 of 15, 698 s
     - 22 of 22, 1,991 s
     - 100% (880), 99.74% (384 of 385), 583 s
     - 30 of 30, 18 of 20, 2,101 s
   * - xlat_monitor
     - 14 of 14, 53 s
     - 15 of 15, 670 s
     - 22 of 22, 1,957 s
     - 100% (880), 99.74% (384 of 385), 696 s
     - 30 of 30, 18 of 20, 2,068 s
   * - xlat_fast
     - 14 of 14, 57 s
     - 15 of 15, 689 s
     - 22 of 22, 2,161 s
     - 100% (880), 99.74% (384 of 385), 674 s
     - 30 of 30, 18 of 20, 2,254 s
   * - xlat_ecn
     - 14 of 14, 58 s
     - 16 of 16, 734 s
     - 24 of 24, 2,300 s
     - 100% (895), 99.75% (393 of 394), 728 s
     - 30 of 30, 18 of 20, 2,343 s

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1991 s
   PASS  mutants      2 of 2 items passed, 2101 s
   SIGNOFF PARTIAL xlat (not signed off): 5 passed; not applicable: record; not run: lock, size, equiv, ...
   figures: bench_ingress_gbps=256.0 bench_latency_cycles=14 rtl_simulation_s=7.5 (xlat_fast 307.7 Gb/s, 14 cycles)

The released testbench, unpatched, also passed on the ECN layout's patched
RTL and on both of its netlists at 2a12b29 (``--only bench,gatesim -D
design_file=design_ecn_released.json``: bench 15 of 15, 129 s; gatesim 22
of 22, 780 s at twelve threads).

The ``tables`` run now takes about 520 s on the final netlist from each of
its four starts (512 us at about 1 us/s), the longest of the gate runs, and
17.6 s on the synthesized netlist. Every recorded bench figure came out as in runs/signoff.csv, so the file
has no change. The default draw is the same as in r14 and r21, with the
same two control survivors (doc/design_review.rst, Surviving mutants).

Not run
-------

No layout was rebuilt at 2a12b29 and no other sign-off check ran, since no
input of a layout changed. ``make signoff`` was not run.

Weaknesses found on the way
---------------------------

* The capacity fill writes the ways in order 0 to 3, so a fault that also
  writes the last-written way on every entry write (the seed-4 draw set
  such a mutant of ``tag_write`` aside as a RAM-pin change) is overwritten
  again before the read-back and stays hidden.
* The VALID read-back of the capacity pattern has not been seen to fail;
  it shares its code with the TEID and source checks, which have.
* No check requires an access whose finish is registered at the first
  ``pclk`` edge after ``presetn`` falls to end at the second edge.
* The proofs start from zeros, as the sign-off command's own does, and the
  wanted failures of the build, pending and ready tasks are bounded
  searches of 40 steps, which can only fail. The register file's miter
  assumes the invariant that the invariant task proves on the same cuts.
