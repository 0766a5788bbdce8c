Runs
====

Each run of the flow that decided something, in order. Slack is at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty. Before the clock tree, clocks are ideal and wires are estimated from placement, so those figures are
estimates. Hold is at FF with 8 ps of uncertainty. Overflow is global placement's estimate of overflowed routing tiles
until global routing has run. Area is the standard-cell area without taps and macros. Run records name the processor of the
machine that built a layout from release 1.3 on; the earlier ones did not record it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 10 10 10 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - synth-1
     - bf06223, ``TAPS`` = 5
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,013 logic cells
   * - synth-2
     - bf06223
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,954 logic cells
   * - place-1
     - bf06223, ``TAPS`` = 5
     - detailed placement
     - -95.3
     - -132.4
     - -6.5
     - 2.17%
     - n/a
     - 48,006 cells
   * - place-2
     - 9ebab7f
     - detailed placement
     - -50.8
     - -34.2
     - -6.9
     - 3.36%
     - n/a
     - 51,177 cells
   * - place-3
     - 141f1da
     - detailed placement
     - +11.8
     - 0
     - not run
     - 3.36%
     - n/a
     - 51,177 cells
   * - cts-1
     - 02d4157 (first abstract)
     - clock tree
     - -1.6
     - -0.005
     - +4.1
     - n/a
     - n/a
     - 58,856 cells
   * - grt-1
     - 02d4157 (first abstract)
     - global route, stopped in pin access
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-2
     - e5e6f2e
     - clock tree
     - -3.7
     - -0.005
     - +4.5
     - n/a
     - n/a
     - 55,946 cells
   * - grt-2
     - e5e6f2e
     - global route
     - 0.0
     - 0.0
     - +10.0
     - 0
     - n/a
     - 56,214 cells, 7,648.6 um2
   * - drt-1
     - e5e6f2e
     - detailed route, pass 2 of many, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 3,578
     - n/a
   * - drt-ndr
     - e5e6f2e, trunk rule on M5 and M6 (trial)
     - detailed route, pass 2
     - n/a
     - n/a
     - n/a
     - 0
     - 1,695
     - n/a
   * - drt-2
     - 24fd8d9
     - detailed route, 64 passes, no database written
     - n/a
     - n/a
     - n/a
     - 0
     - 19
     - 56,214 cells
   * - drt-3
     - e1f1363
     - GDS
     - -11.5 (sign-off)
     - -0.200 (sign-off)
     - -17.0 (sign-off, -18.5 at SS)
     - 0
     - 0 router, 2 DRC
     - 56,360 cells, 7,660 um2
   * - eco-1
     - e1f1363, ECO script of 44b33ea without its slew and port steps
     - ECO detailed route, stopped in the first pass
     - -15.6 before
     - -0.334 before
     - -17.0 before
     - n/a
     - over 10\ :sup:`6`
     - +731 cells
   * - drt-4
     - 267c9ac, clean clone
     - GDS, whole sign-off (signoff-2)
     - +4.9
     - 0
     - -14.4 (-13.8 at SS)
     - 0
     - 0 router, 0 DRC
     - 56,976 cells, 7,691 um2
   * - eco-3
     - 19fc051, on drt-4
     - ECO detailed route, stopped in the first pass
     - +4.9 before
     - 0 before
     - -14.4 before
     - n/a
     - 669,657 at 30% of the pass
     - +497 cells
   * - close-1
     - aa645e4
     - clock tree, stopped by the supply check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - close-2
     - 2d3c422
     - GDS; sign-off's grid, drop, slack and clocks
     - +5.8 (sign-off)
     - 0
     - -0.04 (sign-off, FF)
     - 0
     - 0 router
     - 55,349 logic cells
   * - eco-4
     - d4ab3e2, on close-2
     - ECO detailed route, pass 1, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 334
     - +79 cells
   * - close-3
     - da22acb
     - GDS
     - -4.4 (flow)
     - -0.004 (flow)
     - +2.4 (flow)
     - 0
     - 0 router
     - 55,220 logic cells, 7,577 um2
   * - eco-5a
     - d4ab3e2, on close-3
     - ECO detailed route, pass 9, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 19
     - +71 cells
   * - eco-5
     - 7338f26, on close-3
     - GDS, whole sign-off
     - +24.1
     - 0
     - +7.5
     - 0
     - 0 router, 0 DRC
     - 55,843 cells, 7,607 um2
   * - close-4a
     - cdbf54a
     - detailed routing, stopped after its first pass
     - +20.0 (global route)
     - 0 (global route)
     - +9.9 (global route)
     - 0
     - n/a
     - as close-4
   * - close-4
     - 55d321b
     - GDS
     - +16.1 (flow)
     - 0 (flow)
     - -2.7 (flow)
     - 0
     - 0 router
     - 55,054 logic cells, 7,566 um2
   * - eco-6
     - 55d321b, on close-4
     - GDS, whole sign-off
     - +19.5
     - 0
     - +4.2
     - 0
     - 0 router, 60 DRC (V7.AUX.1)
     - 55,676 cells, 7,595 um2
   * - close-5
     - 084cc4f
     - GDS
     - +19.9 (flow)
     - 0 (flow)
     - +1.0 (flow)
     - 0
     - 0 router
     - 55,079 logic cells, 7,573 um2
   * - eco-7
     - 084cc4f, on close-5
     - GDS, whole sign-off
     - +25.6
     - 0
     - +2.2
     - 0
     - 0 router, 0 DRC
     - 55,737 cells, 7,605 um2
   * - eco-8
     - 933f899, on close-5
     - GDS, whole sign-off
     - +23.8
     - 0
     - +2.2
     - 0
     - 0 router, 0 DRC
     - 55,737 cells, 7,605 um2

   * - gate-1
     - 34649a6
     - global routing, stopped in its repair (RSZ-3006)
     - +0.3 (tree)
     - 0 (tree)
     - +7.7 (tree)
     - n/a
     - n/a
     - 54,667 logic cells, 7,529 um2 (tree)
   * - gate-2
     - cbccaf6, from gate-1's tree
     - global routing
     - +20.1 (global route)
     - 0 (global route)
     - +9.6 (global route)
     - 0
     - n/a
     - 54,722 logic cells, 7,535 um2
   * - gate-3
     - de5c371
     - GDS
     - +22.6 (ECO's reading)
     - 0 (ECO's reading)
     - +2.8 (ECO's reading)
     - 0
     - 0 router
     - 54,722 logic cells, 7,535 um2
   * - eco-9
     - de5c371, on gate-3
     - GDS, whole sign-off
     - +22.6
     - 0
     - +9.6
     - 0
     - 0 router, 0 DRC
     - 55,305 cells, 7,561 um2
   * - repair-1
     - d0923c2
     - clock tree, stopped (FLW-0791)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 51,277 synthesised cells, 6,635 um2
   * - repair-2
     - 6a158df, from repair-1's placement
     - GDS
     - +10.3 (ECO's reading)
     - 0 (ECO's reading)
     - +3.3 (ECO's reading)
     - 0
     - 0 router
     - 55,069 logic cells, 7,562 um2
   * - eco-10a
     - d0b5562, on repair-2
     - ECO, routed
     - +0.9 (ECO's reading)
     - 0 (ECO's reading)
     - -25.0 (ECO's reading)
     - 0
     - 0 router
     - 55,158 logic cells, 7,569 um2
   * - eco-10
     - 7a3f0ba, on repair-2
     - GDS, whole sign-off (SIGNOFF FAIL)
     - -3.2
     - -0.011
     - -20.3
     - 0
     - 0 router, 0 DRC
     - 55,707 cells, 7,593 um2
   * - repair-3
     - 95e22ad, from repair-1's placement
     - GDS
     - +14.6 (ECO's reading)
     - 0 (ECO's reading)
     - -3.3 (ECO's reading)
     - 0
     - 0 router
     - 54,782 logic cells, 7,541 um2
   * - eco-11
     - 6123fcd, on repair-3
     - GDS, whole sign-off (SIGNOFF PASS with the views committed)
     - +10.0
     - 0
     - +0.6
     - 0
     - 0 router, 0 DRC
     - 55,155 logic cells, 7,569 um2

The records are *First synthesis and the tap count* (synth-1, synth-2), *First placement* (place-1 to place-3), *Clock tree and routing* (cts-1 to drt-ndr), *First routed layout and sign-off* (drt-2 to eco-3), *Closing the sign-off misses* (close-1 to eco-5), *Release 1.0*, *Port registers and the grid* (close-4a to eco-7), *Clock slew and the models' insertion* (eco-8), *Release 1.1*, *Power, drop and a repeatable build* (the same layout, rebuilt with pin access at one thread), *Release 1.2*, *A
rebuild on another processor* (runs of the global route stage alone), *SRAM clock gating* (gate-1 to eco-9),
*Release 1.3*, *Interface repairs on the frozen outline* (repair-1 to eco-11) and *Release 1.4*.
