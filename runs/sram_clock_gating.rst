SRAM clock gating
=================

Sign-off's power report of release 1.2 gave 120.6 mW at TT on the workload, of which the 18 SRAMs took 81.1 mW: their
views charge 1.345 pJ for every edge at every clock pin, whether the macro is enabled or not. Every SRAM clock pin now
has a clock gate whose enable is the macro's own enable in the same cycle (``doc/plan.rst``, *Clocking* and *RTL
freeze*), and the clock tree hooks keep each SRAM pin under its gate. Nothing changes at the block's ports.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Outcome
   * - before
     - 3aa13c7 (release 1.2's layout), with the new limits
     - ``signoff run --only power,ir,goals``
     - ``power_mw`` 170.98 mW, ``block_power_mw`` 112.18 mW, over the goal of 70
   * - function
     - d17233c
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the new RTL with the locked bench
     - all five passed; two survivors, one of them new in the gating (survivor 93, below)
   * - gate-1
     - 34649a6, working build
     - synthesis to global routing
     - the clock tree as planned; global routing's repair stopped with RSZ-3006 (below)
   * - gate-2
     - cbccaf6, working build
     - global routing from gate-1's clock tree
     - no overflow, setup +20.1 ps and hold +9.6 ps (estimates), 439,166 um of wire
   * - gate-3
     - de5c371, the working build through global routing and the release 1.3 build through sign-off
     - the whole flow with address randomisation off, the ECO eco-9 and sign-off
     - routed clean; sign-off passed every check but ``rebuilt`` (the views were release 1.2's) and ``record`` (``block_power_mw`` new); ``block_power_mw`` 62.04 mW

gate-1's clock tree first ran with at most eight delay buffers ahead of each of the PHY's command pins, as in release
1.2. The tree now reached the PHY's clock pin about 37 ps ahead of the command flops' leaf at FF, and eight buffers left
those pins at 23 to 33 ps of hold against the stage's 50 ps target, where release 1.2's tree reached 52 to 60 ps with
four to eight. A pin now takes up to twelve, and the tree was run again: 9 to 11 buffers a pin, hold 50.0 to 60.4 ps
at FF and setup 136.5 to 170.2 ps at SS (estimates).

gate-1's global routing then stopped in the flow's repair: repair_design had to buffer the long scan hop from the
last flop of a chain to the buffer in front of its ``scan_out`` port, and that buffer is dont_touch, so no buffer could
go in front of it (RSZ-3006). Each port buffer now has a feed buffer beside it, which takes the net from the driver,
so that repair may buffer that net (``flow/global_route_setup.tcl``). gate-2 routed with it.

The database of gate-3 equals gate-2's up to the clock tree; the guides are gate-3's own, since its OpenROAD runs with
address randomisation off (run record *A rebuild on another processor*). The working build and the release build of
gate-3 ran in folders of different names and wrote the same netlist, databases and guides.

Clock tree
----------

The hook before the tree took 22 SRAM clock gates and their 26 SRAM clock pins off the clock net (``FLW-0741``). After
the tree each pin hung through its buffer where it would hang ungated, and its late arrival at SS there was the
target; then each gate took its pins' buffers, a register file's second pin getting a buffer of its own, and the gate
went to the tap, or one or two levels above it, whose arrival at its pins came nearest the target. The tree log of
gate-3 (``FLW-0792``), with the tap and the levels above it, the arrival at the gate's SRAM pins and the ungated
target, at SS, estimated after the tree:

.. list-table::
   :header-rows: 1

   * - Gate
     - Tap, levels up
     - Arrival (ps)
     - Ungated (ps)
   * - ``u_coef.u_ram_gate``
     - ``clknet_2_3_0_clk_regs``, 1
     - 440.0
     - 430.6
   * - ``u_hist.g_lane[0].u_bank0_write_gate``
     - ``clknet_sram_group_16697``, 0
     - 492.4
     - 507.1
   * - ``u_hist.g_lane[0].u_bank0_read_gate``
     - ``clknet_sram_group_16697``, 0
     - 494.7
     - 507.0
   * - ``u_hist.g_lane[0].u_bank1_write_gate``
     - ``clknet_sram_group_16697``, 0
     - 493.2
     - 506.1
   * - ``u_hist.g_lane[0].u_bank1_read_gate``
     - ``clknet_sram_group_16697``, 0
     - 492.6
     - 506.0
   * - ``u_hist.g_lane[1].u_bank0_write_gate``
     - ``clknet_sram_group_16697``, 0
     - 500.6
     - 507.6
   * - ``u_hist.g_lane[1].u_bank0_read_gate``
     - ``clknet_sram_group_16697``, 0
     - 499.4
     - 507.5
   * - ``u_hist.g_lane[1].u_bank1_write_gate``
     - ``clknet_sram_group_16697``, 0
     - 503.0
     - 508.7
   * - ``u_hist.g_lane[1].u_bank1_read_gate``
     - ``clknet_sram_group_16697``, 0
     - 504.1
     - 508.6
   * - ``u_hist.g_lane[2].u_bank0_write_gate``
     - ``clknet_sram_group_16697``, 0
     - 501.5
     - 507.4
   * - ``u_hist.g_lane[2].u_bank0_read_gate``
     - ``clknet_sram_group_16697``, 0
     - 503.9
     - 507.3
   * - ``u_hist.g_lane[2].u_bank1_write_gate``
     - ``clknet_sram_group_16697``, 0
     - 500.5
     - 506.3
   * - ``u_hist.g_lane[2].u_bank1_read_gate``
     - ``clknet_sram_group_16697``, 0
     - 502.7
     - 506.2
   * - ``u_hist.g_lane[3].u_bank0_write_gate``
     - ``clknet_5_8_0_clk_regs``, 0
     - 516.4
     - 530.2
   * - ``u_hist.g_lane[3].u_bank0_read_gate``
     - ``clknet_5_8_0_clk_regs``, 0
     - 516.6
     - 530.1
   * - ``u_hist.g_lane[3].u_bank1_write_gate``
     - ``clknet_5_8_0_clk_regs``, 0
     - 517.4
     - 529.0
   * - ``u_hist.g_lane[3].u_bank1_read_gate``
     - ``clknet_5_8_0_clk_regs``, 0
     - 517.7
     - 529.0
   * - ``u_log.u_ram_gate``
     - ``clknet_3_1_0_clk_regs``, 1
     - 446.8
     - 458.6
   * - ``u_lookahead.g_pair[0].u_ram_gate``
     - ``clknet_3_3_0_clk_regs``, 1
     - 489.3
     - 473.5
   * - ``u_lookahead.g_pair[1].u_ram_gate``
     - ``clknet_3_3_0_clk_regs``, 1
     - 492.6
     - 474.4
   * - ``u_lookahead.g_pair[2].u_ram_gate``
     - ``clknet_3_1_0_clk_regs``, 1
     - 483.2
     - 459.7
   * - ``u_lookahead.g_pair[3].u_ram_gate``
     - ``clknet_3_4_0_clk_regs``, 1
     - 486.9
     - 473.7

The histogram's gates hang where their buffers were fed and arrive 4 to 14 ps sooner than the ungated pins, since each
buffer now drives one pin where it drove both of a register file's. The look-ahead pairs' gates hang one level up and
arrive 13 to 24 ps later than ungated: neither their tap nor two levels up came nearer. The coefficient and log SRAMs
come within 12 ps. One shared SRAM clock buffer was left without loads and removed (``FLW-0793``). Every SRAM pin was
found under a buffer of its own gate (``FLW-0794`` stops the stage otherwise), and the levelling of gates against the
free-running flops skipped the 22 gates, which clock no flops.

Global routing and the ECO
--------------------------

gate-3's global routing had no overflow on any layer and 439,166 um of wire (release 1.2: 466,495 um), with setup
+20.1 ps and hold +9.6 ps estimated after its repair. Detailed routing went through 13,961, 1,534, 701, 8, 4, 4 and 0
violations. The ECO found no clock pin over its 57 ps margin at TT (the worst 51.44 ps, at the clock pin of a
histogram read gate, which hangs with eleven other gates on one shared buffer), read setup +22.6 ps at SS and hold
+11.7 ps at SS and +2.8 ps at FF before its repair, added 31 cells, and routed the 62 nets that it touched through 30,
4, 3, 1, 1 and 0 violations. After it the flow read setup +22.6 ps, hold +25.5 ps at SS and +10.0 ps at FF.

Power
-----

Sign-off's power analysis ran at TT on the whole workload run (``test=workload,seed=1``, 0 to 31,705.6 ns, the run's
whole span), before on release 1.2's layout and after on gate-3 with eco-9, both with the limits of this release:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.2's layout)
     - After (gate-3 with eco-9)
   * - ``block_power_mw`` (goal at most 70)
     - 112.18 mW
     - 62.04 mW
   * - ``power_mw``, with 58.8 mW of the specification's adders
     - 170.98 mW
     - 120.84 mW
   * - macro: the 18 SRAMs by their views, their adders, the PHY's adder
     - 139.88 mW: 81.08, 50.4, 8.4
     - 90.44 mW: 31.64, 50.4, 8.4
   * - clock network
     - 8.63 mW
     - 8.46 mW
   * - sequential, combinational
     - 10.31, 12.17 mW
     - 10.26, 11.68 mW
   * - internal, switching, leakage (cells and SRAMs, adders aside)
     - 98.29, 11.51, 2.38 mW
     - 48.92, 10.76, 2.36 mW

