Interface repairs on the frozen outline
=======================================

Three rules of *Anchovy-ARC interface* failed at the ports on release 1.3's RTL: a window of old-range words that ended
as the first new-tag word arrived counted toward the next release, a quiet count above a lowered ``RELEASE`` wrapped
before it matched, and a lone word accepted one edge after a ``LOOKAHEAD`` write kept the old *D*. The RTL repairs
are in ``doc/plan.rst``, *RTL freeze*, and the bench runs that show them in ``doc/verification.rst``. The layout was
built again from the repaired RTL, and ``flow/floorplan.py`` now keeps the outline fixed at RTL freeze (253.152 x
131.760 um) where release 1.3's had followed the synthesised area to 257.040 x 129.600 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Outcome
   * - function
     - 00992f4, release 1.3's bench
     - ``signoff run --only lock,design,bench`` on the repaired RTL
     - 14 of 14 bench items passed
   * - bench
     - ccc95ff
     - the twelve runs, with the new ``quiet_windows`` run and the last phase of ``lookahead``, on the repaired RTL and
       on release 1.3's
     - all pass on the repaired RTL (``--only lock,design,bench,coverage,mutants``: every check passed, survivors 93
       and 99 as before); on release 1.3's RTL ``quiet_windows`` fails with 39 errors and ``lookahead`` with 3
   * - repair-1
     - d0923c2, release build
     - synthesis to the clock tree
     - the outline at 52.0%; the clock tree stage stopped with FLW-0791 (below)
   * - repair-2
     - 6a158df, release build, from repair-1's placement
     - the clock tree to GDS
     - routed clean; the ECO then stopped with RSZ-0074 (below)
   * - eco-10a
     - d0b5562, on repair-2
     - the timing ECO with placement estimates
     - routed clean, but hold -25.0 ps at FF once extracted (below); stopped before its views
   * - (no name)
     - 87fbaa7, on repair-2
     - the timing ECO without rebuffering
     - stopped with RSZ-0074 again, in the setup repair
   * - eco-10
     - 7a3f0ba, on repair-2
     - the timing ECO
     - routed clean; sign-off failed on setup -3.2 ps at SS and hold -20.3 ps at FF (below)
   * - repair-3
     - 95e22ad, release build, from repair-2's placement
     - the clock tree to GDS, with the far SRAMs grouped by place
     - routed clean, setup +14.6 ps at SS and hold -3.3 ps at FF before the ECO (below)
   * - eco-11a
     - 95e22ad, on repair-3
     - the timing ECO
     - stopped with GRT-0116 after 390 hold buffers (below)
   * - eco-11b
     - e5bf9d0, on repair-3
     - the timing ECO, split nets estimated from placement
     - stopped with FLW-0797: the split nets still read no wire
   * - eco-11c
     - 42bffb6, on repair-3
     - the timing ECO, split nets' estimates merged into each corner's SPEF
     - stopped by hand: setup -15.7 ps at SS and hold -27.7 ps at FF once the split was estimated (below)
   * - eco-11
     - 6123fcd, on repair-3
     - the timing ECO, split pins repeated on their own leaf
     - routed clean; sign-off passed slack (setup +10.0 ps at SS, hold +0.6 ps at FF); SIGNOFF PASS with its views
       committed (below)

Synthesis gave 51,277 cells, 6,635.2 um2 of standard cells with 6,547 registers. At 52% that netlist's own area
gives the frozen outline, so the floorplan, the macros, the keep-out, the grid and the drop's feed points are those of
release 1.2 (run close-5), which ``make power-sources`` wrote again byte for byte but for its first line.

Clock tree
----------

repair-1's clock tree stage stopped in its own hook::

   [ERROR FLW-0791] the SRAM pins of u_lookahead.g_pair\[0\].u_ram_gate.u_icg hang on clknet_sram_group_16989 and clknet_3_3_0_clk_regs

