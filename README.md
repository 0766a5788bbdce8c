# Anchovy-ARC

Anchovy-ARC is the autoranging controller of one receive channel of a spectrum analyzer's digital IF. It takes four
12-bit ADC samples per cycle with their overrange bits, detects overload, steps the front end's attenuator and IF gain
through the front-end control PHY, delays the samples in a 2,048-word look-ahead buffer and corrects them with a
six-tap, range-dependent FIR equalizer, so that sweeps and FFT captures stay continuous across a range change. The block
is flat in ASAP7 at 1.125 GHz (889 ps), about 48,000 cells with 18 SRAMs, and holds the PHY as a black box whose views
are the project's own.

![Routed layout, run gate-3 with eco-9](runs/pictures/eco-9.png)

Routed layout of run gate-3 after its timing ECO (eco-9): SRAMs in orange with their pin edge dark, the PHY in green
with its keep-out hatched, signal wiring by layer and the clock tree on top, ports in blue.

**Release 1.3 is the last signed-off release, and the RTL has changed since.** `signoff run --release` on a clean
clone at commit 6f9fb77 (release 1.3) gave SIGNOFF PASS with 30 checks passed, on the layout of run gate-3 with eco-9,
which that clone had built from an empty build folder at commit de5c371. Release 1.3 gates every SRAM clock pin with a
clock gate enabled exactly when the macro is accessed, and the block's own power on the workload fell from 112.2 to
62.0 mW, against the goal of 70 mW; `power_mw`, 120.8 mW, includes 58.8 mW of the specification's adders. The RTL
was frozen at commit 9ebab7f and changed after the freeze for the SRAM clock gates, and then for three repairs of the
ranging controller and the look-ahead buffer at the ports (`doc/plan.rst`, RTL freeze). `flow/floorplan.py` now holds
the outline fixed at RTL freeze, 253.152 x 131.760 um, where release 1.3's had followed the synthesised area.

**The repaired RTL has no signed-off layout.** Its layout, run repair-2 with its timing ECO eco-10 (commit 7a3f0ba,
run record *Interface repairs on the frozen outline*), routed clean, and `make signoff` of a clean clone gave SIGNOFF
FAIL with 27 checks passed: hold misses by 20.3 ps at FF at the inputs of histogram lane 1's register files (302
endpoints) and setup by 3.2 ps at SS, where the routed layout read +3.3 ps and +10.3 ps before the ECO; `rebuilt`
failed since the committed views are release 1.3's, and `record` on the moved slack and wire length. Every other
check passed, the new bench runs, gate-level simulation, equivalence, DRC, LVS and the drop among them, with
`block_power_mw` 62.23 mW. The committed views, the hand-off documents and the figures below are therefore release
1.3's, built from the RTL before the repairs. `signoff/pending` holds one
row of the project's own, the surviving gating mutant, which sign-off does not fail.

## Targets and results

