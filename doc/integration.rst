Fluteon-XLAT integration
========================

Fluteon-XLAT is the uplink GTP-U decapsulator and IPv6-to-IPv4 translator of
the gateway ASIC. It is one flat ASAP7 block, ``xlat``, with its own power
grid up to M9. Its streams, tables and counters run on ``clk`` at 1.0 GHz,
and its APB slave runs on ``pclk`` at 100 MHz, asynchronous to ``clk``. The
gateway places eight instances, one per port group. This guide is for you as
the owner of the top level. It gives what the block needs from its
surroundings and what it delivers. Port behaviour is specified in the
interface document (Fluteon-XLAT interface), and the design behind it in the
plan (Fluteon-XLAT plan).

Figures carry the run that made them. Run r27 is the closing run of all
five configurations at commit 660997d, and the sign-off command gives
SIGNOFF PASS on each. It signs off the 1.0 GHz layout twice, as built and
with the M8 opening over the monitor's bump. The layout with the opening,
the monitor layout, is the 1.0 GHz reference of this guide, and its slack,
clock and power items read as those of the layout without the opening. The
current 1.0 GHz hand-off is the ECN layout (see ECN layout), a functional
ECO of the monitor layout. The compact derivative (see Compact derivative)
is a smaller slot of the same function, signed off but not released.
Figures that rest on the macros' typical-only timing view or on their
assumed power are estimates.

Hand-off
--------

``make handoff`` writes the views into ``build/flow/handoff``, after the
sign-off command has run on the same layout. It copies sign-off's drop and
power reports, and it stops when they are missing or were made on another
layout. ``make check-handoff`` reads the views back. The targets take the
layout (``HANDOFF_VARIANT``, a flow variant) and the sign-off folder
(``SIGNOFF_DIR``) as parameters. ``make handoff-monitor`` and ``make
check-handoff-monitor`` do the same for the layout with the M8 opening over
the monitor's bump, into ``build/flow/handoff_monitor`` with the reports of
``build/signoff/monitor``. Both hand-offs hold the same files, and they
differ only in the M8 shapes of the GDS and the abstract.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``xlat.gds``
     - the layout
   * - ``xlat.lef``
     - abstract: outline, pins and obstructions, with the monitor's site left open (see below)
   * - ``xlat_slow.lib``, ``xlat_typical.lib``, ``xlat_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``xlat.v``
     - final netlist without physical-only cells (taps, fill and decap)
   * - ``xlat_physical.v``
     - final netlist with them, and with the supply connections
   * - ``xlat_slow.spef``, ``xlat_typical.spef``, ``xlat_fast.spef``
     - parasitics of each corner, the same wires in all three because the kit has one set of extraction rules
   * - ``xlat_func.sdc``, ``xlat_shift.sdc``
     - the block's constraints of each mode as the timer applied them, with each port delay's reference pin written out
   * - ``timing/MODE_CORNER_setup.rpt``, ``timing/MODE_CORNER_hold.rpt``
     - the 20 worst paths of each path group, for each mode and corner
   * - ``timing/summary.txt``
     - worst setup and hold slack by mode and corner
   * - ``signoff/``
     - sign-off's report (``report.json``), its drop reports (``ir/VDD.log``, ``ir/VSS.log`` and the voltage of every pin in ``ir/*.voltage.csv``) and its power reports (``power/``)
   * - ``xlat_pins.txt``
     - every pin with its direction, edge, layer and location, written by flow/handoff_layout.tcl
   * - ``xlat_feed_points.txt``
     - the feed points of the drop analysis with their bump, listed by flow/handoff_layout.tcl from the lists of flow/feed_points.tcl
   * - ``manifest.txt``
     - size and sha256 of every file, and the commit that the views were built from, with a note when the work tree had uncommitted changes

Outline and origin
------------------

The die is 235.44 x 159.84 um, the abstract's ``SIZE``. The core lies 2.16
um inside each edge (231.12 x 155.52 um). The origin is the die's lower-left
corner, and every coordinate in this guide and in the generated lists is
measured from it with the block in R0. The abstract has ``CLASS BLOCK`` and no
``SYMMETRY`` statement.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - die
     - 235.44 x 159.84 um (37,633 um\ :sup:`2`)
     - r27
   * - core
     - 231.12 x 155.52 um
     - r27
   * - placed cells, taps and fill excluded
     - 41,711, with 7,270 um\ :sup:`2` of cell area
     - r27
   * - macros
     - 14, with 11,167 um\ :sup:`2`
     - r27

Orientation and the bump array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's supply reaches the chip's bumps only through its M9 straps, which
run upright over the whole core. Every 20 x 20 um bump footprint away from the
monitor's hole holds three whole M9 straps of each net, wherever it falls, so
a bump always lands on straps of its own net. What the orientation decides is whether the chip's
bump sites fall on the block's own sites at (25 + 50 *i*, 25 + 50 *j*) um,
with VDD where *i* + *j* is even. The drop analysis fed the block at
exactly those sites, and the monitor's bump at (175, 75) sits over the hole
in the block's M9. Because neither 235.44 um nor 159.84 um is a multiple of
50 um, a mirrored axis needs its own offset of the origin. The table takes
the chip's sites at (25 + 50 *m*, 25 + 50 *n*) um from the chip's lower-left
corner, with VDD where *m* + *n* is even, as for the block.

.. list-table:: Placement of an instance against the chip's bump array (a and b are whole numbers)
   :header-rows: 1

   * - Orientation
     - Lower-left corner of the placed outline in chip coordinates
     - VDD in phase when
     - With the lower-left corner on the 50 um grid
   * - R0
     - (50 a, 50 b) um
     - a + b is even
     - as analysed
   * - MX
     - (50 a, 50 b + 40.16) um
     - a + b is odd
     - bump rows 9.84 um off the analysed rows, and the monitor's bump lands partly on the block's M9 straps
   * - MY
     - (50 a + 14.56, 50 b) um
     - a + b is even
     - bump columns 14.56 um off the analysed columns, and the monitor's bump lands partly on the block's M9 straps
   * - R180
     - (50 a + 14.56, 50 b + 40.16) um
     - a + b is odd
     - both of the above

