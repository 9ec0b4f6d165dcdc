r14: testbench at other clock periods
=====================================

The testbench is to be frozen and reused for a timing of the same RTL at a
faster clock, so every requirement of every run must hold at any period of
``clk``. With ``clk`` at 0.832 ns the sign-off command's bench check
failed one run of release 1.2's testbench:

.. code-block:: text

   fail run/test=random,seed=2: BENCH FAIL no packet left with reason 1 BYPASS

The random run drew 24 table actions from six kinds, each after a wait of
200 to 1,500 cycles, while 700 packets were sent. The actions took about
35 us and the packets about 13 us, so a BYPASS window could open after the
last packet, and a draw could hold no BYPASS action at all. Which draw
failed depended on the seed and on the ratio of ``clk`` to ``pclk``,
because the APB accesses take ``pclk`` time. The fix and the other cases
that the probe found are cases T1 to T8 of doc/design_review.rst. The RTL,
constraints and flow did not change.

The probe
---------

``make bench-periods`` runs every run at seven periods, the random run at
seeds 1 to 20, and every other run at seeds 1 to 10 at 1.0 and 0.832 ns, in
both simulators (293 runs each). It was run on commit 660a80a, whose
testbench is that of c6b4aa1, in about two minutes per simulator, and every
run passed. The same set of periods and
random seeds was run by hand with release 1.2's bench, as the sign-off
command built it in run r13:

.. list-table:: Whole testbench, 11 runs at each period
   :header-rows: 1

   * - ``clk`` period (ns)
     - Release 1.2's bench
     - This bench
   * - 0.8
     - 11 pass
     - 11 pass
   * - 0.832
     - 10 pass, ``random`` at seed 2 fails (BYPASS)
     - 11 pass
   * - 0.834, 0.9, 1.0, 1.1, 1.25
     - 11 pass at each
     - 11 pass at each

.. list-table:: Random run, seeds 1 to 20
   :header-rows: 1

   * - ``clk`` period (ns)
     - Release 1.2's bench
     - This bench
   * - 1.0
     - 19 pass, seed 11 fails (BYPASS)
     - 20 pass
   * - 0.832
     - 17 pass, seeds 2, 14 and 17 fail (BYPASS)
     - 20 pass

Every other run at seeds 1 to 10 at 1.0 and 0.832 ns: 180 of 180 pass with
this bench. In the random runs the 24 actions were done after 688 to 1,055
packets, no reason had to be sent after the traffic, and no exception
packet was drawn again.

The sign-off command's own bench check was run again as it first failed,
with a copy of design.json whose ``clk`` period is 0.832 ns and a copy of
signoff/xlat.toml that names it (neither committed), on commit 6ff33f9:

.. code-block:: text

   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        15 of 15 items passed, 105 s
   figures: bench_ingress_gbps=307.7 bench_latency_cycles=14 bench_traffic_start_ns=6956.8 bench_traffic_end_ns=10817

Two wider sweeps were run by hand and are not part of the probe. With
release 1.2's bench, every run at seeds 1 to 60 at 0.8, 0.832, 1.0 and
1.25 ns (2,400 runs) and the workload at seeds 61 to 1,060 at 1.0 ns gave
the failures of T1 (38 random runs), T2 (12 workload seeds, 10 formats
runs, 2 tables runs) and no other. With intermediate versions of this
bench, every run at seeds 1 to 40 at the seven periods (2,800 runs) found
T4 (2 runs) and T6 (1 run), and after those fixes all 2,800 passed.

The simulators differed in one place: after an access's setup, one of them
resumed the APB master's wait on its edge event once without a new edge of
``pclk``, so the master counted one cycle too many. It now counts edges.

Bad cases
---------

``make bench-bad`` applies each patch to a copy of the sources and requires
the named run to fail with the listed message:

.. code-block:: text

   bench-bad: bench_no_bypass, run test=random,seed=1
     fails as it must: [39302.5 ns] cycle 39302: ERROR no packet left with reason 1 BYPASS
   bench-bad: bench_request_mutant, run test=registers
     fails as it must: [178.3 ns] cycle 178: ERROR access to 008 ended after 5 cycles of its access phase, expected 4
   bench-bad: bench_pslverr_mutant, run test=registers
     fails as it must: [78.3 ns] cycle 78: ERROR response changed between accesses: apb_pslverr 0 to 1, apb_prdata xxxxxxxx to xxxxxxxx
   bench-bad: every bad case failed as it must

The first removes the BYPASS action from the random run, the other two are
the two APB mutants that survived release 1.2's bench, written out by hand.

Function checks on release 1.2's layouts
----------------------------------------

``signoff run --only design,bench,gatesim,coverage,mutants --record`` with
each configuration, from a clone of c6b4aa1 whose build folder holds
release 1.2's layouts as rebuilt in the checkout (base DEF checksum
eeb1f886..., the same as in r11 to r13, and the opening's DEF 3aa0e781...,
the same as in r13), at 12 cores:

.. code-block:: text

   PASS  design       14 of 14 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 211 s
           note: survivor 93 (control): rtl/xlat_translator.sv:73: '!build_exception' stuck at 1 ...
           note: survivor 98 (control): rtl/xlat_lookup.sv:296: u_lookup.hit_stage_q stuck at 1
   PASS  gatesim      22 of 22 items passed, 354 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL xlat (not signed off): 5 passed; not applicable: record; not run: lock, size, ...

signoff/xlat_monitor.toml on the opening's layout gave the same verdicts:

.. code-block:: text

   PASS  design       14 of 14 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  bench        15 of 15 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 182 s
   PASS  gatesim      22 of 22 items passed, 356 s
   SIGNOFF PARTIAL xlat_monitor (not signed off): 5 passed; not applicable: record; not run: lock, size, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r13, release 1.2's bench
     - r14, this bench
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 30 of 30 / 18 of 20
   * - lines / branches covered
     - 100% / 99.74%
     - 100% / 99.74%
   * - gate simulation (synthesized and final netlist, four starts each)
     - 22 of 22
     - 22 of 22
   * - workload: ingress Gb/s, latency cycles, traffic window (ns)
     - 256.0, 14, 6,970.5 to 11,610.5
     - 256.0, 14, 6,970.5 to 11,610.5
   * - all runs on RTL in the sign-off command's simulator
     - 3.0 s
     - 3.5 s

The recorded bench figures in runs/signoff.csv came out unchanged. The only
uncovered branch is still the test-mode arm of the reset synchronizer, which
no functional run reaches.

Not run
-------

No layout was rebuilt and no other check of the sign-off command ran,
because the design, constraints and flow did not change. The project's own
four-state and scan runs have benches of their own and were not rerun;
``make bench-random-start`` (the reset runs from random starts) passed.
