First routed layout and sign-off
================================

These runs took the clock-tree database of cts-2 through detailed routing to GDS, and ran the whole sign-off on it.
The flow ran ``make finish`` on eight threads with ``OR_SEED`` 7, and sign-off ran ``signoff run
signoff/anchovy_arc.toml`` on six.

drt-2: the trunk rule on M5 and M6
----------------------------------

The clock tree and global route came out as in cts-2 and grt-2 (setup 0.0 ps, hold +9.5 ps, no overflow). Detailed
routing fell from 16,404 markers after the first pass to 38 after the eighth, and then to 19 after all 64 passes, in
1 h 55 min. Of the 19, 18 were Rect Only markers on M5, all on trunk nets, at the ends of double-width wires where they
meet a via.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19.
    Viol/Layer     M5
    Rect Only      18
    Error: detail_route.tcl, 79 Design has unrouted nets.

The flow then stopped and wrote no database. The four ``fe_ser_*`` ports lie on the PHY's serial pins, so the router
draws no wire for them, and the flow's check counts a net with two pins and no wire as unrouted. Two fixes followed. A
hook before detailed routing sets the trunk rule's M5 width back to the default and keeps its double spacing, and a
hook after it draws a wire along each shared pin. The router also stops after 30 passes.

drt-3
-----

With the trunk at the default width on M5, no Rect Only marker appeared, and the route was clean after the seventh
pass, in 38 min (peak 22.6 GB).

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - drt-2 markers
     - 16,404
     - 1,720
     - 953
     - 77
     - 55
     - 41
     - 38
   * - drt-3 markers
     - 15,995
     - 1,684
     - 810
     - 17
     - 7
     - 7
     - 0

The flow's final report, with its own extraction, read setup -13.5 ps at ``out_valid`` and hold -18.5 ps on scan
inputs of the look-ahead unit. The layout has 56,360 logic cells at 56% utilization, 7.9% of them SLVT.

signoff-1: the whole sign-off on drt-3
--------------------------------------

Sign-off passed lock, design, size, bench, coverage, mutants, routing, gatesim on the final netlist, equivalence,
structure, crossings, placement, macros, grid, power, clocks, constraints and LVS. The items left failing were these.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Setup, func at SS
     - -11.5 ps, 43 endpoints, ``msg_out_ready`` to the output skid buffer
     - Global-route estimates read this stage 11.5 ps better than extraction.
   * - Hold at SS, TT and FF, both modes
     - -18.5, -7.8 and -17.0 ps; 32, 46 and 181 endpoints
     - Scan inputs in the look-ahead unit at SS, the PHY's command pins at FF. The flow's estimate was +9.5 ps.
   * - Slew at SS
     - 13 pins over 0.32 ns, worst 0.362 ns at a scan input of the message unit
     - Long scan wires, estimated below the limit before routing.
   * - Port buffers
     - ``scan_out[1]`` and ``scan_out[3]`` driven straight by flops
     - Their chains end on flops whose outputs feed logic too, and nothing buffered the ports.
   * - DRC
     - 2 markers of M6.W.3 at (21.87, 96.40) and (22.22, 96.40)
     - A vertical trunk wire at twice the minimum width on M6. The other 38,526 markers are of kinds that a stock block
       also has.
   * - Static IR drop
     - VDD 6.2%, VSS 10.2% at the histogram SRAM in the north-west corner
     - Feed points from a staggered bump array 50 um apart per rail left the die's corners 40 um from a feed. Power was
       171 mW, 140 mW of it in the macros.

Port registers lay within 31.6 ps of the mean clock arrival (bar 44 ps), clock skew was 76.8 ps and the worst clock slew
51 ps. Every stale pending row also failed, as sign-off asks.

eco-1: a timing ECO on the routed database
------------------------------------------

``make eco`` read ``6_final.odb`` with its extraction, ran setup and hold repair (731 cells added, 122 resized, 1,652
nets to route again) and started an incremental detailed route. The first pass showed no marker up to 20% of its tiles,
then 668,426 at 30% and 1,077,765 at 60%, and the run was stopped. The cause has not been found. The stage stays in the
repository as ``make eco`` and is not part of ``make signoff``.

grt-4 and drt-4: make signoff from a clean clone
------------------------------------------------

A fresh clone of the repository built synthesis to the clock tree from an empty build folder at commit e1f1363 (four
threads), and then ran ``make signoff`` at commit 267c9ac (eight threads), with the fixes below. A first try with a
hold margin of 40 ps at global route was stopped after 25 minutes of hold repair, with 8,592 endpoints short of it, and
the margin went back to 10 ps. Global routing then read setup +18.7 ps and hold +8.5 ps, and detailed routing was
clean after the seventh pass (16,135, 1,568, 836, 35, 3, 3 and 0 markers).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff-1 (drt-3)
     - signoff-2 (drt-4)
   * - Setup at SS, func
     - -11.5 ps, 43 endpoints
     - +4.9 ps
   * - Hold at SS, TT, FF
     - -18.5, -7.8, -17.0 ps
     - -13.8, -6.9, -14.4 ps
   * - Hold endpoints missed at SS, TT, FF
     - 32, 46, 181
     - 23, 18, 120
   * - Slew over the limit
     - 13 pins
     - none
   * - Ports without a buffer
     - 2
     - none
   * - DRC markers beyond a stock block's
     - 2 (M6.W.3)
     - 0
   * - Port registers from the mean arrival
     - 31.6 ps
     - 32.4 ps
   * - Placed cells, utilization
     - 56,912, 55.7%
     - 56,976, 55.7%

The two port buffers were added after the supplies had been connected, so their supply pins are on no net. Sign-off's
grid check names them, and its drop analysis stops on them, so drt-4 has no drop figure. The hook now connects them.
Gate-level simulation, equivalence, crossings, LVS, routing, coverage and mutants passed. The project's own checks
passed on the routed netlist, apart from the shift-mode timing, whose hold misses are sign-off's. Each of them rejected
its planted faults on that layout (12 of 12). ``signoff run --record`` on drt-4 wrote ``runs/signoff.csv``.

eco-2 and eco-3
---------------

A probe on drt-3 showed why eco-1 went wrong. The router takes every net that has guides as one to route afresh,
beside its old wires. With 20 nets' wires destroyed and every other net's guides cleared, the first pass had 9 markers
at 40% of its tiles. The ECO now clears the guides of the nets that it keeps. On drt-4 its ``repair_design`` then
stopped with RSZ-0074 (eco-2), and it was left out, since that layout meets the slew limit.

eco-3 then repaired drt-4 (497 cells added, 113 resized, 1,211 nets to route again; hold repair warned RSZ-0064,
unable to repair all hold checks within margin) and routed with the guides cleared. Its first pass again showed no
marker up to 20% of its tiles and 669,657 at 30%, and it was stopped. The probe, which did not take the fillers out
and ran no incremental global route, stayed clean there, so the cause lies in one of those two steps and is still
open.

Fixes for the next run
----------------------

After signoff-1 the global-route hook buffers every output port that a flop drives straight, and the repair after
global routing aims at 20 ps of setup and 20% of slew margin. The trunk keeps the default width on M6 too. The drop
analysis feeds every M9 stripe every 21.6 um, which is how the chip's grid joins the block's pins. With those feed
points, drt-3 read VDD 4.3% and VSS 5.3% at the PHY, which draws its 12 mA through M7 alone, and up to 3.2% at the
histogram SRAMs. The PHY needs more strapping around its keep-out.

After signoff-2 the hook connects the port buffers' supplies, and the ECO is the way to the last hold misses.
