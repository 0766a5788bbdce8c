Power, drop and a repeatable build
==================================

The limits no longer list the three SRAM masters under ``power.macro_mw``. An SRAM that is not listed gets no adder,
which is what the earlier zero meant, and signoff 1.6d now runs its power and drop analysis. The PHY keeps its
8.4 mW (12 mA at 0.70 V). The two ``tool:`` rows for power and drop were dropped from ``signoff/pending``, and the
project's own drop check, which stood in for sign-off's, was retired.

A build of commit 0b2dcc0 on a second machine of the same kind (15 processors) came out different from the working
build of the same commit: its ECO read setup +19.3 ps and hold -6.0 ps at FF on the base layout, where eco-8 read
+19.9 and -4.8 ps, and its final layout gave setup +21.1 ps at SS, hold +1.0 ps at FF and 55,735 placed cells, against
eco-8's +23.8 ps, +2.2 ps and 55,737. Its committed timing models therefore differed from the ones it built, and
sign-off's ``rebuilt`` failed. These figures were read from that build's logs; the build was not repeated here. Every
timing target held in it.

Power and drop on close-5 with eco-8
------------------------------------

``signoff run --only power,ir`` ran on the eco-8 layout of the working build, with the new limits. Both passed.
The whole sign-off of the release 1.2 build, on the same layout rebuilt, gave the same figures in every digit of
``report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``power_mw``, at TT on the workload (``test=workload``, seed 1), mode func, 0.889 ns
     - 120.6 mW
   * - macro, of which the 18 SRAMs' Liberty power and the PHY's adder
     - 89.5 mW: 81.1 and 8.4 mW
   * - clock network
     - 8.6 mW
   * - sequential, combinational (standard cells outside the clock network)
     - 10.3 and 12.2 mW
   * - internal, switching, leakage (cells and SRAMs; the PHY's adder comes on top)
     - 98.3, 11.5 and 2.4 mW
   * - pins with annotated activity
     - 100% of 194,079
   * - drop ``VDD``
     - 1.428% (10.0 mV) at ``u_phy`` (141.912, 122.296) um; limit 2.5%
   * - drop ``VSS``
     - 1.870% (13.1 mV) at ``u_phy`` (141.912, 124.600) um
   * - drop ``VDDA``
     - 2.114% (14.8 mV) at ``u_phy`` (141.912, 123.676) um

Each rail is worst at one of the PHY's own pins, where its 12 mA enters the grid. ``power/instances.tsv`` gives each
SRAM's power, against the specification's 4 mA (2.8 mW at 0.70 V) per SRAM. The release 1.2 build's sign-off wrote
the same 18 rows.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Master
     - Power
     - Current at 0.70 V
   * - ``u_coef.u_ram``
     - ``fakeram7_64x256``
     - 3.152 mW
     - 4.50 mA
   * - ``u_hist.g_lane[0].u_bank0``
     - ``fakeregfile_64x64``
     - 6.177 mW
     - 8.82 mA
   * - ``u_hist.g_lane[0].u_bank1``
     - ``fakeregfile_64x64``
     - 6.176 mW
     - 8.82 mA
   * - ``u_hist.g_lane[1].u_bank0``
     - ``fakeregfile_64x64``
     - 6.175 mW
     - 8.82 mA
   * - ``u_hist.g_lane[1].u_bank1``
     - ``fakeregfile_64x64``
     - 6.177 mW
     - 8.82 mA
   * - ``u_hist.g_lane[2].u_bank0``
     - ``fakeregfile_64x64``
     - 6.176 mW
     - 8.82 mA
   * - ``u_hist.g_lane[2].u_bank1``
     - ``fakeregfile_64x64``
     - 6.175 mW
     - 8.82 mA
   * - ``u_hist.g_lane[3].u_bank0``
     - ``fakeregfile_64x64``
     - 6.175 mW
     - 8.82 mA
   * - ``u_hist.g_lane[3].u_bank1``
     - ``fakeregfile_64x64``
     - 6.177 mW
     - 8.82 mA
   * - ``u_log.u_ram``
     - ``fakeram_256x64``
     - 3.152 mW
     - 4.50 mA
   * - ``u_lookahead.g_pair[0].u_high``
     - ``fakeram_256x64``
     - 3.174 mW
     - 4.53 mA
   * - ``u_lookahead.g_pair[0].u_low``
     - ``fakeram_256x64``
     - 3.176 mW
     - 4.54 mA
   * - ``u_lookahead.g_pair[1].u_high``
     - ``fakeram_256x64``
     - 3.170 mW
     - 4.53 mA
   * - ``u_lookahead.g_pair[1].u_low``
     - ``fakeram_256x64``
     - 3.169 mW
     - 4.53 mA
   * - ``u_lookahead.g_pair[2].u_high``
     - ``fakeram_256x64``
     - 3.170 mW
     - 4.53 mA
   * - ``u_lookahead.g_pair[2].u_low``
     - ``fakeram_256x64``
     - 3.170 mW
     - 4.53 mA
   * - ``u_lookahead.g_pair[3].u_high``
     - ``fakeram_256x64``
     - 3.169 mW
     - 4.53 mA
   * - ``u_lookahead.g_pair[3].u_low``
     - ``fakeram_256x64``
     - 3.169 mW
     - 4.53 mA

Every SRAM draws more than the specification's 4 mA, since the views charge 1.345 pJ at each clock edge whether the
SRAM is accessed or not (3.02 mW at 1.125 GHz), and the register file has two clock pins. The drop analysis therefore
loads the grid with 81.1 mW of SRAM power where the specification assumes 50.4 mW (18 times 2.8 mW); the drop figures
are conservative on that count.

The PHY's 12 mA
~~~~~~~~~~~~~~~

The PHY's views carry no power. Sign-off adds the limits' 8.4 mW to the PHY and draws it from every supply net that
it analyses, so 12 mA enter at the PHY's ``VDD`` pins, 12 mA at its ``VSS`` pins, and 12 mA at its ``VDDA`` pin.
``VDDA``'s 2.11% is therefore the drop of the analog grid with 12 mA drawn from it, a figure that the specification
gives for the digital side only. The analog current is not known here. The ``VDDA`` drop scales with it, and the block alone would
take the whole 2.5% (17.5 mV) at about 14 mA, leaving nothing for the chip's grid. The mixed-signal team has to confirm the analog current
(*Anchovy-ARC PHY views*, section *Assumptions*, assumption 15).

Sign-off's drop against the project's stand-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-drop`` ran on the same layout with sign-off's extracted TT parasitics, before it was removed:

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off
     - ``make own-drop``
   * - ``VDD``
     - 1.428% (10.0 mV), at the PHY's pin
     - 1.38% (9.6 mV), at ``_65529_`` (246.7, 45.6) um in the logic east of the buffer SRAMs; 1.37% at the PHY
   * - ``VSS``
     - 1.870% (13.1 mV), at the PHY's pin
     - 1.81% (12.7 mV), at the PHY's pin
   * - Power
     - 112.2 mW and the PHY's 8.4 mW
     - 143.0 mW and the PHY's 8.4 mW

Their inputs differ in four ways, read from the two scripts (sign-off's ``ir/VDD.tcl`` and ``power/power.tcl``):

* Activity. Sign-off annotates every pin from a gate-level simulation of the workload. The stand-in set the toggles
  of the flops from the RTL testbench and let OpenSTA propagate them through the logic, which ignores the
  correlation between signals. The two agree on the SRAMs (81.1 mW), the flops (11.1 against 10.3 mW) and the clock
  network (9.0 against 8.6 mW), but the stand-in gave the combinational logic 41.5 mW where the simulation gives
  12.2 mW. This is why the stand-in's worst ``VDD`` point lay in the logic and sign-off's lies at the PHY.
* Resistance. Sign-off sets every layer and via to the kit's figures, with M8 and M9 at 0.401 ohm a square. The
  stand-in used the database's, where the flow's final report had set M8 and M9 from the extraction rules (0.336 and
  0.356 ohm a square). The PHY's current rises through the M8 straps over the PHY to the M9 feed points, so sign-off's
  drop at the PHY is the higher one.
* Feed points. Both feed each net at the same 135 points on M9, sign-off over squares of 3.2 um, the stand-in over
  squares of 1.6 um.
* The PHY. Both draw 12 mA at the PHY's ``VDD`` and ``VSS`` pins; only sign-off analyses ``VDDA``.

The contributions were not separated by further runs. Since sign-off now counts the drop, the stand-in's verdict,
its planted fault and its activity script were removed.

Currents over the PHY
~~~~~~~~~~~~~~~~~~~~~

``make own-phy-currents`` reads sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` and reports the largest
current on each layer and via level over the PHY. On eco-8:

.. code-block:: text

    VDD largest over u_phy: M6 2.58 mA from (140.864, 117.688) to (141.632, 117.688) um
    VDD largest over u_phy: M7 0.27 mA from (141.632, 126.904) to (141.632, 127.33) um
    VDD largest over u_phy: M8 1.91 mA from (125.888, 127.876) to (126.272, 128.344) um
    VDD largest over u_phy: M6-M7 0.38 mA from (141.632, 117.688) to (141.632, 117.688) um
    VDD largest over u_phy: M7-M8 0.13 mA from (141.632, 127.33) to (141.632, 127.876) um
    VSS largest over u_phy: M6 2.53 mA from (141.824, 119.992) to (142.208, 119.992) um
    VSS largest over u_phy: M7 0.26 mA from (141.824, 118.11) to (141.824, 119.992) um
    VSS largest over u_phy: M8 2.20 mA from (157.376, 130.344) to (157.952, 130.344) um
    VSS largest over u_phy: M6-M7 0.51 mA from (141.824, 129.208) to (141.824, 129.208) um
    VSS largest over u_phy: M7-M8 0.24 mA from (141.824, 129.208) to (141.824, 129.33) um

ASAP7's technology LEF gives no current-density limit, and sign-off does not judge current density, so these are
reported, not judged. The report fails on a missing file, a header it does not know or a line it cannot read; with
the third line of ``VSS.current.csv`` garbled it stops on that line (``make own-checks-faults``).

A repeatable build
------------------

The stages were compared file for file from the working build's close-5 and from runs of single stages in scratch
folders, each from the working build's database of the stage before, with ``NUM_CORES`` = 8.

* Synthesis, floorplan and placement: the Release 1.1 clone rebuilt the same databases, and its detailed placement
  ended at 304,788.9 um of HPWL, as did close-5 and the build on the second machine.
* Clock tree: two runs, with 4 and 15 processors visible, wrote the same database as close-5, byte for byte. Every
  run's log read ``clkbuf_5_7_0_clk_regs: clock taken one level higher, branch 39.3 ps late before, -16.3 ps after``,
  as close-5's did; the 34.3 ps of the record *Port registers and the grid* is close-4's.
* Global routing is the first stage that differs. Its DEF (placement and cells after repair) was the same in every
  run, but the guides of one net, ``_33584_`` from ``_75803_`` (AO21x1) to ``_75804_`` (XOR2x2), took one of two
  shapes. Of the database's 190,407 signal pins, only ``_75804_``'s ``B`` and ``Y`` had other preferred access points:
  ``B`` at (279, 45) or (423, 45) in the cell, ``Y`` at (567, 45) or (567, 81).

.. list-table::
   :header-rows: 1

   * - Run of the global route stage
     - Processors visible
     - Address randomisation
     - Pin access threads
     - Guides of ``_33584_``
   * - close-5, working build
     - 15
     - on
     - 8
     - first shape
   * - Release 1.1 clone
     - 15
     - on
     - 8
     - first shape
   * - scratch 1
     - 4
     - on
     - 8
     - first shape
   * - scratch 2
     - 8
     - on
     - 8
     - second shape
   * - scratch 3
     - 15
     - on
     - 8
     - second shape
   * - scratch 4
     - 4
     - off (``setarch -R``)
     - 8
     - first shape
   * - scratch 5
     - 3
     - off
     - 8
     - second shape

Neither the processors visible nor address randomisation decided the outcome. Four further runs loaded the clock-tree
database as the stage does and ran pin access alone at one thread: all four wrote the same access points for all
189,801 signal pins, with ``_75804_``'s ``B`` at (279, 45). OpenROAD's public issue *Data races in drt module* reports
a ThreadSanitizer data race inside the pin access's preparation (``FlexPA::initAllAccessPoints``), which fits: the
step that reads the machine is pin access on several threads, whose outcome depends on how the threads interleave.

A later note: one thread does not settle it. From the same clock-tree database, runs of the global route stage at one
thread of pin access took the other access point for ``_75804_`` in two runs of six with address randomisation on,
and which one a run takes follows the process's addresses and environment (run record *A rebuild on another
processor*). The runs of this record all happened to take the first.

``flow/pin_access.tcl`` now runs pin access at one thread in the global route stage, in detailed routing and in the
ECO. ``pin_access`` is wrapped to run at one thread, and ``detailed_route`` to run ``pin_access`` first and then route
with ``-no_pin_access`` on those access points. Every other step keeps ``NUM_CORES``. Each pin access takes about
14 minutes at one thread, against 2 at eight, so a build from the clock tree on takes about 36 minutes longer.

Two builds of 1598899
~~~~~~~~~~~~~~~~~~~~~

Commit 1598899 holds the change. The working build ran again from global routing, and a clean clone ran the whole
flow from an empty build folder (run record *Release 1.2*). Both ran with ``NUM_CORES`` = 8 on 15 processors, side by
side.

* The global route stage took 1,072 s in the working build, against 447 s for close-5, of which 769 s were pin
  access. Its total wire length after the first global route, 466,495 um, was close-5's.
* Detailed routing went through the same passes as close-5 (15,323, 1,594, 815, 8, 1, 1 and 0 violations), and the
  final base layout of both builds equals close-5's file for file (netlist and DEF; the SPEF apart from its
  header lines). The clone's synthesised netlist, placed and clock-tree databases equal the working build's.
* The clone's ECO read the same figures as eco-8 (``eco before: setup 19.9 ps at slow, hold 15.1 ps at slow and
  -4.8 ps at fast``), and its netlist, DEF, SDC and SPEF equal eco-8's as the Release 1.1 clone had built it. Its
  abstract and three timing models equal the committed ones.
* The working build's ECO was killed by the kernel's out-of-memory handler while the clone's detailed routing ran
  beside it: each router held about 24 GB of the 48 GB. It ran again once the clone's routing had ended,
  and its netlist, DEF and SPEF equal the clone's; its SDC holds the same lines with two in another order, and its GDS
  differs only in the dates of its records.

* Two further runs of the global route stage at 1598899, from the same clock-tree database with 4 and with 15
  processors visible, wrote the same DEF, the same guides and the same preferred access points for all 190,407 signal
  pins as the working build's, which are also close-5's.
* A third run of the detailed route stage at 1598899, from the working build's global route database with 8
  processors visible, went through the same passes and wrote the same routed DEF as the working build's.

So the layout of close-5 with eco-8 is what the flow makes with pin access at one thread too, and its sign-off
figures stand. Two agreeing builds and four agreeing runs of pin access do not prove that no other step varies; a
difference would show in sign-off's ``rebuilt``, which compares the committed views with each build's.
