Fluteon-XLAT plan
=================

Fluteon-XLAT is one uplink slice of the gateway ASIC. It takes GTP-U packets
from the parser at 256 Gb/s, removes the outer Ethernet, IP, UDP and GTP-U
headers, translates the inner IPv6 header to IPv4, puts a new outer header
from a per-tunnel template in front and hands the packet to the traffic
manager. The block is the flat level ``xlat``, closed on ASAP7 at 1.0 GHz at
the slow corner with its own power grid. What is seen at the ports and
registers is specified in the interface document (Fluteon-XLAT interface);
this page is the design behind it.

Units
-----

Each packet takes two paths. Its first four beats are copied into the header
window, where the parser finds the fields, and every beat is written to the
payload FIFO. The header path decides the packet and builds its head: the
lookup result, the IPv4 header, the checksum delta and the patched template.
The payload path reads the packet back from the FIFO, strips the outer
headers and the IPv6 header, writes the IPv4 header and checksum into the
stream and puts the template in front.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``xlat_ingress``
     - registers the port, masks bytes by keep, counts beats, drives the registered ready and admits a packet start only with a head-queue credit and four cycles after the previous start
   * - ``xlat_parser``
     - fills the header window, launches the lookup on the beat holding the TEID, classifies the packet and writes its record into a two-entry record queue
   * - ``xlat_lookup``
     - hashes the TEID, reads the four tag ways, compares them in the tag read's own cycle, reads the hit way's context and then the template; runs the tag clear and gives free slots to table operations
   * - ``xlat_head_builder``
     - joins each record with its lookup result, decides the reason code, numbers translated packets and writes the strip descriptor
   * - ``xlat_translator``
     - builds the inner IPv4 header with its checksum, and the L4 checksum delta
   * - ``xlat_encapsulator``
     - patches the template: lengths, DSCP, outer IPv4 checksum, UDP checksum and TEID
   * - ``xlat_head_queue``
     - holds six heads until the packet's last egress beat is formed, and counts six credits, each returned when a packet's last egress beat is taken
   * - ``xlat_payload_fifo``
     - 64 beats in four 64x64 register files, with each beat's last flag and byte count in flip-flops
   * - ``xlat_strip_aligner``
     - reads a packet from its first kept beat and shifts it so that the L4 header starts at byte 20
   * - ``xlat_patch``
     - writes the IPv4 header into bytes 0 to 19 of the first stripped beat and the adjusted L4 checksum into its lane
   * - ``xlat_insert_aligner``
     - shifts the stream by the template length and merges the template in front, with no bubble between packets
   * - ``xlat_egress``
     - output register and skid buffer
   * - ``xlat_apb_slave``
     - APB slave in the ``pclk`` domain and the ``pclk`` half of the handshake
   * - ``xlat_register_file``
     - the ``clk`` half of the handshake, staging, control, status, counters and table operations

SRAMs, clock gates and synchronizers sit behind the wrappers
``xlat_tag_ram``, ``xlat_context_ram``, ``xlat_template_ram``,
``xlat_payload_ram``, ``xlat_clock_gate``, ``xlat_sync`` and
``xlat_reset_sync``.

Cycle plan
----------

Edge E\ *k* captures ingress beat *k* in the ingress register. The worst
case is an outer IPv6 header, whose TEID lies in beat 2. The table gives the
edge at which each result is captured.

.. list-table::
   :header-rows: 1

   * - Edge
     - Header path
     - Payload path
   * - E0 to E3
     - beats 0 to 3 in the ingress register; the TEID beat at E2 opens the lookup's slot
     - each beat written to the FIFO one edge later
   * - E3
     - hashed set captured by the tag macros
     -
   * - E4
     - parity, compare and way select done; hit vector registered and the hitting ways' context read captured; window complete
     -
   * - E5
     - record captured; context selected, template read captured
     -
   * - E6
     - template registered
     - record and hit joined, strip descriptor written
   * - E7
     - record and template joined for the head
     - first FIFO read captured by the register files
   * - E8
     - translator and encapsulator stage 1 (field extract, sums)
     - first read beat registered
   * - E9
     - translator and encapsulator stage 2 (checksums, patch); head written to the queue
     - second read beat registered, the first moved on
   * - E10
     -
     - first stripped beat formed
   * - E11
     -
     - IPv4 header and L4 checksum written into the stripped stream
   * - E12
     -
     - insert aligner merges template and stream
   * - E13
     -
     - first egress beat in the output register