With its lower-left corner on the chip's 50 um grid, only R0 keeps the block
as it was analysed. The other three orientations keep it only with the
offsets in the table. Snapping them to your placement grid moves the
footprints by up to half a grid step. The clear areas at the monitor's
site below allow 0.135 um for that, half the block's row height of 0.27 um. In the wrong phase, VDD and VSS bumps swap
sites. Each bump still lands on three straps of its own net, but the feeds
differ from the analysed ones, and the drop figures below do not hold.

Process-monitor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The process monitor is yours to place. The block keeps the area from (162.5,
62.5) to (187.5, 87.5) um for it, and its bump at (175, 75), a VDD site by
the parity rule, feeds the monitor and nothing of the block.

The monitor layout is the 1.0 GHz layout with one metal-only change
(eco/monitor_window.tcl). The two M8 straps nearest the bump's centre are
cut across the footprint's width, so that the monitor's supply can pass
from the bump down to the monitor. Nothing else differs, which sign-off's
frozen check holds.

.. list-table:: What the block leaves at the monitor's site
   :header-rows: 1

   * - Layer
     - Block content
     - In the abstract
   * - M1 to M7
     - nothing in the keep-out: no cells, no signal wires and no supply straps
     - no obstruction in the keep-out
   * - M8
     - VDD straps at y = 67.5, 79.5 and 85.5 um and VSS straps at y = 64.5, 70.5 and 82.5 um run across the keep-out, 2 um wide with 1 um gaps. The VDD strap at y = 73.5 um and the VSS strap at y = 76.5 um stop at x = 165 um and go on from x = 185 um, which leaves M8 open from (165, 71.5) to (185, 78.5) um.
     - closed over the keep-out but for the same hole
   * - M9
     - nothing over the bump's footprint from (165, 65) to (185, 85) um. The VDD straps at x = 163.5 to 181.5 um stop at y = 62.5 um and go on from y = 86.0 um, and the VSS straps at x = 166.5 to 184.5 um stop at y = 64.0 um and go on from y = 87.5 um.
     - open over the footprint

The floorplan obstructs the keep-out on M1 to M7, and the grid the footprint
on M9, to keep the block's own router out. The hand-off drops these
obstructions from the abstract, and the read-back check fails if any is
back.

Bring the monitor's supply down from the bump through your own M9 and M8
inside the clear areas below, and from there through the keep-out, where M7
and everything under it is yours. Each clear area keeps 1.135 um from the
block's metal on its layer, at the sides of the straps and at the cut ends
alike. That is the kit's 1.0 um spacing of wide metal, which you must keep
from the block's M8 and M9, and 0.135 um for placement snap. On M9 the
clear area is the footprint less 0.135 um at its north and south edges,
where the block's strap ends lie 1.0 um outside it. Place your V8 inside
both areas.

.. list-table:: Clear areas for the monitor's supply, relative to the lower-left corner of the placed outline, and in chip coordinates at the offsets of the placement table
   :header-rows: 1

   * - Orientation
     - M8, relative
     - M9, relative
     - M8, chip
     - M9, chip
   * - R0
     - (166.135, 72.635) to (183.865, 77.365) um
     - (165.000, 65.135) to (185.000, 84.865) um
     - (50 a + 166.135, 50 b + 72.635) to (50 a + 183.865, 50 b + 77.365) um
     - (50 a + 165.000, 50 b + 65.135) to (50 a + 185.000, 50 b + 84.865) um
   * - MX
     - (166.135, 82.475) to (183.865, 87.205) um
     - (165.000, 74.975) to (185.000, 94.705) um
     - (50 a + 166.135, 50 b + 122.635) to (50 a + 183.865, 50 b + 127.365) um
     - (50 a + 165.000, 50 b + 115.135) to (50 a + 185.000, 50 b + 134.865) um
   * - MY
     - (51.575, 72.635) to (69.305, 77.365) um
     - (50.440, 65.135) to (70.440, 84.865) um
     - (50 a + 66.135, 50 b + 72.635) to (50 a + 83.865, 50 b + 77.365) um
     - (50 a + 65.000, 50 b + 65.135) to (50 a + 85.000, 50 b + 84.865) um
   * - R180
     - (51.575, 82.475) to (69.305, 87.205) um
     - (50.440, 74.975) to (70.440, 94.705) um
     - (50 a + 66.135, 50 b + 122.635) to (50 a + 83.865, 50 b + 127.365) um
     - (50 a + 65.000, 50 b + 115.135) to (50 a + 85.000, 50 b + 134.865) um

The M8 clear area is 17.73 x 4.73 um, and the M9 one 20.0 x 19.73 um. In
chip coordinates both are centred on the monitor's bump at (50 a + 175,
50 b + 75) um in R0 and MY and at (50 a + 175, 50 b + 125) um in MX and
R180. ``make check-monitor-window`` measures the block's metal from the
R0 areas in the GDS of the hand-off, and the abstract's obstructions over
them.

The opening serves the monitor's supply and nothing else. The block leaves
no way for the monitor's ground or signals. The abstract obstructs M1 to M9
over the rest of the block, so no wire of the monitor can leave the
keep-out below M8, and the M8 hole lies under the one bump, whose net is
the monitor's supply. The block's VSS straps that cross the keep-out on M8
are not pins of the abstract, so do not tap them for the monitor's ground.
A way out for the ground and the signals needs a change beyond M8, which
the block does not have.

Pins
----

Every pin lies on the east, west or south edge, in the order below from the
lower end of the edge. Adjacent pins are 0.48 or 0.432 um apart (once 0.528
um on the south edge). The full list, with the centre of each pin, is
``xlat_pins.txt``.

