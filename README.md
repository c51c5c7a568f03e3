# dtc_engine

`dtc_engine` is the displaced-track clustering engine of a Level-1 track-trigger chip, hardened as one flat ASAP7 block on one clock at 850 MHz (1.176 ns). It takes the tracks of one phi sector, bins every displaced track at its estimated production point in a grid of 256 phi rows by 32 radius bins held in four `fakeregfile_128x64` two-clock SRAMs, finds the 8-connected clusters with a row labeler and a union engine in flip-flops, and sends one 64-bit trigger word exactly 350 cycles after each event ends.

![Layout of run r16, release 1.1](runs/images/r16_layout.png)

The block is **signed off** as release 1.1: one `make signoff` from a clean checkout on an empty build folder (run r16, commit 883cfdc) built it to GDS and the views and ran the whole `signoff run` in both modes (`func`, `shift`) at every corner. It failed only `rebuilt` and `record`, which compare a build with the release before it. `signoff run --record` on r16's build renewed the figures in `runs/signoff.csv`, `make publish-views` copied r16's views into `views/`, and `--release` on r16's build then ended `SIGNOFF PASS` (30 passed) at commit 9874a6e, which is release 1.1. The project's own checks pass on the same database. The RTL is frozen at commit e68cedc.

CI on 9874a6e failed its supply check on the stitched database: the 1,083 clock gate clones, made in the stitch stage since 1.1, had their supply pins connected only by the next stage, so the final layout is not affected. Commit 88596c4 connects them in the stitch stage. That changes the stitch stage's input, so a build of main redoes the flow from the stitch on, and **main's own `make signoff` after the fix (run r17) had not finished when these figures were written**.

Release 1.0 (commit 10bbc9f, run r12) still builds from main: `make signoff FLOW_RELEASE=1.0` selects its stage scripts, kept in `flow/release-1.0`, and run r15 rebuilt r12's databases with it and passed the sign-off with r12's figures ([runs/r15-release-1.0-rebuild.rst](runs/r15-release-1.0-rebuild.rst)). That run preceded the commit of 1.1's views and figures: a 1.0 build now fails `rebuilt` and `record` against them by design. `FLOW_RELEASE` is 1.1 by default.

## Targets and results

Figures come from run r16 (commit 883cfdc), recorded in [runs/r16-release-1.1.rst](runs/r16-release-1.1.rst), beside release 1.0's from run r12 (commit 9a46c77, [runs/r12-release.rst](runs/r12-release.rst)); the run table is [runs/runs.rst](runs/runs.rst). Commit 88596c4 adds one `global_connect` to the stitch stage, after which every stage from the stitch on runs again (run r17). Figures that rest on the SRAM's abstract timing view (a typical corner only) are estimates: every path into or out of an SRAM, and the SRAMs' share of power and drop.

| Target | Limit | Result on r16 (1.1) | Result on r12 (1.0) |
|---|---|---|---|
| Clock, setup, SS/TT/FF, both modes | 1.176 ns, 5% OCV | met, worst +22.2 ps (SS, func) | met, worst +16.3 ps |
| Hold, SS/TT/FF, both modes | no negative slack | met, worst +9.5 ps (FF) | met, worst +10.4 ps |
| Slew and load | Liberty and SDC limits | met, worst slew 304.0 ps of 320 at SS | met, 318.5 ps |
| Clock slew at the registers | 60 ps at TT | met, worst 36.2 ps | met, 49.2 ps |
| Port skew | 58.8 ps | 14.3 ps | 46.5 ps |
| Routing, DRC, LVS | no violation | pass; detailed route 0 violations | pass |
| Signals on M1 to M7, power to M9 | no overflow | global route on M2 to M7 with no overflow | no overflow |
| IR drop | 2% a rail | VDD 1.25%, VSS 0.92% (estimate, since SRAM power is) | VDD 1.24%, VSS 0.91% |
| Power | reported | 26.7 mW at TT on the workload run, 6.30 mW of it in the clock and 15.1 mW in the SRAMs (estimate) | 27.8 mW, clock 7.37 mW |
| Event latency, fixed for every event | 350 (at most 360) cycles | 350 in every event of all bench runs | 350 |
| Event interval, sustained | 382 cycles | 382 (workload run) | 382 |
| Coverage | 90% lines and branches | 99.8% lines, 99.3% branches | the same |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | the same |
| Gate-level simulation | bench on both netlists | 24 of 24 runs pass | 24 of 24 |
| Final netlist against the RTL | proof | `rtl` and `equiv` pass; 12 of 9,881 `rtl` registers rest on random runs | pass; 10 on random runs |
| Size | 100,000 cells at most; planned about 90,000 | 83,110 cells synthesized, 88,382 placed | 88,242 placed |
| SLVT share | at most 25% of cells | 1.3% (1,188 of 88,382) | 2.0% |
| Outline | 2:1 at 52% starting utilization | die 226.26 x 113.13 um (25,597 um2), 52.2% at the floorplan, 57.7% routed | the same die, 58.8% routed |
| Merge loop and fold, labeler row loop | slack reported, no multicycle | merge loop +220.1 ps, fold +26.4 ps, row loop +171.7 ps (routed, SS) | +213.9, +26.2, +159.4 ps |
| Clock tree | one tree from `clk`, spread 50 ps at SS (plan) | register insertion 305.5 ps median, spread 64.9 ps at SS | 374.5 ps, 96.0 ps |
| Hold buffers | fewer than 1.0's 4,194 (target of 1.1) | 4,326 (1,444 at the clock tree, 2,882 at global route) | 4,194 |
| Scan, 8 chains | shift through every chain | all 8 chains (1,177 to 1,178 flops) shift a walking one | the same |
| Reset in four states | no control output unknown after reset | reset and workload runs pass under Icarus | the same |

