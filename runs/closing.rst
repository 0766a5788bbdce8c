Closing the sign-off misses
===========================

Run drt-4 left four rows in ``signoff/pending``: hold at SS, TT and FF in both modes, two port buffers off their
supplies, no drop figure, and the project's own shift timing. Each class below was read from the reports of drt-3 and
drt-4, and every fix that could be justified went into one run from the floorplan. It ran ``make finish`` on eight threads with
``OR_SEED`` 7, then the ECO (``make eco``), then ``make signoff``. Three runs came of it:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Reached
     - What it showed
   * - close-1
     - aa645e4
     - clock tree
     - The new supply check stopped it on 98 buffers left off VDD and VSS.
   * - close-2
     - 2d3c422
     - GDS, ECO (eco-4), and sign-off's grid, drop, slack and clock checks on the base layout
     - Grid passed. Hold missed at one endpoint by 0.04 ps. Port registers 68.5 ps from the mean. The drop could not
       be counted, since the netlist named a buffer and its output net alike.
   * - close-3
     - da22acb, ECO at 7338f26
     - GDS, ECO (eco-5), the whole sign-off and the project's own checks
     - Setup +24.1 ps and hold +7.5 ps in both modes, grid, DRC, LVS, gatesim and equivalence passed. Port registers
       53.9 ps from the mean. Power and drop stopped on the limits' zero SRAM adders.

Supplies
--------

Sign-off's grid check on drt-4 found the two buffers in front of ``scan_out[1]`` and ``scan_out[3]`` with their VDD and
VSS pins on no net. The global-route hook had set them ``dont_touch`` after inserting them, and a ``dont_touch`` cell
takes no new connection, so the ``global_connect`` added after drt-4 would have passed them by as well.

Every stage that inserts cells now ends with a check that joins them with ``global_connect`` and stops on any supply pin
still on no net (the tree repair, the port buffers, global routing and the ECO). The check stopped close-1 at the tree stage, on the 98 new delay buffers in front of the PHY, which were ``dont_touch`` too:

.. code-block:: text

    [ERROR FLW-0778] tree repair: 196 supply pins on no net, first phy_delay6651/VDD

A buffer is now joined to VDD and VSS before it becomes ``dont_touch``, and close-2 passed every stage:

.. code-block:: text

    [INFO FLW-0779] tree repair: every supply pin is on a net
    [INFO FLW-0779] port buffers: every supply pin is on a net
    [INFO FLW-0779] global route: every supply pin is on a net

Sign-off's grid check passed on close-3 after the ECO, which adds its own cells and ends with the same check
(9 of 9 items, and the pending row under which nothing failed is gone).

Static drop
-----------

On drt-3 the drop reached 4.3% on VDD and 5.3% on VSS at the PHY. Its 12 mA left its M6 bars only through the M7
straps above it, 0.032 um wide at 0.401 ohm a square (12.5 ohm/um), down to the M8 mesh, which stopped 2 um short of the
PHY along with M9. The limits now add nothing to the SRAMs' own clock power, so their current fell to about 4.3 mA a
clock pin, which moved the histogram SRAMs from 3.2% to 2.2%.

The new grid takes the PHY's current up to M8. M8 straps of 1.6 um now run every 6 um per rail instead of 10.8, placed
so that three cross the PHY clear of its analog bar (VSS at y 115.9 and 127.9 um, VDD at 118.9 um), and M9 is blocked
over the PHY's outline only, so full-height M9 straps stand beside it (VDD at x 123.1 um, VSS at x 160.9 um). M9 keeps
its 10.8 um pitch per rail with VDD and VSS 5.4 um apart. pdngen trims an M8 strap that comes within about 2 um of the
analog bar, which the placement of the straps allows for. Candidates were judged by re-drawing the grid on drt-3's
routed database and running sign-off's own drop script on it, with the same powers less the old SRAM adder and the
feed points of each grid:

