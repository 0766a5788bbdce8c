Anchovy-ARC PHY views
=====================

The front-end control PHY (master ``fe_phy``, instance ``u_phy``) is a hard macro from the mixed-signal team, delivered
as a drawing and a pin list. Its abstract, timing views and port stub are the project's own, written from those two
documents and from estimates where they give no figure. The block sends range commands through the PHY's parallel
command port and reads back the front end's settled flag. The PHY's serial pins run straight to the block's
``fe_ser_*`` ports on the north edge.

The sign-off of run repair-3 with eco-11 rests on these views. Its timing of the command port and of ``settled``, its
placement and routing around the PHY, its power grid over the PHY and its drop analysis all take the PHY as the views
describe it, and no figure of the macro itself has been measured. Every assumption behind the views is numbered under
`Assumptions`_, with its figure, its source and what in the block breaks if it is wrong, for the mixed-signal team to
confirm.

``views/make_fe_phy_views.py`` writes the abstract ``views/fe_phy.lef`` and the three Liberty files
``views/fe_phy_ss.lib``, ``views/fe_phy_tt.lib`` and ``views/fe_phy_ff.lib``. These files are generated and are
changed only through the script. ``rtl/fe_phy.sv`` holds the ports alone, so the RTL, the netlist and the abstract
agree.

Abstract
--------

The macro is 32.4 x 16.2 um, of class BLOCK, with no site (assumption 1). It is placed in R0 with its north edge on the
block's north edge, which faces the die edge (assumption 2). Signal pins are 0.024 um wide and 0.240 um deep on M5,
centred on M5 tracks (0.012 um plus a multiple of 0.048 um from the macro's origin). The pins stay on the block's M5
tracks when the macro's x origin is a multiple of 0.048 um. All coordinates lie on the 0.001 um manufacturing grid.

The command side sits on the south edge, toward the west where the ranging controller is placed, with the clock pin
two steps east of the group (assumption 3). The serial pins leave the north edge near its middle (assumption 4). VDD
and VSS are six full-width M6 bars of 0.544 um, alternating (assumption 14). VDDA is one M8 bar of 1.6 um across the
middle, inset 0.8 um from the west and east edges (assumption 16).

The abstract obstructs M1 to M4 over the whole macro, and M5 and M6 everywhere except each pin and bar and a clearance
around it (0.072 um beside an M5 pin or an M6 bar, which is the spacing that M5 asks beside a wide shape). A wire or via
that lands on a pin or bar therefore never overlaps an obstruction, and no other wire fits into a clearance. M7 and M8
are left free apart from the VDDA bar, so the block's M7 wires and straps and its M8 straps can cross the PHY
(assumption 18).

The pin coordinates below are relative to the macro's origin. ``views/make_fe_phy_views.py --pin-table`` prints this
table from the same data that writes the LEF. In the block the origin is at x 125.712 um, y 115.560 um.

================ ========= ===== ===== ================ ================
Pin              Direction Layer Edge  x (um)           y (um)
================ ========= ===== ===== ================ ================
``rst_n``        input     M5    south 2.016 to 2.040   0.000 to 0.240
``cmd_valid``    input     M5    south 2.400 to 2.424   0.000 to 0.240
``cmd_data[0]``  input     M5    south 2.784 to 2.808   0.000 to 0.240
``cmd_data[1]``  input     M5    south 3.168 to 3.192   0.000 to 0.240
``cmd_data[2]``  input     M5    south 3.552 to 3.576   0.000 to 0.240
``cmd_data[3]``  input     M5    south 3.936 to 3.960   0.000 to 0.240
``cmd_data[4]``  input     M5    south 4.320 to 4.344   0.000 to 0.240
``cmd_data[5]``  input     M5    south 4.704 to 4.728   0.000 to 0.240
``cmd_data[6]``  input     M5    south 5.088 to 5.112   0.000 to 0.240
``cmd_data[7]``  input     M5    south 5.472 to 5.496   0.000 to 0.240
``cmd_data[8]``  input     M5    south 5.856 to 5.880   0.000 to 0.240
``cmd_data[9]``  input     M5    south 6.240 to 6.264   0.000 to 0.240
``cmd_data[10]`` input     M5    south 6.624 to 6.648   0.000 to 0.240
``cmd_data[11]`` input     M5    south 7.008 to 7.032   0.000 to 0.240
``cmd_data[12]`` input     M5    south 7.392 to 7.416   0.000 to 0.240
``cmd_data[13]`` input     M5    south 7.776 to 7.800   0.000 to 0.240
``cmd_data[14]`` input     M5    south 8.160 to 8.184   0.000 to 0.240
``cmd_data[15]`` input     M5    south 8.544 to 8.568   0.000 to 0.240
``settled``      output    M5    south 8.928 to 8.952   0.000 to 0.240
``clk``          input     M5    south 9.696 to 9.720   0.000 to 0.240
``ser_clk``      output    M5    north 15.024 to 15.048 15.960 to 16.200
``ser_data``     output    M5    north 15.792 to 15.816 15.960 to 16.200
``ser_frame``    output    M5    north 16.560 to 16.584 15.960 to 16.200
``ser_settled``  input     M5    north 17.328 to 17.352 15.960 to 16.200
``VDD``          supply    M6    bar   0.000 to 32.400  1.856 to 2.400
``VSS``          supply    M6    bar   0.000 to 32.400  4.160 to 4.704
``VDD``          supply    M6    bar   0.000 to 32.400  6.464 to 7.008
``VSS``          supply    M6    bar   0.000 to 32.400  8.768 to 9.312
``VDD``          supply    M6    bar   0.000 to 32.400  11.072 to 11.616
``VSS``          supply    M6    bar   0.000 to 32.400  13.376 to 13.920
``VDDA``         supply    M8    bar   0.800 to 31.600  7.316 to 8.916
================ ========= ===== ===== ================ ================

Timing views
------------

The three Liberty files give the same figures at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), since
the pin list gives one set of figures (assumption 7). Their operating conditions carry the ASAP7 corner names, and their
units are ns and pF, as in the kit's SRAM views. The signoff configuration names them by role (slow, typical and fast).
Because the figures do not vary with the corner, the PHY is derated as a typical-only view, by 10% early and late, like
the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 25 30 30 15

   * - Pin
     - Arc
     - Value
     - Assumption
   * - ``clk``
     - ``min_clock_tree_path``, ``max_clock_tree_path``
     - 120 ps, the insertion inside the macro
     - 6
   * - ``rst_n``, ``cmd_valid``, ``cmd_data[15:0]``
     - ``setup_rising`` against ``clk``
     - 90 ps at the pins
     - 5
   * - ``rst_n``, ``cmd_valid``, ``cmd_data[15:0]``
     - ``hold_rising`` against ``clk``
     - 145 ps at the pins
     - 5
   * - ``settled``
     - ``rising_edge`` from ``clk``
     - 200 ps at no load, plus 1.5 kohm times the load, up to 50 fF
     - 8
   * - ``ser_clk``, ``ser_data``, ``ser_frame``, ``ser_settled``
     - none
     - no arc to ``clk``
     - 13

