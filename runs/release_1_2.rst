Release 1.2
===========

Release 1.2 is commit 3aa13c7, and the block is signed off on it. It holds the flow with pin access at one thread
(commit 1598899), the ECO and the views of run close-5 with eco-8, which that flow rebuilt file for file, and the
record of sign-off's figures from that layout, power and the static drop included.

A later note: a rebuild of this layout is not assured. A clean clone of 89940be, whose flow equals 1598899's, built
on a second machine (AMD EPYC, family 25 model 17, with AVX-512, 15 processors) wrote other guides in global routing,
and its layout differed: setup +21.1 ps at SS against +23.8, hold +1.0 ps at FF against +2.2, clock slew 43.5 ps at TT
against 44.6, 55,735 placed cells against 55,737, and ``rebuilt`` failed there. This machine (AMD EPYC, family 25
model 1, no AVX-512, 15 processors) then wrote the second machine's guides too, in two of six runs with address
randomisation on, so the outcome follows the process's addresses, not the processor (run record *A rebuild on another
processor*). The committed views are those of the release run's own build. The processor of the machine that ran the
builds below was not recorded when they ran.

Runs
----

A clean clone of commit 1598899, beside the locked limits so that ``lock`` was judged, with ``build`` a link to an
empty folder under ``/var/cache``, ran ``make signoff NUM_CORES=8`` on a machine with 15 processors. Every stage ran
from the committed files: synthesis, the flow to GDS, the ECO, the views, sign-off, the project's own checks and the
views' checks. It took 10,187 s, with the working build's route stages and a CI run beside it for part of that time.
The clone then ran ``signoff run --record``, which added ``power_mw`` to ``runs/signoff.csv``, and commit 3aa13c7
differs from 1598899 in that file and in documents only. The clone was brought to 3aa13c7 and ran ``signoff run
--release``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Failed or open
   * - ``make signoff``
     - 1598899
     - SIGNOFF FAIL, 29 checks passed, make exit 2
     - record alone: ``power_mw`` was not yet in ``runs/signoff.csv``; every project check passed, 14 of 14 planted
       faults rejected, the abstract's check and the models' arcs at SS, TT and FF passed
   * - ``signoff run --record``
     - 1598899
     - SIGNOFF PASS, 29 checks passed
     - none; record wrote 15 figures
   * - ``signoff run --release``
     - 3aa13c7
     - SIGNOFF PASS, 30 checks passed, exit 0
     - none; not applicable: frozen, antenna, levels and faults

The clone's layout is the working build's and eco-8's. Its synthesised netlist and its placed and clock-tree databases
equal the working build's at 1598899, its base layout (netlist, DEF, SPEF apart from its header) equals the working
build's and close-5's, and its ECO netlist, DEF, SDC and SPEF equal eco-8's, and its GDS too but for the dates of its
records. Its abstract and timing models equal the committed ones (``rebuilt``, 4 of 4). The working build's own ECO at
1598899, run again after the clone's routing had ended, gave the same netlist, DEF and SPEF (apart from its header) as
the clone's, a GDS equal to it in every record but the dates, and an SDC with the same lines, two of which (the
register files' derates) stand in the other order.

Figures
-------

The figures are eco-8's: setup +23.8 ps at SS and hold +2.2 ps at FF (shift +2.4 ps), clock slew 44.6 ps at TT, port
registers 24.6 ps from the mean at SS, 377,218 um of wire, 7,605.1 um2 of cells and 55,737 placed cells. Power and drop
are new: 120.6 mW at TT on the workload, ``VDD`` 1.43%, ``VSS`` 1.87% and ``VDDA`` 2.11%, each worst at a pin of the
PHY (run record *Power, drop and a repeatable build*).

The release run's verdicts, from its log:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  crossings    2 of 2 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  bench        14 of 14 items passed, 156 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 168 s
    PASS  grid         9 of 9 items passed, 169 s
    PASS  slack        36 of 36 items passed, 171 s
    PASS  corners      11 of 11 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 221 s
    PASS  exceptions   3 of 3 items passed, 336 s
    PASS  constrained  19 of 19 items passed, 336 s
    PASS  clocks       10 of 10 items passed, 336 s
    PASS  sdc          20 of 20 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 485 s
    PASS  macros       19 of 19 items passed, 492 s
    PASS  gatesim      22 of 22 items passed, 529 s
    PASS  power        3 of 3 items passed, 580 s
    PASS  routing      6 of 6 items passed, 686 s
    PASS  ir           3 of 3 items passed, 712 s
    PASS  drc          3 of 3 items passed, 759 s
    PASS  rtl          6 of 6 items passed, 763 s
    PASS  mutants      2 of 2 items passed, 804 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anchovy_arc: 30 passed; not applicable: frozen, antenna, levels, faults

Open
----

Nothing stands in ``signoff/pending``. What sign-off does not judge stays open in the README: the PHY's views rest on
assumptions that the mixed-signal team has to confirm, among them the 12 mA that the drop analysis draws from
``VDDA``; the SRAMs' views draw more than the specification's 4 mA each; the repeatability rests on two builds, three
runs of the global route stage and four runs of pin access, and a later build elsewhere did not repeat the layout (see
the note above); one control mutant survives and looks equivalent at the ports.
