# Anchovy-ARC

Anchovy-ARC is the autoranging controller of one receive channel of a spectrum analyzer's digital IF. It takes four
12-bit ADC samples per cycle with their overrange bits, detects overload, steps the front end's attenuator and IF gain
through the front-end control PHY, delays the samples in a 2,048-word look-ahead buffer and corrects them with a
six-tap, range-dependent FIR equalizer, so that sweeps and FFT captures stay continuous across a range change. The block
is flat in ASAP7 at 1.125 GHz (889 ps), about 48,000 cells with 18 SRAMs, and holds the PHY as a black box whose views
are the project's own.

![Routed layout, run repair-3 with eco-11](runs/pictures/eco-11.png)

Routed layout of run repair-3 after its timing ECO (eco-11): SRAMs in orange with their pin edge dark, the PHY in green
with its keep-out hatched, signal wiring by layer and the clock tree on top, ports in blue.

**Release 1.4 is signed off.** `signoff run --release` at commit 4a5176d gave SIGNOFF PASS with 30 checks passed, on
the layout of run repair-3 with eco-11, built by a clean clone (run records *Interface repairs on the frozen outline*
and *Release 1.4*). Release 1.4 holds three repairs of the ranging controller and the look-ahead buffer at the ports,
each shown by a bench run that fails on release 1.3's RTL (`doc/plan.rst`, RTL freeze), and the outline fixed at RTL
freeze, 253.152 x 131.760 um, which `flow/floorplan.py` now holds. The block's own power on the workload is 62.21 mW,
against the goal of 70 mW; `power_mw`, 121.01 mW, includes 58.8 mW of the specification's adders. The layout was not
built in one run from an empty build folder: the clone reran the stages whose inputs changed, from the clock tree on,
as the flow was repaired. `signoff/pending` holds one row of the project's own, the surviving gating mutant, which
sign-off does not fail.

## Targets and results

