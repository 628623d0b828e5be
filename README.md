# NDT scan-matching engine

The engine scores a buffered lidar scan against a local map for the Gauss-Newton pose optimizer of an automotive localization ECU. For each pose that the host writes, it pairs every scan Gaussian with the map Gaussians of its own and neighbouring voxels and returns the score, the gradient and the Gauss-Newton Hessian in fixed point. It is built in ASAP7 at 1.0625 GHz as a top level with one pose front end and four pair lanes, about 132,000 placed cells and 44 SRAM macros.

<img src="doc/images/ndt_engine.png" alt="Routed top level of ndt_engine" width="320">

## Targets and results

Figures come from the commit that records run engine-eco-margin and before: the partitions' runs frontend-closure-pass, lane-closure-pass and lane-closure-eco (the lane's ECO on the routed database of lane-closure-pass), the top's run engine-closure-pass, built with this flow on the final partitions and signed off whole, and its two ECO runs after it, engine-eco-slew-clock and engine-eco-margin, each read by a sign-off run of `clocks`, `electrical` and `slack` alone. Both partitions pass sign-off. The top is not signed off: no one of its databases has met setup and the port-register clock bound together. engine-closure-pass met setup (+11.6 ps) and missed the clock bound by 13 ps and the slew limit on six pins; the two ECO runs cleared the slew pins and, once, the clock bound (engine-eco-slew-clock, 46.2 ps against 47.05), but their new route of every net lost 16 to 35 ps of setup after the repair. Flat, the latest base misses setup by 11.2 ps on 35 endpoints, the worst into the front end behind misplaced read-mux gates. Revision B, built again with the scan buffer's read mux set by the front end (run engine-revb-read-mux), meets setup and hold at sign-off and misses the port-register clock bound (24 registers) and one slew pin; its frozen table now lists the 3,166 scan links that it stitches anew and passes; the rest of its sign-off has not run. Open items stand in `signoff/pending`, and each row below names the run that made its figure.