Inputs load 1 fF and ``clk`` 2 fF. The maximum transition is 320 ps. ``VDD`` and ``VSS`` are the primary supply and
ground, and ``VDDA`` a second power pin with its own voltage name. Every signal pin is related to ``VDD`` and ``VSS``.
The views carry no power figures.

OpenSTA reads the clock tree path in two ways. With ideal clocks, before the clock tree is built, it takes the PHY's
clock pin to be 120 ps ahead of the registers and reports the step as ``macro clock tree delay``. A command pin then
sees 210 ps of setup and 25 ps of hold against the ideal clock, and ``settled`` changes 80 ps after the ideal edge
before derates. With propagated clocks the real arrival at the pin counts, and the checks are 90 ps of setup and 145 ps
of hold against it. The clock tree builder reads the same 120 ps to deliver the clock pin that much ahead of the
register sinks.

Clock and hold at the command pins
----------------------------------

The tree is balanced at SS, where it delivers the PHY's clock pin about 120 ps ahead of the register sinks. The view
keeps its 120 ps at every corner, while the tree's delay to the PHY's clock pin scales with the corner, so the pin is
less far ahead at FF. The first tree put it 142 ps ahead of the register mean at SS and 70 ps ahead at FF (run cts-1,
run record *Clock tree and routing*). With a fixed 145 ps of hold at the pins, FF is the corner where the command pins
are tightest. Sign-off of run drt-4 read -14.4 ps of hold there, where the clock-tree stage had estimated +12 ps.

