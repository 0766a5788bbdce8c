Port registers and the grid
===========================

Run close-3 with eco-5 left three rows open: the port registers up to 53.9 ps from the mean clock arrival (limit
44.45 ps), the drop, which sign-off could not count and the project's stand-in failed, and the FF timing model's clock
insertion. Each was read again from close-3's reports, and the fixes went into runs from the floorplan, each with
``make finish`` on eight threads, then ``make eco`` and ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Reached
     - What it showed
   * - close-4a
     - cdbf54a (clock tree only)
     - detailed routing, stopped
     - Its placement and tree were those of close-4, so it was stopped to free the router's memory.
   * - close-4
     - 55d321b, ECO eco-6
     - GDS, ECO, the whole sign-off
     - Port registers 19.6 ps from the mean. Setup +19.5 ps, hold +4.2 ps. DRC failed on 60 V7.AUX.1 markers at
       the west edge of the new grid.
   * - close-5
     - 084cc4f, ECO eco-7
     - GDS, ECO, the whole sign-off and the project's own checks
     - SIGNOFF OPEN, 26 checks passed. DRC clean. Port registers 24.2 ps from the mean. Clock slew 62.2 ps at TT at three flops (limit 60 ps).

Port registers
--------------

Sign-off's clock check on close-3 named the message port's skid registers:

.. code-block:: text

    fail port_skew/func/SS/clk: 0.053945 ns (at most 0.04445), u_msg.u_in_skid.down_data[63]$_DFFE_PP_/CLK at 0.5061,
         mean 0.4521; 56 of 344 port registers over

These registers are not behind a clock gate, as close-3's record assumed, but on the free-running tree. All 56 hang on
leaf buffers below one branch buffer, ``clkbuf_5_7_0_clk_regs`` at (56.2, 43.2) um, whose 17 leaf buffers spread to
x 101 um. Its net ran 74.7 um on M4 and 57.1 um on M5, so its far leaves saw their input about 30 ps late and with a
slow edge. Per leaf buffer, the deviation from the mean arrival after the tree (estimated wires) and after routing
correlated at 0.81, and the estimate already put this branch 38 to 55 ps late:

.. list-table::
   :header-rows: 1

   * - Leaf buffer (close-3)
     - Skid registers
     - After the tree (ps)
     - Routed (ps)
   * - ``clkbuf_leaf_414_clk_regs``
     - 6
     - +55.4
     - +56.5
   * - ``clkbuf_leaf_409_clk_regs``
     - 10
     - +52.0
     - +53.8
   * - ``clkbuf_leaf_402_clk_regs``
     - 0
     - +45.9
     - +48.7

The tree stage now measures every free-running branch buffer against the free-running mean, and a branch more than
30 ps late takes its clock from one level higher, where that brings it nearer the mean. Only this branch was over:

.. code-block:: text

    [INFO FLW-0754] clkbuf_5_7_0_clk_regs: clock taken one level higher, branch 34.3 ps late before, -25.6 ps after
    [INFO FLW-0756] 1 free-running branches take their clock one level higher, mean 512.9 ps

.. list-table::
   :header-rows: 1

   * - Port registers from the mean
     - SS
     - TT
     - FF
   * - close-3 with eco-5
     - 53.9 ps
     - 48.7 ps
     - 44.4 ps
   * - close-4 with eco-6
     - 19.6 ps
     - 16.9 ps
     - 17.2 ps
   * - close-5 with eco-7
     - 24.2 ps
     - 17.3 ps
     - 19.1 ps

On close-5 the same branch went from 39.3 ps late to 16.3 ps early at the tree stage, and the worst port register at
SS is ``u_msg.in_left[6]``, 24.2 ps early. The raised branch launches early, so paths out of it lose hold; the tree
repair and the ECO met hold on them.

Static drop
-----------

Sign-off 1.6d still refuses the limits' zero SRAM adder, so the power and drop rows stay ``tool:`` rows:

.. code-block:: text

    OPEN  power        0 of 1 items passed, 180 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The project's stand-in read close-3 at the tool's default activity, 358 mW, about twice the workload's. Its worst VSS