Figures are sign-off's, from the release 1.4 build on repair-3 with eco-11 (`make signoff` at 6123fcd and
`signoff run --release` at 4a5176d, which read the same figures), unless the row says otherwise; release 1.3's
figure, on gate-3 with eco-9, follows in brackets. Paths through the SRAMs and the PHY rest on typical-only or
hand-written views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 889 ps at SS 0.63 V 100 C, 5% OCV | setup +10.0 ps (+22.6), func at 889 ps; shift at 10 ns +4,582 ps | repair-3 with eco-11, 6123fcd |
| Hold | at SS, TT and FF | met in both modes: +15.0 ps at SS, +7.8 ps at TT, +0.6 ps at FF (+9.6) | repair-3 with eco-11, 6123fcd |
| Port registers | within 44.45 ps of the mean clock arrival | 19.4 ps at SS, 13.5 ps at TT, 11.2 ps at FF (22.4, 15.3, 12.9) | repair-3 with eco-11, 6123fcd |
| Clock slew | at most 60 ps at TT | 48.1 ps at a register (39.3) | repair-3 with eco-11, 6123fcd |
| Throughput | 4 samples per cycle | 4.0 | repair-3 with eco-11, 6123fcd |
| Ranging latency | at most 6 cycles | 6 | repair-3 with eco-11, 6123fcd |
| Size | about 48,000 cells | 47,892 cells by sign-off's count (buffers and ties aside), 55,707 counted by Vt by `make own-layout`, fill and taps aside (47,705) | repair-3 with eco-11, 6123fcd |
| Outline | about 2:1 from 52%, at most 33,360 um2 | 253.152 x 131.760 um (1.92:1), 33,355.3 um2, 55.4% (257.040 x 129.600 um, 33,312 um2) | repair-3 with eco-11, 6123fcd |
| SLVT share | at most 28% of cells | 6.0% of 55,707 cells (`make own-layout`) (5.4%) | repair-3 with eco-11, 6123fcd |
| Scan | eight chains, full scan | 8 chains of 818 or 819 flops, shifted without error on the routed netlist | repair-3 with eco-11, 6123fcd |
| Static IR drop | 2.5% per rail, with 4 mA per SRAM and 12 mA for the PHY | VDD 1.43%, VSS 1.87%, VDDA 2.11% (12 mA assumed on VDDA too), each worst at a PHY pin, with 2.8 mW added to every SRAM (1.49%, 1.85%, 2.11%) | repair-3 with eco-11, 6123fcd |
| Layers | M1 to M7 signals, every third M7 track free | signals on M2 to M7, no wire or via within 0.048 um of a reserved track | repair-3 with eco-11, 6123fcd |
| Routing and DRC | clean | 0 router markers, 0 DRC markers beyond a stock block's kinds | repair-3 with eco-11, 6123fcd |
| Block power | at most 70 mW on the workload (`power_mw` less the adders) | 62.21 mW (62.0) | repair-3 with eco-11, 6123fcd |
| Power | reported | `power_mw` 121.0 mW at TT on the whole workload run, which includes 58.8 mW of the specification's adders (2.8 mW for each SRAM, 8.4 mW for the PHY): the 18 SRAMs by their views 31.6 mW (31.6), clock 8.3 mW (8.5), other logic 22.3 mW (21.9) | repair-3 with eco-11, 6123fcd |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches; mutants 100% caught, control 90% (the same) | repair-3 with eco-11, 6123fcd |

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
| `make eco` | the timing ECO on the routed database, into the `eco` variant, which sign-off and the views read: clock pins over 57 ps at TT get a repeater on their own leaf, then setup and hold repair |
| `make report-sram-gates` | a report of the SRAM clock gates on the ECO's layout with sign-off's parasitics: the clock slew at each SRAM clock pin at TT, and each gate's enable setup at SS and hold at FF, into `build/reports/sram_gates` |
| `make power-sources` | the feed points of the drop analysis, from the floorplan's M9 stripes |
| `make signoff` | the whole flow, the ECO and the views, then `signoff run signoff/anchovy_arc.toml`, the project's own checks and the views' checks |

`.ci/run` installs what the tests use and runs `make test`.

## Documents

The specification is `doc/plan.rst` (structure, timing, floorplan and clocking) with `doc/interface.rst` (ports,
registers, packets and behaviour). `doc/design_review.rst` holds the review table, `doc/phy_views.rst` the PHY's views
and the assumptions for the mixed-signal team to confirm, `doc/handoff.rst` the block's hand-off views, `doc/integration.rst` what chip integration must provide around the block, and `doc/verification.rst` the testbench plan. `runs/` keeps
the run table and the records of the runs.

## Releases

Release 1.4 is commit 4a5176d, signed off with `signoff run --release` (SIGNOFF PASS, 30 checks passed), with the
layout of run repair-3 with eco-11. It adds three repairs at the ports to release 1.3's RTL and brings the flow back to
the frozen outline. A clean clone built it with `make signoff` from a build folder that was empty at its first run,
rerunning the changed stages as the flow was repaired (repair-1 to repair-3, eco-10 and eco-11a to eco-11); the
clock tree hook now shares the far SRAMs' clock buffers out by place, and the ECO's clock slew step repeats a long
leaf wire on its own leaf and gives its new nets placement estimates. `make signoff` at 6123fcd failed only
`rebuilt` and `record`, every project check passed, and `signoff run --record` at e6189ae, with the build's views
committed, gave SIGNOFF PASS with 29 checks passed and wrote `runs/signoff.csv` (run records *Interface repairs on the
frozen outline* and *Release 1.4*).

Release 1.3 gates the SRAM clocks (run record *SRAM clock gating*), with the layout of run gate-3 with eco-9. A clean
clone of commit de5c371 ran `make signoff` from an empty build folder in 12,758 s on 15 processors (AMD EPYC,
family 25 model 1, no AVX-512); its sign-off failed only `rebuilt` and `record`, and every project check passed.
`signoff run --record` at 7efd673, with the committed views now the build's own, then gave SIGNOFF PASS
with 29 checks passed and wrote `runs/signoff.csv`, and `signoff run --release` at 6f9fb77, which adds that file and
documents, gave SIGNOFF PASS with 30 checks passed. Release 1.3 is signed off on that run and commit (run record
*Release 1.3*).

