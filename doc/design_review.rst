Fluteon-XLAT design review
==========================

The plan was reviewed against the requirements before design work began,
and again in a second round on the plan and the requirements alone. Each
row gives the case that failed on the plan as it then stood, its
severity, the change now in the plan or the specification, and the test or
run that covers it. Bench runs are named by their ``+test`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Back-to-back 128-byte packets: the next packet refilled the header window before the head of the previous one was built, so it left with the next packet's fields.
     - high
     - The parser copies every field that later stages need into a per-packet record when the window is complete.
     - ``formats`` (back-to-back packets that differ in every inner field and length), ``workload``
   * - O2
     - The adjusted TCP or UDP checksum never reached the output, so every translated packet kept its IPv6 checksum.
     - high
     - The patch stage writes the adjusted checksum into its lane in the stripped stream; a UDP result of zero is sent as 0xFFFF.
     - every run: the model recomputes each translated L4 checksum; ``formats`` has a UDP case whose update gives zero
   * - O3
     - A destination outside 64:ff9b::/96, an inner IPv4 packet, extension headers and a hop limit of 1 were translated.
     - high
     - The translation conditions are listed with one reason code each.
     - ``exceptions`` (one packet per reason code, interleaved with translated packets)
   * - O4
     - The head needed a third variable shift, and the template length could not locate the fields to patch.
     - medium
     - The strip aligner removes *S* − 20 bytes so the IPv4 header lands in bytes 0 to 19, and the context carries the offset *O* of the template's IPv4 header.
     - ``formats`` (templates with and without a VLAN tag, 8-, 12- and 16-byte GTP-U headers)
   * - O5
     - Payload reads waited for the head, giving a bubble in every packet or a longer latency.
     - medium
     - Strip reads start from the packet's first kept beat as soon as the hit is known; only the insert aligner waits for the template.
     - ``workload`` (``latency_cycles``, ``ingress_gbps`` and the egress bubble check)
   * - O6
     - Small window sizes turned common uplink traffic into exceptions.
     - high
     - The checksum is taken from the stream, so the window holds only up to the inner IPv6 header (byte 122 at most); the window is 128, 144 or 160 bytes.
     - ``formats`` (all eight outer formats at 128 bytes)
   * - O7
     - The head queue was sized for 11 cycles of latency and ran at 86% of line rate at 15.
     - medium
     - Six entries, derived from the 15-cycle limit in the plan's head-queue depth section.
     - ``workload`` at full rate
   * - O8
     - The IPv4 Identification, DF and UDP zero-checksum rules were unstated.
     - low
     - The interface states them after IP/ICMP Translation Algorithm, section 5.1.
     - every run: the model checks each IPv4 header field; ``formats`` has DF on both sides of 1,260 bytes
   * - O9
     - A lookup launched by cycle count hashed a stale TEID after an ingress gap.
     - low
     - The lookup starts in the cycle after the TEID beat is captured.
     - ``random`` (gaps before and after the TEID beat)
   * - L1
     - Installing a tunnel over several transfers let packets hit a half-written entry.
     - high
     - An entry write carries tag and context and writes both in one slot; a template length above 64 is refused with ``apb_pslverr``.
     - ``tables`` (install, change and remove a live tunnel under back-to-back traffic; refused writes)
   * - L2
     - Synchronous reset could not reach flip-flops behind a closed clock gate.
     - high
     - Every clock gate is open while its domain is in reset, and the minimum reset length covers the gate's latch.
     - ``reset_both`` from a random start; the four-state run in which no control output is unknown after reset
   * - L3
     - ``presetn`` in mid-transfer corrupted the staged access.
     - medium
     - The ``clk`` side copies address, direction and data when it first sees the request, so the access completes whole or not at all.
     - ``reset_apb`` (``presetn`` in each cycle of the handshake, during the tag clear too)
   * - L4
     - The registered ready took a beat at the edge where the reset took hold.
     - medium
     - The ready outputs are forced low by the synchronized reset.
     - ``reset_clk`` (``rst_n`` with ``s_axis_tvalid`` high in every phase of a packet, an access in the first cycle after)
   * - B1
     - One M8 and M9 strap per bump row and column could not hold the drop limit.
     - high
     - M8 and M9 straps of both nets alternate every 3 um (6 um per net), the mesh runs close round the keep-out, and an early drop analysis runs at the first placement.
     - early drop analysis at placement; the sign-off drop analysis on every routed layout
   * - B2
     - M9 straps through a bump column shorted the rails, and one crossed the monitor's footprint.
     - medium
     - A bump connects only to its own net's straps under its footprint, and no M9 of the block lies under the monitor's footprint.
     - the grid and LVS checks; the floorplan check of the monitor's footprint
   * - B3
     - Template macros stacked beside the keep-out walled off the datapath.
     - medium
     - The template macros form a mirrored pair along the north edge, east of x = 160 um and above y = 110 um; since C4 the pair starts at x = 156.3 um, still east of the context macros and 22 um above the keep-out.
     - the floorplan check; the congestion map at the first global route
   * - B4
     - Macro clock skew and the hold buffers for 1,824 macro inputs were not budgeted.
     - medium
     - The macro clock pins join the register tree after it is built, and the cells are counted after the first tree and hold repair.
     - cell counts at synthesis, placement and after hold repair, in the run records
   * - B5
     - The tag-to-context budget left out on-chip variation.
     - low
     - The plan states the derated budget and keeps the hit wire under about 100 um.
     - the slack of that path at placement and at sign-off, reported on its own

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first fragment of an outer IPv4 packet (MF set, offset 0) passed every rule and left with a length that its fragments could never match.
     - high
     - An outer IPv4 header with MF set or a non-zero fragment offset is an exception with the code ``OUTER_FRAGMENT``.
     - ``exceptions`` (a first outer fragment of a 1,516-byte datagram, and a later fragment)
   * - R2
     - After ``presetn``, the acknowledge of an access copied before the reset completed a new access that was never carried out.
     - high
     - The ``clk`` side sends a busy level with its acknowledge, and the APB slave starts a request only when both are low.
     - ``reset_apb`` (entry write waiting for the tag clear, ``presetn``, then a second write and a read)
   * - R3
     - Two ways holding the same TEID both enabled their context, and a one-hot select returned the OR of both words.
     - medium
     - The lowest hitting way wins; the priority acts on the registered hit vector, behind the tag-to-context path.
     - ``tables`` (the same TEID in two ways of one set)
   * - R4
     - ``rst_n`` in mid-packet left both streams without packet boundaries.
     - medium
     - The interface states the rule: the sender resumes at a packet start and the receiver discards an unfinished packet.
     - ``reset_clk``
   * - R5
     - A 64-bit counter could be read torn through the 32-bit port.
     - medium
     - A read of the low word copies the high word into a snapshot, which the next high-word read returns; counters can be preset so that a test reaches the carry.
     - ``registers`` (a counter preset just below a carry, read under full-rate traffic)

Implementation
--------------

These cases were found on the RTL and its checks after the design was
complete. The RTL changes keep every port and register behaviour, and the
synthesized netlist keeps its 11,926 registers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Array reads past their depth gave the equivalence reference unknown values, which the proof then let take any value: the 3-bit patch and insert indices into the six-entry head queue, the head index into the strip aligner's five-entry queue, the strip aligner's written-beat count indexed by the skip plus one, and the counter index into the six counters.
     - medium
     - Indices 6 and 7 read entries 4 and 5 of the head queue and counters 4 and 5. Bit 2 of the strip aligner's head index selects its last entry, and the written-beat count is indexed by the skip alone.
     - the proofs of the synthesized and placed netlists, which allow no unknown value; a reference with an x, z, undriven, ``full_case`` or ``parallel_case`` finding fails before the proof, as the RTL before the fix does with five x findings
   * - I2
     - Pairs of events that never coincide, written as if and else if, became choices with an x default in the reference: the head builder's decided flag, the parser's record queue, the register file's tag stage, and the insert aligner's template count and flush flag.
     - low
     - Each event is tested in a statement of its own, with the one that wins last, so the priority is unchanged.
     - as I1
   * - I3
     - The planted bad netlist changed the first NAND gate, whose cone reached registers. The proof could not pair the registers and ended without an answer after 790 s, and the check accepted that.
     - medium
     - The case changes a two-input NAND or NOR gate whose cone reaches functional outputs and no register, found by structure. Only a verdict that the netlists differ passes, with the waves of the difference and a difference at an output of that gate.
     - ``make equiv-bad``: four runs, each with the difference at ``apb_pready`` in 94 to 133 s
   * - I4
     - The reset runs from a random two-state start dropped the design's assertions, because they fired at the first edges on state that the synchronized reset, itself random, had not yet cleared.
     - medium
     - Each module with assertions arms them at the first edge of its domain's reset, with a two-state flag that has a start value. Only the assertions read the flag, so the synthesized netlist is unchanged.
     - ``bench-random-start`` with the assertions on (seeds 1 to 3); 74 more runs at seeds 4 to 40; a four-state flag without a start value let assertions fire at seeds 2, 3 and 6

Closure round
-------------

These cases were found on the layout of run r05 and its records, after the
RTL freeze, and C6 on the layout of run r08. The runs that decided each
fix are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan sized the core from each synthesized netlist at 48%, so any change to the netlist after the freeze would have moved the frozen outline.
     - medium
     - The outline is derived once in the plan and held in the flow settings as ``DIE_AREA`` and ``CORE_AREA``; the utilization of a later netlist is only reported.
     - floorplan check (``outline_setting``), sign-off's outline goal
   * - C2
     - 87 flip-flops (synchronizer stages and crossing capture registers) stayed outside the chains, so no pattern could load or observe them.
     - medium
     - Every flop is a scan flop. Each synchronizer's first stage is followed in its chain by its own second stage, in the chain of its clock, so no chain crosses a domain or ends on a first stage.
     - ``scan-sim`` (every flip-flop counted and found in its place), the placed-layout and floorplan checks, sign-off's crossings check
   * - C3
     - The chains were ordered by location before the clock tree existed, so chain neighbours sat under different leaf buffers, and 5,207 hold buffers (r05) padded the shift paths.
     - medium
     - After the tree is built the chains are laid out again leaf net by leaf net, in the order of a walk down the tree.
     - hold buffers by path end in the stage reports, run r06
   * - C4
     - More than a thousand M4 pins of the two template macros faced each other across a 5.78 um channel, and global routing overflowed there by 229 tracks (r05, rebuilt).
     - medium
     - The template pair starts at x = 156.3 um, east of the context macros, which gives its channel 10 um, and the cells below the channel's mouth are held to 40%. The pair stays above y = 110 um, 22 um clear of the keep-out, so case B3 stays fixed.
     - global-route overflow in the run records (19 tracks in a trial of run r06, 36 in the closing run r08)
   * - C5
     - The stock global-route step repaired every hold end to the 8 ps margin once more, 1,501 buffers for 167 ends that missed by up to 7 ps.
     - low
     - The stock repair is skipped, and the global-route hook repairs only the ends under 6 ps.
     - sign-off's slack check, run r06
   * - C6
     - Two slack figures fell against r05 (run r08). The ECO judged hold with the router's extraction, which read the context macros' write-data ends about 3 ps better than sign-off, so hold at FF was +2.1 ps against +5.1 ps. Full scan made the APB address crossing's capture registers scan flops, whose setup grew behind the slow edge of a small inverter, so shift setup was +762.9 ps against +781.9 ps.
     - low
     - The ECO repairs from the sign-off command's own parasitics of the final layout and pads hold ends under 6 ps. Each driver of an edge slower than 50 ps at a crossing's capture register takes a stronger cell of the same kind.
     - sign-off's slack check, runs r10 and r11

Monitor opening
---------------

These cases were found on release 1.1 when the top level asked for a way
from the process monitor's bump down to the monitor. The change was planned
as a metal-only ECO and reviewed before its first script. M1 is the case
that the top level raised, and E1 to E5 are the review's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The monitor's supply cannot pass from the bump at (175, 75) um to the monitor. M9 is open over the bump's footprint and M1 to M7 over the keep-out, but eight 2 um M8 straps with 1 um gaps run across the keep-out, and the abstract closes M8 there, gaps included.
     - high
     - A metal-only ECO on the released layout (eco/monitor_window.tcl) cuts the VDD strap at y = 73.5 um and the VSS strap at y = 76.5 um from x = 165 to 185 um, which leaves M8 open from (165, 71.5) to (185, 78.5) um. The abstract of the cut layout shows the same hole.
     - the opening check (``check-monitor-window``, and ``check-monitor-window-bad`` on the released layout), sign-off's frozen check, run r12
   * - E1
     - The plan widened or added M8 if VDD passed its limit, but the straps are already at the layer's widest (2 um) with the least wide-metal spacing (1 um), and VDD had 2.2 mV left at the workload.
     - high
     - The cut takes only the two straps nearest the bump's centre across the footprint's width, and no metal-only fallback is claimed. The drop of the planned cut is analysed before the hand-off is written.
     - sign-off's drop check on the cut layout against release 1.1's, runs r12 and r13
   * - E2
     - An opening over the whole keep-out needed changes to M9 and V8, since the VDD M9 strap at x = 187.5 um and the M9 strap ends round the footprint lie inside the keep-out, so a check that only M8 changed would fail.
     - medium
     - The cut stays inside the footprint's width, where no M9 lies.
     - sign-off's frozen check with M8 as the only changed layer, runs r12 and r13
   * - E3
     - The M8 straps that graze the footprint (y = 64.5 and 85.5 um) carry the V8 arrays at the M9 strap ends.
     - medium
     - Only straps that lie wholly inside the footprint's height can be cut. The script stops if a V7 or V8 lies on the metal to be removed, and if a remaining segment meets no V8 of its net.
     - the ECO script's own stops, sign-off's frozen and grid checks, runs r12 and r13
   * - E4
     - The kit has no end rule on M8, so a cut at the layer's spacing left the top's pad 0.04 um from a strap end.
     - medium
     - The clear area is stated with 1.0 um of wide-metal spacing plus 0.135 um for placement snap, from strap sides and cut ends alike, and the check measures the block's metal from it.
     - ``check-monitor-window-bad``, which must fail on the released layout and on a cut 0.9 um short at each end
   * - E5
     - The hand-off could not carry the ECO with the released flow unedited, because ``make handoff`` read only the released final files and one sign-off folder, and ``make eco`` restores those files from the routed copy.
     - medium
     - The ECO writes its own database, DEF, GDS, sign-off folder and hand-off folder. The hand-off targets take the layout (a flow variant) and the sign-off folder as parameters.
     - ``handoff-monitor`` and ``check-handoff-monitor`` in ``make signoff``, the checksums of the released DEF and GDS in ``check-monitor-window``, run r13

Testbench at other clock periods
--------------------------------

Before the testbench was frozen for a second timing of the same RTL, it was
run at other periods of ``clk``. One random run failed at 832 ps (T1). The
probe that followed (``make bench-periods``, run r14) also ran every run
at new seeds, since gate simulation draws the bench's random numbers
afresh, and found the other cases below. Every fix is in the stimulus or
in a check of the bench; no requirement of a run was dropped or eased, and
the design did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``random`` at seed 2 failed at a period of 0.832 ns with "no packet left with reason 1 BYPASS", and at seed 11 at 1.0 ns. Its table actions waited 200 to 1,500 cycles each and could outlast the 700 packets, so a BYPASS window could open after the last packet was sent, and 24 actions drawn from six kinds could hold none.
     - high
     - The actions are four of each kind in random order, spaced by packets sent, and the traffic goes on until every action has run. BYPASS stays set until a packet has left with it. A reason that the random traffic did not bring out is sent once after it.
     - ``random``, ``make bench-periods``, ``make bench-bad`` (case ``bench_no_bypass``)
   * - T2
     - Two tunnels could be drawn into the same set and way, so the later install removed the earlier one. ``workload`` then failed with 150 lookup misses (12 of 1,060 seeds at 1.0 ns), ``formats`` could not build its zero-checksum packets (10 of 240 runs), and ``tables`` lost the tag that it meant to corrupt.
     - high
     - Each tunnel gets a set and way that no other tunnel holds. Tunnels are placed in pairs that share a set, so every run also looks up sets with two valid ways. The moved tunnel and its twin in ``tables`` take the free ways of their set, and tunnels whose entries the typed cases took are installed again after them.
     - ``make bench-periods`` (every run at ten seeds at 1.0 and 0.832 ns)
   * - T3
     - Two exception recipes did not always give their reason. A GTP-U first byte of 0x34 is a valid header when the packet already carries the PDU session container, and a changed destination byte could take the prefix's own value (1 draw in 768).
     - medium
     - The GTP-U recipe claims an extension header of another type, and the destination byte is changed by a non-zero XOR. Each exception packet is checked against the reference model and drawn again if it gives another reason.
     - every run (the redraw count is printed, and was 0 in r14), ``exceptions``
   * - T4
     - ``reset_clk`` waited up to 20,000 cycles for each packet phase and then reset anyway, and it read the phase before the driver had set the inputs of that cycle, so the first beat was seen only when it had to wait.
     - medium
     - Each phase gets a packet that has it, the phase is read after the driver, ``rst_n`` is asserted in that cycle, and a phase that never comes fails the run.
     - ``reset_clk``
   * - T5
     - ``rst_n`` met APB accesses only at whole cycles of ``pclk``, so at 1.0 ns it fell in every tenth cycle of ``clk`` of the crossing, and which cycles were met depended on the clock ratio.
     - medium
     - ``rst_n``, held for its minimum of 4 cycles, is asserted in each cycle of ``clk`` of a staging write and of the end of its handshake, and of an entry write, over a span measured on an access without a reset. The staging register must read back as written or as cleared. The ``presetn`` cases measure their span the same way.
     - ``reset_clk``, ``reset_apb``
   * - T6
     - ``reset_both`` put noise on the APB pins from the moment ``presetn`` fell. At seed 18 and 0.9 ns the noise started an access in the two cycles before the domain was held in reset, which wrote a counter (EXCEPTIONS read 4,825,703,104,915,701,761).
     - medium
     - The block behaves as its synchronizer implies, and the specification now says that a domain takes its inputs at the first two edges after its reset falls. The noise on either domain's inputs starts at the third edge.
     - ``reset_both``
   * - T7
     - The live tunnel in ``tables`` was changed under random traffic of up to 1,500-byte packets, half of them to that tunnel, so whether a lookup met an entry write in flight rested on the draw.
     - medium
     - During the changes every packet is the tunnel's and four or five beats long, and each entry write fails the run unless a packet was accepted while it was in flight.
     - ``tables``
   * - T8
     - Two APB mutants survived (see Surviving mutants). The interface did not say how long an access takes or what ``apb_pslverr`` holds between accesses.
     - medium
     - The specification now gives both. The bench checks at each edge of ``pclk`` that ``apb_prdata`` and ``apb_pslverr`` hold until the next access ends and that ``presetn`` clears ``apb_pslverr``, and checks the length of every access that met no reset. Its APB master counts edges of ``pclk``, because one simulator resumed it once without an edge.
     - every run, ``make bench-bad`` (cases ``bench_request_mutant`` and ``bench_pslverr_mutant``)

1.2 GHz grade
-------------

The grade's plan (a second implementation of release 1.2's RTL at 832 ps in
the same slot) was reviewed against the requirements, its draft limits and
release 1.2's plan, constraints, clock and grid scripts and run records,
after the testbench case T1 above. The grade then went through a placed
trial (run r15) before routing.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tag-to-context path's budget falls from 655 to 487 ps. At release 1.2's first layout it had +99.9 ps at 1.0 GHz, so about 555 ps of logic and wire, which gives -68 ps at 832 ps. Clocking tag and context macros alike moves launch and capture together and gains nothing, and every path under +168 ps at 1.0 GHz fails too.
     - high
     - The plan lists the long paths by class and the levers, and stops the grade at the placed trial, naming the RTL change, if placed timing is worse than -42 ps. The trial met 832 ps: the tag-to-context path has +68.1 ps placed and +56.5 ps after the tree, because synthesis and repair at 832 ps shorten it, so no skew is scheduled. The one lever that placement needed was to keep every repair from changing a cell's flavour (the floorplan's repair had moved 22,736 cells to RVT, -154.6 ps).
     - r15 (worst end of each class at placement and after the tree, three attempts); the sign-off command's slack items (r16, r17, r19)
   * - G2
     - Aligning every macro clock with the registers would take away the 50 ps hold lead of the templates and FIFOs, whose 1,096 inputs need about 50 ps of hold, and their hold buffers would crowd the template channel's mouth.
     - high
     - Templates and FIFOs keep the lead of flow/cts_post.tcl. Tags and contexts stay at the registers' mean, since G1 needed no skew. The grade's ECO pads hold ends under 7.5 ps, because its first sign-off read +5.6 ps at FF, under release 1.2's +6.5 ps. In r19 templates arrive 27 to 67 ps and FIFOs 13 to 42 ps before the mean at every corner, and hold at FF is +9.0 ps.
     - ``make check-clock-tree`` on both grades (every macro's clock arrival against the registers' mean at each corner, with its bad case); hold at FF in r16, r17 and r19
   * - G3
     - The floorplan check allows 48% plus 4 points and release 1.2 reads 51.7%, which leaves about 105 um\ :sup:`2` of cell area, while synthesis at 832 ps, SLVT and repair add area in the same core.
     - medium
     - The grade's band, 44% to 58% with its reason (the same outline for a drop-in, under the placer's target density), was written into the plan and the check before the grade's first synthesis (commit 36e3dfa). Cell area is counted at synthesis, placement and after hold repair.
     - the grade's floorplan check in CI (``fast-check-floorplan``) and on its final layout (``fast-check-floorplan-final``, 51.4% in r17 and r19); r15, r17, r19
   * - G4
     - At 1.2 GHz release 1.2's grid would reach about 2.51% of VDD at the workload, over the 2.4% limit, at payload FIFO lane 2. Moving the lanes onto a VDD site moves the same distance to VSS, and the VDD site at (125, 25) um lies under the south pins.
     - medium
     - M6 and M7 straps are added over the FIFOs, midway between the others. At placement this cut VDD at lane 2 from 16.92 to 14.94 mV (-11.7%) with VSS at lane 0 up 0.3 mV. Moving the lanes between a VDD and a VSS site was tried and raised VSS at lane 0 to 18.4 mV, so the FIFOs keep release 1.2's places. Bumps, M8 and M9 and the south pins are unchanged.
     - early drop at placement (r15); the sign-off command's ir items and ``fast-check-drop`` at 1.25 times (r16, r17, r19)
   * - G5
     - constraints/xlat_shift.sdc holds four ``set_max_delay 1000`` lines, over the grade's 0.832 ns limit, and the released configurations read the same file.
     - low
     - The grade has its own constraint files for both modes (constraints/xlat_fast_func.sdc and constraints/xlat_fast_shift.sdc) with every bound at 832 ps. The released SDCs are unchanged, and the released layouts rebuild with r13's DEF checksums.
     - the sign-off command's sdc item of signoff/xlat_fast.toml in both modes (r16, r17, r19); the released DEF checksums (r17, r19)

ECN functional ECO
------------------

The plan of the ECN change (a functional ECO of the monitor layout, planned
as release 1.4) was reviewed against the requirements and release 1.2's
specification, cycle plan, RTL, model, testbench, ECO and scan scripts and
the monitor configuration, before any script was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The new context bit's write path ends on macro pins. Release 1.2 ties the write-data pin of bit 70 on each of the four context macros low, and the change moves those pins onto the staging flop of bit 70, so no register's cone changes there. A copy of register cones alone leaves the ties, an entry write stores 0 and equivalence fails at the macro inputs. These pins also carry the block's worst hold.
     - high
     - The patch compares every compare point, macro inputs and output ports with the registers, and the four ``wd_in[70]`` pins are among its 42 changed points. They take one new inverter of the staging flop's output, and their hold is judged with the other changed ends.
     - the entry section of the patched bench's ``test=ecn`` on the patched RTL and both netlists (bench and gatesim, r20); the sign-off command's equiv item (1,842 of 1,842 macro inputs) and rtl item; hold of the four pins at FF, +23.5 to +58.3 ps (r20)
   * - N2
     - flow/eco.tcl repairs setup with no margin and pads hold to 6.0 ps, with the new wires' parasitics only estimated, below the plan's slack goals for changed paths.
     - medium
     - The ECO's repair (eco/ecn_repair.tcl) pads hold of the changed ends to 7.5 ps and repairs their setup to 82 ps, timed with the sign-off command's parasitics of the routed patch, and only the patch's nets and cells may change. ``check-ends-ecn`` judges every changed end again with the final parasitics.
     - ``check-ends-ecn`` and its bad case: the 58 changed ends have at least +94.4 ps of setup and +12.7 ps of hold (r20); the sign-off command's slack items of signoff/xlat_ecn.toml
   * - N3
     - Flops are named by vector bit, so a field appended to ``record_t`` or ``checked_t``, or set beside the DSCP in ``context_t``, shifts the index of about 500 released registers, and a copy by name pairs the wrong cones.
     - medium
     - Every new field is declared first, on the most significant side. ``make ecn-registers`` compares the register records of the released and resynthesised netlists before the patch and stops on any released register that changed.
     - the register comparison (11,926 released registers keep their names, 9 new, r20); the sign-off command's equiv item and the frozen clock-tree item with only the 9 new flops excepted
   * - N4
     - Chain 7 is on ``pclk``, so "the nearest chain" could put a ``clk`` flop there, which breaks the floorplan check's chain wiring and the rule that no chain crosses a domain.
     - low
     - Each new flop enters a chain of 0 to 6 just ahead of a flop on its own clock leaf (chains 4, 5 and 6 gain 1, 3 and 5 flops).
     - ``scan-sim-ecn`` through every chain; ``check-floorplan-ecn`` (chain wiring, scan coverage)
   * - N5
     - The plan's estimate of 15 to 25 new flops was high.
     - low
     - The estimate is 9 (4 of byte 15 in the window, 1 in the check stage, 2 in the record queue, 2 for the context select), and synthesis of the patched RTL gives exactly these 9.
     - the register comparison of ``make ecn-registers``

Compact derivative
------------------

The plan of the compact derivative (the ECN layout's function in an outline
of 216.00 x 139.32 um, planned as release 1.5) was reviewed against the
requirements and release 1.4's floorplan and grid scripts, floorplan check,
plan, integration notes and run records, before any script was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A channel shared by both templates west of the keep-out could be only about 5 um wide (x = 153.25 to 158.25 um) and would take 1,042 M4 pins. Release 1.2's shared channel overflowed global routing by 229 and 236 tracks at 5.78 um and by 36 tracks at 10 um, and its clock rows would shrink to 0.6 um.
     - high
     - Each template has a channel of its own: the high template R0 with a 6.5 um channel between it and the contexts, mouth at x = 114.9 to 121.4 um; the low template MY over the keep-out with its pins facing the 21.84 um strip along the east edge, mouth east of the margin. The clock rows in each are 2.07 um wide between the end caps.
     - global route of the first floorplan and of each grid: no overflow at either mouth or anywhere else after the second route (r23); the floorplan script's channel and clock-row lines
   * - C2
     - FIFO pairs centred on the VDD site (125, 25) leave the lanes 45 to 59 um from the VSS sites, and run r15 read 18.5 mV on VSS for such a move. An aim of 2.7% at placement also left no margin for the early analysis reading about 5% under sign-off.
     - medium
     - One FIFO pair near x = 100 um and one near x = 150 um, every lane within about 35 um of a site of each net, M6 straps over the lanes, and an aim of 2.55% at 1.25 times at placement.
     - early drop at placement with the worst VSS pin at the FIFOs: 13.38 mV, 2.39% at 1.25 times, at lane 2 (r23); sign-off drop at 1.25 times, VSS 2.06% and VDD 1.66%, both worst at the FIFO lanes (r24)
   * - C3
     - A VDD-weighted strap share east of x = 150 um reaches no VDD site, and two VDD straps to one VSS there would leave the VSS site (175, 25) with 4 V8 arrays instead of 9.
     - medium
     - The VDD share of M9 starts at x = 115 um inside the footprints of the VDD sites at x = 125 um, the footprints of (175, 25) and (175, 125) keep three VSS straps on M8 and M9, and added VDD M6 straps carry VDD east. The placed trial's drop map then led to M8 three VDD to one VSS outside the footprints, M9 all VDD east of x = 135 um but over the VSS sites, M5 doubled and VDD-only M7 straps east of x = 135 um.
     - early drop per rail with the worst pin east of x = 190 um (9.12 mV on VDD) and each bump's current, (125, 25) carrying 35% of VDD (r23); sign-off's worst VDD pin east of x = 190 um, 7.12 mV (r24)
   * - C4
     - Macros with halos and channels and the keep-out leave about 12,300 um\ :sup:`2` of the 28,577 um\ :sup:`2` core, which the repaired cells fill to about 60%, not 55%, against 38% in release 1.4, which already needed a 40% cap under its template channel.
     - medium
     - The utilization band (45% to 66% of the room, 58% to 68% of the core) and the placement density (0.65) are derived from the room before the first synthesis, and the placed trial's global route with no overflow is the gate before detailed routing. As built the room is 11,770 um\ :sup:`2` once only a 6.5 um band beside the low template's pins is kept out of placement (11,041 um\ :sup:`2` with the whole strip).
     - the floorplan check's room and utilization items at placement (63.9% of the room in attempt 1, 60.1% in attempt 3, r23) and on the final layout: attempt 2 failed at 66.2%, which led to attempt 3's floorplan, and the signed-off layout passes at 62.5% of the room and 64.8% of the core (r24)
   * - C5
     - Ingress pins split over M4 and M6 would fail the pin check against release 1.4, which compares layers.
     - low
     - Every ingress pin stays on M4, 0.13 um apart below the tag column.
     - ``make check-pins-compact`` against release 1.4's abstract: 717 pins with the same directions, uses and layers (M4 614, M5 103) and the same order on every edge; its bad cases (``check-pins-compact-bad``) are each caught (r24)

Register crossing and counter snapshot
--------------------------------------

These cases concern the register file and its APB crossing, which every
configuration shares.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - Both resets falling together and held at their minimum lengths (4 ns and 40 ns), from a start state in which the APB slave's request flop held a write to ``CTRL``. The ``clk`` side left its reset at about 6 ns, while the APB slave cleared its request only at the third ``pclk`` edge after ``presetn`` fell, 20 to 30 ns. The register file took the stale request in its idle state and wrote 1 to ``CTRL``, so after both resets every packet left as an exception with reason 1. Staging words, counter halves and table operations could be written the same way.
     - high
     - The register file has its own synchronizer of ``presetn`` on ``clk``. While it shows ``presetn`` low, the register file copies no new access and ``rst_n`` does not keep the acknowledge of a finished access. ``presetn`` is bounded into it like the ``pclk`` one, and the minimum reset lengths and the APB timing are unchanged.
     - ``reset_both`` starts a write to ``CTRL``, ``COUNTER1_LO``, ``STAGE_CONTEXT3`` and ``TABLE_CMD`` and lets both resets fall 0.1 to 2.1 ns after its request, then reads every register and sends translated traffic; bad case ``bench_phantom_access`` (``make bench-repair-bad``); the four-state reset check makes APB accesses after both resets (r25)
   * - A2
     - The ``_HI`` snapshot had no reset, so a ``_HI`` read before any ``_LO`` read returned its power-up value, or after ``rst_n`` the high word of the last ``_LO`` read before the reset, instead of 0.
     - low
     - The snapshot's clock gate opens in reset and ``rst_n`` clears it. ``presetn`` alone leaves it.
     - ``registers`` and ``reset_both`` read every ``_HI`` before any ``_LO`` read after power-up and after both resets, ``reset_clk`` after ``rst_n`` of 4 to 13 cycles, and ``reset_apb`` requires ``presetn`` alone to keep it; bad case ``bench_snapshot_no_reset`` (r25)

Mutant draws after release 1.4
------------------------------

Before the testbench was frozen again, the sign-off command's mutant check
was drawn with seeds 2, 3 and 4 on the released and the ECN configuration
(run r22). A survivor that a port can show is answered by a test. One that
changes no port in any reachable state is decided by a proof of ``make
proof-mutants`` on the whole ``xlat`` top: an invariant, or a copy of the
module with the mutation bound beside the real one, fed the real one's
inputs, with the outputs of the two proved equal (abc pdr, from a start of
zeros, with the 14 macros, the two back-pressure nets of the ingress and the
tag-clear count cut free, which only adds behaviour). The same comparison on
the module alone, with free inputs, fails in a few cycles, which is why the
command's own proof of about a minute did not decide them. Three stay open
with their reason. The design did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 36

   * - ID
     - Place and mutation (seed)
     - What it changes
     - Answer
   * - M1
     - ``rtl/xlat_tag_ram.sv:13``, tag way 2 set address bit 7 stuck at 1 (2)
     - Two sets of way 2 that differ in bit 7 share one word. A way that loses an address bit still reads back what it wrote, so only two live entries of that way in such a pair show it, and no run filled a way that far.
     - Test: ``tables`` fills every set of every tag way, so each bit of each way's set address parts live pairs, reads every entry back over APB and sends a packet through each. The context tables and the templates get the same pattern. Bad cases ``bench_tag_way2_bit7``, ``bench_context_way1_bit4``, ``bench_template_high_bit5``.
   * - M2
     - ``rtl/xlat_encapsulator.sv:56``, one input of the outer checksum's carry-save term stuck at 1 (3)
     - The outer IPv4 header checksum is wrong when bit 5 of address bytes 13, 15 and 17 of the template's header are 0, 1 and 0. Every template of the bench had source 198.51.100.x, whose byte 13 holds that bit at 1.
     - Test: the capacity templates draw all eight outer address bytes. Bad case ``bench_outer_checksum_carry``.
   * - M3
     - ``rtl/xlat_insert_aligner.sv:89``, bit 4 of the tail's template byte 37 stuck at 0 (3)
     - The template bytes past the last whole beat lose a bit. Byte 37 is a tail byte only when *T* is 38 to 63 and was a UDP port byte with that bit at 0 in the bench's templates.
     - Test: the capacity templates have *T* of 60 and 62 with drawn address bytes at byte 37. Bad case ``bench_tail_byte_bit``.
   * - M4
     - ``rtl/xlat_apb_slave.sv:107``, ``preset`` stuck at 0 in ``apb_pready`` (4)
     - An access whose finish is registered at the second ``pclk`` edge after ``presetn`` falls ends at the third edge, where the block is held in reset. The bench judged ``apb_pready`` only from the fourth edge, and its APB master dropped every access at the first edge with ``presetn`` low.
     - Test: the bench holds ``apb_pready`` low from the third edge, the master keeps an access up through the first two edges, as the specification allows, and ``reset_apb`` fails unless some offset puts a finish at the second edge. Bad cases ``bench_pready_mutant``, ``bench_presetn_sweep_gap``.
   * - M5
     - ``rtl/xlat_head_builder.sv:42``, the hit condition of ``decide`` stuck at 1 (2)
     - A record would be decided before its hit arrives, loading ``decided_q``, the strip descriptor, ``exception_q``, ``reason_q`` and the counter pulses from a stale hit and clearing ``hit_pending_q``.
     - No port can show it. A lookup starts in its launch cycle and its hit pulse comes two cycles later, and a record reaches the head builder in that cycle at the earliest, so a waiting record always has its hit arriving or held. Proof: the invariant on the whole top (8 s), the miter (38 to 59 s), two reach tasks for both arms, and the head builder alone failing in one cycle; a hit one cycle late fails both (``make proof-decide``, ``proof-decide-bad``).
   * - M6
     - ``rtl/xlat_head_builder.sv:93``, ``record.lookup_launched`` stuck at 0 in ``build`` (3)
     - The head is built as soon as its record is decided, without waiting for the lookup result. Only a two-beat IPv4 or three-beat IPv6 packet (an exception) has its record decided in the cycle of its hit, two cycles before its result, so only its head is built a cycle early, with the same contents. It then leaves one cycle sooner: the lone short packets of ``exceptions`` end 33 cycles earlier in all.
     - Open. The egress shows only an earlier cycle, with the same beats in the same order, and the specification bounds the latency from above (15 cycles), so no test can fail it without a rule that the specification does not make. ``make proof-build`` shows the early build reached (24 s).
   * - M7
     - ``rtl/xlat_patch.sv:41``, ``head_valid`` stuck at 1 in ``stripped_ready`` (3)
     - The patch takes a stripped beat before its head is present. The short exception of M6 reaches the patch in the cycle in which its head is written, so its first beat waits a cycle, and with the mutant it is taken with the head queue's stale output. The short packets of the bench came in one train, with the heads always ahead.
     - Test: ``exceptions`` sends each short length in each format alone, after a translated packet and after an idle block, and the translated packet's IPv4 header then lands in the exception's first bytes. Bad case ``bench_patch_take_mutant``.
   * - M8
     - ``rtl/xlat_strip_aligner.sv:273``, ``older_first_q`` stuck at 0 in ``drop`` (4)
     - A packet whose first read beat is also its last and holds no more bytes than the shift would lose that beat. A translated packet holds its whole inner IPv6 header, so its first read beat holds at least the 20 bytes from *S* - 20 on and always more bytes than the shift, and an exception has a shift of 0, so the condition never holds.
     - Open. No port can show it by that reasoning, but the proof (``make proof-mutants-open``) needs the parser's length checks in its cone and gave no verdict in 900 s.
   * - M9
     - ``rtl/xlat_register_file.sv:213``, ``state_q == STATE_TABLE_WAIT`` stuck at 1 in ``table_done`` (4)
     - The staged tag, context and template registers would load on a table response in any state of the register file.
     - No port can show it. The lookup answers only an operation that the register file issued, which then waits in ``STATE_TABLE_WAIT``, so the stuck term is true whenever a response comes. Proof: that invariant on the whole top, ``make proof-table`` (3 s); the register file alone differs. A miter of all outputs proved six of seven and gave no verdict on the read data in 900 s (``make proof-mutants-open``).
   * - M10
     - ``rtl/xlat_head_builder.sv:144``, the clear of ``result_pending_q`` set to 1 (4)
     - After the first head with a launched lookup, ``result_pending_q`` stays set, so no later head waits for its result. A translated packet's result always arrives before its record is decided, so, as in M6, only the short exceptions are built a cycle early.
     - Open, for the reason of M6. ``make proof-pending`` shows the head builder's outputs differ (50 s).
   * - M11
     - ``rtl/xlat_translator.sv:113``, the reset term of the sum gate's enable stuck at 0 (4)
     - ``fields_q``, ``header_partial_q`` and ``delta_partial_q``, which have no reset, keep their values through a reset until the next translation, and so do the header, checksum and delta registers behind them.
     - No port can show it. Only an exception head written in that time carries the old values, and the patch and insert aligner never read those fields of an exception head. Proof: ``make proof-gate``, the fields of exception heads changed freely leave the payload end's outputs equal (115 s), and the mutated translator gives the same header valid flag, and the same header, delta and TCP flag for every translated head (13 s); the translator alone differs.

One-line faults seen at the ports
---------------------------------

A one-line fault given with the place where it shows, the ports of
``xlat``, is answered by the test that was missing, with the fault kept as
a bad case. The released testbench is frozen, so such a test is a run of
the added bench in tests/bench, whose class extends the released bench's
and keeps all its checks. ``make extra-bench`` runs it in both simulators,
``make extra-bench-bad`` runs its bad cases, and the sign-off
configurations list it, so the coverage and mutant checks count it. The
design did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 36

   * - ID
     - Place and fault
     - What it changes
     - Answer
   * - P1
     - ``rtl/xlat_parser.sv:380``, ``record_pop && entry_valid_q[1]`` written ``record_pop || entry_valid_q[1]`` in the load of the record queue's entry 0
     - While the queue holds two records and neither is taken, entry 0 loads the newer record, so the older packet leaves with the newer one's user field. The queue is in that state when a three-beat IPv6 packet paused before its last beat, which holds the TEID, or a two-beat IPv4 one paused for two cycles or more, is followed straight by a one-beat packet: the first still waits for its lookup result two cycles after the second has pushed its record. In every other run of the bench each record is taken by the cycle after the next push.
     - Test: ``record_queue`` of the added bench sends 48 such pairs (65 and 96 bytes in the four IPv6 formats, 33 and 64 bytes in the four IPv4 ones, each followed by 1, 14 or 32 bytes), the second packet with the first one's user field inverted, then eight translated packets. The queue holds two records with neither taken in 42 of the pairs (seed 1). Bad case ``bench_record_load_mutant``, which fails at the egress user check, also with the RTL's assertions left out (r29).

Surviving mutants
-----------------

Two mutants of the sign-off mutant check's default draw survive the bench
(runs r14 and r22). Both change only when a register loads, and no port or
register shows the change, so no test can catch them. Each stays here with
its reason until the RTL changes. The survivors of the further draws are
cases M1 to M11 above. Two more survived release 1.2's bench. The interface
now defines what they change, and the bench catches both (case T8).

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Place
     - Mutation
     - Why no test shows it
   * - ``rtl/xlat_translator.sv:73``
     - ``!build_exception`` stuck at 1 in ``translate``
     - The sum and header registers of the translator then also load for exception packets. An exception leaves unmodified, so its IPv4 header and L4 delta are never written into the stream. A translated packet's header is written into the head queue in the cycle after it is formed, before a later record reaches those registers. Only clock power changes.
   * - ``rtl/xlat_lookup.sv:296``
     - ``hit_stage_q`` stuck at 1
     - The hit flag of the lookup result is read only by an assertion, which the mutants leave out, and by the clock gate of the template register. On a miss that register then loads the template of the context that was read. A miss makes the packet an exception, which uses no template, and the context register is replaced on every lookup, hit or miss, so no packet can take a template from a later lookup.

The two that are now caught:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Place
     - Mutation
     - Test that catches it
   * - ``rtl/xlat_apb_slave.sv:62``
     - ``~finish`` inverted in ``request_q``
     - The request falls after one cycle and rises again, so the ``clk`` side carries out each access twice and the next access ends one cycle late. The bench checks the length of every access that met no reset against the interface's APB timing (``bench_request_mutant``: "access to 008 ended after 5 cycles of its access phase, expected 4").
   * - ``rtl/xlat_apb_slave.sv:99``
     - ``pslverr_q`` inverted
     - ``apb_pslverr`` toggles between accesses. The bench checks at each edge of ``pclk`` that the response holds until the next access ends (``bench_pslverr_mutant``: "response changed between accesses").
