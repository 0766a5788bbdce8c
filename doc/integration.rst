Anchovy-ARC chip integration
============================

Anchovy-ARC is handed to the IF ASIC as a hard macro, cell ``anchovy_arc`` of class BLOCK, 253.152 x 131.760 um in
ASAP7, with one clock at 889 ps. The ASIC carries two instances, one per receive channel. Each instance holds its own
front-end control PHY (``u_phy``) and drives its own front end. The views are described in *Anchovy-ARC hand-off
views*, and the behaviour at the ports in *Anchovy-ARC interface*. This document gives what the chip must provide
around each instance.

Figures that come from a layout are those of run repair-3 with its timing ECO eco-11, and of the views that
``make views`` builds from the ECO's routed database. Run repair-3 built the clock tree, routing and finish at commit
95e22ad on the placement of run repair-1 (synthesis to placement at commit d0923c2), and eco-11 is the ECO at commit
6123fcd. Both ran in the release 1.4 build, a clean clone that ran the flow from an empty build folder. The floorplan,
pin placement and power grid are those of run repair-1, which repair-3 keeps. Figures fixed by the specification are
marked as such (*Anchovy-ARC plan*, section *Targets*). Paths through the SRAMs and the PHY rest on typical-only or
hand-written views, so every timing and power figure below is an estimate.

Placement
---------

Both instances are placed in R0, with the block's north edge toward the die's north edge.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Value
     - Source
   * - Size
     - 253.152 x 131.760 um, 33,355.3 um\ :sup:`2`
     - RTL freeze (commit 9ebab7f), abstract of run repair-3 with eco-11
   * - Orientation
     - R0 only
     - Track grid and the PHY's views, see `Orientation`_
   * - Origin
     - x a multiple of 0.192 um, y a multiple of 0.048 um
     - ASAP7 track grid
   * - Signal pins
     - 0.024 um wide, M4 on the west and east edges, M5 on the south and north edges
     - Abstract of run repair-3 with eco-11
   * - Supply pins
     - M9 straps, see `Power`_
     - Abstract of run repair-3 with eco-11

The block's tracks start at the platform's offsets from its own origin. With the origin above, its M4 and M5 pins lie
on the chip's M4 and M5 tracks and its reserved M7 tracks on the chip's M7 tracks.

Orientation
~~~~~~~~~~~

The PHY must face the die's north edge, with its serial pins leaving north. Of the eight orientations, only R0 and MY
keep the block's north edge to the north. MX and R180 put the PHY on the south side, and R90 and R270 turn every pin
and track across its layer's direction. MY mirrors the block east-west and would swap the sample and output edges. It
is not allowed, for two reasons.

* The block's width is an exact multiple of the M5 pitch (0.048 um), so a mirror moves every M5 pin on the north and
  south edges half a pitch off the M5 tracks. An x origin that brings them back is an odd multiple of 0.024 um, and no
  such value is a multiple of the M7 pitch (0.064 um). Under MY the M5 pins and the reserved M7 tracks can therefore
  never both lie on the chip's tracks.
* The PHY would be mirrored with the block, and its views assume R0 (*Anchovy-ARC PHY views*, section
  *Assumptions*).

Each instance therefore takes its samples from the west and delivers its output to the east. Where the two instances
stand side by side along the north edge, the space between them carries the output of the western channel and the
samples of the eastern one.

Edges
~~~~~

Pins lie in the regions below, in block coordinates. Their exact positions are in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 9 17 36 20 18

   * - Edge
     - Faces
     - Ports
     - Region (um)
     - Source
   * - West
     - Sample transport
     - ``smp_valid``, ``smp_data[51:0]``
     - y 2.160 to 69.120, M4
     - Pin placement of run repair-1
   * - East
     - Downconverter
     - ``out_valid``, ``out_data[63:0]``, ``out_range[5:0]``
     - y 2.160 to 82.080, M4
     - Pin placement of run repair-1
   * - South
     - Message fabric
     - ``msg_in_valid``, ``msg_in_data[63:0]``, ``msg_in_ready``
     - x 2.160 to 54.000, M5
     - Pin placement of run repair-1
   * - South
     - Message fabric
     - ``msg_out_valid``, ``msg_out_data[63:0]``, ``msg_out_ready``
     - x 75.040 to 122.576, M5
     - Pin placement of run repair-1
   * - South
     - Clock and reset
     - ``clk``, ``rst_n``
     - x 124.576 to 128.576, M5
     - Pin placement of run repair-1
   * - South
     - Test
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 130.576 to 166.576, M5
     - Pin placement of run repair-1
   * - North
     - Front end
     - ``fe_ser_clk``, ``fe_ser_data``, ``fe_ser_frame``, ``fe_ser_settled``
     - x 140.736 to 143.064, M5
     - Abstract of run repair-3 with eco-11

