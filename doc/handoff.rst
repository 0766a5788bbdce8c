Anchovy-ARC hand-off views
==========================

Anchovy-ARC is handed to chip integration as a hard macro. ``make views`` builds its views from the routed database
(``6_final.odb`` and ``6_final.gds`` of the flow's finish stage) into ``build/views``, and rebuilds them whenever the
finish stage, ``scripts/write_views.tcl`` or the constraints change. ``scripts/write_views.tcl`` runs in OpenROAD with
four threads, one session for each corner or mode, so that no view mixes the figures of two corners. ``make
views-commit`` copies the abstract and the three Liberty models into ``views/``, and refuses to do so unless they were
built from ``6_final.odb``. The sign-off configuration checks that the committed copies equal the ones just built.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 24 10 24

   * - File
     - Content
     - Built by
     - Corner
     - Assumes
   * - ``anchovy_arc.gds``
     - Layout
     - Copy of the flow's ``6_final.gds``
     - All
     - The SRAM and PHY cells are empty. Integration merges the layouts of their owners.
   * - ``anchovy_arc.lef``
     - Abstract, cell ``anchovy_arc`` of class BLOCK
     - ``write_abstract_lef`` with no bloat, after the obstructions described below
     - All
     - The top level routes over the block on the reserved M7 tracks only, and on M8 and M9 outside the block's
       straps.
   * - ``anchovy_arc_ss.lib``, ``anchovy_arc_tt.lib``, ``anchovy_arc_ff.lib``
     - Timing model, cell ``anchovy_arc`` in libraries ``anchovy_arc_ss``, ``anchovy_arc_tt`` and ``anchovy_arc_ff``
     - ``write_timing_model`` with the functional constraints, propagated clocks and the extracted parasitics
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - Functional mode (``scan_en`` held at 0). Every input is an ideal driver. The clock tree's insertion is in
       every arc. The clock pin's least and greatest insertion include the PHY's own 120 ps behind its clock pin.
       The SRAMs have typical figures at every corner.
   * - ``anchovy_arc.v``
     - Netlist without supply pins
     - ``write_verilog``, with the cells that have supply pins alone (taps, fillers, decaps) left out
     - All
     - For timing, simulation and equivalence at the top level.
   * - ``anchovy_arc_pg.v``
     - Netlist with supply pins
     - ``write_verilog -include_pwr_gnd``, every cell
     - All
     - For LVS and power analysis at the top level.
   * - ``anchovy_arc_ss.spef``, ``anchovy_arc_tt.spef``, ``anchovy_arc_ff.spef``
     - Parasitics
     - Copy of the flow's ``6_final.spef`` (OpenRCX with the kit's extraction rules)
     - All
     - The kit's extraction rules hold one corner, so the three files are the same extraction.
   * - ``anchovy_arc_func.sdc``, ``anchovy_arc_shift.sdc``
     - Flat constraints of the functional and the scan shift mode
     - ``write_sdc`` after sourcing ``constraints/func.sdc`` or ``constraints/shift.sdc``
     - SS
     - The port delays count from the register clock pin that lies nearest the mean clock arrival at SS. The derates
       name the SS library of the PHY (``fe_phy_ss``).

Abstract
--------

The abstract obstructs every layer below M7 over the whole block. Signal pins lie on M4 and M5 at the block's edges.
VDD and VSS are pins on the M9 straps of the block's mesh, and VDDA is a pin on the four M9 straps above the PHY, which
the digital grid never touches. VDD and VSS also have sixteen pins each on M5 at the south edge (x = 56.4 to 72.9 um),
where M5 straps of the SRAM grid reach the block's edge. M8 and M9 are obstructed only where the block's straps lie.

Every third M7 track belongs to the top level. The tracks start 0.016 um from the block's west edge at a pitch of
0.064 um, so a reserved track lies every 0.192 um, from the first track on. During routing the flow holds an obstruction
one wire wide on each reserved track. These obstructions remain in ``6_final.odb``, since the flow removes them only
from the DEF, and ``write_abstract_lef`` would merge them with the block's own wires into one M7 obstruction over the
whole block. The script therefore removes them in its own session (the database is not written back), obstructs M7
everywhere except 0.048 um on either side of each reserved track (half a wire and the minimum spacing), and writes the
abstract with no bloat, since the bloat would close those gaps again. The block's wires on the tracks next to a
reserved one end exactly at the edge of its gap.

The merged M7 obstruction carries ``DESIGNRULEWIDTH 0.032``. Without it a router would take the obstruction's own
width and ask the wide-metal spacing of 0.072 um from it, which would close the reserved tracks. The script stops if
any M7 strap or non-default rule of the block is wider than a wire, since the mark would then be untrue.

``scripts/check_abstract.py`` reads the abstract with the technology LEF and the platform's M7 track grid, and fails
if an M7 pin or obstruction lies within a wire and its spacing of a reserved track, or if VDD, VSS or VDDA lacks M9
pins. ``make views`` runs it on the abstract. ``make test-check-abstract`` shows that it passes the abstract as
written and rejects an M7 obstruction over the whole block and an abstract without VDDA.

