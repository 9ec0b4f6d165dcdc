Fluteon-XLAT interface
======================

Fluteon-XLAT takes GTP-U packets on a 256-bit AXI4-Stream, removes the outer
Ethernet, IP, UDP and GTP-U headers, translates the inner IPv6 header into an
IPv4 header, puts a new outer header from a per-tunnel template in front and
sends the result on a second 256-bit AXI4-Stream. Packets that must not be
translated leave unmodified with an exception flag. Tables and counters are
reached over APB. This page states what you see at the ports and registers,
and it is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 1.0 GHz. Both streams, the tables and the counters run on it.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous at the port.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - Reset of the ``pclk`` domain, active low, asynchronous at the port.

Each reset is synchronized inside the block by two flip-flops of its own
clock, and ``presetn`` also by two flip-flops of ``clk`` for the register
file. You must hold ``rst_n`` low for at least 4 cycles of ``clk`` and
``presetn`` low for at least 4 cycles of ``pclk``, with the clock running.
The two resets are independent, and either may be asserted at any time,
alone or together with the other. Because of the synchronizer, a domain
still takes its inputs at the first two rising edges of its clock after
its reset port falls, and ignores them from the third edge on until it
leaves reset.

The register file takes no new APB access while it sees ``presetn`` low,
from the third rising edge of ``clk`` after ``presetn`` falls to the second
after it rises. An access that it has not taken by then is not carried
out, and neither is one that the APB slave starts in the first two cycles
of ``pclk`` after the fall. Both resets are asserted together when each falls at
least one cycle of ``clk`` before the other rises, either one first. At
power-up you must assert them together. Together, and each at its minimum
length or longer, they carry out no access that a master did not make,
an access that they cut is not carried out again, and every register reads
its reset value afterwards.

After ``rst_n`` is released the block writes every tag entry invalid, which
takes 256 cycles, and ``s_axis_tready`` stays low until that is done. The
contexts and templates keep their contents. The first ingress beat can be
accepted no later than 270 cycles after the release. The status bit
``STATUS.CLEAR_BUSY`` is set during this time.

Ingress stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_axis_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - 1
     - out
     - Beat accepted at a rising edge of ``clk`` where valid and ready are both high.
   * - ``s_axis_tdata``
     - 256
     - in
     - Packet bytes. Byte *n* of a beat is ``tdata[8n+7:8n]``, and byte 0 comes first on the wire.
   * - ``s_axis_tkeep``
     - 32
     - in
     - Byte valid. All ones on every beat but the last, and contiguous from byte 0 on the last.
   * - ``s_axis_tlast``
     - 1
     - in
     - Last beat of a packet.
   * - ``s_axis_tuser``
     - 16
     - in
     - Side information. Sampled on the first beat of a packet only.

A packet has at least one byte and no length limit. ``s_axis_tready`` comes
from a flip-flop and is forced low while ``rst_n`` is asserted inside the
block, so no beat is accepted at the edge where the reset takes hold. It
also goes low when the payload buffer is nearly full, when six packets are
already in the block (a packet counts until its last egress beat is
taken), or, before a packet's first beat, until four cycles
have passed since the previous packet's first beat was accepted. Bytes of
``s_axis_tdata`` whose ``tkeep`` bit is low are ignored.

Egress stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``m_axis_tvalid``
     - 1
     - out
     - Beat valid.
   * - ``m_axis_tready``
     - 1
     - in
     - The receiver takes the beat at a rising edge of ``clk`` where valid and ready are both high.
   * - ``m_axis_tdata``
     - 256
     - out
     - Packet bytes, ordered as on the ingress. Bytes whose ``tkeep`` bit is low are zero.
   * - ``m_axis_tkeep``
     - 32
     - out
     - All ones on every beat but the last, and contiguous from byte 0 on the last.
   * - ``m_axis_tlast``
     - 1
     - out
     - Last beat of a packet.
   * - ``m_axis_tuser``
     - 16
     - out
     - The same on every beat of a packet, as in the table below.