The hold fix depends on this view. At the clock-tree stage, ``flow/cts_delays.tcl`` inserts delay buffers
(``BUFx2_ASAP7_75t_R``) one at a time in front of each of the PHY's 17 command pins (``cmd_valid`` and
``cmd_data[15:0]``). Each buffer is placed at its pin's x, 1 um south of the keep-out, and placement then legalizes it
into the rows just below the keep-out. Before each insertion the script reads the pin's hold slack at FF and its setup
slack at SS, and it inserts a buffer only while the hold slack is below 50 ps and the setup slack is above 150 ps, with
at most twelve buffers on a pin. Setup is tested before a buffer goes in and not after, so the last buffer on a pin can
leave its setup slack below 150 ps. The buffers are marked don't-touch, so the later repair steps neither resize nor
remove them. ``rst_n`` takes the flow's ordinary hold repair.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Command pins, run repair-3 with eco-11
     - Figure
     - Stage
   * - Delay buffers placed on the 17 pins
     - 67, 1 to 6 on a pin
     - Clock tree
   * - Worst hold slack at FF
     - 50.0 ps
     - Clock tree
   * - Worst setup slack at SS
     - 173.3 ps
     - Clock tree
   * - Worst hold slack at FF
     - 28.4 ps
     - Sign-off
   * - Worst setup slack at SS
     - 208.9 ps
     - Sign-off

The clock-tree figures are that stage's estimates (``FLW-0751`` in its log). All 67 buffers are in the ECO's
database, in the eight rows whose bottoms lie at y 105.30 to 107.19 um. At sign-off the worst hold at FF is on
``cmd_data[13]`` and the worst setup at SS on ``cmd_data[14]``.

If the PHY's real insertion falls with the corner as the tree's delay does, hold at FF has more margin than the view
shows, and the buffers cost only setup margin at SS, of which sign-off reads 208.9 ps at the worst pin. If the insertion
is longer than 120 ps at any corner, the hold at the pins exceeds 145 ps and the buffers are too few. The last stage of
the ranging path also loses the pin's lead from its period, which leaves 889 - 120 - 90 - 27 = 652 ps for
clock-to-output and wire (*Anchovy-ARC plan*, section *Ranging pipeline*).

Power around the PHY
--------------------

The PHY's digital side draws 12 mA from its M6 bars (assumption 14). In every free gap between reserved M7 tracks over
the PHY an M7 strap joins the bars below to the M8 straps above. The M8 straps run east-west at a 4 um pitch per net,
1.2 um wide, and cross the PHY clear of the analog bar. They carry the current out to M9 straps beside the PHY, which
run the full height of the core. No digital M9 lies over the PHY. The figures below are block coordinates, read from
the ECO's database of run repair-3 with eco-11, where the PHY spans x 125.712 to 158.112 um and y 115.560 to
131.760 um, and the analog bar y 122.876 to 124.476 um.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Strap
     - Position (um)
     - Over the PHY
   * - ``VDD`` M8
     - y 115.276 to 116.476
     - crosses the PHY's south edge
   * - ``VSS`` M8
     - y 117.276 to 118.476
     - crosses
   * - ``VDD`` M8
     - y 119.276 to 120.476
     - crosses, 2.4 um below the bar
   * - ``VSS`` M8
     - y 121.276 to 122.476
     - does not cross, ends at x 122.459 and resumes at x 159.312
   * - ``VDD`` M8
     - y 123.276 to 124.476
     - does not cross, ends at x 124.512 and resumes at x 159.845
   * - ``VSS`` M8
     - y 125.276 to 126.476
     - does not cross, ends at x 122.459 and resumes at x 159.312
   * - ``VDD`` M8
     - y 127.276 to 128.476
     - crosses, 2.8 um above the bar
   * - ``VSS`` M8
     - y 129.276 to 130.476
     - crosses
   * - ``VDD`` M9, full height
     - x 121.480 to 124.680
     - west of the PHY
   * - ``VSS`` M9, full height
     - x 159.280 to 162.480
     - east of the PHY
   * - ``VDD`` and ``VSS`` M9, three each
     - centred on x 128.48 to 155.48
     - end at y 114.560, 1 um south of the PHY