point (71 mV) was a row beside the coefficient SRAM. The core grid stopped at the SRAM grid's 1.08 um halo, and the
rows stop at the same distance, so the rail on the rows' last edge got no M5 strap and was fed from 30 um away. Away
from that row the drop was highest over the dense logic east of the buffer SRAMs, whose power density is four to ten
times that of the west half. On close-3's placed database, with the default activity and no parasitics, widening each
layer in turn gave the share of that drop (VDD, 26.9 mV with the new grid):

.. list-table::
   :header-rows: 1

   * - Change on the placed database
     - VDD
   * - none
     - 26.9 mV
   * - M1 and M2 rails three times as wide
     - 21.0 mV
   * - M5 straps 0.24 um instead of 0.12 um
     - 24.1 mV
   * - M7 straps three times as wide
     - 25.3 mV
   * - M9 straps twice as wide
     - 26.2 mV
   * - M6 straps twice as wide, or twice the M5 to M6 cuts
     - 26.4 mV

The drop is spread over the layers, and the rails, which the cells fix, carry the largest share. The grid changes that
cost no signal track went in: the SRAM grid's halo is 0.81 um at the top and bottom, so the core straps reach the last
rail; M8 straps of 1.2 um run every 4 um per rail instead of 1.6 um every 6 um, which shortens the current's path along
the thin M7 straps and puts five M8 straps across the PHY instead of three; and the M9 straps are 3.2 um wide instead of
1.6 um, placed 0.8 um further west so that both straps beside the PHY clear it by over 1 um. Wider M5 straps were left
out, since M5 carries the clock trunks and every M5 strap blocks an M3 and M4 track at each rail.