The SRAMs fell by 49.4 mW, near the plan's estimate of 48 mW. The 22 gates and the register files' 8 further buffers did not raise
the clock network's power: it fell by 0.17 mW, since the SRAM pins' buffers now switch only while their gates are
open. Each SRAM from ``power/instances.tsv`` of both runs, with the share of the workload's cycles in which its gate
was open, read from sign-off's activity as the gate output's toggles over the clock's:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Master
     - Before
     - After
     - Gate open
   * - ``u_coef.u_ram``
     - ``fakeram7_64x256``
     - 3.152 mW
     - 0.142 mW
     - 0.40%
   * - ``u_hist.g_lane[0].u_bank0``
     - ``fakeregfile_64x64``
     - 6.177 mW
     - 2.629 mW
     - read 41.2%, write 41.4%
   * - ``u_hist.g_lane[0].u_bank1``
     - ``fakeregfile_64x64``
     - 6.176 mW
     - 3.459 mW
     - read 54.9%, write 55.2%
   * - ``u_hist.g_lane[1].u_bank0``
     - ``fakeregfile_64x64``
     - 6.175 mW
     - 2.628 mW
     - read 41.2%, write 41.4%
   * - ``u_hist.g_lane[1].u_bank1``
     - ``fakeregfile_64x64``
     - 6.177 mW
     - 3.460 mW
     - read 54.9%, write 55.2%
   * - ``u_hist.g_lane[2].u_bank0``
     - ``fakeregfile_64x64``
     - 6.176 mW
     - 2.629 mW
     - read 41.2%, write 41.4%
   * - ``u_hist.g_lane[2].u_bank1``
     - ``fakeregfile_64x64``
     - 6.175 mW
     - 3.459 mW
     - read 54.9%, write 55.2%
   * - ``u_hist.g_lane[3].u_bank0``
     - ``fakeregfile_64x64``
     - 6.175 mW
     - 2.628 mW
     - read 41.2%, write 41.4%
   * - ``u_hist.g_lane[3].u_bank1``
     - ``fakeregfile_64x64``
     - 6.177 mW
     - 3.460 mW
     - read 54.9%, write 55.2%
   * - ``u_log.u_ram``
     - ``fakeram_256x64``
     - 3.152 mW
     - 0.196 mW
     - 2.20%
   * - ``u_lookahead.g_pair[0].u_high``
     - ``fakeram_256x64``
     - 3.174 mW
     - 0.870 mW
     - 23.9%
   * - ``u_lookahead.g_pair[0].u_low``
     - ``fakeram_256x64``
     - 3.176 mW
     - 0.874 mW
     - 23.9%
   * - ``u_lookahead.g_pair[1].u_high``
     - ``fakeram_256x64``
     - 3.170 mW
     - 0.868 mW
     - 23.9%
   * - ``u_lookahead.g_pair[1].u_low``
     - ``fakeram_256x64``
     - 3.169 mW
     - 0.868 mW
     - 23.9%
   * - ``u_lookahead.g_pair[2].u_high``
     - ``fakeram_256x64``
     - 3.170 mW
     - 0.868 mW
     - 23.9%
   * - ``u_lookahead.g_pair[2].u_low``
     - ``fakeram_256x64``
     - 3.170 mW
     - 0.868 mW
     - 23.9%
   * - ``u_lookahead.g_pair[3].u_high``
     - ``fakeram_256x64``
     - 3.169 mW
     - 0.868 mW
     - 23.9%
   * - ``u_lookahead.g_pair[3].u_low``
     - ``fakeram_256x64``
     - 3.169 mW
     - 0.868 mW
     - 23.9%
   * - all 18
     -
     - 81.1 mW
     - 31.6 mW
     -

