Release 1.0
===========

Release 1.0 is commit 0b0fe81. It holds the flow, the ECO and the views of run close-3 with eco-5, and the record of
sign-off's figures from that layout. The block is not signed off.

Runs
----

The processor of the machine that ran these builds was not recorded when they ran.

A clean clone of commit 98052fc ran ``make signoff NUM_CORES=8``. Its build folder began as a copy of the closing run's
flow results, so every stage of the flow and the ECO was found up to date by the content of its inputs and was not run
again. The views were built afresh from the ECO's database, and sign-off, the project's own checks and the views'
checks ran on them. The clone then ran ``signoff run --record``, which renewed ``runs/signoff.csv``, and commit 0b0fe81
differs from 98052fc in that file alone. The clone was brought to 0b0fe81 and ran ``signoff run --release``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Failed or open
   * - ``make signoff``
     - 98052fc
     - SIGNOFF FAIL, make exit 2
     - record (the old figures of drt-4), open power, ir and clocks; ``own-drop`` and ``check-model-arcs`` at FF
   * - ``signoff run --record``
     - 98052fc
     - SIGNOFF OPEN
     - open power, ir and clocks
   * - ``signoff run --release``
     - 0b0fe81
     - SIGNOFF FAIL, 27 checks passed
     - power, ir and clocks, which a release may not leave open; record passed

The figures equal the closing run's: setup +24.1 ps, hold +7.5 ps, 374,420 um of wire, 7,606.8 um2 of cells, and the
committed abstract and timing models equal to the ones just built (``rebuilt``, 4 of 4). Every planted fault of the
project's own checks was rejected (13 of 13), and the abstract's check passed.

Open
----

The items of ``signoff/pending`` stand as in the run record *Closing the sign-off misses*: the port registers' skew
(53.9 ps at SS), the power and drop analysis that sign-off cannot run with the limits' zero SRAM adder and whose own
stand-in fails, and the FF timing model's clock insertion.