The hook first hangs each SRAM, ungated, two levels above its nearest free-running leaf buffer, or in a shared group
two levels higher still when no leaf buffer lies within 10 um. On this floorplan the low SRAM of look-ahead pair 0 lies
within 10 um of a leaf and the high one does not, so the two pins of the pair's one gate had two feeds, which the hook
did not allow. It now tries each feed and the two levels above it, and takes the candidate whose mean arrival at the
gate's pins comes nearest the ungated target, as for every other gate (``FLW-0791`` is now a note). repair-2 hung pair
0's gate one level above ``clknet_3_3_0_clk_regs``, at 501.1 ps against 487.3 ps ungated at SS (estimate).

The PHY's 17 command pins took 1 to 6 delay buffers each, with hold 50.2 to 60.0 ps at FF and setup 174.3 to
220.5 ps at SS at the clock tree stage (estimates), where release 1.3's tree needed 9 to 11.

ECO
---

The ECO's setup repair on repair-2 stopped while it rebuffered a multiplier register's output::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_eq.g_lane\[0\].u_lane.g_tap\[2\].u_multiplier.one\[7\]$_DFF_P_/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6142/Y' and net 'net6141' at grid (150195, 101175): found route to 1 pins, expected 13

The resizer estimates the nets that it changes from the guides that the routed database keeps, and those of one
buffer's net reached one of its 13 pins. Before the repair the layout read setup +10.3 ps at SS and hold +14.9 and
+3.3 ps at SS and FF, so the ECO works only toward its margins and splits the clock leaves that are over the slew margin.

eco-10a estimated the changed nets from placement instead. It ran and routed clean, but once extracted it read setup
+0.9 ps at SS and hold -25.0 ps at FF at the inputs of histogram lane 1's register files
(``u_hist.g_lane[1].u_bank1.u_macro/wdata_in[11]`` and others), where its hold repair had seen no miss; its detailed
routing changed the length of 966 of the 978 clock nets. The estimates from the global routes came back, and the setup
repair lost its rebuffering, but it stopped with RSZ-0074 on the same net after its third iteration, in a move that
changes a net. eco-10 keeps the global-route estimates and lets the setup repair only size cells and swap their Vt
(``flow/eco.tcl``). Its repair estimated setup +21.5 ps after two Vt swaps, and hold +10.1 ps after 82 hold buffers.

The detailed routing of both routed ECOs stopped once with DRT-1231 on ``u_lookahead.kept_entry[2]``'s scan enable
pin, a net that the ECO had not touched; the ECO destroys that net's wires and routes again (``FLW-0767``).

.. list-table::
   :header-rows: 1

   * - Stage, SS setup and FF hold (ps)
     - gate-3 with eco-9 (release 1.3)
     - repair-2 with eco-10
   * - clock tree, after repair (estimate)
     - +0.3, +7.7 (gate-1)
     - +0.2, +10.0
   * - global route (estimate)
     - +20.1, +9.6 (gate-2)
     - +19.8, +2.7
   * - routed, before the ECO
     - +22.6, +2.8
     - +10.3, +3.3
   * - after the ECO, the ECO's extracted reading
     - not kept
     - -3.2, -20.3 (eco-10); +0.9, -25.0 (eco-10a)
   * - sign-off
     - +22.6, +9.6
     - -3.2, -20.3 (eco-10)

eco-10 missed exactly where eco-10a had: its hold repair estimated +10.1 ps after 82 buffers, and the routed layout
read -20.3 ps at ``u_hist.g_lane[1].u_bank1.u_macro/wdata_in[11]``, -17.9 ps at the same pin of bank 0 and -16.4 ps
at ``raddr_in[3]``, with required times of about 337 ps at FF, so the SRAMs' clock arrives later than the repair saw.
The estimate source did not decide it. A report of that path on eco-10's database with its extracted parasitics at
FF (OpenSTA, ``report_checks -path_delay min -format full_clock_expanded``) shows the cause. The clock slew step moved
14 pins of the shared SRAM clock group net ``clknet_sram_group_16989``, the clock pins of SRAM gates spread over the
histogram lanes, onto a new BUFx12 placed at their centre (``FLW-0783``). That buffer drives 46.5 fF with a delay of
73.8 ps at FF, so the gate's clock reaches lane 1's write clock at 279.4 ps, against a launch at 213.6 ps:

