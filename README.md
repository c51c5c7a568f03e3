# dtc_engine

`dtc_engine` is the displaced-track clustering engine of a Level-1 track-trigger chip, hardened as one flat ASAP7 block on one clock at 850 MHz (1.176 ns). It takes the tracks of one phi sector, bins every displaced track at its estimated production point in a grid of 256 phi rows by 32 radius bins held in four `fakeregfile_128x64` two-clock SRAMs, finds the 8-connected clusters with a row labeler and a union engine in flip-flops, and sends one 64-bit trigger word exactly 350 cycles after each event ends.

![Routed dtc_engine, run r8: M2 blue, M3 red, M4 green, M5 orange, M6 violet, M7 teal](runs/images/r8_layout.png)

The block is **not signed off**. It is routed to GDS at its fixed outline, and the whole `signoff run` in both modes (`func`, `shift`) at every corner ends `SIGNOFF OPEN` on run r8 (commit cab3cbb): 25 checks pass, among them routing, DRC, LVS, IR, gate-level simulation and equivalence, and four are open, `slack` (hold only), `electrical` (slew), `clocks` (clock slew) and `rtl`. Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit e68cedc.

## Targets and results

Figures come from the commit and run named in each row; the runs are recorded in [runs/](runs/runs.rst). Commits after cab3cbb change documents, and one gathers two repeated blocks of the ECO script into a procedure; rerun on r8's routed database, that ECO gave r8's figures to the digit (301a643). Sign-off figures are from `signoff run signoff/dtc_engine.toml -D build=build/r8`, recorded in `runs/signoff.csv`. Figures that rest on the SRAM's abstract timing view (a typical corner only) are estimates: every path into or out of an SRAM, and the SRAMs' share of power and drop.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Clock, setup, SS/TT/FF, both modes | 1.176 ns, 5% OCV | met, worst +1.4 ps (SS, func) after the Vt-swap ECO | cab3cbb, r8 sign-off |
| Hold, SS/TT/FF, both modes | no negative slack | -20.8 ps SS, -10.2 ps TT, -7.7 ps FF: `scan_in[4]` into the first flop of chain 4 (1 endpoint; 5 at FF) | cab3cbb, r8 sign-off |
| Slew | Liberty and SDC limits | 10 pins over 320 ps at SS, worst 332.4 ps (`u_union.g5978/A2`) | cab3cbb, r8 sign-off |
| Clock slew at the registers | 60 ps | 19 of 9,423 clock pins over at TT, worst 123.8 ps, all on one leaf (`clknet_1_1__leaf__11207_`, 16 flops) | cab3cbb, r8 sign-off |
| Routing, DRC, LVS | no violation | routing, DRC (ASAP7 deck on the windows drawn) and LVS (metal traced to pins; the kit has no device deck) pass | cab3cbb, r8 sign-off |
| Signals on M1 to M7, power to M9 | no overflow | global route on M2 to M7 with no overflow (M2 54.9%, M7 13.6%); detailed route 0 violations | db96515, r7 |
| IR drop | 2% a rail | VDD 0.97%, VSS 0.88% (static, ideal supplies on the M9 pins; estimate, since SRAM power is) | cab3cbb, r8 sign-off |
| Power | reported | 25.8 mW at TT on the workload run, 15.1 mW of it in the SRAMs (estimate: abstract SRAM views) | cab3cbb, r8 sign-off |
| Event latency, fixed for every event | 350 (at most 360) cycles | 350 in every event of all twelve bench runs | cab3cbb, r8 sign-off |
| Event interval, sustained | 382 cycles | 382 (workload run, 7 events of 128 tracks) | cab3cbb, r8 sign-off |
| Coverage | 90% lines and branches | 99.8% lines, 99.3% branches | cab3cbb, r8 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 in control (90%); the survivors are discussed in the plan's Verification section | cab3cbb, r8 sign-off |
| Gate-level simulation | bench on both netlists | 24 of 24 runs pass, synthesized and final | cab3cbb, r8 sign-off |
| Final netlist against the RTL | proof | `rtl` fails: 3,154 of 5,980 registers differ, 2,536 RTL registers unmatched; `equiv` (synthesized against final) passes | cab3cbb, r8 sign-off |
| Size | 100,000 cells at most; plan 50,000 | 82,958 cells synthesized, 86,921 in the final database | cab3cbb, r8 |
| SLVT share | at most 25% of cells | 1.5% (1,286 of 86,921) | cab3cbb, r8 |
| Outline | 2:1 at 52% starting utilization | die 226.26 x 113.13 um (25,597 um2), core 24,149 um2; 55.7% of the core after routing | e68cedc r2 (outline), r8 |
| Merge loop and fold, labeler row loop | slack reported, no multicycle | merge loop +130.8 ps, fold +3.9 ps, row loop +45.9 ps (routed, SS, extracted) | cab3cbb, r8 |
| Clock tree | one tree from `clk` | register insertion 432.3 ps median, spread 99.6 ps at SS; SRAM clock pins 485.4 ps median | cab3cbb, r8 |
| Scan, 8 chains | shift through every chain | all 8 chains (1,177 to 1,178 flops) of the final netlist shift a walking one and a burst | cab3cbb, r8 |
| Reset in four states | no control output unknown after reset | reset and workload runs pass under Icarus | cab3cbb |

