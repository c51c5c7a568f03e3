# dtc_engine

`dtc_engine` is the displaced-track clustering engine of a Level-1 track-trigger chip, hardened as one flat ASAP7 block on one clock at 850 MHz (1.176 ns). It takes the tracks of one phi sector, bins every displaced track at its estimated production point in a grid of 256 phi rows by 32 radius bins held in four `fakeregfile_128x64` two-clock SRAMs, finds the 8-connected clusters with a row labeler and a union engine in flip-flops, and sends one 64-bit trigger word exactly 350 cycles after each event ends.

![Layout of run r25, release 1.3](runs/images/r25_layout.png)

The block is **signed off** as release 1.3, at commit 450457d. Its layout is run r25: `make signoff` on eight threads from an empty build folder, with every stage up to the Vt-swap ECO built from commit 4f84c72 and the cell ECO and everything after it from commit 83ea8ac ([runs/r25-release-1.3.rst](runs/r25-release-1.3.rst)). `signoff run --record` on r25's build renewed `runs/signoff.csv`, `make publish-views` copied its views into `views/`, and `signoff run --release` on the same build then ended `SIGNOFF PASS dtc_engine: 30 passed` with the release bars. The project's own checks pass on the same database.

Release 1.3 carries the close end-of-events (two ends as close as 255 cycles apart each get their own trigger word), the configuration-error rule and the shift-mode constraints that time every scan link. It does not mend the label table: an event with no more clusters than `LABEL_ENTRIES` can still lose clusters when merges use up the table (see Open).

## Targets and results

Figures come from run r25, recorded in [runs/r25-release-1.3.rst](runs/r25-release-1.3.rst), beside release 1.2's from run r18 (commit 0a5cf94, [runs/r18-release-1.2.rst](runs/r18-release-1.2.rst)); the run table is [runs/runs.rst](runs/runs.rst). Figures that rest on the SRAM's abstract timing view (a typical corner only) are estimates: every path into or out of an SRAM, and the SRAMs' share of power and drop.