.. list-table:: Egress user field
   :header-rows: 1

   * - Bits
     - Name
     - Value
   * - 15
     - ``EXCEPTION``
     - 1 when the packet left unmodified
   * - 14:11
     - ``REASON``
     - the reason code, 0 for a translated packet
   * - 10:0
     - ``USER``
     - ``s_axis_tuser[10:0]`` of the packet's first ingress beat

Packets leave in the order in which they arrived, one beat per cycle while
``m_axis_tready`` is high. Every egress output comes from a flip-flop.
``m_axis_tvalid`` never falls without a transfer, and the beat does not
change while it waits. The egress may pause within a packet only when the
ingress paused within the same packet.

A translated packet leaves at most as many beats as it arrived in. With no
back-pressure and no ingress pause, a receiver that is always ready takes
the first egress beat of a packet no more than 15 cycles after the edge at
which its first ingress beat was accepted.
Back-to-back 128-byte tunneled packets pass at one beat per cycle, which is
256 Gb/s.

Resets and the streams
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` drops every packet inside the block, including one that is partly
received or partly sent. After the reset the block takes the next accepted
beat as the first beat of a packet. Because neither neighbour can tell a
continued packet from a new one, the following rule holds at both streams,
where "begun" is judged at the third rising edge of ``clk`` after ``rst_n``
falls, the edge at which the reset takes hold inside the block:

* the sender abandons a packet that it had begun, and resumes with the
  first beat of a new packet;
* the receiver discards a packet that it had begun to receive without its
  last beat.

The block still takes and gives beats at the first two edges. At the third
it takes none, but the receiver can still take a beat that is waiting on
the egress, and that beat counts.

``presetn`` does not touch either stream.

Translation
-----------

A packet is translated when every condition below holds. Otherwise it
leaves unmodified, with ``EXCEPTION`` set and the reason code of the first
condition in the table that fails. Multi-byte fields are big-endian, and
offsets count from the first byte of the packet. Bytes beyond the end of a
short packet read as zero for these checks.

.. list-table:: Translation conditions and reason codes
   :header-rows: 1

   * - Code
     - Name
     - The packet fails when
   * - 1
     - ``BYPASS``
     - ``CTRL.BYPASS`` is set when the packet's record is joined with its lookup
   * - 2
     - ``ETHERTYPE``
     - the EtherType at offset 12 is neither 0x0800 (outer IPv4) nor 0x86DD (outer IPv6); a VLAN tag fails here
   * - 3
     - ``OUTER_IP``
     - outer IPv4: the version is not 4, the header length is not 5 words or the protocol is not 17; outer IPv6: the version is not 6 or the next header is not 17
   * - 4
     - ``OUTER_FRAGMENT``
     - outer IPv4 only: the more-fragments flag is set or the fragment offset is not zero
   * - 5
     - ``UDP_PORT``
     - the UDP destination port is not 2152
   * - 6
     - ``GTP_HEADER``
     - the GTP-U header is not a G-PDU of version 1 with PT = 1 and message type 255 whose extension chain is empty or one PDU session container, as in the next table
   * - 7
     - ``TRUNCATED``
     - the packet ends before the end of the inner IPv6 header
   * - 8
     - ``INNER_VERSION``
     - the inner version is not 6
   * - 9
     - ``INNER_DESTINATION``
     - the inner destination lies outside 64:ff9b::/96
   * - 10
     - ``INNER_NEXT_HEADER``
     - the inner next header is neither 6 (TCP) nor 17 (UDP); fragments, ICMPv6 and every extension header fail here
   * - 11
     - ``HOP_LIMIT``
     - the inner hop limit is 0 or 1
   * - 12
     - ``PAYLOAD_LENGTH``
     - the inner payload length is below 8 for UDP or below 20 for TCP
   * - 13
     - ``LOOKUP_MISS``
     - no valid tag entry with good parity matches the TEID
   * - 14
     - ``ECN_DROP``
     - ECN layout only: the outer ECN is CE and the inner ECN is Not-ECT (see Explicit congestion notification)

The GTP-U header starts at offset *G* = 42 behind an outer IPv4 header and
*G* = 62 behind an outer IPv6 header. Its first byte holds the version (bits
7:5), PT (bit 4), a spare bit (3), E (bit 2), S (bit 1) and PN (bit 0). The
spare bit is not checked. The TEID lies at *G* + 4 to *G* + 7.

.. list-table:: Accepted GTP-U header forms
   :header-rows: 1

   * - E, S, PN
     - Length *g*
     - Condition
   * - E = S = PN = 0
     - 8
     - none
   * - E = 0, S or PN set
     - 12
     - none
   * - E = 1
     - 16
     - byte *G* + 11 is 0x85, byte *G* + 12 is 1 and byte *G* + 15 is 0
   * - E = 1
     - 20
     - byte *G* + 11 is 0x85, byte *G* + 12 is 2 and byte *G* + 19 is 0

The inner IPv6 header starts at *H* = *G* + *g* and ends at the strip offset
*S* = *H* + 40, which lies between 90 and 122. The eight outer formats are
the two outer IP versions with each of the four GTP-U lengths. The block
does not check the outer IPv4 header checksum, the UDP length, the GTP-U
length or the UDP checksum, and it does not compare the inner payload
length with the bytes received. A translated packet's lengths follow its
inner header. The inner payload length must be at most 65515 − (*T* − *O*),
with *T* and *O* of the tunnel's template, so that every new length fits in
16 bits.

Translated packet
~~~~~~~~~~~~~~~~~

A translated packet is the tunnel's template of *T* bytes, patched, followed
by the inner packet with its IPv6 header replaced by the IPv4 header below.
The bytes of the inner packet from offset *S* onwards are copied, except for
the L4 checksum. If *L* is the inner payload length, the inner IPv4 packet
is *L4* = *L* + 20 bytes long and the egress packet is *T* + (bytes received
− *S*) + 20 bytes long.

.. list-table:: Inner IPv4 header
   :header-rows: 1

   * - Offset
     - Field
     - Value
   * - 0
     - version, header length
     - 0x45
   * - 1
     - type of service
     - the IPv6 traffic class; in the ECN layout bits 1:0 follow the decapsulation table below
   * - 2, 3
     - total length
     - *L* + 20
   * - 4, 5
     - identification
     - the identification counter, as below
   * - 6, 7
     - flags, fragment offset
     - 0x4000 (DF) when *L* + 20 is above 1260, else 0x0000
   * - 8
     - time to live
     - the hop limit minus 1
   * - 9
     - protocol
     - the IPv6 next header (6 or 17)
   * - 10, 11
     - header checksum
     - the IPv4 header checksum of these 20 bytes
   * - 12 to 15
     - source
     - the context's IPv4 source
   * - 16 to 19
     - destination
     - the low 32 bits of the IPv6 destination

These follow IP/ICMP Translation Algorithm (RFC 7915), section 5.1. The
identification counter is 16 bits wide, is cleared by ``rst_n`` and
advances by one for each translated packet, in packet order, so the first
translated packet after a reset carries 0. The flow label is dropped.

The TCP or UDP checksum is adjusted for the change of addresses alone, as
in Computation of the Internet Checksum via Incremental Update (RFC 1624),
equation 3: the one's complement sum of the sixteen 16-bit words of the
IPv6 source and destination is taken out and that of the four words of the
IPv4 source and destination is put in. A UDP checksum that comes out as
0x0000 is sent as 0xFFFF. An incoming UDP checksum of 0x0000 is adjusted
like any other value. The checksum lies at offset 6 of a UDP header and 16
of a TCP header. If the packet ends before the last byte of the checksum,
nothing is written.

Template and encapsulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

A template holds *T* bytes (36 to 64) of outer headers: Ethernet, with or
without a VLAN tag, an IPv4 header without options at offset *O*, a UDP
header at *O* + 20 and a GTP-U header at *O* + 28. *O* is even and at most
*T* − 36. The block patches these fields and copies every other byte:

.. list-table:: Patched template fields
   :header-rows: 1

   * - Offset
     - Field
     - Value
   * - *O* + 1
     - IPv4 type of service
     - the context's DSCP in bits 7:2, the template's bits 1:0; in the ECN layout with ``ECN_COPY`` set, bits 1:0 are the inner IPv4 header's ECN
   * - *O* + 2, *O* + 3
     - IPv4 total length
     - *T* − *O* + *L4*
   * - *O* + 10, *O* + 11
     - IPv4 header checksum
     - computed over the patched header with this field taken as zero
   * - *O* + 24, *O* + 25
     - UDP length
     - *T* − *O* − 20 + *L4*
   * - *O* + 26, *O* + 27
     - UDP checksum
     - 0x0000
   * - *O* + 30, *O* + 31
     - GTP-U length
     - *T* − *O* − 36 + *L4*
   * - *O* + 32 to *O* + 35
     - GTP-U TEID
     - the context's new TEID

Explicit congestion notification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section holds for the layout of sign-off configuration ``xlat_ecn``,
the functional ECO of release 1.2's hand-off (the layout with the M8
opening), which is release 1.4's 1.0 GHz hand-off. The layouts of configurations ``xlat``,
``xlat_monitor`` and ``xlat_fast`` (releases 1.0 to 1.3, and beside the ECN
layout in release 1.4) ignore the outer ECN, copy the
traffic class unchanged, never give reason 14 and store bit 70 of the
context word as zero. Both behave alike for a packet whose outer ECN is
Not-ECT in a tunnel whose bit 70 is clear.

The ECN field is the two low bits of the IPv4 type of service and of the
IPv6 traffic class: Not-ECT 00, ECT(1) 01, ECT(0) 10 and CE 11. The outer
ECN is bits 1:0 of byte 15 behind an outer IPv4 header and bits 5:4 of byte
15 behind an outer IPv6 header. The inner ECN is bits 1:0 of the inner
traffic class (bits 5:4 of byte *H* + 1).

Decapsulation follows Tunnelling of Explicit Congestion Notification
(RFC 6040), section 4.2, for every packet and cannot be turned off. The
translated packet's inner IPv4 type of service is the inner traffic class
with bits 1:0 replaced by the departing ECN of this table, and the inner
header checksum covers the new byte.

.. list-table:: Departing inner ECN
   :header-rows: 1
   :stub-columns: 1

   * - Inner ECN
     - Outer Not-ECT
     - Outer ECT(0)
     - Outer ECT(1)
     - Outer CE
   * - Not-ECT
     - Not-ECT
     - Not-ECT
     - Not-ECT
     - reason 14
   * - ECT(0)
     - ECT(0)
     - ECT(0)
     - ECT(1)
     - CE
   * - ECT(1)
     - ECT(1)
     - ECT(1)
     - ECT(1)
     - CE
   * - CE
     - CE
     - CE
     - CE
     - CE

Section 4.2 drops a packet with an outer CE and an inner Not-ECT. The block
drops nothing, so such a packet leaves unmodified as an exception with
reason 14 (``ECN_DROP``). Reason 14 has the lowest priority, so only a
packet that would otherwise be translated gets it. It counts in
``EXCEPTIONS`` and not in ``LOOKUP_MISSES``.

Encapsulation is chosen per tunnel by bit 70 of the context word,
``ECN_COPY``. When it is set, bits 1:0 of the new outer IPv4 type of service
are the departing inner ECN, the normal mode of section 4.1. When it is
clear, they are the template's. The outer header checksum covers the byte
either way. An entry write stores the staged bit 70 and an entry read
returns it, with the same ordering against lookups as every other context
field.

Exceptions
~~~~~~~~~~

An exception packet leaves with every byte, ``tkeep`` and ``tlast`` as it
arrived. Only the user field differs. A packet that fails several
conditions carries the lowest code.

Tables
------

The lookup hashes the TEID to a set, reads the four tag ways of that set and
compares them. The set is ``TEID[31:24] ^ TEID[23:16] ^ TEID[15:8] ^
TEID[7:0]``. A way hits when its valid bit is set, its parity is even and its
TEID equals the packet's. When more than one way hits, the lowest way wins.
A way with odd parity never hits, and each lookup that meets at least one
such way adds one to ``PARITY_ERRORS``. A lookup is made for every packet
with an EtherType of 0x0800 or 0x86DD that reaches the beat holding the
TEID (beat 1 behind IPv4, beat 2 behind IPv6), whether or not its other
checks pass.

.. list-table:: Tag word (34 bits, one per set and way)
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - parity, even over bits 32:0
   * - 32
     - valid
   * - 31:0
     - TEID

.. list-table:: Context word (128 bits, one per set and way)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - IPv4 source
   * - 63:32
     - new TEID
   * - 69:64
     - DSCP
   * - 77:72
     - template index
   * - 86:80
     - template length *T*
   * - 70
     - ``ECN_COPY``, ECN layout only (see Explicit congestion notification)
   * - 92:88
     - IPv4 offset *O* in the template
   * - other
     - zero

Templates are 64 entries of 64 bytes, byte *n* of a template at bits
``8n+7:8n`` of the 512-bit entry.

Registers
---------

The registers are reached over APB (AMBA 3 APB, with ``apb_pready`` and
``apb_pslverr``) on ``pclk``. Addresses are byte addresses of 32-bit words.
Except for the APB slave itself, every register lives in the ``clk``
domain, and each access crosses to it by a request and acknowledge
handshake, so an access takes several cycles of ``pclk`` (see APB
timing). An access to an unmapped address or a write to a read-only
register ends with ``apb_pslverr`` set and changes nothing. An address
whose two low bits are not zero is unmapped. Bits of ``CTRL`` and
``STAGE_TAG`` outside their fields read as zero, and ``TABLE_CMD`` reads
back all 32 bits written.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x584C0180
     - 0x584C01 and ``HEADER_WINDOW_BYTES`` in bits 7:0
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``BYPASS``: every packet leaves as an exception with code 1
   * - 0x008
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``CLEAR_BUSY``: the tag clear after ``rst_n`` is running
   * - 0x010
     - ``TABLE_CMD``
     - RW
     - 0
     - a write starts a table operation and completes when it is done. A read returns the last command carried out, which a refused entry write leaves unchanged.
   * - 0x020
     - ``STAGE_TEID``
     - RW
     - 0
     - TEID of the staged tag word
   * - 0x024
     - ``STAGE_TAG``
     - RW
     - 0
     - bit 0 ``VALID``; bit 1 ``PARITY_ERROR`` (read-only, set by an entry read of a word with odd parity)
   * - 0x030 to 0x03C
     - ``STAGE_CONTEXT0`` to ``3``
     - RW
     - 0
     - bits 31:0 to 127:96 of the staged context word
   * - 0x040 to 0x07C
     - ``STAGE_TEMPLATE0`` to ``15``
     - RW
     - 0
     - bytes 4*k* to 4*k* + 3 of the staged template, byte 4*k* in bits 7:0
   * - 0x100 + 8*n*
     - ``COUNTER``\ *n*\ ``_LO``
     - RW
     - 0
     - bits 31:0 of counter *n*; a read also copies bits 63:32 into the snapshot
   * - 0x104 + 8*n*
     - ``COUNTER``\ *n*\ ``_HI``
     - RW
     - 0
     - a read returns the snapshot, which ``rst_n`` clears, so it returns 0 until the first ``_LO`` read after the reset. A write sets bits 63:32 of counter *n*.

Staged values are cleared by ``rst_n``. Unused bits of the staged context
read as written, but bits outside the context word's fields are stored as
zero in the table.

.. list-table:: Counters (64 bits, cleared by ``rst_n``, wrapping to zero)
   :header-rows: 1

   * - *n*
     - Name
     - Adds one for each
   * - 0
     - ``RX_PACKETS``
     - first ingress beat accepted
   * - 1
     - ``TX_PACKETS``
     - last egress beat taken by the receiver
   * - 2
     - ``TRANSLATED``
     - packet decided for translation, when its record is joined with its lookup, before its first egress beat is offered
   * - 3
     - ``EXCEPTIONS``
     - packet decided as an exception, at the same point
   * - 4
     - ``LOOKUP_MISSES``
     - packet whose reason is ``LOOKUP_MISS``, at the same point
   * - 5
     - ``PARITY_ERRORS``
     - lookup that met a tag way with odd parity

A write to ``_LO`` or ``_HI`` sets that half of the counter, for example
to clear it or to start it near a carry. An increment in the same cycle is
lost. To read a 64-bit counter, read ``_LO`` and then ``_HI`` of the same
counter.
The pair is the counter's value in the cycle in which the ``_LO`` read was
carried out. One snapshot serves all counters, so another ``_LO`` read in
between replaces it. A read in the cycle of an increment returns the value
before it.

Table operations
~~~~~~~~~~~~~~~~

.. list-table:: ``TABLE_CMD``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``OP``
     - 0 entry write, 1 entry read, 2 template write, 3 template read
   * - 9:8
     - ``WAY``
     - way of an entry operation
   * - 23:16
     - ``INDEX``
     - set of an entry operation, or template index in bits 21:16

An entry write writes the staged tag word (TEID, valid and the parity that
the block computes) and the staged context word to one way of one set,
together. An entry write with ``VALID`` set is refused with
``apb_pslverr``, and changes nothing, when *T* is above 64 or below 36,
when *O* is odd or when *O* + 36 is above *T*. An entry read copies the
tag word and the context word of one way and set into the staging
registers. A template write writes the 64 staged bytes to one template,
and a template read copies one template into the staging registers.

Each operation waits for a cycle in which no lookup starts, and for the end
of the tag clear. It then reaches each table in the same cycle as a lookup
started in that cycle would. Operations and lookups are therefore ordered:
every lookup that started before the operation sees the old contents,
every lookup that starts after it sees the new ones, and no lookup sees a
tag word from one write and a context word from another. A template write
never changes a packet whose template has been read. To move a tunnel to
another way without an outage, write the new way first and then invalidate
the old one; in between, both ways hit and the lower way wins.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - entry or template write against lookups in flight
     - ordered by start cycle, as above
   * - table operation during the tag clear
     - waits until the clear is done; the APB access completes after it
   * - counter read against its increment in the same cycle
     - the read returns the value before the increment
   * - template write against a head being patched
     - the head keeps the template that its lookup read
   * - ``CTRL`` write against a packet in flight
     - the packet follows the value in force when its record is joined with its lookup
   * - ``rst_n`` alone during an APB access
     - The order is free. The access is carried out either before the reset takes hold, which then clears what it wrote (contexts and templates aside), or after the reset (a table operation after the tag clear, on the cleared tags). It ends with its result, during or after the reset.
   * - ``presetn`` during an APB access
     - An access that the ``clk`` side has taken is completed whole and its result discarded. One that it has not taken when it sees ``presetn`` low is not carried out. The APB slave starts no new access until the ``clk`` side is idle again.

APB timing
~~~~~~~~~~

``apb_pready`` comes from a flip-flop and is held low while ``presetn`` is
asserted inside the block. An access starts with ``apb_psel`` high and
``apb_penable`` low, and ends at the first edge with ``apb_psel``,
``apb_penable`` and ``apb_pready`` high. The master holds the address,
control and write data steady until then. ``apb_prdata`` and
``apb_pslverr`` are valid in that cycle and keep their values until the
next access ends or ``presetn`` falls, and ``presetn`` clears
``apb_pslverr``.

When ``clk`` runs at least eight times as fast as ``pclk``, an access other
than a write to ``TABLE_CMD`` ends at the fourth rising edge of ``pclk``
after ``apb_penable`` rises, or at the fifth when its setup phase follows
the end of the previous access at once, as long as no reset is asserted
during it or during the access before it. An access whose ``apb_penable``
rises at the first or second edge of ``pclk`` after ``presetn`` rises ends
at the seventh edge after the release. Outside the tag clear, a write to
``TABLE_CMD`` ends at most one edge later than another access. During the
clear it waits for the clear to end.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable. Also opens every clock gate.
   * - ``scan_mode``
     - 1
     - in
     - Test mode. Selects each port reset directly in place of its synchronizers.
   * - ``scan_in``
     - 8
     - in
     - Chain inputs. Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``.
   * - ``scan_out``
     - 8
     - out
     - Chain outputs. Each shows the last flop of its chain, so its value is defined only in test.

Both ``scan_en`` and ``scan_mode`` must be held low in functional operation.
There ``scan_out`` is not a control output and can be unknown after reset,
because the last flop of a chain may be a data register without a reset. In the ``shift`` mode both
clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high.
