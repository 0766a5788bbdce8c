Release 1.4
===========

Release 1.4 is commit 4a5176d, and the block is signed off on it. It holds the three repairs of the ranging controller
and the look-ahead buffer at the ports (``doc/plan.rst``, *RTL freeze*), the outline fixed at RTL freeze, the flow, the
ECO and the views of run repair-3 with eco-11 (run record *Interface repairs on the frozen outline*), and the record of
sign-off's figures from that layout. The block's own power on the workload is 62.21 mW, against the goal of 70 mW.

Runs
----

The machine that built the layout: AMD EPYC, CPU family 25, model 1, without AVX-512, 15 processors, 47 GB of memory.

A clean clone in ``/work/release_1_4``, beside the locked limits so that ``lock`` was judged, with ``build`` a link to
a folder under ``/var/cache`` that was empty at its first run, ran ``make signoff`` with ``NUM_CORES`` = 8 several
times as the flow changed: synthesis to placement at d0923c2 (repair-1), the clock tree to GDS at 6a158df (repair-2)
and at 95e22ad (repair-3), and the ECO at 7a3f0ba (eco-10) and at 6123fcd (eco-11, after the stopped attempts eco-11a
to eco-11c). Each time, the stages whose inputs' content had changed ran again and the others were kept. So release
1.4's layout was not built in one run from an empty folder, and no such run of 4a5176d has been made.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Failed or open
   * - ``make signoff``
     - 6123fcd
     - SIGNOFF FAIL, 28 checks passed, make exit 2
     - ``rebuilt``: the committed views were release 1.3's; ``record``: the wire length, 376,008 um against 350,546 um.
       Every project check passed, every planted fault was rejected, the abstract's check and the models' arcs at SS,
       TT and FF passed
   * - ``signoff run --record``
     - e6189ae, with the build's views committed
     - SIGNOFF PASS, 29 checks passed
     - nothing; ``record`` not applicable, since the run wrote the figures
   * - ``signoff run --release``
     - 4a5176d, with ``runs/signoff.csv``, the run records and the hand-off documents
     - SIGNOFF PASS, 30 checks passed
     - nothing; not applicable: frozen, antenna, levels, faults

Between 6123fcd and 4a5176d only views, records and documents changed. A clean clone of 4a5176d ran ``.ci/run`` with an
empty ``HOME``, ``NUM_CORES`` = 4 and ``FUNCTION_CORES`` = 3, at a lowered priority: 7 of 7 passed in 1,008 s.

Figures
-------

From the ``--release`` run's log and the ``make signoff`` run's ``report.json`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (repair-3 with eco-11)
     - Release 1.3 (gate-3 with eco-9)
   * - Setup at SS, func
     - +10.0 ps
     - +22.6 ps
   * - Hold at SS, TT, FF
     - +15.0, +7.8, +0.6 ps
     - +27.0, +15.1, +9.6 ps
   * - Port registers from the mean arrival, at worst
     - 19.4 ps
     - 22.4 ps
   * - Clock slew at TT
     - 48.1 ps
     - 39.3 ps
   * - Die
     - 253.152 x 131.760 um, 33,355.3 um2
     - 257.040 x 129.600 um, 33,312 um2
   * - Cells (sign-off's count, buffers and ties aside)
     - 47,892
     - 47,705
   * - Wire
     - 376,008 um
     - 350,546 um
   * - ``power_mw``, ``block_power_mw``
     - 121.01 mW, 62.21 mW
     - 120.84 mW, 62.04 mW
   * - Drop at worst
     - 2.11% (``VDDA``)
     - 2.11% (``VDDA``)
   * - Coverage, mutants
     - 99.8% of lines, 99.4% of branches; 100% and 90%
     - 99.8%, 99.4%; 100% and 90%