The PHY lies flush with the block's north edge, and each ``fe_ser_*`` port sits directly on the PHY's serial pin of the
same name. The block adds no wire to these four lines.

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 22 20

   * - Port
     - Direction
     - x (um)
     - y (um)
     - Source
   * - ``fe_ser_clk``
     - out
     - 140.736 to 140.760
     - 131.280 to 131.760
     - Abstract of run repair-3 with eco-11
   * - ``fe_ser_data``
     - out
     - 141.504 to 141.528
     - 131.280 to 131.760
     - Abstract of run repair-3 with eco-11
   * - ``fe_ser_frame``
     - out
     - 142.272 to 142.296
     - 131.280 to 131.760
     - Abstract of run repair-3 with eco-11
   * - ``fe_ser_settled``
     - in
     - 143.040 to 143.064
     - 131.280 to 131.760
     - Abstract of run repair-3 with eco-11

Clock
-----

``clk`` enters on the south edge. The period is 889 ps in operation and 10 ns in scan shift, with 27 ps of setup and
8 ps of hold uncertainty (specification). The block has no other clock and no asynchronous input, since the PHY
synchronizes the front end's settled line itself.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Source
   * - Insertion at ``clk``, least to greatest (rise)
     - 356.7 to 453.7
     - 252.3 to 334.0
     - 187.6 to 287.4
     - Timing models of run repair-3 with eco-11
   * - Mean arrival at the registers
     - 456.2
     - 318.4
     - 240.6
     - Sign-off of run repair-3 with eco-11
   * - Registers on port paths, farthest from the mean
     - 19.4
     - 13.5
     - 11.2
     - Sign-off of run repair-3 with eco-11, limit 44 ps

On the rising edge the greatest insertion at TT and FF is the PHY's internal clock, its clock pin (214.0 ps at TT and
167.4 ps at FF) plus the 120 ps that its view holds behind it. At SS a register is the latest sink. Sign-off of
repair-3 with eco-11 read at most 48.1 ps of clock slew at a register at TT (limit 60 ps).

The port budgets count from the mean clock arrival at the block's registers. The top therefore balances the block's
``clk`` pin as a sink whose own insertion is that mean arrival, so that an edge reaches the block's registers when it
reaches the chip's registers on the sample transport, the downconverter and the message fabric. Any difference between
the two comes out of the port budgets below. The insertion scales with the corner, and the chip's tree need not scale
in the same proportion, so a tree balanced at SS must be checked again at FF with the FF model. The two instances
exchange no data, so each is balanced against the chip logic that it talks to and not against the other.

Scan
~~~~

Scan shift runs at 100 MHz (10 ns) over eight chains in each instance, with ``scan_en`` held at 1. Each chain holds 818
to 819 flops, 6,547 in all (run repair-3 with eco-11). In shift, every port has half the period (5 ns) on either side
(specification).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Port
     - Direction
     - Function
   * - ``scan_en``
     - in
     - 1 in shift, 0 in operation and capture.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs, one per chain.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs, one per chain.

The timing models are of the functional mode with ``scan_en`` held at 0, so they carry no arc from ``scan_en`` and do
not describe shift. The top times shift on the block's netlist and parasitics with the block's shift constraints
(*Anchovy-ARC hand-off views*, section *Views*). Neither mode times a change of ``scan_en``, because each holds it
constant. The top must therefore switch it only while ``clk`` runs at the shift period or is stopped. While ``scan_en``
is 1 the PHY is held in reset, and after a shift every SRAM's contents are undefined (*Anchovy-ARC interface*, section
*Reset*).

Port timing
-----------

The specification gives each interface a budget outside the block, counted from the mean clock arrival at the block's
registers. Sign-off drives every input from a ``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - Interface
     - Ports
     - Outside, max
     - Outside, min
   * - Samples in
     - ``smp_valid``, ``smp_data``
     - 360 ps
     - 0 ps
   * - Corrected data out
     - ``out_valid``, ``out_data``, ``out_range``
     - 400 ps
     - 0 ps
   * - Message port in
     - ``msg_in_valid``, ``msg_in_data``, ``msg_out_ready``
     - 440 ps
     - 0 ps
   * - Message port out
     - ``msg_in_ready``, ``msg_out_valid``, ``msg_out_data``
     - 440 ps
     - 0 ps
   * - Reset and scan, in operation
     - ``rst_n``, ``scan_in``, ``scan_out``
     - 444.5 ps
     - 0 ps
   * - PHY serial pins
     - ``fe_ser_*``
     - none
     - none

