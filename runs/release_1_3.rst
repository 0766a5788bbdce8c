Release 1.3
===========

Release 1.3 is commit 6f9fb77, and the block is signed off on it. It gates every SRAM clock pin (run record *SRAM clock gating*) and holds the
flow, the ECO and the views of run gate-3 with eco-9, built from an empty build folder by a clean clone of commit
de5c371, and the record of sign-off's figures from that layout. The block's own power on the workload is 62.04 mW,
against the goal of 70 mW.

Runs
----

The machine that built the layout: AMD EPYC, CPU family 25, model 1, without AVX-512 (no ``avx512f`` flag), 15
processors, 47 GB of memory.

A clean clone of commit de5c371 in ``/work/release_1_3``, beside the locked limits so that ``lock`` was judged, with
``build`` a link to an empty folder under ``/var/cache``, ran ``make signoff`` with ``NUM_CORES`` = 8. Every stage ran
from the committed files: synthesis, the flow to GDS, the ECO, the views, sign-off, the project's own checks and the
views' checks. It took 12,758 s, with the working build's global routing, runs of the global route stage alone and a
CI run beside it for part of that time. Two earlier clones of the same kind, at 34649a6 and cbccaf6, were
stopped in the clock tree and global routing when those commits were superseded (run record *SRAM clock gating*); the
build of record began again from an empty folder.

Commit 7efd673 added the views that the build wrote (``make views-commit``), the drop's feed points written again from
the build's floorplan (``make power-sources``), ``make report-sram-gates`` and documents; it changed
``flow/openroad.sh`` (a fallback where ``setarch`` is refused, and its comment) and the Makefile after de5c371, neither
of which changes what the flow builds on this machine. The clone, brought to 7efd673, ran ``signoff run --record``,
which wrote ``runs/signoff.csv``. The release commit, 6f9fb77, differs from 7efd673 in that file and in
documents only. The clone was brought to 6f9fb77 and ran ``signoff run --release``, which took about 20 minutes and read the
same figures as the ``--record`` run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Failed or open
   * - ``make signoff``
     - de5c371
     - SIGNOFF FAIL, 28 checks passed, make exit 2
     - ``rebuilt``: the committed views were release 1.2's; ``record``: ``block_power_mw`` was not yet in
       ``runs/signoff.csv``, and the wire length was 7% below release 1.2's. Every project check passed, 14 of 14
       planted faults were rejected, the abstract's check and the models' arcs at SS, TT and FF passed
   * - ``signoff run --record``
     - 7efd673
     - SIGNOFF PASS, 29 checks passed
     - nothing; ``record`` not applicable, since the run wrote the figures
   * - ``signoff run --release``
     - 6f9fb77
     - SIGNOFF PASS, 30 checks passed
     - nothing; not applicable: frozen, antenna, levels, faults

The working build in ``/work/main`` ran the same commit through global routing; its netlist, floorplan, placement,
clock-tree database and guides equal the clone's byte for byte. It did not route in detail, since two detailed
routers do not fit in the machine's memory side by side, so the routed layout was built once, by the clone.

Figures
-------

From the ``--record`` run's ``report.json`` and log, on gate-3 with eco-9:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``block_power_mw`` (goal at most 70)
     - 62.04 mW
   * - ``power_mw``, with 58.8 mW of the specification's adders
     - 120.84 mW; the 18 SRAMs 31.64 mW by their views, clock 8.46 mW, sequential 10.26 mW, combinational 11.68 mW
   * - setup at SS, func
     - +22.6 ps
   * - hold at SS, TT, FF
     - +27.0, +15.1, +9.6 ps, in both modes
   * - port registers from the mean clock arrival, SS, TT, FF
     - 22.4, 15.3, 12.9 ps
   * - clock slew at TT
     - 39.3 ps at a register
   * - drop ``VDD``, ``VSS``, ``VDDA``
     - 1.492%, 1.854%, 2.114%, each at a pin of ``u_phy``
   * - outline
     - 257.040 x 129.600 um, 33,312.4 um2
   * - cells, wire
     - 51,059 synthesised, 55,305 placed (``make own-layout``), 7,561.1 um2; 350,546 um of wire
   * - coverage, mutants
     - 99.8% of lines, 99.4% of branches; 30 of 30 mutants, 18 of 20 control mutants

Open
----

``signoff/pending`` holds one row of the project's own (key ``gating:mutants:93``), which sign-off does not judge:
the surviving gating mutant, which the locked bench cannot catch. What sign-off does not judge stays open in the
README: the floorplan moved with the synthesised area, where the plan asked for release 1.2's; a rebuild elsewhere can
take another pin access outcome and give another layout (run record *A rebuild on another processor*); the PHY's
views rest on assumptions that the mixed-signal team has to confirm, among them the 12 mA drawn from ``VDDA``; one
control mutant of release 1.2 survives and looks equivalent at the ports.