Every digital M8 shape keeps at least 1 um from the analog bar, and the project's layout check fails on one that comes
closer, on a digital M9 shape over the PHY and on any ``VDD`` or ``VSS`` shape that touches ``VDDA``.

``VDDA`` has four M9 straps of its own, 1.6 um wide at an 8 um pitch, centred on x 128.112 to 152.112 um. They run
from the analog bar to the block's north edge (y 122.876 to 131.760 um) and join the bar through vias. ``VDDA`` has no
other shape in the block and no other instance pin (assumption 16).

The views carry no power, so the drop analysis adds 8.4 mW for the PHY, which is 12 mA at 0.70 V. Sign-off applies the
same 8.4 mW to each of the PHY's supply nets, ``VDDA`` included (assumption 15).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static drop at the PHY
     - Block
     - Limit
   * - ``VDD``
     - 1.43%
     - 2.5%
   * - ``VSS``
     - 1.87%
     - 2.5%
   * - ``VDDA``
     - 2.11%
     - 2.5%

The figures are sign-off's in the release 1.4 build on repair-3 with eco-11, at TT with the workload's power, 121.0 mW
with the PHY's 8.4 mW (*Anchovy-ARC chip integration*, section *Power*). Every rail is worst at one of the PHY's own
pins. The ``VDDA`` figure rests on 12 mA drawn from the analog supply, which is the digital side's figure: the analog
current is not given anywhere. The block alone would take the whole 2.5% on ``VDDA`` at about 14 mA.

Before the M8 straps crossed the PHY, its current left through M7 alone, and the drop analysis of run drt-3, fed along
the M9 pins, read 4.3% on ``VDD`` and 5.3% on ``VSS`` at the PHY.

``make own-phy-currents`` reads the currents of sign-off's drop analysis (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``) and reports the largest over the PHY. In the release 1.4 build, on repair-3 with eco-11, they
were 2.58 mA in a ``VDD`` bar and 2.53 mA in a ``VSS`` bar on M6 (4.7 mA/um of the 0.544 um bar), 2.20 mA on a 1.2 um M8
strap (1.8 mA/um) and 0.51 mA through one M6 to M7 via. ASAP7's technology LEF gives no current limit to judge them
against, and sign-off does not judge current density, so the PHY's owner has to confirm that its bars carry 4.7 mA/um.

Keep-out
--------

The keep-out extends 8 um from the PHY's west, east and south sides, x 117.712 to 166.112 um and y 107.560 to
131.760 um in the block (assumption 17). The floorplan places a placement blockage and M1 to M3 obstructions over it,
and the project's floorplan and layout checks fail on any cell or any M1 to M3 wire, via or pin inside it. The routes
to the command pins cross it on M4 and M5, and the M7 and M8 straps above pass over it.

Simulation model
----------------

The testbench's model of the PHY (``tb/fe_phy_model.sv``) stands in for the macro in simulation, on RTL and on
netlists. It latches a command on each rising edge of ``clk`` with ``cmd_valid`` high, records each latched command and
its cycle for the testbench, and drives ``settled`` from the front end's settled line at ``ser_settled`` through a
two-stage synchronizer, held high in reset, as assumptions 9 to 11 describe. The behaviour that the block relies on is
therefore the behaviour of the assumptions below, and the model is changed with them.

Checks
------

The abstract was read with the ASAP7 technology LEF in OpenROAD (``read_lef``) without a warning, and its pins,
obstructions and size were read back from the database. The three Liberty files were read in OpenSTA without a warning.
A small netlist with the block's port list drove ``cmd_data`` and ``rst_n`` from flops and read ``settled`` into a
flop, and its paths were reported at SS and FF, with ideal and with propagated clocks, giving the figures above. No GDS
exists for the PHY, so no DRC or LVS of the macro itself was run, and the views are not characterized from a circuit.

Assumptions
-----------

The source of each figure is the drawing, the pin list, the specification of the block (*Anchovy-ARC plan*, section
*Targets*) or an estimate of the project's own.