Timing models
-------------

Each model session reads the corner's cell libraries (RVT, LVT and SLVT), the three SRAM libraries and the PHY view of
that corner, then the parasitics and ``constraints/func.sdc`` with the clock tree taken as built. The SRAM libraries
are typical only, so the SS and FF models rest on typical SRAM figures and are estimates there.

``write_timing_model`` counts an input's driving cell into every arc of the model, and an output's SDC load into the
clock-to-output arrival on top of the load table, so the constraints are read without their ``set_driving_cell`` and
``set_load``. Every input is an ideal driver and every output unloaded, and a top level that applies its own driver and
load counts each once. The model sets the port delays and the OCV derates aside by itself, so the top level applies
its own derates to the model's arcs. ``build/views/anchovy_arc_<corner>.rpt`` gives the clock insertion and
the transition at ``clk``, ``smp_data[0]`` and ``msg_in_valid`` for each session. The transitions read 0.

The models carry no date and the same database gives the same files, so the committed copies can be compared with the
ones just built.

Runs
----

The copies in ``views/`` are those of the release 1.4 build, built from the ECO's database of run repair-3 with eco-11.
Run repair-3 ran the base flow from the clock tree to GDS at commit 95e22ad, on the placement of run repair-1
(synthesis to placement at commit d0923c2), and eco-11 is its timing ECO at commit 6123fcd. The build was a clean
clone that ran the whole flow from an empty build folder with ``NUM_CORES`` = 8 on a machine with 15 processors (AMD
EPYC, family 25 model 1, no AVX-512). ``make check-abstract`` (23 M9 straps each of ``VDD`` and ``VSS``, 4 of
``VDDA``, none of the 1,319 reserved M7 tracks blocked) and ``make check-model-arcs`` passed on these views in that
build. That build's ``make signoff`` compared them with the copies then in ``views/``, which were the previous
release's, and failed ``rebuilt``. With these copies committed (commit e6189ae), ``signoff run --record`` in the same
build passed ``rebuilt`` and gave SIGNOFF PASS (run record *Interface repairs on the frozen outline*).

A rebuild is not assured to give the same files: one pin's access point in OpenROAD's pin access follows the process's
addresses and environment, and a build of release 1.2's flow on a second machine (AMD EPYC, family 25 model 17, with
AVX-512) gave a layout whose models differed from that release's views in 171 to 178 entries (setup 2.7 ps lower at SS,
hold 1.2 ps lower at FF, the ``clk`` pin's capacitance 13.15 fF against 14.48 fF), so ``rebuilt`` failed there (run
record *A rebuild on another processor*).

``write_timing_model`` ranks the clock's sinks by their whole latency, the PHY's 120 ps behind its clock pin included,
but writes only the tree's delay to the sink that it picked. Where the PHY is the latest sink (TT and FF), the greatest
insertion came out 120 ps short. The view session therefore writes the four clock-tree figures of the model from
``report_clock_latency -include_internal_latency``, read without derates as the model is made.

``make check-model-arcs`` times one arc of each kind in the flat layout (the ECO's database with its extracted
parasitics, the corner's libraries) and in the model, with the same constraints: ``clk`` at 889 ps, 100 ps of input
and output delay on ``smp_data[0]`` and ``out_data[0]``, 11.52 fF on the output, ``scan_en`` at 0. It fails where the
two differ by more than 10 ps. ``make test-check-model-arcs`` shows that it rejects a model whose setup tables for
``smp_data[0]`` are doubled. The flat insertion is read with the same ``report_clock_latency`` command that writes the
model's, so for the insertion the check shows that each model was written from its own corner and the layout's
parasitics, not a second reading. On repair-3 with eco-11, in the release 1.4 build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps), flat and model
     - SS
     - TT
     - FF
   * - ``smp_data[0]`` setup slack
     - 1002.33, 1002.33
     - 945.67, 945.67
     - 907.97, 907.97
   * - ``smp_data[0]`` hold slack
     -
     -
     - -79.28, -79.28
   * - ``out_data[0]`` setup slack
     - 108.52, 109.03
     - 310.02, 310.55
     - 423.55, 424.11
   * - ``out_data[0]`` hold slack
     -
     -
     - 418.99, 428.52
   * - ``clk`` insertion, least
     - 356.70, 356.70
     - 252.32, 252.32
     - 187.61, 187.61
   * - ``clk`` insertion, greatest
     - 453.73, 453.73
     - 334.03, 334.03
     - 287.35, 287.35

The greatest insertion is a register at SS (``u_eq.tag_c1[1]``), and the PHY's internal clock at TT and FF, 214.03 ps
and 167.35 ps to its clock pin and 120 ps behind it. The least is a register at SS and the clock pin of look-ahead SRAM
``u_lookahead.g_pair[0].u_low`` at TT and FF. The output hold arc at FF is 9.5 ps optimistic, because the model keeps
one clock-to-output arc, the latest. The models rest on typical SRAM
figures, so their SS and FF figures are estimates.