The receiver takes that beat at E14, which gives 14 cycles from the first
ingress beat to the first egress beat, against the limit of 15. The spare
cycle is for a stage that closure may add to an aligner or a checksum
tree. The three reads cannot be spread out, because each address comes
from the previous read, and the payload read starts as soon as the hit is
known, without waiting for the template. A packet behind an outer IPv4
header launches its lookup at E1 and waits one cycle longer for its
record, so its timing is the same from E5 on.

The ECN layout (configuration ``xlat_ecn``, a functional ECO of the monitor
layout) keeps every edge of this table and the latency of 14 cycles. The
outer ECN is taken from the window's byte 15, whose four bits were kept in
flip-flops for it. The check stage applies the decapsulation table to the
inner traffic class at the edge that captures the checked record, writes
the departing ECN into the record's traffic class and marks reason 14 in one
more record bit. The head builder decides reason 14 with the other codes from
the record alone, so the strip descriptor is still written at E6. Context bit
70 is selected with the other context fields and joined with the record at
E7, and the encapsulator's type of service takes its bits 1:0 from the
template or from the departing ECN in stage 1 (E8).

Header window and record
------------------------

The window spans ``HEADER_WINDOW_BYTES`` / 32 beats, four at the planned
128 bytes. Only the bytes that the checks read are stored: the parts of
beats 0 and 1 that hold the outer headers, all of beat 2, and the last
beat is read straight from the ingress register while the checks run.
Bytes after a packet's last byte read as zero, so a short packet fails a
check in a fixed way. The checks run while the last window beat is in the
ingress register, their results are registered at the next edge, and the
record is captured one edge after that, so the next packet can refill the
window at once. The record holds every field that the later stages need: the reason code from the
parser's checks, the strip offset *S*, whether a lookup was launched, the
inner traffic class, payload length, next header and hop limit, the low 32
bits of the destination, the one's complement sum of the sixteen address
words, the FIFO address of the packet's first beat and the ingress user
field. The sum is taken here so that the 256 address bits need not travel
further.

Every accepted format ends its inner header by byte 122, so a window of 128
bytes holds every translatable header, and no packet fails for its header
length. A window of 144 or 160 bytes only delays the record for long
packets, so the parameter stays at 128.

Lookup and slots
----------------

The lookup starts in the cycle after the TEID beat is captured. That cycle
is the lookup's slot. In it the set is presented to the four tag macros.
In the next cycle the tag words are checked for parity, compared and
reduced to a hit vector, which enables the context macro of each hitting
way; the set is the context address. In the cycle after that the context
word of the lowest hitting way is selected from the registered hit vector,
and its template index addresses the two template macros. The priority
sits behind the register, so it stays out of the tag-to-context enable
path. The template is registered one cycle later.

Packet starts are at least four cycles apart, so at least three of every
four cycles carry no lookup. A table operation from the register file
takes the first such cycle as its slot and reaches the tag macros, the
context macros and the template macros at the same offsets from it as a
lookup would. After ``rst_n`` the lookup writes set 0 to 255 of all four
tag macros with zero words (valid clear, parity even), one set a cycle.

Each lookup result stays in its registers until the next lookup replaces
it. The next lookup's slot comes at least two cycles after the previous
packet's last beat, which is after the previous record is joined, so no
queue is needed for the 600 bits of a lookup result. An assertion in the
head builder checks this.

Head
----

The head builder takes the oldest record in two steps. As soon as the
record and its hit vector are present (a record without a launched lookup
needs none), it fixes the reason code (``BYPASS`` first, then the parser's code, then
``LOOKUP_MISS``), counts the decision and writes the strip descriptor:
the first FIFO address, the number of whole beats to skip and the byte
shift. For a translated packet the skip is ``(S - 20) / 32`` beats and the
shift ``(S - 20) mod 32`` bytes. An exception is read from its first beat
with no shift, no template and no patch. In the second step, once the
template is registered (at once for an exception), the record, context and
template are passed to the translator and the encapsulator, and the
record leaves the queue.

The translator and the encapsulator run side by side for two cycles and
write one head: the inner IPv4 header, the L4 checksum delta and lane, the
template length, the 64 patched template bytes and the egress user field.
The outer header checksum is recomputed over the 20 extracted bytes, with
*O* even so that only 15 offsets need a multiplexer.

Head-queue depth
~~~~~~~~~~~~~~~~