Release 1.2 is commit 3aa13c7 (signed off then), with the layout of run close-5 with eco-8, rebuilt by the flow with pin access at one
thread (commit 1598899). A clean clone of 1598899 ran `make signoff` from an empty build folder in 10,187 s on 15
processors and came to the same layout file for file; its sign-off failed only `record`, for the new power figure, and
every project check passed. `signoff run --record` then gave SIGNOFF PASS and wrote `runs/signoff.csv`, and
`signoff run --release` at 3aa13c7 gave SIGNOFF PASS with 30 checks passed (run record *Release 1.2*).

Release 1.1 is commit d3cc46b, with the layout of run close-5 with eco-8. From a clean clone with an empty build
folder, `make signoff` ran at ac27d46 and rebuilt every stage to the same ECO layout, with SIGNOFF OPEN (27 checks
passed, power and drop open as `tool:` rows) and every project check passing. The clone, brought to d3cc46b, ran
`signoff run --release`, which gave SIGNOFF FAIL: 27 checks passed, and power and drop failed, since a release may
leave nothing open (run record *Release 1.1*).

Release 1.0 is commit 0b0fe81, with the layout of run close-3 with eco-5. Its release run failed the port registers'
skew and the power and drop analysis (run record *Release 1.0*).

## Open items

- Release 1.4's layout was built stage by stage in one clone as the flow changed, not in one run from an empty build
  folder; a full `make signoff` of 4a5176d from an empty folder has not run (about 3.5 h on 8 processors).
- Hold at FF has 0.6 ps of margin inside the block (sign-off of eco-11), and the output hold arc of the FF model is
  9.5 ps optimistic against the flat layout, within `make check-model-arcs`'s 10 ps (`doc/handoff.rst`).
- The ECO's placement estimate of the split clock nets is not checked against their routed parasitics before sign-off;
  on eco-11 the ECO's extracted reading after routing equalled sign-off's.
- Repeatability: a rebuild of a commit can give another layout. One pin's access point in OpenROAD's pin access
  follows the process's addresses and environment: from one clock-tree database of release 1.2, two runs of six with
  address randomisation on took the other access point, and a build of 89940be on a second machine (AMD EPYC, family
  25 model 17, with AVX-512) took it and differed by 2.7 ps of setup at SS, 1.2 ps of hold at FF, 1.1 ps of clock slew
  and 2 placed cells, so `rebuilt` failed there. The flow runs OpenROAD with randomisation off (`flow/openroad.sh`),
  which repeated the layout in one folder and environment only. The committed views are those of the release run's own
  build (run record *A rebuild on another processor*).
- The ranging controller is not held to the plan's slot west of the PHY's keep-out (x 73.7 to 117.7 um, north of the
  look-ahead field). On repair-3, whose placement is repair-1's as on repair-2, its 817 cells centre at (43.1, 53.6) um beside the detector, as on release 1.2's
  layout (42.0, 54.1), and spread from x 14 to 72 um and y 36 to 65 um (10th to 90th percentile). Timing holds.
- One control mutant in the gating survives (survivor 93): a histogram read gate held open, which the ports cannot
  show, and the bench may not reach inside the design to count the macro's clock edges. It stands in
  `signoff/pending` (`doc/verification.rst`).
- The drop at the PHY assumes its 12 mA on `VDDA` too, which the specification does not give
  (`doc/integration.rst`, *Power*).
- The PHY's views rest on assumptions that the mixed-signal team has to confirm (`doc/phy_views.rst`).
- One mutant in the message unit's reset survives. It looks equivalent at the ports (`doc/verification.rst`).
