# NDT scan-matching engine

The engine scores a buffered lidar scan against a local map for the Gauss-Newton pose optimizer of an automotive localization ECU. For each pose that the host writes, it pairs every scan Gaussian with the map Gaussians of its own and neighbouring voxels and returns the score, the gradient and the Gauss-Newton Hessian in fixed point. It is built in ASAP7 at 1.0625 GHz as a top level with one pose front end and four pair lanes, about 132,000 placed cells and 44 SRAM macros.

![Routed top level of ndt_engine](doc/images/ndt_engine.png)

## Targets and results

Figures come from the whole passes of every level (runs lane-base-full-pass, repeated by partitions-frozen-rebuild, frontend-frozen-full-pass and engine-base-second-pass in `runs/`). The front end is signed off on the frozen RTL. The lane's and the top's sign-off runs do not pass, and the open items are listed in `signoff/pending`. Each row names the run that made the figure.

| target | measured | run |
|---|---|---|
| core clock 1.0625 GHz (0.941 ns) at SS, 0.63 V, 100 C with OCV, hold also at FF | sign-off: front end setup +163.6 ps, hold +12.0 ps; lane setup -48.2 ps (133 endpoints), hold +10.8 ps; top setup -26.9 ps (4 endpoints into the front end), hold +7.8 ps at FF, timed with the partitions' views; flat across the levels setup -50.2 ps at SS inside lane 2, hold -0.5 ps at FF (1 endpoint) | frontend-frozen-full-pass, lane-base-full-pass, engine-base-second-pass |
| fabric clock 400 MHz, asynchronous to the core clock; scan shift 100 MHz | met at the top in both modes and at every corner; crossings pass | engine-base-second-pass |
| modes `func` and `shift`, full scan, clock gating | both modes timed at every corner in the partitions' sign-off runs; scan shift simulation passes through every chain of the lane (4 x 1,657 flops), the front end (4 x 800) and the placed top (25 chains) | `make scan-shift-LEVEL` |
| uncertainty 28 ps setup, 8 ps hold | in every SDC, checked by `sdc` in the partitions' runs | `signoff run` (sdc) |
| port budgets: `vox_` 380 ps, `map_` 515 ps, `res_` 425 ps, `ahb_` 1.25 ns | port paths met at the top; the port registers of `core_clk` spread 71.9 ps from their mean at SS against 47.1 ps (open) | engine-base-second-pass |
| port sides: `vox_` east, `map_` and `ahb_` south, `res_` north, `scan_` west | held by the floorplan | `scripts/check_floorplan.py` (pins) |
| outline about 1.2:1, within 3.5% in both revisions, east strip of 6% (26 um) | 463.1 x 375.8 um, 1.232:1; revision B 1.158:1 with a 27.8 um strip (floorplan only) | engine-base-second-pass |
| northwest keep-out of one eighth of the height, nothing below M8 | 47.0 um square | engine-base-full-pass |
| utilization: lane 54%, front end 52% | final: lane 57.1%, front end 56.5% (both open, after the scan links' hold buffers) | lane-base-full-pass, frontend-frozen-full-pass |
| plain channels between partitions at most 12 um | 11.88 um | engine-base-first-place |
| layers: partitions M1 to M6, top M1 to M7, M8 and M9 for power | partitions routed to M6 | `signoff run` (routing), `scripts/check_floorplan.py` (layers) |
| SLVT at most 35% of cells | plain count on the final netlists: lane 10.1%, front end 4.4%, top 10.9%, whole engine 9.6% | engine-base-second-pass (`make slvt-share`) |
| static IR drop at most 2.5% a rail (1.0% in a partition, 1.5% in the top) | front end 0.23%, lane 1.08% on VSS (open), top 0.78% a rail from the planned bumps | frontend-frozen-full-pass, lane-base-full-pass, engine-base-second-pass |
| latency at most 72 cycles from scan buffer read to the first pair's terms | 65 cycles, the same in every lane | testbench `+test=single_pair` |
| throughput at least 280 pairs per 1,000 cycles | 305.5 | testbench `+test=workload` |
| about 132,000 placed cells (top 10,000, front end 18,000, lanes 4 x 26,000) | placed: lane 66,332, front end 28,910; synthesis of the top 12,217; about 310,000 in all | lane-base-full-pass, frontend-frozen-full-pass |
| die area at most 180,000 um2 (the outline that the specified utilization gives) | 174,033 um2 (463.1 x 375.8 um) | engine-base-second-pass |
| 44 macros: 4 `fakeram7_256x256`, and in each lane 2 `fakeram7_256x32` and 8 `fakeram_256x64` | as planned | `signoff run` (macros), `scripts/check_floorplan.py` (macros) |

## Test

```
make ci
```

This runs the lock, bench, coverage and mutant checks of `signoff`, the lane's flow through global placement, the early constraint checks on every level, the floorplan check on the placed lane, the reference model's self-test and the proof of the front end's operand selects. The steps run in three groups side by side on the `CI_CORES` cores (default 15). The lane's flow and the two checks on its placed database run at the lane's thread count (8), the bench takes the rest (6), and the short steps run in turn on one core. Each step's log is printed whole when the step ends, and the closing lines give each step's verdict and times and the number of steps that passed and failed. A step whose input failed is not run and counts as failed. A fresh clone took 20 minutes (1,196 s) while other flows kept the machine at a load average of 9 to 21; the lane's synthesis and placement set that length (1,095 s), and the bench with coverage and mutants took 627 s.

## Build

Every level is built with `make` from the project's root, and its databases stay in `build/`, which is kept across checkouts.

| target | result |
|---|---|
| `make lane-STAGE`, `make frontend-STAGE` | the partition through `synth`, `floorplan`, `place-gp`, `place`, `cts`, `route`, `eco` or `final`, in `build/ndt_lane/` or `build/ndt_frontend/`. The ECO stage repairs the routed database only with `PARTITION_ECO=1`, which is still a trial (run lane-base-eco-trial); by default it passes the filled database on. |
| `make top-views` | abstract and slow, typical and fast Liberty of each partition at the stage `ABSTRACT_SOURCE` (default `4_cts`), in `build/ndt_engine/views/`. The abstract carries the M6 supply straps cut into 5.4 um pieces, so that the drop analysis spreads the partition current along them. |
| `make top-STAGE` | the top through `netlist`, `synth`, `plan`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `detail-route`, `route` or `final`, in `build/ndt_engine/`, after the partition stages and views that it reads. `route` repairs pins that detailed routing left without wire (`flow/ndt_engine/pin_repair.tcl`) before fill, and fails on any that stay open. |
| `make handoff` | GDS, abstract LEF, netlist, Liberty and SPEF for each corner, and SDC for `func` and `shift` of the final top, in `build/handoff/` |
| `make signoff` | every level rebuilt to GDS, the top on views of the final partitions, then `signoff run` on each level and the project's own checks (`OWN_CHECKS`), with a summary in `build/signoff/summary.txt`. It takes hours and fails when any step fails. |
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

Not signed off. The RTL of every level is complete at full size and passes the
testbench (ten runs, coverage above 98% of lines and branches at every level,
mutants 29 of 30 in the engine and the front end and 28 of 30 in the lane).
Every level has been taken through scan, clock tree and routing to GDS, and
both partitions rebuild from an empty build folder to the same figures. The
front end passes its whole sign-off run on the frozen RTL. The lane's run is
open on setup, slew, clock slew and IR drop. The top's second pass (run
engine-base-second-pass) has no open pin, passes routing, DRC, LVS, parasitics,
IR drop and the gate-level runs, and misses setup on four endpoints into
the front end, slew on 35 corridor pins and the skew of the port registers. Its partition views came
from the databases after the tree, while `make signoff` builds the top from
the final views, so the top will be placed and routed again there. Open
items stand in `signoff/pending`.

RTL freeze: the RTL of every level is frozen at commit 411e9b9, which made the
front end's operand selects parallel cases, proved one-hot by
`make stage-onehot-proof`. An RTL change after it needs a reason from a report,
a review finding or a failing test, named in its commit. The lane's remaining
setup miss is left to the layout and the ECO stage.