The timing models state the same interfaces against the edge at the block's ``clk`` pin, with the clock tree's
insertion inside every arc (*Anchovy-ARC hand-off views*, section *Timing models*). The tables give the worst pin of
each interface. Setup and the longest clock-to-output are taken at SS, and hold and the shortest clock-to-output at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Inputs (ps, against ``clk``)
     - Setup at SS
     - Hold at FF
     - Source
   * - ``smp_valid``, ``smp_data``
     - -213.6
     - 173.6
     - Timing models of run repair-3 with eco-11
   * - ``msg_in_valid``, ``msg_in_data``, ``msg_out_ready``
     - -98.7
     - 175.1
     - Timing models of run repair-3 with eco-11
   * - ``rst_n``
     - -155.9
     - 173.3
     - Timing models of run repair-3 with eco-11

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Outputs (ps, from ``clk``)
     - Longest at SS, 11.52 fF
     - Shortest at FF, 1.44 fF
     - Source
   * - ``out_valid``, ``out_data``, ``out_range``
     - 725.5
     - 292.1
     - Timing models of run repair-3 with eco-11
   * - ``msg_in_ready``, ``msg_out_valid``, ``msg_out_data``
     - 686.0
     - 295.1
     - Timing models of run repair-3 with eco-11

At FF every input must stay stable for its hold figure after the edge reaches the block's ``clk`` pin, and every
output may change as early as its shortest clock-to-output. Inside the block, sign-off of run repair-3 with eco-11 read
10.0 ps of setup slack at SS and 0.6 ps of hold slack at FF in the functional mode.

The four ``fe_ser_*`` lines have no arc in the timing models and no constraint in the block, since they run straight
from the PHY's serial pins, which have no timing relation to ``clk``. The chip times the serial link from the PHY's own
figures. The models give each line only its pin's capacitance.

Reset
-----

``rst_n`` is synchronous and active low. It is sampled at ``clk`` like any input, with the budget and figures above,
and must be held low for at least 16 cycles with ``clk`` running, since every register and the PHY's reset are
synchronous. The two instances may be reset together or apart.

After the edge that first samples ``rst_n`` low the block accepts no word, and from that edge ``msg_in_ready``,
``msg_out_valid`` and ``out_valid`` are 0. These outputs come from registers, so a message word may still transfer in
either direction at that edge itself, and the reset abandons the transaction in progress: a request gets no response,
and a response stops where it stands. The message fabric of each instance must therefore be reset with the block, or
drop its outstanding request and any partial response when it resets the block. ``msg_in_ready`` stays low after reset
for the 64 cycles of the histogram clear. The PHY is held in reset, and the block commands range 0 to the front end when
its reset ends. Words that the sample transport sends in this time are dropped, since ``smp_*`` has no ready. These
rules with their cycle figures, the first request after reset and the coefficient SRAM, which reset does not clear, are
specified in *Anchovy-ARC interface*, sections *Reset* and *Where requests meet*.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Net
     - Use
     - Voltage at SS, TT, FF
     - Pins
   * - ``VDD``
     - Digital supply
     - 0.63, 0.70, 0.77 V
     - 23 M9 straps, 16 M5 pins on the south edge
   * - ``VSS``
     - Ground
     - 0 V
     - 23 M9 straps, 16 M5 pins on the south edge
   * - ``VDDA``
     - The PHY's analog supply
     - As ``VDD`` in the PHY's views, to be confirmed
     - 4 M9 straps above the PHY

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 16 10 26 20

   * - Net
     - Straps
     - Width
     - First centre, x
     - Pitch
     - Extent, y
     - Source
   * - ``VDD``
     - 23
     - 3.2 um
     - 4.280 um
     - 10.8 um
     - 1.071 to 130.689 um, the three centred over the PHY (x 133.88, 144.68, 155.48) to 114.560 um
     - Abstract of run repair-3 with eco-11
   * - ``VSS``
     - 23
     - 3.2 um
     - 9.680 um
     - 10.8 um
     - 1.071 to 130.689 um, the three centred over the PHY (x 128.48, 139.28, 150.08) to 114.560 um
     - Abstract of run repair-3 with eco-11
   * - ``VDDA``
     - 4
     - 1.6 um
     - 128.112 um
     - 8.0 um
     - 122.876 to 131.760 um
     - Abstract of run repair-3 with eco-11

