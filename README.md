# Anchovy-ARC

Anchovy-ARC is the autoranging controller of one receive channel of a spectrum analyzer's digital IF. It takes four
12-bit ADC samples per cycle with their overrange bits, detects overload, steps the front end's attenuator and IF gain
through the front-end control PHY, delays the samples in a 2,048-word look-ahead buffer and corrects them with a
six-tap, range-dependent FIR equalizer, so that sweeps and FFT captures stay continuous across a range change. The block
is flat in ASAP7 at 1.125 GHz (889 ps), about 48,000 cells with 18 SRAMs, and holds the PHY as a black box whose views
are the project's own.

![Routed layout, run close-5 with eco-8](runs/pictures/eco-8.png)

Routed layout of run close-5 after its timing ECO (eco-8): SRAMs in orange with their pin edge dark, the PHY in green
with its keep-out hatched, signal wiring by layer and the clock tree on top, ports in blue.

**The block is signed off.** `signoff run --release` on a clean clone at commit 3aa13c7 (release 1.2) gave SIGNOFF
PASS with 30 checks passed, on the layout of run close-5 with eco-8, which the clone had rebuilt from an empty build
folder, file for file: setup and hold in both modes at SS, TT and FF, the clock slew, the port registers' skew, power
and the static drop, the grid, routing, DRC, LVS, gate-level simulation, equivalence, coverage, mutants, the committed
views against the rebuilt ones and the locked limits. `signoff/pending` is empty, and every project check passes. The
RTL is frozen at commit 9ebab7f, with the outline below (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures are sign-off's, from the whole run on close-5 with eco-8, unless the row says otherwise; the release 1.2 build
rebuilt that layout and read the same figures. Paths through the SRAMs and the PHY rest on typical-only or
hand-written views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 889 ps at SS 0.63 V 100 C, 5% OCV | setup +23.8 ps (func at 889 ps, shift at 10 ns) | close-5 with eco-8, 933f899 |
| Hold | at SS, TT and FF | met in both modes, +2.2 ps at FF; the PHY's command pins +30.8 ps at FF | close-5 with eco-8, 933f899 |
| Port registers | within 44.45 ps of the mean clock arrival | 24.6 ps at SS, 16.7 ps at TT, 19.0 ps at FF | close-5 with eco-8, 933f899 |
| Clock slew | at most 60 ps at TT | 44.6 ps at a register | close-5 with eco-8, 933f899 |
| Throughput | 4 samples per cycle | 4.0 | close-5 with eco-8, 933f899 |
| Ranging latency | at most 6 cycles | 6 | close-5 with eco-8, 933f899 |
| Size | about 48,000 cells | 47,849 logic cells synthesized, 55,737 placed (without fill and taps) | close-5 with eco-8, 933f899 |
| Outline | about 2:1 from 52%, at most 33,360 um2 | 253.152 x 131.760 um (1.92:1), 33,355.3 um2, 52.0% at the floorplan, 55.4% routed | close-5 with eco-8, 933f899 |
| SLVT share | at most 28% of cells | 8.0% of 55,737 cells (`make own-layout`) | close-5 with eco-8, 933f899 |
| Scan | eight chains, full scan | 8 chains of 818 or 819 flops, shifted without error on the routed netlist | close-5 with eco-8, 933f899 |
| Static IR drop | 2.5% per rail, with 4 mA per SRAM and 12 mA for the PHY | VDD 1.43%, VSS 1.87%, VDDA 2.11% (12 mA assumed on VDDA too), each worst at a PHY pin | close-5 with eco-8, release 1.2 build at 1598899 and release run at 3aa13c7 |
| Layers | M1 to M7 signals, every third M7 track free | signals on M2 to M7 (601 um on M7), no wire on a reserved track | close-5 with eco-8, 933f899 |
| Routing and DRC | clean | 0 router markers, 0 DRC markers beyond a stock block's kinds | close-5 with eco-8, 933f899 |
| Power | reported | 120.6 mW at TT on the workload: 18 SRAMs 81.1 mW (4.5 to 8.8 mA each by their views), the PHY's 8.4 mW, clock 8.6 mW, other logic 22.5 mW | close-5 with eco-8, release 1.2 build at 1598899 and release run at 3aa13c7 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches; mutants 100% caught, control 95% | close-5 with eco-8, 933f899 |

## Tools

The project needs the `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS signs the design off.
It also needs OpenROAD-flow-scripts (`FLOW_HOME`) with its asap7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: the model's tests, sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan and flow checks with their planted faults, and sign-off's early run on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow by stage, into `build/flow` |
| `make views` | the hand-off views from the ECO's database into `build/views` (`doc/handoff.rst`), with the abstract's check and the timing models' arcs against the flat layout; `make views-commit` copies the abstract and the timing models into `views/` |
| `make own-checks`, `make own-checks-faults` | the project's own checks of what sign-off does not measure (scan shift, four-state simulation, layout targets, shift timing with `scan_en` free), the report of the largest supply currents over the PHY from sign-off's drop analysis, and each of them failing on planted faults |
| `make eco` | the timing ECO on the routed database, into the `eco` variant, which sign-off and the views read: clock pins over 57 ps at TT get a leaf of their own, then setup and hold repair |
| `make power-sources` | the feed points of the drop analysis, from the floorplan's M9 stripes |
| `make signoff` | the whole flow, the ECO and the views, then `signoff run signoff/anchovy_arc.toml`, the project's own checks and the views' checks |

`.ci/run` installs what the tests use and runs `make test`.

## Documents

The specification is `doc/plan.rst` (structure, timing, floorplan and clocking) with `doc/interface.rst` (ports,
registers, packets and behaviour). `doc/design_review.rst` holds the review table, `doc/phy_views.rst` the PHY's views
and the assumptions for the mixed-signal team to confirm, `doc/handoff.rst` the block's hand-off views, `doc/integration.rst` what chip integration must provide around the block, and `doc/verification.rst` the testbench plan. `runs/` keeps
the run table and the records of the runs.

## Releases

Release 1.2 is commit 3aa13c7, with the layout of run close-5 with eco-8, rebuilt by the flow with pin access at one
thread (commit 1598899). A clean clone of 1598899 ran `make signoff` from an empty build folder in 10,187 s on 15
processors and came to the same layout file for file; its sign-off failed only `record`, for the new power figure, and
every project check passed. `signoff run --record` then gave SIGNOFF PASS and wrote `runs/signoff.csv`, and
`signoff run --release` at 3aa13c7 gave SIGNOFF PASS with 30 checks passed. The block is signed off on that run and
commit (run record *Release 1.2*).

Release 1.1 is commit d3cc46b, with the layout of run close-5 with eco-8. From a clean clone with an empty build
folder, `make signoff` ran at ac27d46 and rebuilt every stage to the same ECO layout, with SIGNOFF OPEN (27 checks
passed, power and drop open as `tool:` rows) and every project check passing. The clone, brought to d3cc46b, ran
`signoff run --release`, which gave SIGNOFF FAIL: 27 checks passed, and power and drop failed, since a release may
leave nothing open (run record *Release 1.1*).

Release 1.0 is commit 0b0fe81, with the layout of run close-3 with eco-5. Its release run failed the port registers'
skew and the power and drop analysis (run record *Release 1.0*).

## Open items

- Repeatability: OpenROAD's pin access gave the pins of one cell two different access points in seven runs at eight
  threads, and the layout followed. The flow now runs pin access at one thread (`flow/pin_access.tcl`). Four runs of
  pin access alone, three runs of the global route stage, a third of detailed routing and two whole builds of 1598899
  agreed; more runs would be needed to show that nothing else varies (run record *Power, drop and a repeatable
  build*).
- The drop at the PHY assumes its 12 mA on `VDDA` too, which the specification does not give, and the SRAMs' views
  draw 4.5 to 8.8 mA each against the specification's 4 mA (`doc/integration.rst`, *Power*).
- The ranging controller is placed beside the detector, not in the slot west of the PHY's keep-out that the plan
  gives it. Timing holds, and the last stage runs 55 to 109 um from each command flop to its pin (close-5 with eco-8,
  run record *Clock slew and the models' insertion*).
- The PHY's views rest on assumptions that the mixed-signal team has to confirm (`doc/phy_views.rst`).
- One mutant in the message unit's reset survives. It looks equivalent at the ports (`doc/verification.rst`).