Bank 1 of each histogram lane was open on about 55% of the cycles and bank 0 on about 41%: a bank's gates open while
it counts, and for readout and clearing while it is frozen, so neither bank idles for the whole workload. The look-ahead pairs are open on 23.9% of the cycles, the
coefficient SRAM on 0.40% and the range log on 2.2%. What an SRAM still draws is its leakage (0.129 mW) and its
clock energy on the open cycles.

Drop
----

.. list-table::
   :header-rows: 1

   * - Rail
     - Before
     - After
   * - ``VDD``
     - 1.428% (10.0 mV) at ``u_phy`` (141.912, 122.296) um
     - 1.517% (10.6 mV) at ``u_phy`` (141.912, 120.136) um
   * - ``VSS``
     - 1.870% (13.1 mV) at ``u_phy`` (141.912, 124.600) um
     - 1.842% (12.9 mV) at ``u_phy`` (141.912, 122.440) um
   * - ``VDDA``
     - 2.114% (14.8 mV) at ``u_phy`` (141.912, 123.676) um
     - 1.946% (13.6 mV) at ``u_phy`` (141.912, 121.516) um

Both columns carry the adders, 2.8 mW on every SRAM, so the drop is judged at no less than the specification's 4 mA
per SRAM. Each rail is still worst at a pin of the PHY, where its 12 mA enters. The after column used the feed points
of release 1.2's floorplan (``signoff/power_sources.toml`` at de5c371); the floorplan had moved (below), and the release
run's ``--record`` run at 7efd673, with the feed points written again from gate-3's floorplan (120 on ``VDD``, 115 on
``VSS``, 4 on ``VDDA``), read ``VDD`` 1.492% (10.4 mV), ``VSS`` 1.854% (13.0 mV) and ``VDDA`` 2.114% (14.8 mV), each
again at a pin of ``u_phy``.