The stand-in now uses the workload's activity. ``scripts/workload_activity.py`` runs the testbench's workload test on
the RTL under Verilator with toggle coverage, and gives every flop of the routed netlist its register bit's toggles per
cycle (6,482 of 6,547 flops matched; Verilator merges a module's instances, which share its counts equally). The drop
check reads that activity and the PHY's 8.4 mW:

.. list-table::
   :header-rows: 1

   * - ``make own-drop``
     - Power
     - VDD
     - VSS
     - Worst place
   * - close-3 with eco-5, default activity
     - 358 mW
     - 5.57%
     - 10.16%
     - row beside the coefficient SRAM (VSS)
   * - close-3 with eco-5, workload activity
     - 143 mW
     - 1.75%
     - 1.96%
     - same row (VSS), east logic (VDD)
   * - close-4 base layout, workload activity, flow's SPEF
     - 143 mW
     - 1.51%
     - 1.82%
     - the PHY's VSS pin (VSS), east logic (VDD)
   * - close-5 with eco-7, workload activity
     - 143 mW
     - 1.38%
     - 1.81%
     - the PHY's VSS pin (VSS), east logic (VDD)

The figures at the workload's activity lie near the 1.73% and 1.89% that sign-off's own drop script gave for drt-3's
layout re-drawn with close-3's grid. The stand-in's power is below sign-off's 171 mW on drt-4, since it counts flops'
toggles from the RTL with a duty of 0.5 and propagates them through the logic, where sign-off simulates the netlist.
Scaled by 171/143, the close-5 figures would stay under the limit (VDD 1.65%, VSS 2.16%). A planted fault that removes the VSS
M8 to M9 vias east of x 170 um below y 100 um fails the check with VSS 6.07%, and a netlist with renamed flops fails
the activity script.

DRC on the new grid
-------------------

Sign-off's DRC on close-4 failed on one rule that stock blocks do not break:

.. code-block:: text

    fail rule/V7.AUX.1: 60 of 'V7 must be inside M7 and M8' at (1.11, 59.33) in anchovy_arc ...

The first M7 strap stood 8 nm outside the core's west edge, and pdngen cut its M7 to M8 vias to the core, 24 nm wide,
narrower than a V7 cut. With 1.6 um M8 straps the via had kept its full width. The M7 pattern now starts one
reserved-track period further east, and every M7 to M8 via on the floorplan is 32 nm wide. A second draw of DRC windows
on close-4 (``--seed 2``) found no other rule beyond a stock block's.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Router markers
   * - close-3 with eco-5
     - +24.1 ps
     - +7.5 ps
     - 0
   * - close-4, global route
     - +20.1 ps (estimate)
     - +9.8 ps (estimate)
     - n/a
   * - close-4 with eco-6
     - +19.5 ps
     - +4.2 ps
     - 0
   * - close-5 with eco-7
     - +25.6 ps
     - +2.2 ps
     - 0

The ECO on close-4 found setup +16.1 ps and hold -3.8 ps at FF on the base layout, added 70 cells, rerouted 145 nets
and routed clean after four passes. On close-5 it found +19.9 ps and -4.8 ps, added 106 cells, rerouted 214 nets and routed clean after four passes.

Shift timing
------------

The project's own shift timing (``make own-shift-timing``, ``scan_en`` left free at 10 ns) and sign-off's shift mode
read the same worst hold paths on close-5 with eco-7:

.. list-table::
   :header-rows: 1

   * - Shift mode, close-5 with eco-7
     - Own check
     - Sign-off
   * - Hold at SS
     - +22.6 ps, ``u_eq.samples_c[24]`` to ``u_eq.window_current[24]``
     - +22.6 ps, the same path
   * - Hold at FF
     - +2.2 ps, ``u_hist.g_lane[3].u_lane.sum4[59]`` to its bank's ``wdata_in[59]``
     - +2.2 ps, the same path
   * - Setup at SS
     - +2760.4 ps
     - +4576.7 ps, with ``scan_en`` held at 1

The own check also found every one of the 6,547 scan flops clocked at SS and FF.

Clock slew
----------

Sign-off on close-5 with eco-7 failed the clock slew at TT at three flops:

.. code-block:: text

    fail slew/func/TT: 62.169 ps (at most 60), u_lookahead.out_entry[54]$_DFF_P_/CLK; 3 of 6547 pins over

They hang on ``clkbuf_3_2__f_u_lookahead.out_clk``, a leaf buffer behind the look-ahead's output clock gate at
(140.9, 54.8) um, whose nine flops spread over x 102.7 to 143.2 um and y 54.8 to 72.9 um between the look-ahead SRAMs.
close-3 had 47.9 ps at the same register and close-4 49.0 ps. The moved M7 straps gave close-5 a placement and tree
of its own (its raised branch was 39.3 ps late where close-4's was 34.3 ps), and why this leaf's edge slowed was not
read further. No run after close-5 was made: a
fix belongs in the tree stage (a cluster diameter for that gated branch) or in the ECO (a larger leaf buffer, or the
far flops on a second one), and the row stands in ``signoff/pending``. Run eco-8 later took the far flops onto a
leaf of their own (run record *Clock slew and the models' insertion*).

TT and FF timing models
-----------------------

The views are written one corner a session, and the drivers and loads of the SDC are left out, so neither cause that
the tools' notes give for a wrong fast view applies here. On close-5 the TT model joins the FF model: the largest clock
insertion reads below the smallest, where the flat layout gives more. The SS model agrees with the flat layout, and the
setup, hold and clock-to-output arcs agree within 8.3 ps at every corner.

.. list-table::
   :header-rows: 1

   * - ``clk`` insertion, close-5 with eco-7
     - Model, least to greatest
     - Flat layout, least to greatest
   * - SS
     - 338.2 to 447.0 ps
     - 338.2 to 447.0 ps
   * - TT
     - 242.2 to 219.2 ps
     - 242.2 to 316.7 ps
   * - FF
     - 186.3 to 171.0 ps
     - 186.3 to 247.1 ps

``report_clock_latency -include_internal_latency`` in the same FF session (close-4) gave 191.0 to 310.3 ps, the
greatest at the PHY's clock pin with its 120 ps, so the model's figure matches neither reading. The cause was not found
here, and ``make check-model-arcs`` fails at TT and FF. It was found later: the model writes the tree's delay to the
PHY's clock pin without the 120 ps (run record *Clock slew and the models' insertion*).

Not run
-------

The stand-in's activity is not a gate-level simulation, so glitches and the logic between flops are estimated by the
power analysis's propagation. The DRC windows that sign-off draws cover 73 of 364 windows per draw: one draw ran on
close-5 and two on close-4. The ranging path's register coordinates and the current density in the PHY's straps were
measured on close-3 only (run record *Closing the sign-off misses*).
