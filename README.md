# dtc_engine

`dtc_engine` is the displaced-track clustering engine of a Level-1 track-trigger chip, hardened as one flat ASAP7 block on one clock at 850 MHz (1.176 ns). It takes the tracks of one phi sector, bins every displaced track at its estimated production point in a grid of 256 phi rows by 32 radius bins held in four `fakeregfile_128x64` two-clock SRAMs, finds the 8-connected clusters with a row labeler and a union engine in flip-flops, and sends one 64-bit trigger word exactly 350 cycles after each event ends.

![Layout of run r18, release 1.2](runs/images/r18_layout.png)

The block is **signed off** as release 1.2: one `make signoff` from a clean checkout on an empty build folder (run r18, commit 0a5cf94) built it to GDS and the views and ran the whole `signoff run` in both modes (`func`, `shift`) at every corner. It failed only `rebuilt`, which compares a build with the views of the release before it. `signoff run --record` on r18's build renewed `runs/signoff.csv`, `make publish-views` copied r18's views into `views/`, and `--release` on r18's build then ended `SIGNOFF PASS` (30 passed) at commit bf4452e, which is release 1.2. The project's own checks pass on the same database. Releases 1.0 to 1.2 are built from the RTL frozen at commit e68cedc.

Release 1.2 carries 858 spare cells in 45 islands in its base layers, and the flow has a metal-only ECO stage. Both were rehearsed on a real change of function in `eco/config_error` (run r18e, below).

Main has moved on from 1.2 and is not signed off as it stands. Its RTL, specification, model and vectors carry the configuration-error rule (an event whose configuration set has the error bit accepts no cluster), and its shift-mode constraints time every scan link and scan output, where 1.2's timed only the links into free registers. Run r19 laid that main out once as a trial (commit 2218052, [runs/r19-shift-timing.rst](runs/r19-shift-timing.rst)): its sign-off failed only `rebuilt` and `record`, which compare a build with 1.2's views and figures, and the shift mode met setup and hold at every corner with all 9,423 SI pins and 8 `scan_out` ports timed.

Main now also takes end-of-events as close as 255 cycles apart, as the requirements allow, and each event gets its own trigger word, still 350 cycles after its end (commit f4aaaa3). That costs about 8,100 cells, mostly in 128-deep queues, and the starting utilization at the frozen outline rose from 52.1% to 58.5%, a miss listed in `signoff/pending`. Run r22 took that netlist through global route as a trial ([runs/r22-events-trial.rst](runs/r22-events-trial.rst)) and overflowed beside SRAM column B, which the floorplan of commit a7ba3a8 mends (r22b). The global-route hold repair now takes its margin by kind of endpoint, which took r19's netlist from 4,429 hold buffers to 1,994 (run r21, [runs/r21-hold-margins.rst](runs/r21-hold-margins.rst)). The label-table fault is still open, so the next release is not built yet.

`make signoff FLOW_RELEASE=1.1` on main takes 1.1's block settings from `flow/release-1.1` (no spare kit) with main's RTL and stage scripts, which have changed since 1.1 in function, in the global-route hold margins and in the spare cells and dates, so it no longer builds release 1.1. Commit 9874a6e builds 1.1 as released, and bf4452e is release 1.2. `FLOW_RELEASE=1.0` still selects release 1.0's stage scripts (run r15 rebuilt r12 with them), except the detailed route, which every release shares and which now stops after 24 passes, so such a build is no longer checked to repeat r12. A build of either now fails `rebuilt` and `record` against 1.2's views and figures by design.

## Targets and results

Figures come from run r18 (commit 0a5cf94), recorded in [runs/r18-release-1.2.rst](runs/r18-release-1.2.rst), beside release 1.1's from run r16 (commit 883cfdc, [runs/r16-release-1.1.rst](runs/r16-release-1.1.rst)); the run table is [runs/runs.rst](runs/runs.rst). Figures that rest on the SRAM's abstract timing view (a typical corner only) are estimates: every path into or out of an SRAM, and the SRAMs' share of power and drop.