.. list-table::
   :header-rows: 1
   :widths: 4 38 14 44

   * - No.
     - Assumption and figure
     - Source
     - In the block, if wrong
   * - 1
     - The macro is 32.4 x 16.2 um, of class BLOCK.
     - Drawing
     - The floorplan derives the keep-out, the controller slot west of it and the width of the buffer field's channels
       from this size. The flow reruns from the floorplan, and the outline may change.
   * - 2
     - The PHY is placed in R0, unmirrored, with its north edge on the block's north edge facing the die edge and its
       serial pins leaving north.
     - Drawing for the edge, estimate for R0
     - The block's pin edges, keep-out and grid over the PHY are drawn for R0, and the chip may place the block in R0
       only (*Anchovy-ARC chip integration*, section *Placement*).
   * - 3
     - ``rst_n``, ``cmd_valid``, ``cmd_data[15:0]``, ``settled`` and ``clk`` are M5 pins on the south edge, 0.024 x
       0.240 um, at the positions in the pin table.
     - Drawing for the edge, estimate for layer and positions
     - The routes from the controller, the delay buffers below each command pin and the abstract change. A pin below
       M4 could not be reached, since the keep-out bars M1 to M3 around it.
   * - 4
     - ``ser_clk``, ``ser_data``, ``ser_frame`` and ``ser_settled`` are M5 pins on the north edge, 0.768 um apart, at
       the positions in the pin table.
     - Drawing for the edge, estimate for layer and positions
     - The block's ``fe_ser_*`` ports sit directly on these pins, so the block's north pins and the chip's serial
       routes move with them.
   * - 5
     - The command pins have 90 ps of setup and 25 ps of hold behind 120 ps of insertion inside the macro. This reads
       two ways (at the internal latch, or at the pins). The views take the worse of both, 90 ps of setup and 145 ps of
       hold at the pins against ``clk``.
     - Pin list for the figures, estimate for the reading
     - If 25 ps applies at the pins, the views are 120 ps pessimistic on hold, and the delay buffers of run
       repair-3 spend setup on the ranging path's last stage for nothing. If 90 ps applies at the internal
       latch, they are 120 ps pessimistic on setup. A figure above the views' in either reading lets the PHY latch a
       wrong command, which neither sign-off nor the testbench would show.
   * - 6
     - The insertion inside the macro is 120 ps, the same as its minimum and maximum, at every corner.
     - Pin list for 120 ps, estimate for every corner
     - The clock tree places the PHY's clock pin by this figure at SS, and the hold fix of run repair-3 is sized on it
       at FF (`Clock and hold at the command pins`_). A longer insertion at any corner raises the hold at the pins
       above 145 ps, so the command pins miss hold at FF. A shorter one at FF only wastes setup margin.
   * - 7
     - Every timing figure holds at SS, TT and FF alike.
     - Estimate
     - Sign-off derates the PHY by 10% as a typical-only view. A wider spread changes setup at SS and hold at FF at the
       command pins and on ``settled``.
   * - 8
     - ``settled`` changes 200 ps after the rising edge at ``clk`` (the 120 ps insertion and 80 ps for the flop that
       drives it), with a drive of about 1.5 kohm and at most 50 fF of load.
     - Estimate
     - ``settled`` goes to a register of the ranging controller. The PHY's clock pin runs ahead of that register, so a
       much faster change can miss its hold at FF, and a much slower one eats into its setup at SS.
   * - 9
     - ``cmd_data`` is {range[5:0], attenuator step[4:0], IF gain step[4:0]}. The PHY latches ``cmd_data`` on a rising
       edge of ``clk`` at which ``cmd_valid`` is high, and ``cmd_valid`` is high for one cycle per command. The PHY
       accepts a command at any such edge, also while the frame of the previous command is still going out, and then
       restarts its frame. The block can send such a command after a handshake timeout.
     - Pin list for the pins and width, estimate for the fields and the restart
     - The front end steps to a wrong attenuation or gain. The ranging controller and the testbench's PHY model change.
       A PHY that drops or delays a command sent during a frame leaves the front end at another range than the tag
       that the block gives its samples.
   * - 10
     - The PHY synchronizes the front end's settled line (``ser_settled``) internally and presents ``settled`` as a
       level on ``clk``. ``settled`` falls within four cycles after the PHY latches a command, and rises when the front
       end has settled.
     - Estimate
     - The block has no synchronizer of its own on ``settled``, so an unsynchronized flag would reach the controller
       asynchronously. A fall later than ``FALL_TIMEOUT`` (reset value 8 cycles) ends every change with a timeout.
   * - 11
     - ``rst_n`` is active low and synchronous to ``clk``. The PHY needs it asserted for at least eight cycles. Its
       reset abandons any frame in flight and holds ``settled`` high.
     - Pin list for the pin, estimate for the rest
     - The block's minimum reset of 16 cycles is derived from the eight (*Anchovy-ARC plan*, section *Reset*) and
       rises with it. A ``settled`` low during reset could be taken as the fall of the reset command's handshake.
   * - 12
     - The PHY has no scan pin. While ``scan_en`` is 1, the block holds the PHY's ``rst_n`` asserted and ``cmd_valid``
       low, so scan shift sends no command to the front end.
     - Pin list
     - The block has no pin or chain that reaches a test mode of the PHY.
   * - 13
     - ``ser_clk``, ``ser_data``, ``ser_frame`` and ``ser_settled`` have no timing relation to ``clk`` that the block
       must meet. They run straight to ``fe_ser_clk``, ``fe_ser_data``, ``fe_ser_frame`` and ``fe_ser_settled`` and are
       timed at the chip level.
     - Estimate
     - The block's constraints and timing model carry no arc for them, so a relation to ``clk`` would go untimed.
   * - 14
     - ``VDD`` and ``VSS`` are six full-width M6 bars across the macro. The digital side draws 12 mA.
     - Estimate for the bars, specification for 12 mA
     - The M7 straps over the PHY land on these bars. Bars elsewhere or on another layer rebuild the grid over the PHY.
       A larger current raises the drop at the PHY above the figures of run repair-3 with eco-11.
   * - 15
     - The views carry no power. The drop analysis adds 8.4 mW (12 mA at 0.70 V) for the PHY and applies it to ``VDD``,
       ``VSS`` and ``VDDA`` alike.
     - Estimate
     - The drop figures at the PHY scale with the real current on each net. The analog current is not given anywhere,
       so the ``VDDA`` figure rests on the 12 mA of the digital side.
   * - 16
     - ``VDDA`` is a separate analog supply on one M8 bar, 1.6 um wide at y 7.316 to 8.916 um and 0.8 um from the west
       and east edges. It is fed only from M9 above the PHY, by four straps of its own, and the block's digital grid
       never touches it. The views give it the same voltage as ``VDD`` at each corner.
     - Drawing for the feed from M9 above, estimate for the bar and the voltage
     - ``VDDA``'s vias land on the bar, and the digital M8 that crosses the PHY is placed from the bar's position to
       keep 1 um from it. A bar elsewhere or on another layer moves both, and the grid is redone from the floorplan.
   * - 17
     - The PHY needs an 8 um keep-out on its west, east and south sides, with no cells and no M1 to M3 routing in it.
       M4 to M7 may cross the keep-out.
     - Drawing for the keep-out, estimate for M4 to M7
     - Every route to the command pins crosses the keep-out on M4 or M5. If those layers were barred too, the pins could
       not be reached. A wider keep-out shrinks the controller slot west of it.
   * - 18
     - The macro uses M1 to M6 and the ``VDDA`` bar on M8, and nothing else on M7 or M8. The block's M7 wires and
       straps, the chip's M7 buses on the reserved tracks and the block's digital M8 straps, at least 1 um from the
       bar, may pass over it. Digital M9 stays off it.
     - Estimate
     - If M8 must stay off the PHY, its 12 mA leaves through M7 alone, and the drop at the PHY returns to the 4.3% and
       5.3% of run drt-3. If M7 must stay off, the chip loses its reserved tracks over the PHY and the block its M7
       straps there.
   * - 19
     - Input pins load about 1 fF, ``clk`` about 2 fF, and inputs accept a transition of up to 320 ps.
     - Estimate
     - Delay and slew on the command nets change a little.
   * - 20
     - Every signal pin, the serial ones too, is referred to ``VDD`` and ``VSS``.
     - Estimate
     - A serial pin referred to ``VDDA`` needs its own supply relation at the chip level. The block's timing does not
       change.
   * - 21
     - The pins carry no antenna figures, since the ASAP7 rules have none.
     - Kit
     - Nothing in ASAP7.