| Target | Limit | Result on r25 (1.3) | Result on r18 (1.2) |
|---|---|---|---|
| Clock, setup, SS/TT/FF, both modes | 1.176 ns, 5% OCV | met, worst +12.0 ps (SS, func, merge queue pop to the union's deposit) | met, worst +19.9 ps |
| Hold, SS/TT/FF, both modes | no negative slack | met, worst +5.7 ps (FF, a deposit-queue scan link) | met, worst +8.1 ps (estimate) |
| Slew and load | Liberty and SDC limits | met, worst slew 302.8 ps of 320 at SS | met, 303.3 ps |
| Clock slew at the registers | 60 ps at TT | met, worst 37.9 ps | met, 36.2 ps |
| Port skew | 58.8 ps | 31.6 ps | 13.3 ps |
| Routing, DRC, LVS | no violation | pass; detailed route clean after 8 passes, 0 violations | pass |
| Signals on M1 to M7, power to M9 | no overflow | global route on M2 to M7 with no overflow | no overflow |
| IR drop | 2% a rail | VDD 1.35%, VSS 1.26% (estimate, since SRAM power is) | VDD 1.25%, VSS 0.92% |
| Power | reported | 29.2 mW at TT on the workload run, 8.66 mW of it in the clock (estimate) | 26.7 mW, clock 6.30 mW |
| Event latency, fixed for every event | 350 (at most 360) cycles | 350 in every event of all bench runs | 350 |
| Event interval, sustained | 382 cycles | 382 (workload run) | 382 |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | 99.8%, 99.3% |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | 26 of 30, 18 of 20 |
| Gate-level simulation | bench on both netlists | 24 of 24 runs pass | 24 of 24 |
| Final netlist against the RTL | proof | `rtl` and `equiv` pass; 10 of 37,549 `rtl` compare points rest on random runs | pass; 392 of 29,440 on random runs |
| Size | 100,000 cells at most; planned about 90,000 | 91,077 cells synthesized, 98,695 placed (858 of them spares) | 83,110 and 89,398 |
| SLVT share | at most 25% of cells | 2.2% (2,163 of 98,695) | 1.3% |
| Outline | 2:1 at 52% starting utilization | die 226.26 x 113.13 um (25,597 um2); 58.5% at the start (a miss, see Open), 67.0% routed | the same die, 52.1% at the start, 58.2% routed |
| Merge loop and fold, labeler row loop | slack reported, no multicycle | merge loop +338.2 ps, fold +71.6 ps, row loop +126.5 ps (routed, SS) | +214.5, +26.5, +165.5 ps |
| Clock tree | one tree from `clk`, spread 50 ps at SS (plan) | register insertion 307.2 ps median, spread 70.9 ps at SS | 310.6 ps, 62.8 ps |
| Hold buffers | fewer than 1.0's 4,194 (target of 1.1) | 2,517 (1,298 at the clock tree, 1,219 at global route) | 4,322 |
| Spare cells | about 1% of cells, at most 25 um away, at most +1 point | 858 (0.87%), 16.9 um at worst, +0.51 points | 858 (0.96%), 15.1 um |
| Scan, 8 chains | shift through every chain | all 8 chains (1,515 to 1,516 flops) shift a walking one; every SI pin and `scan_out` port timed in shift | 1,177 to 1,178 flops; links into free registers only |
| Reset in four states | no control output unknown after reset | reset and workload runs pass under Icarus | the same |

## Closed and open

Closed:
- Sign-off: release 1.3 from r25, with `--record` and `--release` on its build. Releases 1.2 (r18), 1.1 (r16) and 1.0 (r12, rebuilt from main as r15) before it.
- End-of-events as close as 255 cycles apart (commit f4aaaa3). An end is accepted 255 + L cycles after the last one, where L (0 to 2) is the lag of the last event's scan start, and a word under 382 cycles after the end-of-event before last is ignored (interface, Events and the end-of-event rule). Each buffer keeps its own timer, record, snapshot, start rows and histogram, and the queues hold the next event's entries until the table passes at the last release. The bench's `errors` run carries the three-event stream (words at +477, +732 and +1177 with 128, 1 and 64 tracks), ten events 382 cycles apart with 1 to 128 tracks, and both rules' limits at lags 1 and 2, and these vectors fail on the RTL before the change.
- The configuration-error rule: an event whose configuration set has the error bit accepts no cluster. In the RTL, specification, model and vectors since commit e14aa59. `eco/config_error` made the same change in metal on release 1.2's base (run r18e, [runs/r18e-eco-rehearsal.rst](runs/r18e-eco-rehearsal.rst)); it stays in the tree, outside the build and CI, and runs at commit bf4452e.
- Shift-mode constraints that time every scan link and `scan_out` port (`scan_en` held on the scan flops' SE pins), with `make check-scan-timing`, which fails on any untimed one, in CI on the stitched database and in the own checks on the final one.
- The floorplan and placement of the larger netlist: regions over the full core height (commit a7ba3a8), the SRAM pin gaps held near 40% during global placement, and a second global placement after the placement repair that spreads the clock gate clones and repair buffers (r24, [runs/r24-pin-gaps.rst](runs/r24-pin-gaps.rst), and r25). Global route stops the flow below -30 ps setup or -10 ps hold.
- The queue bounds at 48 entries: one event pushes at most 64 merge pairs and 88 deposits, so it never fills a 128-deep queue, and what it leaves after its flush row (60 pairs, 64 deposits) is out by its drain check at every lag. Across a handover the queues hold at most 119 pairs and 124 deposits of 128. `model/queue_bounds.py` (in CI) closes both (the plan's Worst-case queue backlog).
- Spare cells in the base layers (45 islands on a 9 x 5 grid, `make report-spares`) and the metal-only ECO stage (`make eco-metal`, `make check-base`), as in release 1.2.
- Release hashes repeat: the GDS is written with its dates cleared and every SPEF with a fixed `*DATE`, and the SHA-256 of the GDS, netlists and SPEF are in each release's run record.
- The specification ([doc/interface.rst](doc/interface.rst)), the plan with its floorplan, clocking, wire model, margins and ECO readiness ([doc/plan.rst](doc/plan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact model in `model/`, the RTL with `LABEL_ENTRIES` = 48 and its self-checking bench (`tb/dtc_engine_tb.sv`), the unit benches, coverage and mutants, all in CI.
- The project's own checks, each seen failing once on a bad input ([runs/own-checks.rst](runs/own-checks.rst)).
- Release 1.3's LEF, Liberty models and SDC files are committed in `views/`, and the sign-off's `rebuilt` check compares them with the build ([views/README.rst](views/README.rst)).

Open:
- Merges use up the label table. A label that loses a merge is never issued again, and a blob whose leftmost previous run has the null label is null, so an event with no more clusters than `LABEL_ENTRIES` can still lose clusters or part of its leading cluster (three combs and a small cluster give 3 accepted instead of 4). The requirements cap clusters, not labels. No mend is built. Three such events are strict expected failures in the model tests (`test_events_within_the_cap_are_exact`), and two are listed misses of the bench (`make bench-misses`), with the correct words as expected. Run r23 ([runs/r23-label-table-study.rst](runs/r23-label-table-study.rst), commit af2f98e) modelled a table that reuses dead entries and retires finished clusters: because the union engine lags the labeler by up to 51 rows, no table of 48 entries was exact, the least found was 80 entries (53 with two labeler changes) and 88 under the present handover. At about 390 cells an entry none of these fits under the ceiling of 100,000 cells beside the rest of the block, so the mend needs a different union architecture.
- Starting utilization: 58.5% of the frozen core against 52% +- 2, since the close end-of-events added about 8,100 cells to the netlist frozen at 52.1%. The outline stays as fixed at RTL freeze, and the miss stands in `signoff/pending`, where the floorplan check reads it.
- The register clock spread is 70.9 ps at SS against the plan's 50 ps. What is left comes from the free registers' trunk, whose last nets drive up to 11 leaves over up to 96 um ([runs/r13-clock-attempts.rst](runs/r13-clock-attempts.rst)).
- The ECO that adds cells routed clean in r16 and r25, but not on r14's database, where the incremental detailed route kept 50 shorts in every attempt ([runs/r14e-eco-cells.rst](runs/r14e-eco-cells.rst)).
- `FLOW_RELEASE=1.0` and `1.1` select earlier releases' settings with main's stage scripts, which have changed since, so they no longer rebuild those releases. Commits 10bbc9f, 9874a6e and bf4452e are releases 1.0, 1.1 and 1.2.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 10bbc9f | r12 (built from 9a46c77); rebuilt from main as r15 | `SIGNOFF PASS`, 29 passed, with `--release` |
| 1.1 | 9874a6e | r16 (built from 883cfdc) | `SIGNOFF PASS`, 30 passed, with `--release` |
| 1.2 | bf4452e | r18 (built from 0a5cf94) | `SIGNOFF PASS`, 30 passed, with `--release` |
| 1.3 | 450457d | r25 (built from 4f84c72 and 83ea8ac) | `SIGNOFF PASS`, 30 passed, with `--release` |

Release 1.3 carries the close end-of-events, the configuration-error rule and the shift-mode constraints, and the netlist grew by about 8,100 cells for the first. Its flow spreads the cells again after the placement repair, keeps room in the SRAM pin gaps, and gives every load of a shared tie cell a tie of its own in the cell ECO. Release 1.2 added the spare islands and the metal-only ECO flow to 1.1, whose clock tree clones each clock gate to at most 8 registers. Their run records give the details.

## Required tools

- `signoff` (the project's sign-off command; only `SIGNOFF PASS` is signed off)
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
- Python 3.11 with pytest (`.ci/run` installs it)
- the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`

## Test command

```
make ci
```

It runs the model's tests, checks that the committed vectors match `model/gen_cases.py` and runs the bench in four states under Icarus (`make check-reset-x`), `signoff run signoff/dtc_engine.toml --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches), the unit benches of the cluster core (`tests/unit/run.sh`) and of the front end, fill and resolve (`tests/unit/run_datapath.sh`), the flow through global placement and the scan stitch with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supplies, floorplan and scan targets), the scan shift simulation of the stitched netlist (`make check-scan`), the shift-mode timing of every scan link (`make check-scan-timing`), the queue bound (`make queue-bounds`), `signoff run --early` on the placed database, and the bench's listed misses (`make bench-misses`, after the unit benches). The two listed misses, `label_cap_combs` and `label_cap_line` in `tests/cases/misses/`, are events within the label cap whose correct words the RTL misses, so each must end in `BENCH FAIL` on its listed fields until the label table is mended, and the target fails if one passes or fails in any other way. `.ci/run` calls it. On a clean clone of commit 895917c with an empty HOME it passed in 1,079 s, with a sign-off running beside it; the commits after it change only documents, the views and the record.

## Building the block

```
make signoff
```

rebuilds everything from a clean checkout (synthesis, floorplan, placement with the spare islands, clock tree, routing, both ECO stages, fill, GDS and the views, 2 h 14 min of stage time on eight threads in r25, 51 min of it in detailed route), runs the whole `signoff run` in both modes into `build/signoff/dtc_engine` (about 21 minutes), then the project's own checks on the final database (`make own-checks`). A failed sign-off stops the command before the own checks. Run r25 is such a build on an empty build folder, resumed at the cell ECO after its fix; `FLOW_RELEASE=1.1` or `1.0` selects an earlier release's settings. Each stage saves a database under `build/dtc_engine/` and reruns only when the content of its inputs changes. `BUILD_DIR=build/NAME` gives a run its own folder. Single targets: `make synth`, `place`, `detail-place`, `cts`, `route` (the capped detailed route into `5_2_1_droute.odb`, then the repair of what it leaves into `5_2_route.odb`), `eco`, `eco-cells`, `final`, `gds`, `views`, `compare-views`, `publish-views` (copies a release run's views into `views/`), and the reports `make report-loops`, `report-vt`, `report-utilization`, `report-clock-tree`, `report-clock-groups` (`ROUTE=global` for global-route wires), `report-scan-enable`, `report-spares`, `check-floorplan`, `check-scan`, `image`, `spares-image`, `layout-image`, and `check-base` with `BASE_ODB`, `BASE_GDS`, `ECO_ODB` and `ECO_GDS`, which holds a metal-only ECO's database and GDS to its base's instances and layers under M1. `scripts/report_clock_power.tcl` splits the clock power of a sign-off's power table by part of the tree.

A metal-only ECO lives in `eco/NAME` ([eco/config_error/README.rst](eco/config_error/README.rst)). `eco/config_error` runs from a checkout of bf4452e, since main carries that change in its RTL. On a finished base build, `make eco-rehearsal ECO=NAME` applies its function patch to an export of the tree (`eco-source`), synthesizes the changed RTL there (`eco-synth`), routes its spare patch on the base's final database and writes the GDS, views and a slack report (`eco-metal`), and signs it off from the export with `make check-base` after (`eco-signoff`). `BUILD_DIR` names the base build.