| Target | Limit | Result on r18 (1.2) | Result on r16 (1.1) |
|---|---|---|---|
| Clock, setup, SS/TT/FF, both modes | 1.176 ns, 5% OCV | met, worst +19.9 ps (SS, func) | met, worst +22.2 ps |
| Hold, SS/TT/FF, both modes | no negative slack | met, worst +8.1 ps (FF, an SRAM input, estimate) | met, worst +9.5 ps |
| Slew and load | Liberty and SDC limits | met, worst slew 303.3 ps of 320 at SS | met, 304.0 ps |
| Clock slew at the registers | 60 ps at TT | met, worst 36.2 ps | met, 36.2 ps |
| Port skew | 58.8 ps | 13.3 ps | 14.3 ps |
| Routing, DRC, LVS | no violation | pass; detailed route 0 violations | pass |
| Signals on M1 to M7, power to M9 | no overflow | global route on M2 to M7 with no overflow | no overflow |
| IR drop | 2% a rail | VDD 1.25%, VSS 0.92% (estimate, since SRAM power is) | VDD 1.25%, VSS 0.92% |
| Power | reported | 26.7 mW at TT on the workload run, 6.30 mW of it in the clock (estimate) | 26.7 mW, clock 6.30 mW |
| Event latency, fixed for every event | 350 (at most 360) cycles | 350 in every event of all bench runs | 350 |
| Event interval, sustained | 382 cycles | 382 (workload run) | 382 |
| Coverage | 90% lines and branches | 99.8% lines, 99.3% branches | the same |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | the same |
| Gate-level simulation | bench on both netlists | 24 of 24 runs pass | 24 of 24 |
| Final netlist against the RTL | proof | `rtl` and `equiv` pass; 392 of 29,440 `rtl` compare points rest on random runs | pass |
| Size | 100,000 cells at most; planned about 90,000 | 83,110 cells synthesized, 89,398 placed (858 of them spares) | 88,382 placed |
| SLVT share | at most 25% of cells | 1.3% (1,138 of 89,398) | 1.3% |
| Outline | 2:1 at 52% starting utilization | die 226.26 x 113.13 um (25,597 um2), 58.2% routed | the same die, 57.7% routed |
| Merge loop and fold, labeler row loop | slack reported, no multicycle | merge loop +214.5 ps, fold +26.5 ps, row loop +165.5 ps (routed, SS) | +220.1, +26.4, +171.7 ps |
| Clock tree | one tree from `clk`, spread 50 ps at SS (plan) | register insertion 310.6 ps median, spread 62.8 ps at SS | 305.5 ps, 64.9 ps |
| Hold buffers | fewer than 1.0's 4,194 (target of 1.1) | 4,322 (1,422 at the clock tree, 2,900 at global route) | 4,326 |
| Spare cells (1.2) | about 1% of cells, at most 25 um away, at most +1 point | 858 (0.96%), 15.1 um at worst, +0.51 points | none |
| Scan, 8 chains | shift through every chain | all 8 chains (1,177 to 1,178 flops) shift a walking one | the same |
| Reset in four states | no control output unknown after reset | reset and workload runs pass under Icarus | the same |

In r18 and r16 the shift mode timed only the scan links into free registers (2,082 of 9,423 SI pins and none of the `scan_out` ports, measured on a stitched database of the same flow), because its SDC held `scan_en` on the port and OpenSTA passes no clock through a clock gate held open that way. The func mode timed every link in both runs. The shift SDC committed in `views/` for 1.2 has the same gap. Main's SDC times every link, and in r19 the shift mode met setup (+6.66 ns, `scan_en` to a clock gate) and hold (+3.8 ps, from `scan_in[1]`, as in func) at every corner.

## Closed and open