.. list-table::
   :header-rows: 1

   * - Grid on drt-3's layout
     - VDD
     - VSS
     - Worst place
   * - drt-3's grid
     - 4.27%
     - 5.23%
     - PHY
   * - M8 every 5.4 um across the PHY, M9 2 um off it
     - 1.45%
     - 3.34%
     - PHY (VSS): no VSS M8 strap crossed it
   * - M8 every 6 um, straps 2.4 um or more from the bar
     - 1.73%
     - 1.89%
     - PHY (VDD), east-edge output buffer (VSS)

The layout check now holds digital M9 off the PHY and digital M8 1 um from the analog bar, and rejects a planted VSS
strap 0.5 um from it.

On close-3 the drop could not be counted by sign-off. The limits now set the SRAMs' adder to 0.0, and sign-off
refuses that value:

.. code-block:: text

    ERROR power        0 of 1 items passed, 319 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The power and drop rows stand in ``signoff/pending`` with reasons that start with ``tool:``. ``make own-drop`` stands
in. It reads the routed layout at TT with the feed points of ``signoff/power_sources.toml``, adds the PHY's 8.4 mW, and
solves each rail with OpenROAD's ``analyze_power_grid``. It has no workload activity, so the tool's default activity
gave 358 mW where sign-off's workload gave 171 mW on drt-4, and it read VDD 5.57% and VSS 10.16%, both worst at the east
edge (x 240 to 251 um), where the last M9 straps end about 3 um inside the core. That figure fails the limit and is
listed with the tool's row. The candidates above, with sign-off's own drop script of drt-3 and the workload's power,
put the same corner at 1.9%. The current density in the PHY's path, read from that run's resistor currents, was at
most 3.7 mA on a 1.6 um M8 strap (2.3 mA/um), 3.2 mA in the PHY's own 0.544 um M6 bar (5.8 mA/um) and 0.73 mA
through one M6 to M7 via stack. The technology LEF gives no current limit for ASAP7, so none was judged.

Hold
----

A timing session of the project's own read sign-off's inputs of drt-3 (its database, parasitics and SDCs) and listed
the 50 worst hold endpoints of each mode and corner. Every one that failed, in both modes, was a hop from the
free-running tree into a gated branch, plus 11 of the PHY's command pins at FF. No failing hop lay between far-apart
leaves of one tree, or between near leaves with a short path.

.. list-table::
   :header-rows: 1

   * - drt-3
     - Worst
     - Failing
     - Free to gated
     - PHY pins
   * - shift SS
     - -18.5 ps
     - 32
     - 32
     - 0
   * - shift TT
     - -7.8 ps
     - 45 of the 50 listed
     - 45
     - 0
   * - shift FF
     - -17.0 ps
     - 181
     - 170
     - 11

The launch flops sat 2.6 um (median) from the capture flops. The skew was 70 to 117 ps at SS against a data path of
about 100 ps. Comparing the clock arrivals at the same pins after the tree and after extraction showed the cause:
the free-running tree arrived 27.7 ps sooner once routed at SS (23.5 ps at FF), 17.2 ps of it on the 135 to 146 um
trunk nets into ``clkbuf_2_*``, which carry the double-spacing rule that the estimate does not see. The gated branches
moved by 2.9 ps. The tree stage had levelled the gated branches with the free-running tree as estimated, so they ended
about 30 ps late, and the hold repair, which saw +11 ps on these hops, had nothing to do.

Three fixes went into close-1:

* The gated branches are levelled 25 ps ahead of the estimated free-running mean. In close-1 four of the 16 gates took
  one buffer ahead of their clock pin and the rest none, where drt-3's branches had taken up to three each.
* The chains take the flops of one clock branch after another within each half strip, in the strip's direction. On
  drt-3's placement that cut the hops between branches from 1,232 to 68, and the chains' length from 28.6 to 27.2 mm.
  In close-1 63 hops cross branches, and each got a buffer until its hold at the tree stage was 30 ps at both corners
  (71 buffers).
* The PHY's view keeps its 120 ps insertion at every corner while the tree to its clock pin scales, so the command
  pins need the most delay at FF. Buffers just below the keep-out, under each pin, bring the FF hold at the tree stage
  to 50 ps as long as SS setup stays above 150 ps: 98 buffers, 3 to 8 a pin, with FF hold 50.4 to 60.3 ps and SS
  setup 156.8 to 214.9 ps.

