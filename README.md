# dtc_engine

`dtc_engine` is the displaced-track clustering engine of a Level-1 track-trigger chip, hardened as one flat ASAP7 block on one clock at 850 MHz (1.176 ns). It takes the tracks of one phi sector, bins every displaced track at its estimated production point in a grid of 256 phi rows by 32 radius bins held in four `fakeregfile_128x64` two-clock SRAMs, finds the 8-connected clusters with a row labeler and a union engine in flip-flops, and sends one 64-bit trigger word exactly 350 cycles after each event ends.

![Placed dtc_engine, run r3](runs/images/r3_placement.png)

The block is **not signed off**. The RTL, its bench and the flow through detailed placement are in place, and a first clock tree and global route have run. Detailed routing, GDS and a whole `signoff run` have not run yet.

## Targets and results

Figures come from the commit and run named in each row. Runs are recorded in [runs/](runs/runs.rst).

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns | -3.5 ps WNS, -0.012 ns TNS after detailed placement (ideal clock, estimated wires) | a34a71a r3, repeated by b549b8e r4 |
| Event latency, fixed for every event | 350 (at most 360) cycles | 350 in every event of all twelve bench runs | b549b8e, `make ci` |
| Event interval, sustained | 382 cycles | 382 (workload run, 7 events of 128 tracks, one every 382 cycles) | b549b8e, `make ci` |
| Coverage | 90% lines and branches | 99.8% lines, 99.3% branches | b549b8e, `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | b549b8e, `make ci` |
| Size | about 50,000 placed instances | 82,962 cells synthesized, 83,741 placed | e68cedc, r2 and r3 |
| SLVT share | at most 25% of cells | 0.1% (59 of 83,741 cells) | a34a71a, r3 |
| Merge loop slack | no multicycle, slack reported | merge loop +71.7 ps, fold +9.3 ps, labeler row loop +230.2 ps (placed) | a34a71a, r3 |
| Outline | 2:1 at 52% utilization | 226.26 x 113.13 um die, 52.0% | e68cedc, r2 |
| Scan, 8 chains | shift through every chain | all 8 chains (1,177 to 1,178 flops) shift a walking one and an alternating burst, `make check-scan` | b549b8e, r4 placed |
| Reset in four states | no control output unknown after reset | reset and workload runs pass under Icarus, `make check-reset-x` | b549b8e |
| Hold, SS and FF | no negative slack | -0.1 ps after the first clock tree and repair (estimated wires); -20.9 ps at global route | a34a71a, r3 |
| Signals on M1 to M7 | no overflow | global route on M2 to M7 with no overflow, M6 at 26% | a34a71a, r3 |
| IR drop, DRC, LVS, extracted timing | requirements | not run yet | |

Figures that rest on the SRAM's abstract timing view (a typical corner only) are estimates.

## Closed and open

Closed:
- The specification ([doc/interface.rst](doc/interface.rst)), the plan with its floorplan, clocking and derived backlogs ([doc/plan.rst](doc/plan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact model in `model/`, which writes the bench's vectors into `tests/cases/`.
- The RTL at full size with `LABEL_ENTRIES` = 48, and its self-checking bench (`tb/dtc_engine_tb.sv`), twelve runs.
- Constraints by mode (`constraints/`), and the Tcl flow in `flow/` through detailed placement, with the scan swap and the stitch of eight chains.
- The review findings R1 to R12 and the second review's cases S1 to S5, each with its fix and the test or run that covers it.
- The project's own checks: loop slack, Vt share, utilization, floorplan and scan targets, scan shift of the netlist, and the four-state reset run.

Open:
- Detailed routing, GDS, the hand-off views and a whole `signoff run` in both modes (`make signoff` is not written yet). A first clock tree and global route on r3 show the work ahead: the registers lie within 58 ps, but hold repair added 6,146 buffers for about 4,500 endpoints, 86% of which are scan shift links that cross clock-gate leaves, so the chains are to be stitched in the tree's leaf order after the tree; setup reads -192 ps at global route.
- The floorplan moves SRAM column B about 25 um east next time, since the channel's logic spills past it (r3).
- The size is 66% over the planned 50,000 instances at the smallest accepted `LABEL_ENTRIES` (see the plan's Sizes section).
- The end-of-event slot rule of the integration notes needs the top-level owner's acceptance.
- Six mutants survive that no port can show; the plan's Verification section gives the reason for each.

## Required tools

- `signoff` (the project's sign-off command; only `SIGNOFF PASS` is signed off)
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
- Python 3.11 with pytest (`.ci/run` installs it)
- the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`

## Test command

```
make ci
```

It runs the model's tests, checks that the committed vectors match `model/gen_cases.py` and runs the bench in four states under Icarus (`make check-reset-x`), `signoff run signoff/dtc_engine.toml --only lock,design,bench,coverage,mutants`, the unit benches of the cluster core (`tests/unit/run.sh`) and of the front end, fill and resolve (`tests/unit/run_datapath.sh`), the flow through global placement and the scan stitch with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supplies, floorplan and scan targets), the scan shift simulation of the stitched netlist (`make check-scan`), and `signoff run --early` on the placed database. `.ci/run` calls it. It takes about 30 minutes on 15 cores, most of it synthesis (12 minutes, one thread) and the mutants (10 minutes).

Other targets: `make synth`, `make place`, `make detail-place` (each stage saves a database under `build/dtc_engine/` and reruns only when its inputs change), `make report-loops`, `make report-vt`, `make report-utilization`, `make check-floorplan`, `make image`. `make cts` has run once (r3). `make route`, `make final` and `make gds` are written but have not run, and the r3 global route was started by hand with `flow/global_route.tcl`.
