# Anchovy-ARC

Anchovy-ARC is the autoranging controller of one receive channel of a spectrum analyzer's digital IF. It takes four
12-bit ADC samples per cycle with their overrange bits, detects overload, steps the front end's attenuator and IF gain
through the front-end control PHY, delays the samples in a 2,048-word look-ahead buffer and corrects them with a
six-tap, range-dependent FIR equalizer, so that sweeps and FFT captures stay continuous across a range change. The block
is flat in ASAP7 at 1.125 GHz (889 ps), about 48,000 cells with 18 SRAMs, and holds the PHY as a black box whose views
are the project's own.

![Routed layout, run drt-4](runs/pictures/drt-4.png)

Routed layout of run drt-4: SRAMs in orange with their pin edge dark, the PHY in green with its keep-out hatched,
signal wiring by layer and the clock tree on top, ports in blue.

**The design is not signed off.** A `make signoff` from a clean clone (run drt-4, commit 267c9ac) reached GDS, and
the whole sign-off run on it left hold misses of up to 14.4 ps, two port buffers without supply connections and,
with them, no drop figure. Everything else passed. Each miss stands in `signoff/pending` with its figure. The RTL is
frozen at commit 9ebab7f, with the outline below (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures are sign-off's, from the whole run on drt-4 at commit 267c9ac, unless the row says otherwise. Paths through
the SRAMs and the PHY rest on typical-only or hand-written views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 889 ps at SS 0.63 V 100 C, 5% OCV | setup +4.9 ps (func), +4,560 ps (shift) | drt-4, 267c9ac |
| Hold | at SS, TT and FF | -13.8 ps at SS, -6.9 ps at TT, -14.4 ps at FF: missed | drt-4, 267c9ac |
| Port registers | within 44 ps of the mean clock arrival | 32.4 ps | drt-4, 267c9ac |
| Throughput | 4 samples per cycle | 4.0 | drt-4, 267c9ac |
| Ranging latency | at most 6 cycles | 6 | drt-4, 267c9ac |
| Size | about 48,000 cells | 47,849 logic cells synthesized, 56,976 placed | drt-4, 267c9ac |
| Outline | about 2:1 from 52% | 253.152 x 131.760 um (1.92:1), 52.0% at the floorplan, 55.7% routed | drt-4, 267c9ac |
| SLVT share | at most 28% of cells | 8.0% | drt-4, 267c9ac |
| Scan | eight chains, full scan | 8 chains of 818 or 819 flops, shifted without error on the routed netlist | drt-4, 267c9ac |
| Static IR drop | 2.5% per rail | not counted on drt-4 (two cells without supply); on drt-3, VDD 4.3% and VSS 5.3% at the PHY: missed | drt-3, e1f1363 |
| Layers | M1 to M7 signals, every third M7 track free | signals on M2 to M7 (608 um on M7), no wire on a reserved track | drt-4, 267c9ac |
| Routing and DRC | clean | 0 router markers, 0 DRC markers beyond a stock block's kinds | drt-4, 267c9ac |
| Power | reported | 171 mW on the workload at TT, 140 mW of it in the SRAMs and the PHY (estimate) | drt-4, 267c9ac |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches; mutants 100% caught, control 95% | drt-4, 267c9ac |

## Tools

The project needs the `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS signs the design off.
It also needs OpenROAD-flow-scripts (`FLOW_HOME`) with its asap7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: the model's tests, sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan and flow checks with their planted faults, and sign-off's early run on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow by stage, into `build/flow` |
| `make views` | the hand-off views from the routed database into `build/views` (`doc/handoff.rst`); `make views-commit` copies the abstract and the timing models into `views/` |
| `make own-checks`, `make own-checks-faults` | the project's own checks of what sign-off does not measure (scan shift, four-state simulation, layout targets, shift timing with `scan_en` free), and each of them failing on planted faults |
| `make eco` | a timing ECO on the routed database, into the `eco` variant; not yet part of `make signoff` |
| `make power-sources` | the feed points of the drop analysis, from the floorplan's M9 stripes |
| `make signoff` | the whole flow and the views, then `signoff run signoff/anchovy_arc.toml` and the project's own checks |

`.ci/run` installs what the tests use and runs `make test`.

## Documents

The specification is `doc/plan.rst` (structure, timing, floorplan and clocking) with `doc/interface.rst` (ports,
registers, packets and behaviour). `doc/design_review.rst` holds the review table, `doc/phy_views.rst` the PHY's views
and the assumptions for the mixed-signal team to confirm, `doc/handoff.rst` the block's hand-off views, and `doc/verification.rst` the testbench plan. `runs/` keeps
the run table and the records of the runs.

## Open items

- Hold misses of up to 14.4 ps at 120 endpoints at FF (the PHY's command pins and scan inputs), 23 at SS and 18 at
  TT. `make eco` is meant to repair them on the routed database, but no ECO run has finished. Its detailed route
  jumps to over 600,000 markers at 30% of its first pass, although a probe without the filler removal and the
  incremental global route stayed clean (run record *First routed layout and sign-off*). `make signoff` does not
  include it.
- The static drop misses 2.5% at the PHY, which draws its 12 mA through M7 alone, and comes close at the
  histogram SRAMs, where sign-off adds the SRAM views' own clock power (3.0 mW per clock pin) to the 4 mA per SRAM of
  the specification. The PHY needs more M7 and M8 strapping around its keep-out, which reruns the flow from the
  floorplan.
- The two buffers in front of `scan_out[1]` and `scan_out[3]` were added after the supplies were connected. The
  global-route hook now connects them, which the next run takes up.
- The PHY's views rest on assumptions that the mixed-signal team has to confirm (`doc/phy_views.rst`).
- One mutant in the message unit's reset survives. It looks equivalent at the ports (`doc/verification.rst`).