SRAM clock pins and the gates' enables
--------------------------------------

``make report-sram-gates`` ran ``scripts/sram_gate_timing.tcl`` on eco-9's database with sign-off's extracted
parasitics, one corner a session, mode func. Every one of the 26 SRAM clock pins lies under a BUFx4 of its own, driven
by its gate. The report is not a check of sign-off's; it stops where a pin is not under a gate, and it did so on release
1.2's ungated layout.

.. list-table::
   :header-rows: 1

   * - Figure, over the 26 SRAM clock pins and their 22 gates
     - Least
     - Greatest
   * - clock slew at the SRAM pin, TT (bar 60 ps)
     - 48.9 ps
     - 50.4 ps
   * - the gate's enable, setup slack at SS
     - 150.1 ps (``u_hist.g_lane[1].u_bank1_write_gate``)
     - 459.6 ps
   * - the gate's enable, hold slack at FF
     - 104.3 ps (``u_hist.g_lane[3].u_bank0_write_gate``)
     - 222.8 ps

Sign-off's clock slew item counts the 6,547 register clock pins (worst 39.3 ps); the SRAM pins, at up to 50.4 ps,
stay under the same bar.

Timing and the targets
----------------------

Release 1.2's figures are sign-off's on close-5 with eco-8; gate-3's are sign-off's in the release 1.3 build's
``make signoff`` on gate-3 with eco-9.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - gate-3 with eco-9
   * - setup at SS, func at 889 ps
     - +23.8 ps
     - +22.6 ps
   * - hold at SS, TT, FF (func and shift)
     - met, +2.2 ps at FF
     - +27.0, +15.1, +9.6 ps
   * - port registers from the mean clock arrival, SS, TT, FF (bar 44.45 ps)
     - 24.6, 16.7, 19.0 ps
     - 22.4, 15.3, 12.9 ps
   * - clock slew at TT (bar 60 ps)
     - 44.6 ps
     - 39.3 ps at a register, 50.4 ps at an SRAM pin
   * - outline (goal at most 33,360 um2)
     - 253.152 x 131.760 um, 33,355.3 um2
     - 257.040 x 129.600 um, 33,312 um2
   * - SLVT share (bar 28%)
     - 8.0% of 55,737 cells
     - 5.4% of 55,305 cells
   * - reserved M7 tracks
     - free
     - free: no wire, via or strap within 0.048 um of one
   * - ``VDDA``
     - the PHY's pin alone, straps inside its column
     - the same (``make own-layout``)
   * - routing, DRC
     - 0, 0
     - 0, 0
   * - wire length
     - 377,218 um
     - 350,550 um