.. code-block:: text

    [INFO FLW-0751] u_phy/cmd_data[14]: 6 delay buffers, hold 53.6 ps at fast, setup 195.6 ps at slow
    [INFO FLW-0752] 63 scan hops between clock branches, 71 delay buffers ahead of them
    tree after repair: setup  worst slack max 4.1
    tree after repair: hold   worst slack min 3.8

Sign-off on close-3 after the ECO:

.. list-table::
   :header-rows: 1

   * - Hold (ps)
     - drt-4
     - close-2, before its ECO
     - close-3 with eco-5
   * - func and shift, SS
     - -13.8 (23 endpoints)
     - met
     - met
   * - func and shift, TT
     - -6.9 (18)
     - met
     - met
   * - func and shift, FF
     - -14.4 (120)
     - -0.04 (1)
     - +7.5
   * - PHY command pins, FF
     - -14.4
     - not read
     - +17.7 (``cmd_data[11]``)

The project's own shift timing, with ``scan_en`` free, reads the same paths as sign-off: hold +30.6 ps at SS and
+7.5 ps at FF, setup +2,550 ps and +3,519 ps at 100 MHz, every scan flop clocked.

The chains' order held the floorplan targets: eight chains of 818 or 819 flops, each traced from ``scan_out`` back to
``scan_in`` and shifted without error through 1,076 cycles of the routed netlist.

Port registers
~~~~~~~~~~~~~~

Levelling the gated branches with the routed tree moved the mean arrival at the port registers away from the message
port's skid buffers, whose gates the tree builder places late. drt-4 had them within 32.4 ps of the mean.

.. code-block:: text

    fail port_skew/func/SS/clk: 0.068526 ns (at most 0.04445), u_msg.u_in_skid.down_data[63]$_DFFE_PP_/CLK at 0.5228, mean 0.4542; 56 of 344 port registers over    (close-2)
    fail port_skew/func/SS/clk: 0.053945 ns (at most 0.04445), u_msg.u_in_skid.down_data[63]$_DFFE_PP_/CLK at 0.5061, mean 0.4521; 56 of 344 port registers over    (close-3)

close-3 took the clock of a gate more than 20 ps late from one level higher in the tree (the header, in-skid and
out-skid gates), which brought them to within 18 ps of the target after the tree, but they still arrived 54 ps after
the mean once routed. The miss stands in ``signoff/pending``. Its next step is to judge the skid gates against the
routed trunk, as the levelling now does for the others, since their new taps hang on long trunk nets.

ECO
---

eco-1 and eco-3 reached over 600,000 router markers in the first pass. Probes on drt-3's routed database, each routing
one pass with four threads after one step of the ECO, showed the cause:

.. list-table::
   :header-rows: 1

   * - Probe
     - Markers at 30% of the first pass
   * - 20 nets' wires destroyed, other guides cleared
     - 9
   * - and the fillers removed
     - 9
   * - and incremental global routing around the change
     - 9
   * - all guides kept
     - 9
   * - 20 buffers inserted and legalized, their nets rerouted
     - 32
   * - ``extract_parasitics`` in the session before routing
     - 685,286

``extract_parasitics`` rewrites every routed net's wire as a few long paths through several vias and drops its
patches (92,583 on drt-3), and the router then reads some segments on the wrong layer. The ECO now reads the base
layout's own SPEF before repair, and writes its database before it extracts for its last report.

The route then still needed two changes, found on close-2 and close-3:

.. list-table::
   :header-rows: 1

   * - ECO
     - Base
     - Route
     - Result
   * - eco-4
     - close-2
     - guides of unchanged nets cleared
     - 334 markers after the first pass (no blow-up), stopped to free memory for close-3's route
   * - eco-5a
     - close-3
     - guides of unchanged nets cleared
     - 608 markers after the first pass, then 19 on M1 and M2 from the fourth pass to the ninth, stopped
   * - eco-5
     - close-3
     - every net keeps its guides, at most 15 passes
     - 461 markers after the first pass, 0 after the fourth