## Closed and open

Closed:
- The specification ([doc/interface.rst](doc/interface.rst)), the plan with its floorplan, clocking and derived backlogs ([doc/plan.rst](doc/plan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact model in `model/`, which writes the bench's vectors into `tests/cases/`.
- The RTL at full size with `LABEL_ENTRIES` = 48, frozen at e68cedc, and its self-checking bench (`tb/dtc_engine_tb.sv`), twelve runs.
- The outline, fixed from the frozen netlist at 226.26 x 113.13 um (the plan's Floorplan section).
- The flow in `flow/` from synthesis to GDS and the hand-off views: scan swap and a stitch of eight chains by clock net, clock tree with the SRAM clocks on the register tree, global route with repair and antenna check, detailed route, an ECO by Vt swap on the routed database, fill, GDS, and netlist, abstract LEF, SPEF, SDC and a Liberty view for each corner written with that corner alone.
- A whole `signoff run` in both modes on the routed design, with every miss in `signoff/pending`.
- The project's own checks, each seen failing once on a bad input ([runs/own-checks.rst](runs/own-checks.rst)): scan shift, four-state reset, loop slack, Vt share, utilization, floorplan and clock-tree reports.

Open:
- Hold: `scan_in[4]` reaches the first flop of chain 4, whose clock comes 85 ps after the register the input budget refers to. The ECO cannot add a buffer (see below); the chain head is to be a register on the free clock near its port.
- Slew: 10 pins at SS, up to 12 ps over, whose drivers are already SLVT or are registers; the 19 clock pins of one gated leaf at TT.
- The ECO adds and moves no cell: on the routed database every repair that did (buffering, sizing, hold buffers) failed to route back (RSZ-0074, crashes in the router, millions of violations in the incremental detailed route; [runs/r7-first-signoff.rst](runs/r7-first-signoff.rst)). Setup on extracted wires was 55 ps worse than the global-route estimate, so the global-route repair needs that margin, or the ECO a working reroute.
- The `rtl` check: 2,536 registers of the RTL find no partner, though the final netlist holds registers of those names; the cause is not found. `equiv` and `gatesim` pass.
- The size is 74% over the planned 50,000 instances at the smallest accepted `LABEL_ENTRIES` (the plan's Sizes section).
- The end-of-event slot rule of the integration notes needs the top-level owner's acceptance.

## Required tools

- `signoff` (the project's sign-off command; only `SIGNOFF PASS` is signed off)
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
- Python 3.11 with pytest (`.ci/run` installs it)
- the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`

## Test command

```
make ci
```

It runs the model's tests, checks that the committed vectors match `model/gen_cases.py` and runs the bench in four states under Icarus (`make check-reset-x`), `signoff run signoff/dtc_engine.toml --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches), the unit benches of the cluster core (`tests/unit/run.sh`) and of the front end, fill and resolve (`tests/unit/run_datapath.sh`), the flow through global placement and the scan stitch with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supplies, floorplan and scan targets), the scan shift simulation of the stitched netlist (`make check-scan`), and `signoff run --early` on the placed database. `.ci/run` calls it. It takes about 30 minutes on 15 cores.

## Building the block

```
make signoff
```

rebuilds everything from a clean checkout (synthesis, floorplan, placement, clock tree, routing, ECO, fill, GDS and the views, about 80 minutes on eight threads), runs the whole `signoff run` in both modes into `build/signoff/dtc_engine` (about 20 minutes), then the project's own checks on the final database (`make own-checks`). Runs r7 and r8 were made with the same targets in steps (`make gds views`, then `signoff run` and `make own-checks`); `make signoff` as one command has not been run from a clean checkout yet. Each stage saves a database under `build/dtc_engine/` and reruns only when the content of its inputs changes. `BUILD_DIR=build/NAME` gives a run its own folder. Single targets: `make synth`, `place`, `detail-place`, `cts`, `route`, `eco`, `final`, `gds`, `views`, and the reports `make report-loops`, `report-vt`, `report-utilization`, `report-clock-tree`, `check-floorplan`, `check-scan`, `image`, `layout-image`.