A ``VDD`` strap and the ``VSS`` strap east of it are 5.4 um apart, centre to centre. The chip's grid joins every ``VDD``
and ``VSS`` strap along its length. The block's drop figures assume a feed at least every 22.7 um along each strap (135
points on each of ``VDD`` and ``VSS``) and ``VDDA`` fed at the middle of each of its straps. A sparser join raises the
drop inside the block above the figures below. The 16 M5 pins of each net at the south edge (x 56.400 to 72.912 um) are
the ends of the block's own M5 straps. The chip need not join them, and its routes to the south-edge pins keep clear of
them.

The specification limits the static drop to 2.5% per rail, from the chip's supply to each cell. The drops of the two
levels add, so the chip's grid up to the block's pins may take only what the block leaves. At 0.70 V the limit is
17.5 mV.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Rail
     - Drop in the block
     - Left for the chip
     - Source
   * - ``VDD``
     - 1.43% (10.0 mV)
     - 1.07% (7.5 mV)
     - Sign-off of the release 1.4 build, on repair-3 with eco-11
   * - ``VSS``
     - 1.87% (13.1 mV)
     - 0.63% (4.4 mV)
     - As for ``VDD``
   * - ``VDDA``
     - 2.11% (14.8 mV)
     - 0.39% (2.7 mV)
     - As for ``VDD``

Sign-off computes the drop at TT (0.70 V) with the feed points above, from the power of each instance on the testbench's
whole workload run, simulated on the routed netlist: 121.0 mW in all. Of that, the block's own power is 62.2 mW, of
which the 18 SRAMs draw 31.6 mW by their Liberty views with their clocks gated. The specification's adders make up the
rest. Every SRAM gets 2.8 mW (4 mA at 0.70 V) on top of its views, so that the drop is judged at no less than the
specification's 4 mA per SRAM, and the PHY, whose views carry no power, gets 8.4 mW (12 mA). Each rail is worst at the
PHY's own supply pins, where its 12 mA enters the grid. Sign-off draws the PHY's 12 mA from ``VDDA`` as well, so the
``VDDA`` row assumes 12 mA on the analog supply, which the specification does not give (run records *Power, drop and a
repeatable build* and *SRAM clock gating*).

Analog supply
~~~~~~~~~~~~~

``VDDA`` reaches the PHY alone. Its four M9 straps stand above the PHY, run to the block's north edge and drop through
vias onto the PHY's M8 bar. The chip feeds ``VDDA`` onto them from the north. Inside the block the digital M9 stays
off the PHY, and the digital M8 that crosses the PHY keeps at least 1 um from the analog bar (*Anchovy-ARC PHY views*,
section *Power around the PHY*). The chip must keep its own supplies off ``VDDA`` in the same way. No chip wire other
than the ``VDDA`` feed lies on M8 or M9 over the PHY (x 125.712 to 158.112 um, y 115.560 to 131.760 um), and the chip's
joins to the three ``VDD`` and three ``VSS`` straps over the PHY's column end where those straps end, at y 114.560 um.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and keeps M8 and M9 for power. The abstract obstructs M1 to M6 over the whole
block, M7 everywhere except the reserved tracks, and M8 and M9 where the block's straps lie (*Anchovy-ARC hand-off
views*, section *Abstract*).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Chip's use over the block
   * - M1 to M6
     - None.
   * - M7
     - Buses on the reserved tracks only, north to south, at the minimum width of 0.032 um. Every third M7 track is
       reserved, 1,319 tracks in all, from x = 0.016 um at a pitch of 0.192 um. They cross the whole height of the
       block, the PHY and its keep-out included.
   * - M8
     - None.
   * - M9 and above
     - The chip's joins to the block's supply straps, and the ``VDDA`` feed above the PHY. No signal.

The block's own M7 wires and power straps leave every reserved track clear by a wire and its spacing, and the
project's layout check fails on any shape that does not. The chip's buses cannot drop to a lower layer over the block,
since M6 is obstructed there.

PHY keep-out
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Extent (um, block coordinates)
     - Source
   * - PHY, ``fe_phy``, R0
     - x 125.712 to 158.112, y 115.560 to 131.760
     - Layout of run repair-3 with eco-11
   * - Keep-out
     - x 117.712 to 166.112, y 107.560 to 131.760
     - Layout of run repair-3 with eco-11

The keep-out extends 8 um from the PHY's west, east and south sides. Its north side is the block's edge, where the PHY
faces the die edge and has none. It holds no cells and no M1 to M3 routing. It lies wholly inside the block, so the
chip places nothing there in normal use. Chip steps that work on the flat layout, such as filler and decap insertion,
metal fill on M1 to M3 and a flat ECO, must also keep out of it. M4 to M7 may cross it, and the chip's M7 buses do so on
the reserved tracks.
