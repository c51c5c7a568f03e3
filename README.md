# dtc_engine

`dtc_engine` is the displaced-track clustering engine of a Level-1 track-trigger chip, hardened as one flat ASAP7 block on one clock at 850 MHz (1.176 ns). It takes the tracks of one phi sector, bins every displaced track at its estimated production point in a grid of 256 phi rows by 32 radius bins held in four `fakeregfile_128x64` two-clock SRAMs, finds the 8-connected clusters with a row labeler and a union engine in flip-flops, and sends one 64-bit trigger word exactly 350 cycles after each event ends.

![Placement of run r12: west strip (input, configuration, extrapolation, histograms) blue, channel (fill, event control, labeler, queues) green, label table red, resolve and output purple, SRAMs orange, clock and repair buffers grey](runs/images/r12_placement.png)

The block is **signed off** as release 1.0: one `make signoff` from a clean checkout on an empty build folder (run r12, commit 9a46c77) built it to GDS and the views, ran the whole `signoff run` in both modes (`func`, `shift`) at every corner and ended `SIGNOFF PASS` (29 passed), and the project's own checks pass on the same database. The RTL is frozen at commit e68cedc. Release 1.0 is commit 10bbc9f (see Releases), and it builds from its own commit.

Main carries the candidate flow for release 1.1 (commits 9b18cab to 2e4f716): each clock gate drives its registers with no tree below it, and the leaf drivers are sized for balance. It is **not signed off**. Its run r14 spread the register clock over 59.3 ps at SS (r12: 96.0) with 6.35 mW of clock power (r12: 7.37), but failed `electrical` on 11 data pins up to 342.4 ps against 320 ([runs/r13-clock-attempts.rst](runs/r13-clock-attempts.rst)). A `make signoff` on main therefore fails, and its `rebuilt` check also compares the build with 1.0's committed views.

## Targets and results

Figures come from run r12 (commit 9a46c77), recorded in [runs/r12-release.rst](runs/r12-release.rst); the run table is [runs/runs.rst](runs/runs.rst). Commits from 9a46c77 to 10bbc9f (release 1.0) change no stage input, so they rebuild the same database. Later commits change the clock tree, global route and ECO stages (the 1.1 candidate); their figures are r14's where named. Figures that rest on the SRAM's abstract timing view (a typical corner only) are estimates: every path into or out of an SRAM, and the SRAMs' share of power and drop.

| Target | Limit | Result on r12 |
|---|---|---|
| Clock, setup, SS/TT/FF, both modes | 1.176 ns, 5% OCV | met, worst +16.3 ps (SS, func) |
| Hold, SS/TT/FF, both modes | no negative slack | met, worst +10.4 ps (FF) |
| Slew and load | Liberty and SDC limits | met, worst slew 318.5 ps of 320 at SS |
| Clock slew at the registers | 60 ps at TT | met, worst 49.2 ps |
| Port skew | 58.8 ps | 46.5 ps |
| Routing, DRC, LVS | no violation | pass; detailed route 0 violations |
| Signals on M1 to M7, power to M9 | no overflow | global route on M2 to M7 with no overflow |
| IR drop | 2% a rail | VDD 1.24%, VSS 0.91% (estimate, since SRAM power is) |
| Power | reported | 27.8 mW at TT on the workload run, 15.1 mW of it in the SRAMs (estimate) |
| Event latency, fixed for every event | 350 (at most 360) cycles | 350 in every event of all bench runs |
| Event interval, sustained | 382 cycles | 382 (workload run) |
| Coverage | 90% lines and branches | 99.8% lines, 99.3% branches |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) |
| Gate-level simulation | bench on both netlists | 24 of 24 runs pass |
| Final netlist against the RTL | proof | `rtl` and `equiv` pass; 10 of 9,881 `rtl` registers rest on random runs |
| Size | 100,000 cells at most; planned about 90,000 | 83,110 cells synthesized, 88,242 placed |
| SLVT share | at most 25% of cells | 2.0% (1,768 of 88,242) |
| Outline | 2:1 at 52% starting utilization | die 226.26 x 113.13 um (25,597 um2), 52.2% at the floorplan, 58.8% routed |
| Merge loop and fold, labeler row loop | slack reported, no multicycle | merge loop +213.9 ps, fold +26.2 ps, row loop +159.4 ps (routed, SS) |
| Clock tree | one tree from `clk` | register insertion 374.5 ps median, spread 96.0 ps at SS (plan: 50 ps); candidate 1.1 (r14, not signed off): 305.5 ps and 59.3 ps |
| Scan, 8 chains | shift through every chain | all 8 chains (1,177 to 1,178 flops) shift a walking one |
| Reset in four states | no control output unknown after reset | reset and workload runs pass under Icarus |

## Closed and open

