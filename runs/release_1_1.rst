Release 1.1
===========

Release 1.1 is commit d3cc46b. It holds the flow, the ECO and the views of run close-5 with eco-8, and the record
of sign-off's figures from that layout. The block is not signed off: sign-off's power and drop analysis cannot run with
the limits' zero SRAM power adder, and those two rows stand in ``signoff/pending`` as ``tool:`` rows.

Runs
----

The processor of the machine that ran these builds was not recorded when they ran.

A clean clone of commit ac27d46 ran ``make signoff NUM_CORES=8`` with an empty build folder, so every stage ran from
the committed files: synthesis, the flow to GDS, the ECO, the views, sign-off, the project's own checks and the views'
checks. It took 8,438 s. Its ECO netlist, parasitics and DEF are the same files as those of eco-8, which the working
build had made from the same inputs, and sign-off's ``record`` found every figure equal to ``runs/signoff.csv``.

The clone was then brought to commit d3cc46b, which changes documents and adds the currents report to the drop check,
and ran ``signoff run --release`` and then ``make own-drop``, which reads the parasitics that sign-off extracts.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Failed or open
   * - ``make signoff``
     - ac27d46
     - SIGNOFF OPEN, 27 checks passed, make exit 0
     - open power and ir (``tool:``); every project check passed, 15 of 15 planted faults rejected
   * - ``make own-drop``
     - d3cc46b
     - PASS, VDD 1.38% and VSS 1.81% at 143.0 mW with the PHY's 8.4 mW
     - none
   * - ``signoff run --release``
     - d3cc46b
     - SIGNOFF FAIL, 27 checks passed
     - power and ir, which a release may not leave open; record passed, 16 of 16

The figures are those of eco-8: setup +23.8 ps at SS, hold +2.2 ps at FF, clock slew 44.6 ps at TT, port registers
24.6 ps from the mean at SS, 377,218 um of wire and 7,605.1 um2 of cells. ``lock`` read nothing in the clone, which
has no locked copy beside it, and is judged in the working checkout (run record *Clock slew and the models'
insertion*).

Open
----

Power and drop (``tool:`` rows): signoff 1.6d stops on ``power.macro_mw = 0.0``. The project's own drop check reads
VDD 1.38% and VSS 1.81% at the workload's activity.