Closed:
- Sign-off: release 1.2 from one `make signoff` on a clean checkout (r18), then `--record` and `--release` on its build. Release 1.1 from r16 and release 1.0 from r12, rebuilt from main as r15.
- Main's `make signoff` after the supply fix of 88596c4: a clean-checkout `make signoff` of 10d8291 on an empty build folder, with the locked files beside it, on eight threads, took 2 h 20 min and ended `SIGNOFF PASS dtc_engine: 30 passed` (`lock`, `rebuilt` and `record` passing), with the own checks passing, a spread of 64.9 ps and a median of 305.5 ps. r18 builds the commit after it with the spares.
- Spare cells in the base layers: 45 islands on a 9 x 5 grid, a base kit of 16 cells and a dense kit of 6 more where the placement is fuller, inputs tied, outputs open, dont_touch for every repair and both ECO stages (the plan's ECO readiness section). `make report-spares` measures share, reach and ties, and `make spares-image` draws them ([runs/images/r18_spares.png](runs/images/r18_spares.png)).
- The metal-only ECO stage (`make eco-metal`, `flow/eco_metal.tcl`): a patch of spare connections, cuts and clock joins, with no cell added, removed, moved, resized or swapped, and only the changed nets routed again; `make check-base` compares cells and the layers under M1 with the base.
- The rehearsal of a change of function on r18's base (run r18e, [runs/r18e-eco-rehearsal.rst](runs/r18e-eco-rehearsal.rst)): an event whose configuration set has the error bit accepts no cluster. The layout change uses three spare cells. The rule is now in main's RTL, specification, model and vectors (commit e14aa59), so `eco/config_error` stays in the tree, outside the build and CI, and runs at commit bf4452e, release 1.2's base.
- Shift-mode constraints that time every scan link and `scan_out` port (`scan_en` held on the scan flops' SE pins), with `make check-scan-timing`, which fails on any untimed one, in CI on the stitched database and in the own checks on the final one. Measured on r19.
- The queue bounds at 48 entries: one event pushes at most 64 merge pairs and 88 deposits, so it never fills a 128-deep queue, and what it leaves after its flush row (60 pairs, 64 deposits) is out by its drain check at every lag. Across a handover, with the next event's entries held behind the last event's backlog, the queues hold at most 119 pairs and 124 deposits of 128. `model/queue_bounds.py` (in CI) closes both (the plan's Worst-case queue backlog; 4 deposits to spare). At 64 entries the bound does not close across a handover.
- Release hashes repeat: the GDS is written with its dates cleared and every SPEF with a fixed `*DATE`, and the SHA-256 of the GDS, netlists and SPEF are in each release's run record.
- The specification ([doc/interface.rst](doc/interface.rst)), the plan with its floorplan, clocking, wire model, margins and ECO readiness ([doc/plan.rst](doc/plan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact model in `model/`, the RTL with `LABEL_ENTRIES` = 48 (frozen at e68cedc, with the configuration-error gate and the close end-of-events since), and its self-checking bench (`tb/dtc_engine_tb.sv`).
- End-of-events as close as 255 cycles apart (commit f4aaaa3). An end is accepted 255 + L cycles after the last one, where L (0 to 2) is the lag of the last event's scan start, and a word under 382 cycles after the end-of-event before last is ignored (interface, Events and the end-of-event rule). Each buffer keeps its own timer, record, snapshot, start rows and histogram, and the queues hold the next event's entries until the table passes at the last release. The bench's `errors` run carries the three-event stream (words at +477, +732 and +1177 with 128, 1 and 64 tracks), ten events 382 cycles apart with 1 to 128 tracks, and both rules' limits at lags 1 and 2, and these vectors fail on the RTL before the change. The `veto` run catches a histogram kept or cleared wrongly in any one bin. Model tests (113), unit benches (8 runs and 27 broken copies, 9 datapath runs and 26 broken copies), the bench, coverage and mutants (27 of 30, 17 of 20 in control) pass in CI.
- The flow in `flow/` from synthesis to GDS and the views: synthesis that keeps register arrays one word wide (so the `rtl` check pairs every register), synthesis buffers removed before placement, spare islands on the global placement, clock gates cloned to 8 registers within 30 um ahead of the scan stitch, scan chains ordered by clone that start next to their ports, a clock tree with no buffers below the gates and its leaves sized for balance, a wire model fitted to the extraction with repair margins from the measured gap, global route with slew repair after the fanout split and after hold repair, detailed route, an ECO by Vt swap that keeps every wire, and an ECO that adds buffers and routes their nets again.
- The hand-off views (`make views`) and their comparison with flat timing (`make compare-views`). The integration notes (Views) give what the chip takes off the models' slack.
- The project's own checks on r18's final database. Each was seen failing once on a bad input ([runs/own-checks.rst](runs/own-checks.rst)).
- Release 1.2's LEF, Liberty models and SDC files are committed in `views/`, and the sign-off's `rebuilt` check compares them with the build ([views/README.rst](views/README.rst)).
- `scan_en` is timed for the chip's test controller (`make report-scan-enable`, integration notes).

Open:
- The register clock spread is 62.8 ps at SS against the plan's 50 ps. What is left comes from the free registers' trunk, whose last nets drive up to 11 leaves over up to 96 um ([runs/r13-clock-attempts.rst](runs/r13-clock-attempts.rst)). Not taken up in 1.2.
- Hold buffers: 4,322 in 1.2 against 1.1's target of fewer than 4,194. The global-route repair now aims at 12 ps between registers, 20 ps from input ports and 25 ps into the SRAMs, from the largest gap of each kind of endpoint between r19's global route and its sign-off, and r21 took r19's netlist through global route with 1,994 hold buffers in all (r19: 4,429). Two register endpoints of r19 lost 12.0 and 12.2 ps to sign-off, so a few may need the Vt-swap ECO; no layout with these margins has been signed off yet.
- The ECO that adds cells routed clean in r16 (and had nothing to do in r18), but not on r14's database, where the incremental detailed route kept 50 shorts in every attempt ([runs/r14e-eco-cells.rst](runs/r14e-eco-cells.rst)).
- Starting utilization: 58.5% of the frozen core against 52% +- 2, since the mend for close end-of-events added about 8,100 cells to the netlist frozen at 52.1%. The outline stays as fixed at RTL freeze, and the miss stands in `signoff/pending`, where the floorplan check reads it.
- The layout of main. r24 (commit 94ddac5, [runs/r24-pin-gaps.rst](runs/r24-pin-gaps.rst)) kept the SRAM pin gaps near 40% during global placement, but the cells added after it packed the deposit queue's band to 86-90% and global route ended at -541.8 ps. r25 (commit 4f84c72) spreads the cells again after the placement repair: global route ended at -0.4 ps setup and +12.0 ps hold with no overflow, and the detailed route was clean after eight passes. Its first sign-off failed only slew on 36 loads of one shared tie cell (619 ps against 320), besides `rebuilt` and `record`, which compare with release 1.2. The cell ECO now gives each load of a shared tie a tie of its own (commits 57668a2 to 83ea8ac), and r25 is being finished from that stage. Until it is signed off, the last finished layout is release 1.2.
- Merges use up the label table. A label that loses a merge is never issued again, and a blob whose leftmost previous run has the null label is null, so an event with fewer clusters than `LABEL_ENTRIES` can lose clusters or part of its leading cluster (three combs and a small cluster give 3 accepted instead of 4). The requirements cap clusters, not labels. The mend is not built. Three such events are strict expected failures in the model tests (`test_events_within_the_cap_are_exact`), and two of them are listed misses of the bench (`make bench-misses`), with the correct words as expected. Run r23 ([runs/r23-label-table-study.rst](runs/r23-label-table-study.rst), commit af2f98e) modelled a table that reuses dead entries and retires finished clusters into the result while the scan runs: because the union engine lags the labeler by up to 51 rows, no table of 48 entries was exact within the cap, the least found was 80 entries (53 with two labeler changes), and under the present handover 88, which is what the worst event issues with no reuse at all. At about 390 cells an entry, none of these fits the present architecture under the ceiling of 100,000 cells, so the mend needs a different union architecture or cells won elsewhere.
- The configuration-error rule, the shift constraints and the close end-of-events are in no release yet.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 10bbc9f | r12 (built from 9a46c77); rebuilt from main as r15 | `SIGNOFF PASS`, 29 passed, with `--release` |
| 1.1 | 9874a6e | r16 (built from 883cfdc) | `SIGNOFF PASS`, 30 passed, with `--release` |
| 1.2 | bf4452e | r18 (built from 0a5cf94) | `SIGNOFF PASS`, 30 passed, with `--release` |

## Release 1.2

Release 1.2 adds spare cells to the base layers and a metal-only ECO flow, and keeps 1.1's function, RTL, constraints and bench. 858 spare cells stand in 45 islands of three rows on a 9 x 5 grid, so that no point of the core is more than 15.1 um from one. Every island has inverters, a strong buffer, NAND, NOR, AND, OR, AOI, OAI, AO22 (a mux with an inverter), XOR and two flip-flops, and the islands on the fuller half of the placement have six cells more. They are tied off and dont_touch, and they cost 993 cells with their ties and half a point of utilization. Timing, power, drop and the clock moved by less than a different placement gives: setup +19.9 ps against +22.2, hold +8.1 against +9.5, spread 62.8 against 64.9 ps, 4,322 hold buffers against 4,326, and 26.71 mW as before. The GDS and the SPEF are now written with fixed dates, so a rebuild can be checked against the release by hash.

The ECO flow was rehearsed on r18's base with a real change of function (run r18e, [runs/r18e-eco-rehearsal.rst](runs/r18e-eco-rehearsal.rst)): an event whose configuration set has the error bit accepts no cluster. Three spare cells and 28 cut pins make the change in metal, with 149 um of new wire, and the ECO took about 31 minutes before its sign-off. Its own sign-off (`eco/config_error/signoff.toml`, run from the patched copy) passed `rtl` and `equiv` against the changed RTL, the bench with the changed vectors on both netlists, setup, hold and slew at every corner in both modes, routing, DRC, LVS and the [frozen] table against r18, and `make check-base` passed. `rebuilt` and `record` fail on it by design (the committed views and figures are 1.2's), and `lock` does not apply in the copy. The hold-buffer count and the spread stay open from 1.1.

## Release 1.1

Release 1.1 changes the clock tree and closing, not the RTL. Each clock gate is cloned to drive at most 8 registers within 30 um with no tree below it, the clones are made before the scan stitch so that the chains follow them, the leaf drivers are sized for balance, global route repairs slew again after its fanout split and after hold repair, and an ECO stage adds buffers where a Vt swap cannot mend a pin. Against 1.0, the register clock spread fell from 96.0 to 64.9 ps and the median insertion from 374.5 to 305.5 ps, the clock draws 6.30 mW instead of 7.37, setup rose from +16.3 to +22.2 ps, and the worst data slew fell from 318.5 to 304.0 ps. Hold buffers rose from 4,194 to 4,326. The spread, the hold buffers and the ECO's route on r14 stay open (see above). Release 1.1 was not built again for 1.2; `FLOW_RELEASE=1.1` on main, or commit 9874a6e, builds it.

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

It runs the model's tests, checks that the committed vectors match `model/gen_cases.py` and runs the bench in four states under Icarus (`make check-reset-x`), `signoff run signoff/dtc_engine.toml --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches), the unit benches of the cluster core (`tests/unit/run.sh`) and of the front end, fill and resolve (`tests/unit/run_datapath.sh`), the flow through global placement and the scan stitch with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supplies, floorplan and scan targets), the scan shift simulation of the stitched netlist (`make check-scan`), the shift-mode timing of every scan link (`make check-scan-timing`), the queue bound (`make queue-bounds`), `signoff run --early` on the placed database, and the bench's listed misses (`make bench-misses`, after the unit benches). The two listed misses, `label_cap_combs` and `label_cap_line` in `tests/cases/misses/`, are events within the label cap whose correct words the RTL misses, so each must end in `BENCH FAIL` on its listed fields until the label table is mended, and the target fails if one passes or fails in any other way. `.ci/run` calls it. On a clean clone with an empty HOME it took 804 s (commit eb099b4), before the listed misses were added; the whole of `make ci` has not been run since.

## Building the block

```
make signoff
```

rebuilds everything from a clean checkout (synthesis, floorplan, placement with the spare islands, clock tree, routing, both ECO stages, fill, GDS and the views, 1 h 51 min on eight threads in r18), runs the whole `signoff run` in both modes into `build/signoff/dtc_engine` (about 17 minutes), then the project's own checks on the final database (`make own-checks`). A failed sign-off stops the command before the own checks. Run r18 is one such command on an empty build folder; `FLOW_RELEASE=1.1` or `1.0` builds an earlier release instead. Each stage saves a database under `build/dtc_engine/` and reruns only when the content of its inputs changes. `BUILD_DIR=build/NAME` gives a run its own folder. Single targets: `make synth`, `place`, `detail-place`, `cts`, `route` (the capped detailed route into `5_2_1_droute.odb`, then the repair of what it leaves into `5_2_route.odb`), `eco`, `eco-cells`, `final`, `gds`, `views`, `compare-views`, `publish-views` (copies a release run's views into `views/`), and the reports `make report-loops`, `report-vt`, `report-utilization`, `report-clock-tree`, `report-clock-groups` (`ROUTE=global` for global-route wires), `report-scan-enable`, `report-spares`, `check-floorplan`, `check-scan`, `image`, `spares-image`, `layout-image`, and `check-base` with `BASE_ODB`, `BASE_GDS`, `ECO_ODB` and `ECO_GDS`, which holds a metal-only ECO's database and GDS to its base's instances and layers under M1. `scripts/report_clock_power.tcl` splits the clock power of a sign-off's power table by part of the tree.

A metal-only ECO lives in `eco/NAME` ([eco/config_error/README.rst](eco/config_error/README.rst)). `eco/config_error` runs from a checkout of bf4452e, since main carries that change in its RTL. On a finished base build, `make eco-rehearsal ECO=NAME` applies its function patch to an export of the tree (`eco-source`), synthesizes the changed RTL there (`eco-synth`), routes its spare patch on the base's final database and writes the GDS, views and a slack report (`eco-metal`), and signs it off from the export with `make check-base` after (`eco-signoff`). `BUILD_DIR` names the base build.