With their guides cleared, unchanged nets could not leave the places where new and resized cells now stood. The
router moved 946 clock nets in eco-5, which the timing after the route includes.

.. code-block:: text

    [INFO FLW-0761] eco before: setup -4.4 ps at slow, hold 19.9 ps at slow and 2.4 ps at fast, setup tns -4.4 ps
    [INFO FLW-0763] repair: 71 cells added, 49 resized, 0 moved, 0 removed
    [INFO FLW-0765] 253 nets rerouted
    [INFO FLW-0769] detailed routing: 0 violations, 946 clock nets changed length
    [INFO FLW-0779] eco: every supply pin is on a net
    [INFO FLW-0761] eco after: setup 24.1 ps at slow, hold 30.6 ps at slow and 7.5 ps at fast, setup tns 0.0 ps

These figures are the flow's, with its own SDC (``scan_en`` free).

Setup
-----

Setup stayed met. The ECO repaired the base layout's estimated -4.4 ps, and sign-off read +24.1 ps at SS in both
modes on close-3 (drt-4: +4.9 ps). Hold buffers did not use it up: 71 cells were added and 49 resized.

Ranging path
------------

The plan places the ranging controller in the slot west of the PHY's keep-out, with the command register within 20 um
of it. On close-3 the placer put the controller beside the detector instead:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Where (um)
   * - 1
     - ``u_input.in_data``, ``in_valid``, 53 flops
     - x 2.2 to 47.2, y 46.6 to 68.4
   * - 2
     - ``u_detect.det_high``, ``det_valid``
     - x 8.7 to 11.1, y 46.3
   * - 3
     - ``u_range.overload``
     - x 11.8, y 44.1
   * - 4
     - ``u_range.range_state``, ``change_pending``, 7 flops
     - x 25.3 to 46.6, y 43.6 to 47.4
   * - 5
     - ``u_range.cmd_data``, ``cmd_valid``, 17 flops
     - x 75.4 to 100.3, y 69.0 to 93.3
   * - 6
     - ``u_phy`` command pins
     - x 128.1 to 134.6, y 115.6

The last stage runs 52 to 106 um from each command flop to its pin, routed 62 to 150 um with 5 to 10 cells including
the delay buffers (``cmd_valid`` 23 um from its NOR gate). The path from edge 4 to edge 5 carries the run across the
field that the plan put between edges 2 and 3. Timing holds with it (setup +24.1 ps at SS for the whole block), and no
placement region holds the controller to its slot. These figures were read from the base layout of close-2, which
close-3 shares up to the tree.

Timing models
-------------

``make check-model-arcs`` times one arc of each kind in the flat layout and in the model with the same constraints. It
first found the clock-to-output arcs 12 to 27 ps off on drt-3's models, because ``write_timing_model`` took the SDC's
output load into the arrival and added its load table on top. Without ``set_load`` the close-3 models agree:

.. list-table::
   :header-rows: 1

   * - Difference, model minus flat (ps)
     - SS
     - TT
     - FF
   * - ``smp_data[0]`` setup (hold at FF)
     - 0.00
     - 0.00
     - 0.00 (0.00)
   * - ``out_data[0]`` setup (hold at FF)
     - 0.56
     - 0.53
     - 0.53 (9.21)
   * - ``clk`` insertion, min
     - 0.00
     - 0.00
     - 0.00
   * - ``clk`` insertion, max
     - 0.00
     - 0.00
     - -90.30

The FF model's largest insertion, 170.3 ps, is below its own smallest, 184.9 ps. The flat layout's largest is the PHY's
clock pin with the 120 ps inside the PHY, 260.6 ps. The SS and TT models agree, so the FF model alone stands as a miss
in ``signoff/pending``, with the cause not found. The output hold arc at FF is 9.2 ps optimistic, since the model holds
one clock-to-output arc, the latest.

Not run
-------

The workload power was not counted on close-3. The ECO's route was not repeated to see whether it gives the same
wires. The ranging registers' coordinates were not fenced or moved.