| target | base, measured | run | revision B |
|---|---|---|---|
| core clock 1.0625 GHz (0.941 ns) at SS, 0.63 V, 100 C with OCV, hold also at FF | sign-off: front end setup +140.1 ps, hold +6.9 ps; lane setup +2.1 ps, hold +10.9 ps; top setup +11.6 ps, hold +7.1 ps at FF in engine-closure-pass, then -5.6 ps (3 endpoints) and -9.3 ps (32 endpoints, hold +2.0 ps) after the two ECO runs' new routes; flat setup -11.6 ps at SS on 4 endpoints into the front end, hold +7.1 ps at FF (`make flat-timing`, on engine-closure-pass), and -11.2 ps on 35 endpoints, hold +2.0 ps at FF on engine-eco-margin | frontend-closure-pass, lane-closure-eco, engine-closure-pass, engine-eco-slew-clock, engine-eco-margin | sign-off: setup +23.0 ps at SS, hold +7.9 ps; flat setup +2.1 ps at SS, hold +7.9 ps at FF (engine-revb-read-mux, after the read mux was set by the front end; -110.7 ps before, in engine-revb-first-route) |
| fabric clock 400 MHz, asynchronous to the core clock; scan shift 100 MHz | met at the top in both modes and at every corner; crossings pass | engine-closure-pass | not built |
| modes `func` and `shift`, full scan, clock gating | both modes timed at every corner; scan shift simulation passes through every chain of the front end (4 x 800), of the lane (4 x 1,693) and of the top (25 chains, 33,694 flops) | frontend-closure-pass, lane-closure-eco, engine-closure-pass, `make scan-shift-LEVEL` | not built |
| uncertainty 28 ps setup, 8 ps hold | in every SDC, checked by `sdc` in every run | `signoff run` (sdc) | the base's SDC |
| port budgets: `vox_` 380 ps, `map_` 515 ps, `res_` 425 ps, `ahb_` 1.25 ns | port paths met at the top; top port registers within 47.05 ps of their mean: 1 over in engine-closure-pass (`u_vox_buffer/skid_data[143]` at 60.1 ps at SS), none in engine-eco-slew-clock (worst 46.2 ps, after the ECO removed a redundant clock buffer in front of skid_data[143]), 2 over in engine-eco-margin (`u_scan_buffer/macro_write_data[251]` at 50.2 ps); partitions' port registers 10.1 ps (front end) and 31.2 ps (lane) | engine-closure-pass, engine-eco-slew-clock, engine-eco-margin, frontend-closure-pass, lane-closure-pass | port paths met; 24 of 1,097 port registers more than 47.05 ps from their mean at SS, worst 62.2 ps, so `clocks` fails (engine-revb-read-mux) |
| port sides: `vox_` east, `map_` and `ahb_` south, `res_` north, `scan_` west | held by the floorplan | `scripts/check_floorplan.py` (pins) | north, south and west pins at the base's places, east pins in order and height (checked on a floorplan) |
| outline about 1.2:1, within 3.5% in both revisions, east strip of 6% | 463.2 x 375.8 um, 1.232:1 | engine-closure-pass | 435.4 x 375.8 um, 1.158:1 with a 27.8 um strip, three sites above the bound (engine-revb-read-mux, `make floorplan-final-ndt_engine_revb`) |
| northwest keep-out of one eighth of the height, nothing below M8 | 47.0 um square | engine-base-full-pass | unchanged, nothing inside below M8 (engine-revb-read-mux, floorplan check) |
| utilization: lane 54%, front end 52% | final: lane 53.6%, front end 52.0% | lane-closure-eco, frontend-closure-pass | the same partitions |
| plain channels between partitions at most 12 um | 11.90 um | engine-closure-pass (`make floorplan-final-ndt_engine`) | 11.90 um (engine-revb-read-mux, floorplan check) |
| layers: partitions M1 to M6, top M1 to M7, M8 and M9 for power | partitions routed to M6, top to M7; `routing` passes at every level | `signoff run` (routing), `scripts/check_floorplan.py` (layers) | routed to M7, clock to M7 (floorplan check); sign-off `routing` not run |
| SLVT at most 35% of cells | plain count on the final netlists: lane 9.1%, front end 4.8%, top 10.3%, whole engine 8.9% | engine-closure-pass (`make slvt-share`) | not built |
| static IR drop at most 2.5% a rail (1.0% in a partition, 1.5% in the top) | front end 0.14%, lane 0.51%, top 0.44% (VDD) and 0.49% (VSS) from the planned bumps; top grid and partition together at most 0.78% at a lane (`make ir-split`) | frontend-closure-pass, lane-closure-pass, engine-closure-pass | not built |
| latency at most 72 cycles from scan buffer read to the first pair's terms | 65 cycles, the same in every lane | testbench `+test=single_pair` | the same RTL |
| throughput at least 280 pairs per 1,000 cycles | 305.5 | testbench `+test=workload` | the same RTL |
| about 132,000 placed cells (top 10,000, front end 18,000, lanes 4 x 26,000) | synthesized: lane 57,158, front end 25,661, top 12,217; about 266,000 in all (see the specification's sizing) | lane-closure-pass, frontend-closure-pass | the same partitions |
| die area at most 180,000 um2 (the outline that the specified utilization gives) | 174,094 um2 (463.2 x 375.8 um) | engine-closure-pass | 163,642 um2 (435.4 x 375.8 um; engine-revb-read-mux) |
| 44 macros: 4 `fakeram7_256x256`, and in each lane 2 `fakeram7_256x32` and 8 `fakeram_256x64` | as planned | `signoff run` (macros), `scripts/check_floorplan.py` (macros) | the same |

## Test

```
make ci
```

This runs the lock, bench, coverage and mutant checks of `signoff`, the lane's flow through global placement, the early constraint checks on every level, the floorplan check on the placed lane, the reference model's self-test and the proof of the front end's operand selects. The steps run in three groups side by side on the `CI_CORES` cores (default 15). The lane's flow and the two checks on its placed database run at the lane's thread count (8), the bench takes the rest (6), and the short steps run in turn on one core. Each step's log is printed whole when the step ends, and the closing lines give each step's verdict and times and the number of steps that passed and failed. A step whose input failed is not run and counts as failed. A fresh clone took 20 minutes (1,196 s) while other flows kept the machine at a load average of 9 to 21; the lane's synthesis and placement set that length (1,095 s), and the bench with coverage and mutants took 627 s. In that run the floorplan step missed the lane's utilization, because the check still held a placed database to the routed target; the check now holds it to the target over the outline's growth, and the next CI run on the landed tree passed in 1,125 s.

## Build

Every level is built with `make` from the project's root, and its databases stay in `build/`, which is kept across checkouts.

| target | result |
|---|---|
| `make lane-STAGE`, `make frontend-STAGE` | the partition through `synth`, `floorplan`, `place-gp`, `place`, `cts`, `route`, `eco` or `final`, in `build/ndt_lane/` or `build/ndt_frontend/`. The ECO stage repairs the routed database and routes it again on the lane (`ndt_lane_ECO = 1`, run lane-closure-eco); on the front end (`ndt_frontend_ECO = 0`) it passes the filled database on. `PARTITION_ECO=0` or `1` on the command line sets both. Each partition runs at a fixed thread count (lane 8, front end 4). |
| `make top-views` | abstract and slow, typical and fast Liberty of each partition at the stage `ABSTRACT_SOURCE` (default `6_final`), in `build/ndt_engine/views/`. The abstract carries the M6 supply straps cut into 5.4 um pieces, so that the drop analysis spreads the partition current along them. |
| `make top-STAGE` | the top through `netlist`, `synth`, `plan`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `detail-route`, `route`, `eco` or `final`, in `build/ndt_engine/`, after the partition stages and views that it reads. `route` repairs pins that detailed routing left without wire (`flow/ndt_engine/pin_repair.tcl`) before fill, and fails on any that stay open. `eco` (on by default, `TOP_ECO = 1`) repairs the routed top on its own extraction with the partitions' ECO script through `flow/ndt_engine/eco.tcl`, which makes the new guides by a full global route (run engine-closure-pass), keeps a 35% slew margin and a 25 ps setup margin, times the front end's inputs with 35 ps more setup uncertainty (`flow/ndt_engine/eco_constraints.tcl`) and first removes a group clock buffer that only drives another beside it in front of registers (runs engine-eco-slew-clock, engine-eco-margin); it then routes the block again and checks its pins the same way. |
| `make revb-STAGE` | revision B of the top through `plan` to `final`, in `build/ndt_engine_revb/`, from the base's netlist and partition views. Its placement sets the 256 last gates of the scan buffer's read mux beside their front-end pins and locks them for global placement (`flow/ndt_engine/revb_read_mux.tcl`, `revb_global_place.tcl`; run engine-revb-read-mux). |
| `make signoff-revb`, `make revision-b`, `make revb-frozen` | revision B's sign-off run, its comparison with the base (`scripts/check_revision_b.py`), and its `[frozen]` table with the scan links that it stitches anew, written from both final databases (`scripts/revb_frozen_links.py`, run by hand after a build) |
| `make handoff` | GDS, abstract LEF, netlist with the partitions' netlists, Liberty and SPEF for each corner, and SDC for `func` and `shift` of the final top of each revision, in `build/handoff/base/` and `build/handoff/revb/` |
| `make signoff` | every level rebuilt to GDS, the partitions side by side, both revisions of the top on views of the final partitions, `signoff run` on each level (the partitions' runs beside the tops' builds) and the project's own checks (`OWN_CHECKS`), with a summary in `build/signoff/summary.txt`. It takes many hours and fails when any step fails. |
| `make ci` | the checks under Test |

A stage runs again only when the content of its inputs changes. Each stage keeps a stamp in the `stamps/` folder of its level, with the sha256 of its sources, hook scripts, the level's `config.mk` (and `flow/common/partition.mk`), the settings that it depends on (`ABSTRACT_SOURCE`, `TOP_REVISION`) and the stamp of the stage before it. The stamp is rewritten only when this content changes, so a checkout with new file dates reruns nothing. A database without a stamp is kept when it is newer than every input of its stage. Note that `make -n` updates the stamps too, and that a new flow or platform and flow variables given on the command line are not in the stamps: after such a change, clean the level (`make lane-clean`) or build in another folder.

## Tools

- OpenROAD and OpenROAD-flow-scripts, with its ASAP7 platform
- Yosys, with `read_slang`
- Verilator and Icarus Verilog
- KLayout
- `signoff`, the machine's sign-off command, which is the project's sign-off. Only a SIGNOFF PASS verdict at every level counts as signed off.

CI installs its Debian packages itself. The tools above come with the machine.

## State

Not signed off at the top. The figures are those of the runs named above.

Closed: both partitions pass their whole sign-off runs, the front end in run frontend-closure-pass and the lane in run lane-closure-eco, where the ECO stage on the routed lane repaired the last 21.0 ps of setup (+2.1 ps at SS, hold +10.9 ps at FF). Both partitions meet their utilization after the scan links' hold buffers were cut from about 9,100 to 1,700 by stitching the chains again by clock leaf. The top, built on them with the scan buffer's select registers, a fanout bound and its ECO stage (run engine-closure-pass), met setup (+11.6 ps at SS) and hold (+7.1 ps at FF) at every corner and in both modes, and passed DRC, LVS, routing, IR, crossings, equivalence, the bench, coverage and mutants in its whole sign-off run; its scan chains shift, its SLVT share is 10.3% and its channels are at most 11.90 um. The top's slew pins are closed since run engine-eco-slew-clock (a 35% slew margin in its ECO repair).

Open:

- The top's setup and port-register clock bound (`signoff/pending`). The top's ECO stage repairs the routed database and then removes every signal and clock wire and routes the block again; between its repair and sign-off, setup moved by -16.2 ps (run engine-eco-slew-clock) and -34.9 ps (run engine-eco-margin, with a 25 ps margin), and one port register by 4 ps, so the stage cannot be judged before its route. The latest database (engine-eco-margin) misses setup by 9.3 ps on 32 endpoints and the clock bound by 3.2 ps on two port registers. The next step is an ECO route that keeps the wires of the nets the repair does not change. Only the three items were read on the two ECO runs' databases; the rest of the sign-off, flat timing and the own checks ran on engine-closure-pass.
- Flat timing of the base misses setup by 11.2 ps at SS on 35 endpoints (engine-eco-margin; -11.6 ps on 4 in engine-closure-pass): the worst paths run from the scan buffer's select registers to read-mux gates placed up to 115 um from their front-end pins, whose slow edge makes the hold buffer inside the front end behind each pin take up to 130 ps, which the front end's view does not show; the 35 ps that the ECO repair adds at the front end's clock pin did not reach them. Revision B, with its read mux set by the pins, passes flat timing at every corner, so the next base build takes the same placement. Flat hold, the shift mode, the clock-skew check (partitions within 23 ps of the top's mean, on engine-closure-pass) and the IR split pass.
- Revision B (run engine-revb-read-mux): setup +23.0 ps and hold +7.9 ps at sign-off, but 24 port registers over the clock bound (worst 62.2 ps at SS), and one slew pin at 325.8 ps; its frozen table passes with the 3,166 restitched scan links listed by `make revb-frozen`. It passes flat timing at every corner. DRC, LVS, IR on its bumps, equivalence, `make revision-b` and its hand-off views have not run on it.
- No single `make signoff` has yet run from a clean checkout.

RTL freeze: the RTL of every level is frozen at commit 411e9b9, which made the
front end's operand selects parallel cases, proved one-hot by
`make stage-onehot-proof`. An RTL change after it needs a reason from a report,
a review finding or a failing test, named in its commit. Two such changes were
made: in the lane (commit 3f9c963, the registered merge rows and per-slot pair
sums, for the setup miss of run lane-base-full-pass) and in the top's scan
buffer (commit a277f72, a select register for each SRAM pair, for the setup
miss of run engine-closure-grt); the specification's RTL freeze section gives
both.