The outline moved
-----------------

The plan asked for release 1.2's floorplan, outline, macro places and grid. The flow's floorplan script sizes the
outline from the synthesised cell area, and the gating RTL changed that area slightly, so gate-3's die is 257.040 x
129.600 um against 253.152 x 131.760 um: one row lower and 3.9 um wider, the SRAMs 2.16 um lower, the coefficient SRAM
3.9 um further east, and the grid with them. The outline goal and every target hold on it, but the floorplan is not
release 1.2's. Holding it needs the floorplan script to take the frozen outline, and a rebuild from the floorplan on,
which this release did not run. The feed points of the drop analysis were written again from gate-3's floorplan
(``make power-sources``: 120 points on ``VDD``, 115 on ``VSS`` and 4 on ``VDDA``) for the release run.

Function
--------

The locked bench passed every run on the RTL and, in the release build's sign-off, on the synthesised and the final
netlists (``gatesim``, 22 items), and ``equiv``, ``rtl``, ``coverage`` and ``mutants`` passed. The mutants check
caught 30 of 30 mutants and 18 of 20 control mutants. One survivor is new and lies in the gating: survivor 93, the
latched enable of ``u_hist.g_lane[1].u_bank1_read_gate`` stuck at 1, which runs that register file's read clock on
every cycle while its read enable still decides each read, so no port shows it. A test that counts the edges at each
macro clock pin against its enable would catch it; the bench is locked for this release, so it stands in
``signoff/pending`` as a row of the project's own. The other survivor (99, the message unit's reset) is release 1.2's.

What was not run
----------------

The processor of the machine that built gate-1 to gate-3 is AMD EPYC, family 25 model 1, without AVX-512, with 15
processors. The gates' timing was read in mode func only; in shift the gates are held open by ``scan_en``. No test of
the bench counts clock edges at the macros, and the glitch power of the gates is left out, since the activity comes from
a simulation without delays.