A packet holds a credit from the acceptance of its first beat until its
last egress beat is taken, so a packet that waits in the egress registers
still counts. Its head-queue entry is freed earlier, when that beat is
formed, so six credits also bound the six entries. At the latency limit of
15 cycles, a 128-byte packet's last beat is taken 15 + 3 = 18 cycles after
its start, the credit reaches the ingress counter one cycle later and the
registered ready needs one more. A start is admitted at most every four
cycles, so the credit is held over ceil((18 + 2) / 4) = 5 start intervals,
and the sixth credit is the one being admitted. The queue therefore has six
entries and six credits, which sustains one start every four cycles even
when closure uses the spare cycle.

Payload path
------------

The FIFO is written from the ingress register, one beat a cycle, and stores
each beat's last flag and byte count in flip-flops. Ready falls when fewer
than three beats are free, which covers the beat in the ingress register
and the one that the registered ready may still admit.

The strip aligner takes one descriptor at a time. It starts reading at the
first FIFO address plus the skip, and continues to the beat marked last;
the skipped beats are released at once. The read pointer therefore jumps
over the outer headers, so the payload read does not wait for the head.
With a shift *A* > 0, stripped beat *i* takes bytes *A* to 31 of read beat
*i* and bytes 0 to *A* − 1 of read beat *i* + 1; the last stripped beat is
formed from the last read beat alone when bytes remain. With no shift each
read beat passes through. The byte counts follow from the last beat's
count.

The patch stage overwrites bytes 0 to 19 of stripped beat 0 with the IPv4
header and replaces the L4 checksum *C* in its lane (bytes 26 and 27 of
beat 0 for UDP, bytes 4 and 5 of beat 1 for TCP) by
``~(~C + D)`` in one's complement, where *D* is the head's delta, with
0x0000 sent as 0xFFFF for UDP.

The insert aligner forms egress beat *j* from byte position 32\ *j*: bytes
below *T* come from the template, and byte *p* at or above *T* is stream
byte *p* − *T*. It consumes a stripped beat whenever it needs the next one,
and forms a last beat from the carry alone when the stream's last bytes
spill over. Because the strip removes *S* − 20 ≥ 70 bytes and *T* ≤ 64, a
translated packet never needs more egress beats than it had ingress beats.

Every stage holds its data with a valid bit and moves when the next stage
can take it. The egress keeps an output register and a skid register, and
its ready towards the insert aligner is a flip-flop, so ``m_axis_tready``
drives only the skid buffer's control.

Registers and the clock-domain handshake
----------------------------------------

The APB slave registers address, direction and write data at the start of
an access and raises a request. The request crosses to ``clk`` through a
two-flop synchronizer. The register file copies address, direction and
data into its own flip-flops in the cycle in which it first sees the
request, carries out the access (a register access in one cycle, a table
operation when it has a slot and its read data), holds the read data and
error flag and raises the acknowledge. The APB slave ends the access when
it sees the acknowledge, drops the request and waits for the acknowledge
to fall. The register file also sends a busy level, high from the copy
until the acknowledge falls. The APB slave starts a new request only when
both the synchronized busy and acknowledge are low. This is a four-phase
handshake in which the fields are stable while they are read, so each
crossing is either a synchronizer or data qualified by one.