## Closed and open

Closed:
- Sign-off: release 1.1 from one `make signoff` on a clean checkout (r16), then `--record` and `--release` on its build. Release 1.0 rebuilt from main (r15).
- The specification ([doc/interface.rst](doc/interface.rst)), the plan with its floorplan, clocking, wire model and margins ([doc/plan.rst](doc/plan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact model in `model/`, the RTL frozen at e68cedc with `LABEL_ENTRIES` = 48, and its self-checking bench (`tb/dtc_engine_tb.sv`).
- The flow in `flow/` from synthesis to GDS and the views: synthesis that keeps register arrays one word wide (so the `rtl` check pairs every register), synthesis buffers removed before placement, clock gates cloned to 8 registers within 30 um ahead of the scan stitch, scan chains ordered by clone that start next to their ports, a clock tree with no buffers below the gates and its leaves sized for balance, a wire model fitted to the extraction with repair margins from the measured gap, global route with slew repair after the fanout split and after hold repair, detailed route, an ECO by Vt swap that keeps every wire, and an ECO that adds buffers and routes their nets again.
- The slew misses of r14 traced stage by stage to the fanout repeaters of global route ([runs/r14-slew-trace.rst](runs/r14-slew-trace.rst), `scripts/report_slew_trace.tcl`), and r14's extra hold buffers to scan links between clones of one gate ([runs/r14h-hold-buffers.rst](runs/r14h-hold-buffers.rst), `scripts/report_hold_buffers.tcl`).
- The hand-off views (`make views`) and their comparison with flat timing (`make compare-views`). The integration notes (Views) give what the chip takes off the models' slack.
- The project's own checks on r16's final database. Each was seen failing once on a bad input ([runs/own-checks.rst](runs/own-checks.rst)).
- Release 1.1's LEF, Liberty models and SDC files are committed in `views/`, and the sign-off's `rebuilt` check compares them with the build ([views/README.rst](views/README.rst)). The SHA-256 of the GDS, netlists and SPEF of r16 are in its run record, those of r12 in [runs/r12-clock-measure.rst](runs/r12-clock-measure.rst).
- `scan_en` is timed for the chip's test controller (`make report-scan-enable`, integration notes).
- The planned size is corrected to about 90,000 instances (the plan's Sizes section). No check fails on it, so the pending list is empty.

Open:
- The register clock spread is 64.9 ps at SS against the plan's 50 ps. r14 reached 59.3 ps before the gates were cloned ahead of the stitch. What is left comes from the free registers' trunk, whose last nets drive up to 11 leaves over up to 96 um ([runs/r13-clock-attempts.rst](runs/r13-clock-attempts.rst)).
- Hold buffers are 4,326 against the target of fewer than 4,194. 1,230 of them sit on scan links with one clock driver at both ends, which only the 20 ps hold margin at global route asks for.
- The ECO that adds cells routed clean in r16, but not on r14's database, where the incremental detailed route kept 50 shorts in every attempt ([runs/r14e-eco-cells.rst](runs/r14e-eco-cells.rst)). A later metal change may meet the same.
- Main's `make signoff` after commit 88596c4 (run r17) is not yet confirmed. r17's final DEF is byte for byte r16's, but its views and sign-off had not run when this was written.
- The end-of-event slot rule needs the top-level owner's acceptance.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 10bbc9f | r12 (built from 9a46c77); rebuilt from main as r15 | `SIGNOFF PASS`, 29 passed, with `--release` |
| 1.1 | 9874a6e | r16 (built from 883cfdc) | `SIGNOFF PASS`, 30 passed, with `--release` |

## Release 1.1

Release 1.1 changes the clock tree and closing, not the RTL. Each clock gate is cloned to drive at most 8 registers within 30 um with no tree below it, the clones are made before the scan stitch so that the chains follow them, the leaf drivers are sized for balance, global route repairs slew again after its fanout split and after hold repair, and an ECO stage adds buffers where a Vt swap cannot mend a pin. Against 1.0, the register clock spread fell from 96.0 to 64.9 ps and the median insertion from 374.5 to 305.5 ps, the clock draws 6.30 mW instead of 7.37, setup rose from +16.3 to +22.2 ps, and the worst data slew fell from 318.5 to 304.0 ps. Hold buffers rose from 4,194 to 4,326. The spread, the hold buffers and the ECO's route on r14 stay open (see above).

## Release 1.0

Release 1.0 is commit 10bbc9f. Its layout and views are those of run r12, one `make signoff` from a clean checkout of commit 9a46c77 on an empty build folder, which ended `SIGNOFF PASS` (29 passed) with the own checks passing. On 10bbc9f, `signoff run ... --release` on r12's build gave `SIGNOFF PASS dtc_engine: 29 passed` with the release bars and nothing open. Commit 10bbc9f was not built again for release 1.1. r15 rebuilt it from main with `FLOW_RELEASE=1.0` and matched r12's figures.

## Required tools

- `signoff` (the project's sign-off command; only `SIGNOFF PASS` is signed off)
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
- Python 3.11 with pytest (`.ci/run` installs it)
- the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`

## Test command

```
make ci
```

It runs the model's tests, checks that the committed vectors match `model/gen_cases.py` and runs the bench in four states under Icarus (`make check-reset-x`), `signoff run signoff/dtc_engine.toml --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches), the unit benches of the cluster core (`tests/unit/run.sh`) and of the front end, fill and resolve (`tests/unit/run_datapath.sh`), the flow through global placement and the scan stitch with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supplies, floorplan and scan targets), the scan shift simulation of the stitched netlist (`make check-scan`), and `signoff run --early` on the placed database. `.ci/run` calls it. On a clean clone with an empty HOME it took 670 s (commit 88596c4), sharing the machine with two flow runs.

## Building the block

```
make signoff
```

rebuilds everything from a clean checkout (synthesis, floorplan, placement, clock tree, routing, both ECO stages, fill, GDS and the views, about 100 minutes on eight threads on an idle machine), runs the whole `signoff run` in both modes into `build/signoff/dtc_engine` (about 16 minutes), then the project's own checks on the final database (`make own-checks`). Run r16 is one such command on an empty build folder; `FLOW_RELEASE=1.0` builds release 1.0 instead. Each stage saves a database under `build/dtc_engine/` and reruns only when the content of its inputs changes. `BUILD_DIR=build/NAME` gives a run its own folder. Single targets: `make synth`, `place`, `detail-place`, `cts`, `route`, `eco`, `eco-cells`, `final`, `gds`, `views`, `compare-views`, `publish-views` (copies a release run's views into `views/`), and the reports `make report-loops`, `report-vt`, `report-utilization`, `report-clock-tree`, `report-clock-groups` (`ROUTE=global` for global-route wires), `report-scan-enable`, `report-spares`, `check-floorplan`, `check-scan`, `image`, `spares-image`, `layout-image`, and `check-base` with `BASE_ODB`, `BASE_GDS`, `ECO_ODB` and `ECO_GDS`, which holds a metal-only ECO's database and GDS to its base's instances and layers under M1. `scripts/report_clock_power.tcl` splits the clock power of a sign-off's power table by part of the tree.