.. list-table:: Pins by edge (run r27 layout)
   :header-rows: 1

   * - Edge
     - Layer
     - Span along the edge
     - Order from the lower end
     - Pins
   * - west
     - M4
     - y = 8.172 to 151.692 um
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[0:15]``, ``s_axis_tkeep[0:31]``, ``s_axis_tdata[0:255]``
     - 307
   * - east
     - M4
     - y = 8.172 to 151.692 um
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser[0:15]``, ``m_axis_tkeep[0:31]``, ``m_axis_tdata[0:255]``
     - 307
   * - south
     - M5
     - x = 105.036 to 153.996 um
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_pready``, ``apb_pslverr``, ``apb_prdata[0:31]``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 103
   * - north
     - none
     -
     -
     - 0

Clocks
------

The ``clk`` tree serves the registers of the ``clk`` domain and all 14
macros, whose clock pins are joined to the register tree after it is built.
The ``pclk`` tree serves the APB slave and its synchronizers. The insertion delay below is the mean arrival at the
rising-edge registers, midway between early and late, from the port. It is
the same in both modes.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Insertion at SS
     - Insertion at TT
     - Insertion at FF
     - Run
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 268.4 ps
     - 195.9 ps
     - 154.5 ps
     - r27
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 172.7 ps
     - 125.3 ps
     - 98.0 ps
     - r27

.. list-table:: Tree quality
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - skew at the registers
     - 51.7 ps
     - r27
   * - largest offset from the mean at the ``clk`` port registers, SS
     - 34.0 ps of 50 allowed (629 registers)
     - r27
   * - largest offset from the mean at the ``pclk`` port registers, SS
     - 4.7 ps (81 registers)
     - r27
   * - clock slew at the registers, TT
     - 33.2 ps of 60 allowed
     - r27

The two clocks are asynchronous. The block bounds its own crossings (1 ns of
maximum delay and no hold relation), so you need no constraint between them.
The timing views also carry the tree on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Port budgets
------------

Every port delay counts from the mean arrival of its clock at the block's
registers, not from the clock pin. Your registers at the interface therefore
have to see the same edge as the block's registers, which is the insertion
delay above behind the block's clock pin. In both modes every input is
driven by ``BUFx4_ASAP7_75t_L``, every output drives 5 fF and the
``m_axis_*`` outputs drive 10 fF. The clock uncertainty is 30 ps for setup
and 8 ps for hold. The block is derated by 5% (early 0.95, late 1.05) on cells
and nets, and the macros by 10%.

.. list-table:: Functional mode (func)
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, max
     - Min
     - Left to the block
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tuser`` (in)
     - ``clk``
     - 400 ps
     - 0
     - 1000 − 400 − 30 = 570 ps to the first register
   * - ``s_axis_tready`` (out)
     - ``clk``
     - 400 ps
     - 0
     - 570 ps from the register
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser`` (out)
     - ``clk``
     - 500 ps
     - 0
     - 1000 − 500 − 30 = 470 ps from the output flip-flop
   * - ``m_axis_tready`` (in)
     - ``clk``
     - 500 ps
     - 0
     - 470 ps to the skid buffer's control
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``clk``
     - 400 ps (40% of the period)
     - 0
     - a bound only, since ``scan_en`` is low
   * - APB inputs (``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``) and outputs (``apb_pready``, ``apb_prdata``, ``apb_pslverr``)
     - ``pclk``
     - 4000 ps
     - 0
     - 10 − 4 ns, less the uncertainty
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4000 ps
     - 0
     - a bound only
   * - ``rst_n``, ``presetn``
     - none
     - no port delay
     -
     - 1 ns from the pin to the first stage of each of its synchronizers, with no hold check. ``presetn`` has two, one on ``pclk`` and one on ``clk``.
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     -
     -

.. list-table:: Shift mode (shift), both clocks at 10 ns, ``scan_en`` and ``scan_mode`` held at 1
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, max
     - Min
   * - every ``clk`` port: both streams, ``rst_n`` and ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``clk``
     - 4000 ps (40%)
     - 0
   * - every ``pclk`` port: APB, ``presetn``, ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4000 ps (40%)
     - 0

In shift mode ``scan_mode`` hands each port reset straight to the logic, so
the tester drives ``rst_n`` and ``presetn`` like any other input of their
domain. Sign-off holds the scan ports, and every port in shift mode, to 0 to
40% of their clock's period at both edges.

.. list-table:: Worst slack of the block at its budgets
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
     - Run
   * - func
     - +78.0 ps
     - +194.8 ps
     - +258.4 ps
     - +24.3 ps
     - +14.0 ps
     - +7.9 ps
     - r27 (estimate where a path meets a macro)
   * - shift
     - +785.6 ps
     - +857.4 ps
     - +893.4 ps
     - +24.3 ps
     - +14.0 ps
     - +7.9 ps
     - r27 (estimate where a path meets a macro)

In both modes the worst hold path at every corner runs from
``apb_paddr[0]`` into the APB slave's address register. The worst
functional setup path runs from ``m_axis_tready`` to the enable of the
egress skid buffer's clock gate. The router's own timing of the same layout,
in ``timing/summary.txt``, lies within 3.7 ps of these figures in either
mode. It reads hold up to 0.4 ps higher than the table, so take hold from
the table.

Timing views
------------

Each Liberty view was written by a timer run of its own corner, from the
functional constraints without ``set_driving_cell``, because the writer
counts an input's driving cell into every arc. The timer times the inputs
of a gate that share a net one at a time, as the sign-off timer does. An input has setup and hold
arcs against its clock, an output has two clock-to-output arcs (the late one,
and the early one in the group with an ``sdf_cond``), and each clock pin has
its pulse width, period and tree arcs. There is no view of the shift mode, so
time shift at the top from ``xlat.v``, the SPEF and ``xlat_shift.sdc``.