.. code-block:: text

       5   32.86   20.13   38.00  136.62 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_R)
      14   46.46   37.49   73.83  210.45 ^ clkbuf_eco_slew_2/Y (BUFx12_ASAP7_75t_R)
       1    0.73    7.72   29.96  240.41 ^ u_hist.g_lane[1].u_bank1_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       1   25.16   46.39   37.01  277.42 ^ clkbuf_u_hist_g_lane1_u_bank1_write_gate_u_icg_07006/Y (BUFx4_ASAP7_75t_R)
                   34.97    2.01  279.43 ^ u_hist.g_lane[1].u_bank1.u_macro/wclk (fakeregfile_64x64)
                                  -20.32   slack (VIOLATED)

The split suits a leaf whose far pins lie together, and this group's pins do not. Leaving the group alone is no cure:
on repair-2 the clock slew at TT at those gate pins was 57.9 to 62.1 ps (``flow/clock_slew.tcl``, margin 57 ps, limit
60 ps), since one BUFx12 drives the SRAM gates of every histogram lane and of look-ahead pair 0. The clock tree hook
has to share that buffer out by place, one for the SRAM gates that lie together, so that the ECO has no such group to
split.
Detailed routing also changed the length of 966 of the 978 clock nets (``FLW-0769``), which was not separated here.
The setup misses (-3.2 ps at ``u_msg.read_data[17]``, -2.8 and -2.0 ps at multiplier registers) are of the same
size as the ECO's own change. The base layout repair-2 itself met both before the ECO.

Sign-off
--------

.. image:: pictures/eco-10.png

Run repair-2 with eco-10 (``flow/picture.py``), on the frozen outline: the floorplan, macros and grid of release 1.2.

The clean clone's ``make signoff`` at 7a3f0ba ran the ECO, wrote the views and ran sign-off on eco-10:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 278 s
           fail setup/func/SS: -0.003163 ns (at least 0), u_msg.coef_address[2]$_DFFE_PP_/QN to u_msg.read_data[17]$_DFF_P_/D; 5 of 14664 endpoints miss, by 0.01083 ns in all
           fail hold/func/FF: -0.020319 ns (at least 0), u_hist.g_lane[1].u_lane.sum4[11]$_DFF_P_/QN to u_hist.g_lane[1].u_bank1.u_macro/wdata_in[11]; 302 of 14664 endpoints miss, by 1.957 ns in all
   SIGNOFF FAIL anchovy_arc (not signed off): 27 passed; failed: slack, rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because the committed views are release 1.3's, and ``record`` on the slack and on 378,051 um of
wire against 350,546 um. Every other check passed, among them the bench with ``quiet_windows`` (15 of 15 items),
gate-level simulation, equivalence, coverage (99.8% of lines, 99.4% of branches), mutants (100% and 90%), DRC, LVS,
the grid and the drop (2.11% at worst, ``VDDA``). ``block_power_mw`` was 62.23 mW and ``power_mw`` 121.03 mW, the
clock slew 48.0 ps at TT, the port registers within 23.4 ps of the mean arrival, the die 253.152 x 131.760 um. The
views were not committed. The project's own checks then ran in the same ``make signoff``: scan shift, the four-state
simulation, the layout targets, the PHY's currents, the abstract's check and the models' arcs passed, and every
planted fault was rejected; the shift timing with ``scan_en`` free failed on the same hold miss at FF (-20.3 ps), so
``make signoff`` exited 2.

repair-3: SRAM groups by place and the ECO's clock split
--------------------------------------------------------

The clock tree hook now shares the far SRAMs' buffers out by place (``flow/cts_repair.tcl``): an SRAM joins the first
group of its tap whose clock pins, with its own, span at most 60 um in x and y together. On repair-2's placement the
one group of eight became four:

.. code-block:: text

   [INFO FLW-0746] 1 SRAMs share a clock buffer from clknet_1_1_0_clk_regs, their clock pins 0.0 um apart in x and y together
   [INFO FLW-0746] 4 SRAMs share a clock buffer from clknet_1_0_0_clk_regs, their clock pins 56.5 um apart in x and y together
   [INFO FLW-0746] 3 SRAMs share a clock buffer from clknet_1_0_0_clk_regs, their clock pins 56.5 um apart in x and y together
   [INFO FLW-0746] 1 SRAMs share a clock buffer from clknet_1_0_0_clk_regs, their clock pins 0.0 um apart in x and y together