Closed:
- Sign-off: `SIGNOFF PASS` from one `make signoff` on a clean checkout (r12), and again with `--record` on the same build.
- The specification ([doc/interface.rst](doc/interface.rst)), the plan with its floorplan, clocking, wire model and margins ([doc/plan.rst](doc/plan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact model in `model/`, the RTL frozen at e68cedc with `LABEL_ENTRIES` = 48, and its self-checking bench (`tb/dtc_engine_tb.sv`).
- The flow in `flow/` from synthesis to GDS and the views: synthesis that keeps register arrays one word wide (so the `rtl` check pairs every register), synthesis buffers removed before placement, scan chains that start next to their ports, clock gates cloned by region, a leaf of its own for any register left on a trunk net, a wire model fitted to the extraction with repair margins from the measured gap, global route with repair, detailed route, and an ECO by Vt swap (setup, hold, slew, clock slew) that keeps every wire.
- The hand-off views (`make views`) and their comparison with flat timing (`make compare-views`). With the derates taken off, the input groups match to 0.0 ps: the models carry no on-chip-variation derate, and their clock-to-output arcs carry one delay for setup and hold. The integration notes (Views) give what the chip takes off the models' slack: up to 27 ps of setup and 37 ps of hold at SS.
- The project's own checks on r12's final database, each seen failing once on a bad input ([runs/own-checks.rst](runs/own-checks.rst)).
- Release 1.0's LEF, Liberty models and SDC files are committed in `views/`, and the sign-off's `rebuilt` check compares them with the build ([views/README.rst](views/README.rst)). The SHA-256 of r12's GDS is 71795fcdd694d272...; the full values of the GDS, netlists and SPEF are in [runs/r12-clock-measure.rst](runs/r12-clock-measure.rst).
- `scan_en` is timed for the chip's test controller (`make report-scan-enable`, integration notes).

Open:
- Release 1.1 is not made. Three attempts at the register clock spread, each from its own cause, are recorded in [runs/r13-clock-attempts.rst](runs/r13-clock-attempts.rst), after a measurement of r12's tree ([runs/r12-clock-measure.rst](runs/r12-clock-measure.rst)). The best, r14, came to 59.3 ps routed against the plan's 50 ps, a median insertion of 305.5 ps and 6.35 mW of clock power, with setup and hold met, but 11 data pins over the slew limit after the ECO. What is left of the spread comes from the free registers' trunk, whose last nets drive up to 11 leaves over up to 96 um.
- Hold buffers went up by about 800 in every attempt (5,023 over both stages in attempt 3 against 4,194 in r12; r12's log line of 2,503 undercounts its database). The likely cause, scan links between clones of one gate, is not traced.
- No cell can be added after routing: an ECO that adds cells is not scripted, and r14's 11 slew pins need one.
- The worst data slew of 1.0 is 318.5 ps against 320 ps at SS. The ECO's slew rounds now aim 5% under the limit, which r13 and r14 used but 1.0 did not.
- The end-of-event slot rule needs the top-level owner's acceptance.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 10bbc9f | r12 (built from 9a46c77) | `SIGNOFF PASS`, 29 passed, with `--release` |
| 1.1 | not made | r14 (2e4f716) | `SIGNOFF FAIL`: `electrical` (11 slew pins) and `record` |

## Release 1.0

Release 1.0 is commit 10bbc9f. Its layout and views are those of run r12, one `make signoff` from a clean checkout of commit 9a46c77 on an empty build folder, which ended `SIGNOFF PASS` (29 passed) with the own checks passing. Commit 10bbc9f changes no stage input since 9a46c77: documents, reports, the view comparison and `runs/signoff.csv`, which `signoff run --record` wrote from r12. On 10bbc9f, `signoff run signoff/dtc_engine.toml -D build=build/dtc_engine --out build/signoff/release -j 8 --release` on r12's build gave `SIGNOFF PASS dtc_engine: 29 passed` with the release bars and nothing open. The figures above and in the integration notes are r12's.

## Required tools

- `signoff` (the project's sign-off command; only `SIGNOFF PASS` is signed off)
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
- Python 3.11 with pytest (`.ci/run` installs it)
- the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`

## Test command

```
make ci
```

It runs the model's tests, checks that the committed vectors match `model/gen_cases.py` and runs the bench in four states under Icarus (`make check-reset-x`), `signoff run signoff/dtc_engine.toml --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches), the unit benches of the cluster core (`tests/unit/run.sh`) and of the front end, fill and resolve (`tests/unit/run_datapath.sh`), the flow through global placement and the scan stitch with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supplies, floorplan and scan targets), the scan shift simulation of the stitched netlist (`make check-scan`), and `signoff run --early` on the placed database. `.ci/run` calls it. On a clean clone with an empty HOME it took 612 s (commit cd36d8f), sharing the machine with a flow run.

## Building the block

```
make signoff
```

rebuilds everything from a clean checkout (synthesis, floorplan, placement, clock tree, routing, ECO, fill, GDS and the views, about 95 minutes on eight threads), runs the whole `signoff run` in both modes into `build/signoff/dtc_engine` (about 16 minutes), then the project's own checks on the final database (`make own-checks`). Run r12 is one such command on an empty build folder. Each stage saves a database under `build/dtc_engine/` and reruns only when the content of its inputs changes. `BUILD_DIR=build/NAME` gives a run its own folder. Single targets: `make synth`, `place`, `detail-place`, `cts`, `route`, `eco`, `final`, `gds`, `views`, `compare-views`, `publish-views` (copies a release run's views into `views/`), and the reports `make report-loops`, `report-vt`, `report-utilization`, `report-clock-tree`, `report-clock-groups` (`ROUTE=global` for global-route wires), `report-scan-enable`, `check-floorplan`, `check-scan`, `image`, `layout-image`. `scripts/report_clock_power.tcl` splits the clock power of a sign-off's power table by part of the tree.