``presetn`` also crosses to ``clk``, through the reset synchronizer
``u_apb_reset_sync`` (two flip-flops, bypassed by ``scan_mode`` like the
others), which only the register file reads. It is needed because the APB
slave clears its request only at the third ``pclk`` edge after ``presetn``
falls, and its access fields have no reset, so the request and the fields
can hold a stale access long after a short ``rst_n`` has ended. While this synchronizer shows ``presetn`` low,
the register file copies no new access from the request, and ``rst_n``
does not keep the acknowledge of a finished access. It shows the release two
``clk`` edges after ``presetn`` rises, long before the APB slave leaves its
own reset, so it lengthens no APB access.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` flip-flop that holds state is cleared: streams, queues, FIFO pointers, staging, control, counters with their snapshot and the identification counter. Packets in flight are lost. After release the tag clear runs for 256 cycles, with ``s_axis_tready`` low and table operations held. The contexts and templates keep their contents. The order of an APB access and the reset is free. The register file keeps the acknowledge of a finished access through the reset while the request is high, so an access carried out before the reset takes hold ends with its result, and the reset then clears what it wrote to registers and tags. An access that the reset meets first is copied again when the reset ends and carried out at once, a table operation after the tag clear on the cleared tags.
   * - ``presetn`` alone
     - The APB slave returns to idle with ``apb_pready`` low. The ``clk`` side finishes any access that it has copied, and raises and drops its acknowledge by itself. From the third ``clk`` edge after ``presetn`` falls to the second after it rises it copies no new access, so an access that it had not copied by then is not carried out. Traffic is not affected.
   * - both together
     - Both of the above, either one first, each falling at least one ``clk`` cycle before the other rises. The register file sees ``presetn`` low before the APB slave clears its request and until the cleared request has crossed, so no access that a master did not make is carried out, an access that the resets cut is not copied again, and every register reads its reset value afterwards. With the register file idle after ``rst_n``, the APB slave can start as soon as its own reset ends.

Every other flip-flop takes its reset synchronously from its domain's
synchronizer, because the kit's scan flip-flops have no asynchronous
reset. Every clock gate is open while its domain is in reset, so the
reset reaches the flip-flops behind it. A reset must reach the second
stage of its synchronizer (2 cycles) and must then be seen at one more
edge by every flip-flop and clock-gate latch (1 cycle), and the
synchronizers of the handshake need two more cycles to settle on true
values, which gives the minimum of 4 cycles of the domain's own clock.
The synchronizer flip-flops themselves are not reset. The 4 cycles of
``pclk`` also cover the register file's view of ``presetn``. The APB slave
clears its request at the third ``pclk`` edge after the fall, and the
request synchronizer passes that on within two ``clk`` edges. ``presetn``
rises no earlier than the fourth ``pclk`` edge, and the register file sees
the release only two ``clk`` edges after that, so the request is already
low when it takes requests again.

Clocks, clock gating and test
-----------------------------

The ``clk`` tree serves about 10,000 flip-flops and all 14 macros. The
macros' clock pins are joined to the register tree after it is built, so
that they are not clocked ahead of the flip-flops that drive them.
Register banks with an enable (window beats, record and head-queue
entries, pipeline stages, staging and counters) sit behind
``xlat_clock_gate``, which holds the kit's ICG cell with ``scan_en`` as its
test enable. In test, ``scan_mode`` selects each port reset directly.
Eight scan chains shift at 100 MHz, seven on ``clk`` and one on ``pclk``.
No chain crosses a domain or ends on a synchronizer's first stage.

The 1.2 GHz grade runs ``clk`` at 832 ps, an even number of picoseconds so
that a 1 ps simulation holds both half periods, and keeps this clock
structure. Uncertainty, port delays, the APB and shift clocks are those of
the 1.0 GHz block. The crossings and the port resets are bounded to one
period of the destination's fast clock, 832 ps, in both modes, by the
grade's own constraint files. The templates and the payload FIFOs keep
their 50 ps lead on the registers, because their 1,096 inputs need about
50 ps of hold. The plan allowed the tags to be clocked early and the
contexts late for the tag-to-context path, but that path met 832 ps by 56 to
68 ps at the placed trial with every macro of the lookup near the
registers' mean arrival, so no skew is scheduled for it. Every clock pin of
the grade is held to 60 ps at every corner. After the tree, the two clock
gates of the APB slave, which the tree builder leaves on the ``pclk`` port's
net, get a buffer of their own, and the tree buffers and clock gates whose
edges are over 50 ps on the placement's estimate go one size up.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Word
     - Address
   * - tag
     - 4 x ``fakeram7_256x34``, one per way
     - parity, valid, TEID
     - set
   * - context
     - 4 x ``fakeram_256x128``, one per way
     - IPv4 source, new TEID, DSCP, template index, *T*, *O*
     - set; only hitting ways are enabled
   * - template
     - 2 x ``fakeram7_64x256``
     - bytes 0 to 31 and 32 to 63 of a template
     - template index
   * - payload
     - 4 x ``fakeregfile_64x64``
     - 64 bits of a beat each
     - FIFO pointers

The kit has only a typical timing view of each macro, so every figure that
rests on it is an estimate, and the macros carry a 10% derate. The kit
ships no usable simulation model for ``fakeram7_64x256`` or
``fakeregfile_64x64``, and its models of the others OR each write into the
old word, so the testbench uses models of its own for all four. A register
file's read data holds while its read enable is low. Gate simulation starts
from random memory, so nothing relies on a cleared macro except the tags,
which are cleared.

Floorplan
---------

The outline is a rectangle of about 3:2, long side west to east, sized so
that cells and macros fill 48% of the core. The first estimate was 7,000
um\ :sup:`2` of cells and 11,170 um\ :sup:`2` of macros (4 x 375 + 4 x 1,404
+ 2 x 1,556 + 4 x 234), which gives 37,850 um\ :sup:`2`, about 240 x 160
um.

The outline was derived once, from the synthesis of the frozen RTL (commit
1546744), and is fixed since. That netlist holds 5,926.3 um\ :sup:`2` of
cells and 11,166.7 um\ :sup:`2` of macros, so a core of 17,093.0 / 0.48 =
35,610 um\ :sup:`2` is needed. At 3:2 that is 231.11 x 154.07 um. The core
width is rounded up to the 0.432 um step where sites and the M2 to M5
tracks meet, and the height to a whole number of 2.16 um rows (72), which
gives a core of 231.12 x 155.52 um. A margin of 2.16 um on every side makes
the die 235.44 x 159.84 um (37,632.7 um\ :sup:`2`, 1.473:1), with the core
from (2.16, 2.16) to (233.28, 157.68) um. The flow settings hold these
figures (``DIE_AREA`` and ``CORE_AREA``), so a later netlist never moves
the outline. The utilization that a later netlist reaches in this core is
reported as a figure, and the floorplan check holds it within 4 points of
48%.

The 1.2 GHz grade keeps this outline, pins and keep-out, so that the top
can place either grade in the same slot. Synthesis at 832 ps, SLVT cells
and repair make its cells larger, and a point of utilization is about 360
um\ :sup:`2`. Its floorplan check therefore allows 44% to 58%. At 58% the
core holds 9,680 um\ :sup:`2` of cells beside the 11,167 um\ :sup:`2` of
macros, a third more than release 1.2's 7,280 um\ :sup:`2`, and the cells
fill 40% of the 24,150 um\ :sup:`2` outside the macros and the keep-out,
below the placer's target density of 62%. A netlist that needs more than
that does not fit the slot at a density that routes, and the grade is then
stopped rather than the outline moved.

The grade's macros stand where release 1.2 has them, with one change. The
two template macros no longer share a channel. Both are placed R0 with their
pins to the west, the low one against the east edge and the high one midway
between it and the context macros, so that each has a 6.76 um channel of its
own and each channel's mouth takes half of the 1,046 template pins. The
shared channel's mouth had overflowed global routing by 70 tracks at 832
ps. The FIFOs stay where they are, because moving their lanes between a VDD
and a VSS bump site moves the worst drop from VDD to VSS (see Power grid).

With both channels, the grade's global routing left ten single tracks over
the derated capacity, apart from each other, because the flow's router stops
once each such edge still has a free track. The grade's global-route stage
therefore routes its repaired layout once more in OpenROAD, whose router
ends with none over, and detailed routing follows those guides.

The ECN layout is the monitor layout with its new cells in free sites. Its
outline, pins, macros, grid, keep-out and M8 opening are those of release
1.2, and no start cell moves. Each new gate is placed toward the registers
that capture its result, each new flop beside a flop on the same clock leaf,
and where a new gate would load a start net far from its driver, a buffer
beside the driver takes the new loads. The new cells lie in the parser, the
lookup's context stage, the head builder and the encapsulator, none in the
keep-out or a macro halo.

The layout as built is shown in the README's picture, with the cells
coloured by unit. Only registers keep their unit's name after synthesis,
so each other cell is shown in the unit of the nearest register.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - north-west
     - tag macros in a row of two mirrored pairs, from x = 3.2 um, with the hash, parity and compare logic in their channels and below them
   * - north centre
     - context macros as two mirrored pairs from x = 62.9 to 152.8 um, each pair's pins facing a 10 um channel; the register file's table staging sits below them
   * - north-east
     - template macros as a mirrored pair along the north edge from x = 156.3 um and above y = 110.4 um, pins facing a 10 um channel that holds only their clock buffers; the cells in the 12 um below its mouth are held to 40%
   * - west
     - ingress, header window and parser, next to the ingress pins
   * - south-west
     - payload FIFO register files flush with the south edge from x = 40.2 um, with the FIFO's flip-flops west of them
   * - centre-west
     - strip aligner, translator and the first half of the head builder and patch logic, between the parser and the context macros
   * - centre
     - APB slave and register file, below the context macros and towards the APB, clock and scan pins
   * - east
     - head queue, encapsulator and insert aligner around the keep-out, with the datapath passing above and below it, then egress along the east edge

Power grid
----------

Bump sites lie on a 50 um array at (25 + 50\ *i*, 25 + 50\ *j*) um. A site
is VDD where *i* + *j* is even and VSS where it is odd. Each bump reaches
the block over a 20 x 20 um footprint and connects only to the M9 straps of
its own net that cross it. The site at (175, 75) feeds the monitor, so no
M9 of this block lies under its footprint, and VDD loses a feed where the
datapath draws most. M8 and M9 straps of both nets, 2 um wide, alternate every 3 um (6 um per
net), so every bump footprint holds three or four straps of its net.
Below them the grid has M1 and M2 rails, M5 and M6 straps, with the M5
straps doubled across the payload register files, and M7 straps to reach
M8. The mesh runs close round the keep-out, so the straps that pass it
carry current from the four nearest VDD sites. Separate straps round the
keep-out were tried first and no longer fit between the denser straps.

From release 1.2 the VDD strap at y = 73.5 um and the VSS strap at y = 76.5
um are cut from x = 165 to 185 um, across the monitor's footprint, so that
the top can bring the monitor's supply from its bump down through M8. The
cut is a metal-only ECO of the released layout (eco/monitor_window.tcl),
reviewed with the design review's cases M1 and E1 to E5. Each remaining
segment still meets M9 of its net through V8 arrays outside the footprint,
and the other three VDD straps across the keep-out band carry its current.

The 1.2 GHz grade draws about 1.2 times the power, and with this grid its
drop at FIFO lane 2 would pass the limit. Its grid adds M6 straps midway
between the others across the FIFOs' height and M7 straps midway between
the others across their width, which cut the early VDD drop there by 11.7%
at the grade's power. M8, M9 and the bumps are unchanged, and the grade's
grid step cuts the same two M8 straps over the monitor's bump as the
released opening, so both grades leave the top the same clear area.

The drop limit is 3% per rail at 1.25 times the workload's power, which is
2.4% at the workload's own power because static drop is linear in current.
For the analysis each ``fakeram_256x128`` and ``fakeram7_64x256`` counts 3
mW and each ``fakeram7_256x34`` and ``fakeregfile_64x64`` 1.5 mW, 30 mW in
all. The feed points are where a net's M9 straps cross its bump
footprints, and nowhere else. The first placement gets an early drop
analysis from these feeds.

Size
----

The requirements plan about 50,000 cells as placed, and the plan counted
about 12,000 of them as hold buffers for the macro inputs and scan shift.
The block as built is smaller. Synthesis gives 36,130 cells (11,926
registers), and the final layout of run r11 holds 41,465 placed cells,
plus 5,186 taps and the fill. The stage report of that layout, after its
ECO, sorts them as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells (run r11)
   * - registers, every one a scan flop
     - 11,926
   * - clock gates
     - 64
   * - combinational logic, tie cells included
     - 24,376
   * - clock tree, macro clock buffers included
     - 593
   * - hold buffers (9 on scan paths, 726 on register data, 547 on macro inputs, 29 on mixed paths)
     - 1,311
   * - repair buffers of placement and routing
     - 1,934
   * - port buffers
     - 690
   * - scan enable tree and chain port buffers
     - 571
   * - taps
     - 5,186

Hold buffers came out at about a tenth of the planned 12,000, because the
macro clock pins hang on the register tree and the scan chains follow the
tree's leaves. The planned size is therefore corrected to about 41,500
placed cells and 5,200 taps. ``HEADER_WINDOW_BYTES`` stays at 128 bytes:
a larger window would only add storage that no check reads, and no logic
is added to reach a cell count.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ingress port to first register
     - 1000 − 400 − 30 = 570 ps, less the port buffer
   * - last register to egress port
     - 1000 − 500 − 30 = 470 ps, from the output flip-flop
   * - tag macro output to context macro enable
     - 1000 − 240 (218 ps derated by 10%) − 55 (setup derated) − 30 − 20 (skew) = 655 ps, about 620 ps of nominal logic and wire after the 5% late derate
   * - crossings and asynchronous resets
     - 1 ns maximum delay into each synchronizer (``presetn`` into both of its own, on ``pclk`` and on ``clk``), no hold check
   * - APB ports
     - 10 ns − 4 ns outside

At the 1.2 GHz grade's 832 ps the same budgets are 402 ps from the ingress
ports, 302 ps to the egress ports and 487 ps from a tag output to a context
enable (832 − 240 − 55 − 30 − 20), and the crossings and resets get 832 ps.
Every path with less than 168 ps of slack at 1.0 GHz fails at 832 ps unless
synthesis and repair shorten it, so the grade is synthesized and repaired
at its own clock.

The tag outputs sit at the pin edge of each tag macro and the context
enables at the pin edge of each context macro, so the macros of one way are
placed with their pin edges facing across a channel and the hit wire stays
under about 100 um. Each macro input needs about 50 ps of hold at every
corner, so the 1,824 macro inputs and scan shift can take several thousand
hold buffers. They count in the placed cells, so cells are counted at
synthesis, after placement and after the first tree and hold repair. LVT
is the main flavour, and SLVT is kept under 25% of cells, for repair only.

Compact derivative
------------------

The compact derivative (configuration ``xlat_compact``, flow variant
``compact``) is the ECN layout's function, the RTL with the ECN patch,
synthesized afresh with the released script and constraints and laid out
in a fifth less area. It keeps the clocks, modes, ports, pin sides, pin
layers and pin order, the keep-out at the same block coordinates and the
limits. The four released configurations are built beside it unchanged.

Outline and room
~~~~~~~~~~~~~~~~

The die is 216.00 x 139.32 um (30,093 um\ :sup:`2`, 80.0% of the released
37,633 um\ :sup:`2`, 1.550:1), with the released 2.16 um inset, so the core
runs from (2.16, 2.16) to (213.84, 137.16) um, 211.68 x 135.00 um or 28,577
um\ :sup:`2`. The width is a whole number of 0.432 um steps and the height
a whole number of 2.16 um rows, as in the released outline. The synthesized
netlist holds 5,935 um\ :sup:`2` of cells beside 11,167 um\ :sup:`2` of
macros, 59.8% of the core at the first floorplan.

The macros with their 2 um halos and channels and the keep-out leave the
cells much less room than the core's area suggests, so the floorplan check
and the placer are set from that room. The plan's estimate of the room was
about 12,300 um\ :sup:`2`, in which the cells fill about 50% at synthesis
and about 60% after repair. The check holds the cells over their room
between 45% (5 points under the first) and 66% (6 points over the second),
and cells and macros over the core between 58% and 68%, which is the same
band converted with the 11,167 um\ :sup:`2` of macros. The global placement
target is 0.65, five points over the repaired fill, so the placer spreads the
cells evenly rather than packing the datapath. These figures were set
before the first synthesis. With the whole strip beside the low template
kept out of placement, the rows held 13,170 um\ :sup:`2`, of which soft
blockages over the channels and the keep-out's margin covered 2,129 um\
:sup:`2`, and the repaired cells filled 66.2% of the 11,041 um\ :sup:`2`
left, over the band (run r24). Only a band beside the low template's pins
is now kept out, so the room is 11,770 um\ :sup:`2`, and the cells fill
60.1% of it at placement and 62.5% in the final layout.

Floorplan
~~~~~~~~~

The released north row of macros does not fit 211.68 um. Under a context
macro (84 um) only logic and the 28 um FIFOs fit in the 135 um core, so the
tags go into a column and the contexts take the north band beside them.
No template channel may open onto the keep-out or its 4 um margin (x =
158.5 to 191.5 um), so the two templates lie back to back with their pins
facing away from each other.

.. list-table::
   :header-rows: 1

   * - Object
     - Place (um)
     - Reason
   * - tag macros
     - two mirrored pairs stacked in the north-west corner, x = 3.16 to 27.02, y = 48.19 to 136.16, one 6 um channel the column's height, mouth at y = 46.2
     - 24 um of width instead of 57; the hash comes from the parser below the column
   * - ingress pins
     - west edge, y = 6.0 to 46.0, 307 pins on M4 (0.13 um apart)
     - below the tag column, so no ingress wire crosses a macro
   * - context macros
     - two mirrored pairs, x = 30.02 to 114.90, y = 52.18 to 136.18, 8 um channels opening south at y = 50.2
     - beside the tags, over the VDD sites (75, 75), (25, 125) and (125, 125)
   * - high template
     - R0 (pins west), x = 121.40 to 154.65, y = 89.90 to 136.70, channel x = 114.90 to 121.40 (6.5 um)
     - its mouth lies 37 um west of the keep-out's margin, over the head builder
   * - low template
     - MY (pins east), x = 158.75 to 192.00, over the keep-out; its channel is x = 192.00 to 198.50 (6.5 um), and the rest of the strip to the east edge holds egress cells
     - the mouth opens east of the margin; the egress pins north of y = 88 um enter through the strip
   * - payload FIFO lanes
     - two mirrored pairs on the south edge, x = 87.64 to 112.36 and 137.64 to 162.36, 8 um channels
     - every lane within about 35 um of the VDD site (125, 25) and of the VSS site (75, 25) or (175, 25)
   * - south pins
     - x = 35.0 to 85.0, 103 pins on M5 (0.49 um apart)
     - west of the first FIFO pair
   * - egress pins
     - east edge, y = 6.0 to 133.3, 307 pins on M4 (0.42 um apart)
     - the east strip is free of macros

Each template channel keeps its top rows, 2.07 um wide between the end
caps, for the template's clock buffers, and the cells in the 12 um below
each mouth are held to 40%. The tag, context and FIFO channels and a 4 um
band round the keep-out are soft blockages for global placement. The
second context channel's mouth (x = 90.2 to 98.2 um) and the first FIFO
channel's (x = 96.0 to 104.0 um) face each other across 20 um, and the
datapath runs between them. Global routing of the first floorplan left no
overflow there or anywhere else (run r23).

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline covers 12 bump sites of the 50 um array. The site at (175,
75) is the monitor's, and the other 11 are listed below. No VDD site lies
east of x = 150 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites (um)
   * - VDD
     - (25, 25), (125, 25), (75, 75), (25, 125), (125, 125)
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75), (75, 125), (175, 125)

Below M8 the grid is the released one with the 1.2 GHz grade's M6 straps
over the FIFOs. Every VDD ampere east of x = 135 um enters at the sites
(125, 25) and (125, 125), and the first placement with the plan's grid read
the drop rising from about 2 mV at x = 125 um to 10 to 11 mV east of x =
160 um at every height. The grid therefore gives VDD the larger share of
the metal that carries current east, while every footprint keeps straps of
its own net:

- M9 lies in 3 um slots. West of x = 115 um the slots alternate as
  released. From x = 115 to 135 um, inside the footprints of the VDD sites
  at x = 125 um, two slots in three are VDD, so the VSS site (125, 75)
  keeps two straps. East of x = 135 um every slot is VDD except over the VSS
  sites at x = 175 um, where the released alternation leaves three VSS
  straps in each footprint.
- M8 keeps the released alternation in the slots inside the bands of the
  bump footprints (y = 15 to 35, 65 to 85 and 115 to 135 um) and below y =
  15 um, and is three VDD to one VSS in the slots between them. The straps
  at y = 73.5 and 76.5 um stay VDD and VSS, and the grid step cuts them over
  the monitor's bump as in the released opening.
- The M5 straps are doubled from the first FIFO pair to the east edge, and
  VDD-only M7 straps lie a quarter pitch east of each VDD strap east of x =
  135 um. The released M7 straps of both nets already take the places
  midway between the VDD straps.
- VDD-only M6 straps lie midway between the released ones above the FIFOs.

The grid takes 21.8% of the M5 tracks, 22.2% of M6 and 26.5% of M7 across
the core, against 17.0%, 14.0% and 23.1% in the released grid, and global
routing ends with no overflow.

The drop aim at placement is 2.55% at 1.25 times the workload on each rail
(2.04%, 14.3 mV, at the workload), 15% under the 3% limit, because the
early analysis read about 5% under sign-off at the same point in runs r15
and r16. With the plan's grid the early analysis read 15.84 mV on VDD at an
egress clock gate at (187.5, 10.0) um. With this grid it reads 12.04 mV
(2.15% at 1.25 times) on VDD and 13.51 mV (2.41%) on VSS at FIFO lane 2
(run r23).

Clock and scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints and the macro clock schedule are release 1.4's, and the
tree keeps the released structure and clock gates. Its sink clusters span
at most 20 um, because leaves filled across the first FIFO pair gave a
register clock pin 104.6 ps at TT in the first sign-off, and the clock
gates' edges are sharpened after the tree as in the 1.2 GHz grade (run
r24). The eight chains are stitched by location after the first global
placement and ordered along the tree, seven of 1,692 or 1,693 flops on
``clk`` and one of 86 on ``pclk``.