Figures are sign-off's, from the `make signoff` run of the release 1.3 build on gate-3 with eco-9 (commit de5c371),
which holds the RTL before the repairs, unless the row says otherwise; release 1.2's figure, on close-5 with eco-8, follows in brackets. Paths through the
SRAMs and the PHY rest on typical-only or hand-written views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 889 ps at SS 0.63 V 100 C, 5% OCV | setup +22.6 ps (+23.8), func at 889 ps; shift at 10 ns +4,599 ps | gate-3 with eco-9, de5c371 |
| Hold | at SS, TT and FF | met in both modes: +27.0 ps at SS, +15.1 ps at TT, +9.6 ps at FF (+2.2) | gate-3 with eco-9, de5c371 |
| Port registers | within 44.45 ps of the mean clock arrival | 22.4 ps at SS, 15.3 ps at TT, 12.9 ps at FF (24.6, 16.7, 19.0) | gate-3 with eco-9, de5c371 |
| Clock slew | at most 60 ps at TT | 39.3 ps at a register (44.6); SRAM clock pins in the run record *SRAM clock gating* | gate-3 with eco-9, de5c371 |
| Throughput | 4 samples per cycle | 4.0 | gate-3 with eco-9, de5c371 |
| Ranging latency | at most 6 cycles | 6 | gate-3 with eco-9, de5c371 |
| Size | about 48,000 cells | 47,705 cells by sign-off's count (buffers and ties aside), 55,305 placed without fill and taps (55,737) | gate-3 with eco-9, de5c371 |
| Outline | about 2:1 from 52%, at most 33,360 um2 | 257.040 x 129.600 um (1.98:1), 33,312 um2, 55.4% routed (253.152 x 131.760 um, 33,355.3 um2); the flow now holds 253.152 x 131.760 um, as on repair-2 | gate-3 with eco-9, de5c371 |
| SLVT share | at most 28% of cells | 5.4% of 55,305 cells (`make own-layout`) (8.0%) | gate-3 with eco-9, de5c371 |
| Scan | eight chains, full scan | 8 chains of 818 or 819 flops, shifted without error on the routed netlist | gate-3 with eco-9, de5c371 |
| Static IR drop | 2.5% per rail, with 4 mA per SRAM and 12 mA for the PHY | VDD 1.49%, VSS 1.85%, VDDA 2.11% (12 mA assumed on VDDA too), each worst at a PHY pin, with 2.8 mW added to every SRAM (release 1.2: 1.43%, 1.87%, 2.11%) | gate-3 with eco-9, `signoff run --record` at 7efd673 |
| Layers | M1 to M7 signals, every third M7 track free | signals on M2 to M7, no wire or via within 0.048 um of a reserved track | gate-3 with eco-9, de5c371 |
| Routing and DRC | clean | 0 router markers, 0 DRC markers beyond a stock block's kinds | gate-3 with eco-9, de5c371 |
| Block power | at most 70 mW on the workload (`power_mw` less the adders) | 62.0 mW (112.2 on release 1.2's layout with the same limits) | gate-3 with eco-9, de5c371 |
| Power | reported | `power_mw` 120.8 mW at TT on the whole workload run, which includes 58.8 mW of the specification's adders (2.8 mW for each SRAM, 8.4 mW for the PHY): the 18 SRAMs by their views 31.6 mW (81.1), clock 8.5 mW, other logic 21.9 mW | gate-3 with eco-9, de5c371 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches; mutants 100% caught, control 90% (95%) | gate-3 with eco-9, de5c371 |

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

After release 1.3 the RTL took three repairs at the ports, each shown by a bench run that fails on release 1.3's RTL,
and the flow came back to the frozen outline. A clean clone built the repaired RTL from an empty build folder with
`make signoff` (repair-1 at d0923c2, stopped in the clock tree; repair-2 at 6a158df, routed; the ECO at d0b5562,
87fbaa7 and 7a3f0ba). Sign-off of the ECO's layout, eco-10, failed on hold at FF and setup at SS, so there is no
release after 1.3 (run record *Interface repairs on the frozen outline*).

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

- The repaired RTL is not signed off. Sign-off of eco-10 reads hold -20.3 ps at FF at histogram lane 1's register
  files and setup -3.2 ps at SS, where the routed layout read +3.3 ps and +10.3 ps before the ECO. The ECO's hold
  repair saw no miss there. The ECO's clock slew step moved 14 SRAM gate clock pins of the shared SRAM clock group, spread
  over the histogram lanes, onto one new buffer at their centre, whose delay of 73.8 ps at FF makes lane 1's SRAM
  clocks late (run record *Interface repairs on the frozen outline*). The group's slew at TT was 57.9 to 62.1 ps
  before the ECO (limit 60 ps), so the clock tree hook must share the group's buffer out by place, and the layout be
  built again from the clock tree, before the repaired RTL can be signed off.
- The hand-off documents (`doc/integration.rst`, `doc/phy_views.rst`, `doc/handoff.rst`) still mix release 1.2's
  close-5 figures with release 1.3's: *Anchovy-ARC chip integration* gives release 1.2's die and `fe_ser_*` pin
  heights where release 1.3's abstract has 257.04 x 129.6 um, and its edge regions, clock insertion and port timing
  tables name close-5 with eco-8. They wait for a signed-off layout of the repaired RTL, whose floorplan is release
  1.2's again.
- Repeatability: a rebuild of a commit can give another layout. One pin's access point in OpenROAD's pin access
  follows the process's addresses and environment: from one clock-tree database of release 1.2, two runs of six with
  address randomisation on took the other access point, and a build of 89940be on a second machine (AMD EPYC, family
  25 model 17, with AVX-512) took it and differed by 2.7 ps of setup at SS, 1.2 ps of hold at FF, 1.1 ps of clock slew
  and 2 placed cells, so `rebuilt` failed there. The flow runs OpenROAD with randomisation off (`flow/openroad.sh`),
  which repeated the layout in one folder and environment only. The committed views are those of the release run's own
  build (run record *A rebuild on another processor*).
- The ranging controller is not held to the plan's slot west of the PHY's keep-out (x 73.7 to 117.7 um, north of the
  look-ahead field). On repair-2 its 817 cells centre at (43.1, 53.6) um beside the detector, as on release 1.2's
  layout (42.0, 54.1), and spread from x 14 to 72 um and y 36 to 65 um (10th to 90th percentile). Timing holds.
- One control mutant in the gating survives (survivor 93): a histogram read gate held open, which the ports cannot
  show, and the bench may not reach inside the design to count the macro's clock edges. It stands in
  `signoff/pending` (`doc/verification.rst`).
- The drop at the PHY assumes its 12 mA on `VDDA` too, which the specification does not give
  (`doc/integration.rst`, *Power*).
- The PHY's views rest on assumptions that the mixed-signal team has to confirm (`doc/phy_views.rst`).
- One mutant in the message unit's reset survives. It looks equivalent at the ports (`doc/verification.rst`).