The setup and hold arcs already hold the block's derates. The
clock-to-output arcs do not, since a timer derates a cell's delay arcs but
not its checks. Apply the block's own derates to the ``xlat`` instances
(``set_timing_derate -early -cell_delay 0.95`` and ``-late -cell_delay
1.05``), and your own clock uncertainty, which none of the arcs contains.
With those, the read-back check compares every port's slack through the view
with the flat timing of the netlist with its SPEF (OpenSTA, the functional
constraints, no driving cells, port delays from the clock pin's edge), and
fails a port that reads more than 2 ps either way. In each gap of the table
below the view reads low, which is safe for you, and it never reads more
than 0.17 ps above the flat timing.

.. list-table:: Largest gap between view and flat timing over 706 ports, monitor layout, run r27
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - 0.74 ps
     - 0.42 ps
   * - TT
     - 0.42 ps
     - 0.33 ps
   * - FF
     - 0.46 ps
     - 0.30 ps

.. list-table:: Ports that the check does not compare
   :header-rows: 1

   * - Port
     - Reason
   * - ``rst_n``, ``presetn``
     - asynchronous resets with a 1 ns bound into their synchronizers, which the view leaves out. Its arcs for them are single-cycle checks. The block itself used 184 ps (``rst_n``) and 85 ps (``presetn``) of the bound at SS in run r08, without a driving cell. In run r27 the tightest of these paths runs from ``presetn`` into its synchronizer on ``clk`` and takes 251 ps at SS with the driving cell (``timing/func_slow_setup.rpt``).
   * - ``scan_en``, ``scan_mode``
     - held at 0 in the functional mode, so the view has no arc for them
   * - ``s_axis_tuser[11:15]``
     - never read, because the egress user field carries the exception flag and reason code in those bits

Resets
------

Each reset is asynchronous at the pin and is synchronized inside the block by
two flip-flops of its own clock. ``presetn`` is also synchronized by two
flip-flops of ``clk`` for the register file. The two resets are
independent, and either may be asserted at any time, alone or together with
the other.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Hold low for at least
     - Effect alone
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - Every ``clk`` flip-flop that holds state is cleared and packets in flight are lost. After the release the tags are cleared for 256 cycles, with ``s_axis_tready`` low, ``STATUS.CLEAR_BUSY`` set and table operations held, and the first beat can be taken no later than 270 cycles after the release. The contexts and templates keep their contents. The order of an APB access and the reset is free. The access is carried out either before the reset takes hold, which then clears what it wrote to registers and tags, or after the reset (a table operation after the tag clear).
   * - ``presetn``
     - 4 cycles of ``pclk``, with ``pclk`` running
     - The APB slave returns to idle with ``apb_pready`` low. The ``clk`` side finishes an access that it has copied, and copies no new one from the third ``clk`` edge after ``presetn`` falls to the second after it rises. Traffic is not affected.
   * - both
     -
     - Both of the above, either one first, each falling at least one cycle of ``clk`` before the other rises, as at power-up. No access that a master did not make is carried out, an access that the resets cut is not carried out again, and every register reads its reset value afterwards. With the register file idle after ``rst_n``, an APB access can start as soon as ``presetn`` ends.

``rst_n`` drops every packet inside the block, including one partly
received or partly sent, and the block takes the next accepted beat as the
first beat of a packet. Your neighbours of the two streams must therefore
keep this rule, judging "begun" at the third rising edge of ``clk`` after
``rst_n`` falls, where the reset takes hold inside the block:

* the sender abandons a packet that it had begun, and resumes with the
  first beat of a new packet;
* the receiver discards a packet that it had begun to receive without its
  last beat.

The block still takes and gives beats at the first two edges. At the third
it takes none, but your receiver can still take a beat that is waiting on
the egress, and that beat counts.

``presetn`` does not touch either stream.

Scan
----

The block has eight chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0
to 6 are on ``clk`` and chain 7 is on ``pclk``, and no chain crosses a domain.
The chains hold all flip-flops, the synchronizer stages included. Each
synchronizer's first stage is followed by its own second stage, so no chain
ends on a first stage. Every stage inverts the shifted data, because the
kit's scan flip-flop has only an inverted output.

.. list-table:: Test controls
   :header-rows: 1

   * - Port
     - Functional
     - Shift
     - Effect
   * - ``scan_en``
     - 0
     - 1
     - shift enable, which also opens every clock gate
   * - ``scan_mode``
     - 0
     - 1
     - selects each port reset directly in place of its synchronizers

In shift, both clocks run at 100 MHz. The lengths below come from the chain
list ``build/flow/scan_chains_cts.txt``, which flow/scan_reorder.tcl writes
after the clock tree is built.

.. list-table:: Chains (run r27 layout)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``clk``
     - 1,691
   * - 1
     - ``clk``
     - 1,692
   * - 2
     - ``clk``
     - 1,692
   * - 3
     - ``clk``
     - 1,691
   * - 4
     - ``clk``
     - 1,692
   * - 5
     - ``clk``
     - 1,692
   * - 6
     - ``clk``
     - 1,692
   * - 7
     - ``pclk``
     - 86
   * - outside the chains
     -
     - none (all 11,928 flip-flops are in the chains)

Power
-----

Power is taken at TT in the functional mode, over the workload's sustained
traffic after the tables are set up (4,640 ns, from 6,970.5 to 11,610.5 ns of
the workload test). Activity comes from a run without cell delays, so glitch
power is left out.

.. list-table:: Power at the workload
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - total
     - 94.7 mW (estimate)
     - r27
   * - macros
     - 80.8 mW (estimate)
     - r27
   * - clock network
     - 2.4 mW
     - r27
   * - sequential cells
     - 6.1 mW
     - r27
   * - combinational cells
     - 5.4 mW
     - r27
   * - leakage, part of the total
     - 1.8 mW
     - r27
   * - energy over the window
     - 439.4 nJ (estimate)
     - r27

The specification counts 30 mW for the macros, as below. Sign-off adds that
figure to each macro's own Liberty power, so it counts 80.8 mW, and the total
and the drop are taken at that higher power.

.. list-table:: Macro power assumed by the specification
   :header-rows: 1

   * - Macro
     - Count
     - Each
     - In all
   * - ``fakeram_256x128`` (context)
     - 4
     - 3 mW
     - 12 mW
   * - ``fakeram7_64x256`` (template)
     - 2
     - 3 mW
     - 6 mW
   * - ``fakeram7_256x34`` (tag)
     - 4
     - 1.5 mW
     - 6 mW
   * - ``fakeregfile_64x64`` (payload FIFO)
     - 4
     - 1.5 mW
     - 6 mW

Routing over the block
----------------------

The block uses M1 to M7 for its signals and the lower grid, and M8 and M9
for its power mesh, which covers the whole core. Route nothing of the top
over the block on any layer. The exceptions are the monitor and its wiring
inside the keep-out on M1 to M7, and the monitor's bump on M9 over its
footprint. Connect the chip's VDD and VSS bumps straight to the block's M9
straps, and add no straps of your own over the block. The abstract obstructs
M1 to M9 over the rest of the block.

Power grid and bumps
--------------------

The grid is built by flow/pdn.tcl. Both nets share every layer, and each
layer's straps of one net alternate with those of the other. The figures
below are read from the routed layout of run r27, with each position the
centre line of a strap.

.. list-table:: Straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - VDD centre lines
     - VSS centre lines
   * - M1, M2
     - horizontal, on every row edge
     - 0.018 um
     - 0.54 um
     - y = 2.43 + 0.54 k um (288)
     - y = 2.16 + 0.54 k um (289)
   * - M5
     - vertical
     - 0.12 um
     - 2.7 um
     - x = 2.46 + 2.7 k um (86), and 19 more midway between them from x = 41.61 to 90.21 um over the FIFO register files
     - x = 2.652 + 2.7 k um (86), and 19 more beside them
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - y = 2.673 + 5.4 k um (29)
     - y = 3.057 + 5.4 k um (29)
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - x = 3.16 + 5.4 k um (43)
     - x = 5.86 + 5.4 k um (43)
   * - M8
     - horizontal
     - 2.0 um
     - 6.0 um
     - y = 7.5 + 6 k um (26), the one at y = 73.5 um cut from x = 165 to 185 um
     - y = 10.5 + 6 k um (25), the one at y = 76.5 um cut from x = 165 to 185 um
   * - M9
     - vertical
     - 2.0 um
     - 6.0 um
     - x = 7.5 + 6 k um (38), cut round the monitor's footprint
     - x = 10.5 + 6 k um (38), cut round the monitor's footprint

.. list-table:: Vias between the layers
   :header-rows: 1

   * - Layers
     - Via
   * - M1 to M2
     - arrays along the rails
   * - M2 to M5
     - stacks through M3 and M4 where a rail meets a strap of its net
   * - M4 to M5
     - the macros' M4 supply bars to the M5 straps
   * - M5 to M6
     - two cuts
   * - M6 to M7
     - 4 x 7 cuts at a pitch of 0.078 um
   * - M7 to M8
     - 26 x 7 cuts at a pitch of 0.078 um
   * - M8 to M9
     - 17 x 18 cuts at a pitch of 0.114 um

A bump connects only to the M9 straps of its own net that cross its 20 x 20
um footprint. Under every bump of the block lie three whole M9 straps of its
net, each crossing three M8 straps of the same net inside the footprint, so
nine V8 arrays join them there. A strap that only grazes the footprint's edge
is not counted.

.. list-table:: Bump sites (run r27 layout)
   :header-rows: 1

   * - Site (um)
     - Net
     - M9 straps of its net, x (um)
     - M8 straps of its net, y (um)
     - V8 arrays
   * - (25, 25)
     - VDD
     - 19.5, 25.5, 31.5
     - 19.5, 25.5, 31.5
     - 9
   * - (75, 25)
     - VSS
     - 70.5, 76.5, 82.5
     - 16.5, 22.5, 28.5
     - 9
   * - (125, 25)
     - VDD
     - 121.5, 127.5, 133.5
     - 19.5, 25.5, 31.5
     - 9
   * - (175, 25)
     - VSS
     - 166.5, 172.5, 178.5
     - 16.5, 22.5, 28.5
     - 9
   * - (225, 25)
     - VDD
     - 217.5, 223.5, 229.5
     - 19.5, 25.5, 31.5
     - 9
   * - (25, 75)
     - VSS
     - 16.5, 22.5, 28.5
     - 70.5, 76.5, 82.5
     - 9
   * - (75, 75)
     - VDD
     - 67.5, 73.5, 79.5
     - 67.5, 73.5, 79.5
     - 9
   * - (125, 75)
     - VSS
     - 118.5, 124.5, 130.5
     - 70.5, 76.5, 82.5
     - 9
   * - (175, 75)
     - monitor
     - none, the M9 is cut
     - M8 of the block passes under it, open from (165, 71.5) to (185, 78.5) um
     - 0
   * - (225, 75)
     - VSS
     - 220.5, 226.5, 232.5
     - 70.5, 76.5, 82.5
     - 9
   * - (25, 125)
     - VDD
     - 19.5, 25.5, 31.5
     - 121.5, 127.5, 133.5
     - 9
   * - (75, 125)
     - VSS
     - 70.5, 76.5, 82.5
     - 118.5, 124.5, 130.5
     - 9
   * - (125, 125)
     - VDD
     - 121.5, 127.5, 133.5
     - 121.5, 127.5, 133.5
     - 9
   * - (175, 125)
     - VSS
     - 166.5, 172.5, 178.5
     - 118.5, 124.5, 130.5
     - 9
   * - (225, 125)
     - VDD
     - 217.5, 223.5, 229.5
     - 121.5, 127.5, 133.5
     - 9

The monitor takes the VDD site at (175, 75), so VDD has seven bumps and VSS
seven, and VDD loses a feed where the datapath draws most.

Feed points
~~~~~~~~~~~

The drop analysis feeds each net only where its M9 straps cross its bump
footprints: five points 4 um apart along each of the three straps, 15 a
bump and 105 a net. flow/feed_points.tcl writes them from the grid at the
floorplan (``build/flow/power_sources.toml`` for sign-off, and one list a
net), and ``xlat_feed_points.txt`` in the hand-off lists them with their bump.
The sources are ideal, so the resistance of your bumps and package is not in
the figures below.

Drop
~~~~

The drop is static, from sign-off's analysis at the workload's power at TT
(0.70 V). The limit is 3% per rail at 1.25 times that power. The figure at
1.25 times is not measured. It is the measured drop scaled by 1.25, because
static drop is linear in current. Every drop figure rests on the macros'
assumed power and is an estimate.

.. list-table:: Drop per rail
   :header-rows: 1

   * - Rail
     - At the workload
     - At 1.25 times the workload, derived
     - Limit
     - Run
   * - VDD
     - 14.6 mV, 2.09%
     - 2.61%
     - 3%
     - r27 (estimate)
   * - VSS
     - 11.3 mV, 1.62%
     - 2.03%
     - 3%
     - r27 (estimate)

.. list-table:: Worst instances at the workload (taps, fill and row-end cells left out)
   :header-rows: 1

   * - Rail
     - Instance
     - Location (um)
     - Drop
     - Run
   * - VDD
     - ``u_payload_fifo.g_lane[2].u_ram.u_ram``
     - (72.06, 16.08)
     - 14.63 mV
     - r27 (estimate)
   * - VDD
     - ``u_payload_fifo.g_lane[1].u_ram.u_ram``
     - (60.70, 16.08)
     - 13.98 mV
     - r27 (estimate)
   * - VDD
     - ``u_payload_fifo.g_lane[3].u_ram.u_ram``
     - (88.42, 16.08)
     - 12.85 mV
     - r27 (estimate)
   * - VSS
     - ``u_lookup.tag_ways[0].u_tag_ram.u_ram``
     - (7.63, 135.50)
     - 11.35 mV
     - r27 (estimate)
   * - VSS
     - ``u_payload_fifo.g_lane[0].u_ram.u_ram``
     - (44.34, 16.08)
     - 11.16 mV
     - r27 (estimate)
   * - VSS
     - ``u_lookup_tag_ways_0_u_tag_ram_u_ram_clk_clock_buffer``
     - (15.39, 156.06)
     - 10.97 mV
     - r27 (estimate)

The payload FIFO's register files on the south edge lie about 50 um from
their nearest VDD bumps, so they set the VDD drop. The voltage of every pin is in ``signoff/ir/VDD.voltage.csv`` and
``signoff/ir/VSS.voltage.csv`` of the hand-off.

The figures above are those of the monitor layout. The M8 opening over the
monitor's bump raises the drop by no more than 0.08 mV at any pin, and the
worst instances are the same without it. The worst figures of the two
layouts are below.

.. list-table:: Drop before and after the M8 opening, at the workload and at 1.25 times (run r27, both layouts)
   :header-rows: 1

   * - Rail
     - Without the opening
     - With the opening
     - At 1.25 times, with the opening
   * - VDD
     - 14.626 mV, 2.089%
     - 14.629 mV, 2.090%
     - 2.612%
   * - VSS
     - 11.349 mV, 1.621%
     - 11.349 mV, 1.621%
     - 2.027%

1.2 GHz grade
-------------

The 1.2 GHz grade is a second implementation of the same RTL with ``clk``
at 832 ps, for port groups that run at 307 Gb/s. It drops into the slot of
the 1.0 GHz block: you can place either grade at the same offsets and
orientations, and route to the same pins and bumps. Its sign-off
configuration is signoff/xlat_fast.toml, ``make fast-handoff`` writes its
views into ``build/flow/handoff_fast`` from the sign-off folder
``build/signoff/fast``, and ``make fast-check-handoff`` reads them back. The
files of the hand-off are those listed under Hand-off. Figures below are
from run r27. The grade has the function of the 1.0 GHz block: it has none
of the ECN layout's changes below, so it ignores the outer ECN, never gives
reason 14 and stores bit 70 of the context word as zero.

.. list-table:: What the grade keeps from the 1.0 GHz block
   :header-rows: 1

   * - Item
     - As in the monitor layout
   * - outline and origin
     - 235.44 x 159.84 um, the same core and rows
   * - pins
     - every port name, edge, layer, place and order; ``make check-pins-fast`` compares the grade's abstract with the monitor layout's (every signal pin's shapes and order, the outline, the M9 and M8 supply metal outside the monitor's footprint, and the keep-out) and passes
   * - keep-out and monitor opening
     - the keep-out from (162.5, 62.5) to (187.5, 87.5) um, no M9 over the bump's footprint, and the two M8 straps cut from x = 165 to 185 um, drawn by the grid step; the clear areas of Process-monitor keep-out hold, and ``make check-monitor-window-fast`` passes on the grade's hand-off
   * - bumps and top straps
     - the same bump map and feed points, M8 and M9 straps
   * - clocks, modes and port budgets
     - ``clk`` and ``pclk``, ``func`` and ``shift``, 400 ps ingress, 500 ps egress, 4 ns APB, 30 and 8 ps of uncertainty
   * - function and latency
     - the same RTL, 14 cycles from first ingress to first egress beat

.. list-table:: What differs
   :header-rows: 1

   * - Item
     - 1.0 GHz (monitor layout)
     - 1.2 GHz grade
   * - ``clk`` period
     - 1000 ps
     - 832 ps
   * - bound of crossings and port resets
     - 1.0 ns
     - 832 ps, in both modes
   * - line rate on back-to-back 128-byte packets
     - 256.0 Gb/s
     - 307.7 Gb/s
   * - power at the workload, sign-off estimate
     - 94.7 mW
     - 113.8 mW
   * - macro power counted for the drop
     - 3 and 1.5 mW a macro
     - 3.6 and 1.8 mW a macro
   * - template macros
     - a mirrored pair sharing a 10 um channel
     - both R0, pins west, each with a 6.76 um channel of its own; the low template at the east edge, the high one from x = 159.52 um
   * - grid
     - as Power grid and bumps
     - adds M6 straps across the payload FIFOs' height, midway between the others
   * - global routing
     - the flow's router
     - a second route of the stage in OpenROAD, whose guides detailed routing follows, with no overflow
   * - cells
     - 41,711 placed, 7,270 um\ :sup:`2`
     - 41,276, 7,332 um\ :sup:`2`, 5.0% SLVT

Timing and drop
~~~~~~~~~~~~~~~

.. list-table:: Worst slack of the grade by mode and corner (ps), run r27
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +40.1
     - +122.2
     - +161.8
     - +19.4
     - +13.8
     - +7.5
   * - shift
     - +633.4
     - +697.9
     - +733.8
     - +19.4
     - +13.8
     - +7.5

The ``clk`` insertion delay at the registers is 261.1 ps at SS, 191.4 ps at
TT and 151.3 ps at FF (the grade's clock check). Templates arrive 30.6 to
62.4 ps and FIFOs 19.9 to 43.9 ps before the registers' mean, tags and
contexts within 18.1 ps of it, at every corner. The worst clock pin reads
55.9 ps at SS, 47.0 ps at TT and 43.6 ps at FF.

.. list-table:: Drop of the grade per rail at 113.8 mW (estimate, the macros' power is assumed), run r27
   :header-rows: 1

   * - Rail
     - At the workload
     - At 1.25 times, derived
     - Worst instance
   * - VDD
     - 15.76 mV, 2.25%
     - 2.81%
     - ``u_payload_fifo.g_lane[2].u_ram.u_ram`` at (72.06, 16.08) um
   * - VSS
     - 13.59 mV, 1.94%
     - 2.43%
     - ``u_lookup.tag_ways[0].u_tag_ram.u_ram`` at (7.63, 135.50) um

The limit is the same 3% per rail at 1.25 times the workload. In a
hierarchy the drop of the top adds to these figures.

The grade's timing views read within 0.62 ps of flat timing at every port
and corner, and never more than 0.30 ps above it (the setup of
``s_axis_tready`` at SS, run r27), under the read-back check's 2 ps.

ECN layout
----------

The ECN layout adds ECN at decapsulation and encapsulation to the 1.0 GHz
block as a functional ECO of the monitor layout: the outer ECN, the
decapsulation table, reason 14 ``ECN_DROP`` and context bit 70 ``ECN_COPY``
of the interface document (Explicit congestion notification). Its sign-off
configuration is signoff/xlat_ecn.toml, ``make handoff-ecn`` writes its views
into ``build/flow/handoff_ecn`` from the sign-off folder ``build/signoff/ecn``,
and ``make check-handoff-ecn`` reads them back. The files of the hand-off are
those listed under Hand-off. Figures below are from run r27. The ECN layout
is the current 1.0 GHz hand-off.

.. list-table:: What the ECN layout keeps from the monitor layout
   :header-rows: 1

   * - Item
     - As in the monitor layout
   * - slot
     - the outline, origin, rows, orientations and offsets of Outline and origin and of Orientation and the bump array
   * - pins
     - every port name, edge, layer, place and order; ``make check-pins-ecn`` compares the ECN abstract with the monitor layout's
   * - grid and bumps
     - the same straps, bump map and feed points; V7, M8, V8 and M9 are held by the frozen check
   * - M8 opening and keep-out
     - the cut straps and clear areas of Process-monitor keep-out; ``make check-monitor-window-ecn`` passes on the ECN hand-off
   * - clocks, modes and port budgets
     - ``clk`` at 1.0 GHz and ``pclk``, ``func`` and ``shift``, every port budget, and the clock tree of Clocks
   * - placement and clock tree
     - no cell of the monitor layout moves, and the tree keeps its cells, places and sinks, the new flops aside

.. list-table:: What differs
   :header-rows: 1

   * - Item
     - Monitor layout
     - ECN layout
   * - decapsulation
     - the inner type of service is the inner traffic class
     - bits 1:0 follow the decapsulation table, always on
   * - reason 14
     - never given
     - outer CE with inner Not-ECT, after ``LOOKUP_MISS``, counted in ``EXCEPTIONS``
   * - context bit 70
     - stored as zero; the four context macros' ``wd_in[70]`` pins are tied low
     - ``ECN_COPY``, stored and read back; the four pins take the staging flop of bit 70
   * - outer type of service bits 1:0
     - the template's
     - the template's, or the departing inner ECN with ``ECN_COPY`` set
   * - cells
     - 41,711 placed
     - 41,842 placed: 195 added (133 gates of the patch, 9 scan flops and 53 buffers that shield start nets), 64 removed
   * - flip-flops and chains
     - 11,928; chains 0, 5 and 6 of 1,691, 1,692 and 1,692
     - 11,937; chains 0, 5 and 6 of 1,692, 1,695 and 1,697 (``build/flow/ecn/scan_chains.txt``)

.. list-table:: Worst slack of the ECN layout by mode and corner (ps), run r27
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +78.1
     - +194.7
     - +258.8
     - +24.3
     - +14.0
     - +7.9
   * - shift
     - +785.6
     - +857.4
     - +893.4
     - +24.3
     - +14.0
     - +7.9

The worst paths are the monitor layout's. The 59 ends that the patch
changed have at least +144.3 ps of setup and +15.6 ps of hold over both
modes and all corners, and the four ``wd_in[70]`` pins at least +67.2 ps of
hold. Power at the workload is 94.7 mW. The drop is that of the monitor
layout, with no pin more than 0.12 mV apart: VDD 14.6 mV (2.09%, 2.61% at
1.25 times) at the payload FIFO's lane 2 and VSS 11.3 mV (1.62%, 2.03% at
1.25 times) at tag way 0, estimates on the macros' assumed power.

Compact derivative
------------------

The compact derivative is the ECN layout's function, synthesized afresh and
laid out in an outline a fifth smaller, for slots where the gateway needs
the area. It keeps the ECN layout's ports, pin names, sides, layers and
order, clocks, modes, port budgets, keep-out and limits, but not its pin
places, outline, grid or bump map. Its sign-off configuration is
signoff/xlat_compact.toml, ``make compact-handoff`` writes its views into
``build/flow/handoff_compact`` from the sign-off folder
``build/signoff/compact``, and ``make compact-check-handoff`` reads them
back. The files of the hand-off are those listed under Hand-off. Figures
below are from run r27.

.. list-table:: Slot of the compact derivative
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 216.00 x 139.32 um (30,093 um\ :sup:`2`), origin at the lower-left corner, core from (2.16, 2.16) to (213.84, 137.16) um, rows of 0.27 um from y = 2.16 um
   * - bump alignment
     - the same as the 1.0 GHz block's: sites at (25 + 50\ *i*, 25 + 50\ *j*) um from the origin, so the top places the slice on the same bump array
   * - keep-out
     - (162.5, 62.5) to (187.5, 87.5) um, as in the 1.0 GHz block, with no cell and no metal below M8
   * - M8 opening
     - the VDD strap at y = 73.5 um and the VSS strap at y = 76.5 um are cut from x = 165 to 185 um by the grid step, and no M9 crosses the footprint (165, 65) to (185, 85) um; the clear areas of Process-monitor keep-out hold, and ``make check-monitor-window-compact`` passes on the hand-off
   * - pins
     - the names, directions, layers, sides and order of the ECN layout's abstract; ``make check-pins-compact`` compares them

.. list-table:: Pin spans of the compact derivative
   :header-rows: 1

   * - Edge
     - Layer
     - Span along the edge
     - Pins
   * - west
     - M4
     - y = 6.012 to 45.996 um, about 0.13 um apart, below the tag column
     - 307, in the order of Pins
   * - east
     - M4
     - y = 6.012 to 133.308 um, about 0.42 um apart
     - 307, in the order of Pins
   * - south
     - M5
     - x = 35.004 to 85.020 um, about 0.49 um apart, west of the FIFOs
     - 103, in the order of Pins

The outline covers 12 sites of the bump array. Each bump reaches the block
over a 20 x 20 um footprint and connects only to the M9 straps of its own
net that cross it.

.. list-table:: Bump sites and the M9 straps that reach each (centres in um)
   :header-rows: 1

   * - Site (um)
     - Net
     - M9 straps in the footprint
   * - (25, 25), (25, 125)
     - VDD
     - x = 19.5, 25.5, 31.5
   * - (75, 75)
     - VDD
     - x = 67.5, 73.5, 79.5
   * - (125, 25), (125, 125)
     - VDD
     - x = 118.5, 124.5, 127.5, 133.5
   * - (25, 75)
     - VSS
     - x = 16.5, 22.5, 28.5
   * - (75, 25), (75, 125)
     - VSS
     - x = 70.5, 76.5, 82.5
   * - (125, 75)
     - VSS
     - x = 121.5, 130.5
   * - (175, 25), (175, 125)
     - VSS
     - x = 166.5, 172.5, 178.5
   * - (175, 75)
     - the monitor's
     - none; no M9 of the block lies under its footprint

The M9 straps are 2 um wide in 3 um slots from x = 7.5 um. West of x = 115
um they alternate VDD and VSS as in the 1.0 GHz block, from x = 115 to 135
um two in three are VDD, and east of x = 135 um all are VDD except over the
VSS sites at x = 175 um, where they alternate. The M8 straps, also 2 um in 3
um slots from y = 7.5 um, alternate inside the bands of the bump footprints
(y = 15 to 35, 65 to 85 and 115 to 135 um) and below y = 15 um, and are three
VDD to one VSS between them. The feed points of the drop analysis are listed
in ``xlat_feed_points.txt`` of the hand-off.

.. list-table:: Worst slack of the compact derivative by mode and corner (ps), run r27
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +21.4
     - +206.0
     - +265.4
     - +29.5
     - +16.2
     - +6.7
   * - shift
     - +804.9
     - +871.7
     - +906.6
     - +18.3
     - +9.5
     - +6.7

Power at the workload is 95.4 mW. The drop per rail at that power, an
estimate on the macros' assumed power, is VDD 9.30 mV (1.33%, 1.66% at 1.25
times) at FIFO lane 3 and VSS 11.53 mV (1.65%, 2.06% at 1.25 times) at FIFO
lane 2, under the 3% limit at 1.25 times. The ``clk`` insertion delay at the
registers is 299.1 ps at SS, 218.4 ps at TT and 173.3 ps at FF (sign-off),
and the worst clock pin reads 55.8 ps at SS, 43.0 ps at TT and 40.2 ps at
FF. One macro clock leaves its band: at SS the low template arrives 85.7 ps
before the registers' mean, where templates must arrive 0 to 80 ps before
it, and the project's clock check fails on it (listed in signoff/pending).
The other 17 macro clock pins, and all 18 at TT and FF, are within their
bands. Sign-off timing passes with this arrival, and the views carry it.

The derivative is signed off by the sign-off command in run r27, but it
fails the clock check above and is not released. The current 1.0 GHz
hand-off is the ECN layout.