The histogram gates hang on their row's buffer (the top row's eight, the bottom row's six), and look-ahead pair 0's
gate on the lone group of its high half. ``flow/clock_slew.tcl`` on repair-3's routed layout then read 3 of 6,612
clock pins over the ECO's margin of 57 ps at TT, none of them a histogram gate's: the look-ahead's output gate
(82.36 ps), the coefficient SRAM's gate (64.04 ps) and the message read gate (58.07 ps).

.. list-table::
   :header-rows: 1

   * - Stage, SS setup and FF hold (ps)
     - repair-2
     - repair-3
   * - clock tree, after repair (estimate)
     - +0.2, +10.0
     - +3.8, +10.0
   * - global route (estimate)
     - +19.8, +2.7
     - +20.3, +4.1
   * - routed, before the ECO (ECO's reading)
     - +10.3, +3.3
     - +14.6, -3.3
   * - after the ECO's clock split, before repair (ECO's estimate)
     - not kept
     - +14.3, -7.6 (eco-11)
   * - after the ECO, the ECO's extracted reading
     - -3.2, -20.3 (eco-10)
     - +10.0, +0.6 (eco-11)
   * - sign-off
     - -3.2, -20.3 (eco-10)
     - +10.0, +0.6 (eco-11)

repair-3 routed with no violations. Its global route had 464,174 um of wire and no overflow.

The ECO's clock split
~~~~~~~~~~~~~~~~~~~~~

eco-11a stopped in the global route of its patch (``GRT-0116``, congestion) after its hold repair had added 390 buffers,
mostly at ``u_coef.fetch_data``, whose hold slack on the base layout was about +108 ps at FF. A probe of the ECO's
session up to its repair (OpenSTA, ``report_checks -path_delay min -format full_clock_expanded`` at FF) showed the
cause: the split nets had no wire. The clock slew step's new nets have no global routes until the patch is routed,
and the base layout's extraction of a split leaf and its parent lacks the moved pins, so the resizer read the new
buffers as driving bare pins. The look-ahead's output gate then arrived 32 ps early and the coefficient SRAM's clock
30 ps early. eco-10's hold miss had the same origin: its repair estimated +10.1 ps where the routed layout read
-20.3 ps.

Estimating every net from placement and then reading the base layout's SPEF again left the split nets without wire
too (eco-11b, stopped by the ECO's own guard ``FLW-0797``, which a probe had seen fire on the bare nets), since reading
a corner's SPEF replaces all of that corner's parasitics. The ECO now writes the placement estimate as SPEF and merges
the split nets' sections into each corner's copy of the extraction (``flow/eco.tcl``, parasitics of the split nets):

.. code-block:: text

   [INFO FLW-0798] clock slew: delaynet_7_clk estimated from placement, 9.2458 fF of wire
   [INFO FLW-0798] clock slew: clknet_leaf_3_clk estimated from placement, 5.3726 fF of wire
   [INFO FLW-0798] clock slew: clknet_eco_slew_0 estimated from placement, 11.4743 fF of wire
   [INFO FLW-0798] clock slew: clknet_0_clk_regs estimated from placement, 27.4563 fF of wire
   [INFO FLW-0798] clock slew: clknet_1_1_0_clk_regs estimated from placement, 7.8453 fF of wire
   [INFO FLW-0798] clock slew: clknet_eco_slew_1 estimated from placement, 0.1135 fF of wire
   [INFO FLW-0761] eco after clock split: setup -15.7 ps at slow, hold 11.3 ps at slow and -27.7 ps at fast, setup tns -135.0 ps

Once estimated, eco-11c's split read setup -15.7 ps at SS and hold -27.7 ps at FF, and its hold repair found 738
endpoints. The step had fed each new buffer from the parent of the split leaf, so that the tree kept its depth: the
coefficient SRAM gate's 154 um branch then hung on the register tree's root net, which drove 15.4 fF in all
before and 27.5 fF of wire alone after it, and delayed every register, and the output gate and the read gate, 67 um
apart, shared one buffer. eco-11c was stopped. In eco-11 pins of a leaf within 20 um of each other get a repeater on their own leaf, of the leaf driver's
master, halfway between the driver and their centre:

.. code-block:: text

   [INFO FLW-0783] clock slew: 1 pins of clknet_leaf_3_clk get clkbuf_eco_slew_0 (BUFx8_ASAP7_75t_R) on it
   [INFO FLW-0783] clock slew: 1 pins of clknet_leaf_3_clk get clkbuf_eco_slew_1 (BUFx8_ASAP7_75t_R) on it
   [INFO FLW-0783] clock slew: 1 pins of clknet_1_1_0_clk_regs get clkbuf_eco_slew_2 (BUFx12_ASAP7_75t_R) on it
   [INFO FLW-0784] clock slew: 3 buffers added
   [INFO FLW-0798] clock slew: clknet_leaf_3_clk estimated from placement, 10.2706 fF of wire
   [INFO FLW-0798] clock slew: clknet_eco_slew_0 estimated from placement, 4.0559 fF of wire
   [INFO FLW-0798] clock slew: clknet_eco_slew_1 estimated from placement, 2.1823 fF of wire
   [INFO FLW-0798] clock slew: clknet_1_1_0_clk_regs estimated from placement, 10.5031 fF of wire
   [INFO FLW-0798] clock slew: clknet_eco_slew_2 estimated from placement, 8.4415 fF of wire
   [INFO FLW-0761] eco after clock split: setup 14.3 ps at slow, hold 2.6 ps at slow and -7.6 ps at fast, setup tns 0.0 ps

eco-11's hold repair then inserted 370 buffers, most of them at the write data inputs of the coefficient SRAM, whose
clock the repeater delays, and swapped the Vt of 2 cells. The patch routed with no violations after one restart for
``DRT-1231`` on a scan enable pin that the ECO had not touched (``FLW-0767``); 978 clock nets changed length in
detailed routing. The ECO's extracted reading after routing, setup +10.0 ps at SS and hold +0.6 ps at FF, equals
sign-off's.

Sign-off of repair-3 with eco-11
--------------------------------

.. image:: pictures/eco-11.png

Run repair-3 with eco-11 (``flow/picture.py`` on the ECO's database), on the frozen outline: the floorplan, macros and
grid of release 1.2.

``make signoff`` in the clean clone at 6123fcd ran the ECO, wrote the views and ran sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 180 s
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 3.7601e+05, recorded as 3.5055e+05 (within 7.01e+03)
   SIGNOFF FAIL anchovy_arc (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because the committed views were release 1.3's. Every other check passed: the bench with
``quiet_windows`` (15 of 15 items), gate-level simulation, equivalence, coverage (99.8% of lines, 99.4% of branches),
mutants (100% and 90%), DRC, LVS, the grid and the drop (2.11% at worst, ``VDDA``). ``block_power_mw`` was 62.21 mW
and ``power_mw`` 121.01 mW, the clock slew 48.1 ps at TT, the port registers within 19.4 ps of the mean arrival, the
die 253.152 x 131.760 um, 376,008 um of wire. The project's own checks ran in the same ``make signoff`` and passed:
scan shift over the eight chains, the four-state simulation, the layout targets, the shift timing with ``scan_en`` free
(hold +0.6 ps at FF), the PHY's currents, the abstract's check and the models' arcs (the output hold arc at FF 9.53 ps
apart, tolerance 10 ps); every planted fault was rejected.

``make views-commit`` in that build then copied the abstract and the timing models into ``views/`` (commit e6189ae),
and ``signoff run --record`` in the same build at that commit gave:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   SIGNOFF PASS anchovy_arc: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv`` with the new figures.

The build was not one run from an empty folder: the clean clone ran synthesis to placement at d0923c2 (repair-1), the
clock tree to GDS at 6a158df (repair-2) and again at 95e22ad (repair-3), and the ECO at each of the commits above, each
stage rerun because its inputs' content had changed. No full rebuild of the final commit from an empty folder has run.
