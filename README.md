# NDT scan-matching engine

The engine scores a buffered lidar scan against a local map for the Gauss-Newton pose optimizer of an automotive localization ECU. For each pose that the host writes, it pairs every scan Gaussian with the map Gaussians of its own and neighbouring voxels and returns the score, the gradient and the Gauss-Newton Hessian in fixed point. It is built in ASAP7 at 1.0625 GHz as a top level with one pose front end and four pair lanes, about 132,000 placed cells and 44 SRAM macros.

![Layout of ndt_engine](doc/images/ndt_engine.png)

## Targets and results

Nothing has been measured yet. Each row names the run that will measure it.

| target | measured | run |
|---|---|---|
| core clock 1.0625 GHz (0.941 ns) at SS, 0.63 V, 100 C with OCV, hold also at FF | not yet measured | `signoff run` on every level (slack, corners) |
| fabric clock 400 MHz, asynchronous to the core clock; scan shift 100 MHz | not yet measured | `signoff run` (sdc, slack, crossings) |
| modes `func` and `shift`, full scan, clock gating | not yet measured | `signoff run` (every mode), scan shift simulation through every chain, `scripts/check_floorplan.py` (chains) |
| uncertainty 28 ps setup, 8 ps hold | not yet measured | `signoff run` (sdc) |
| port budgets: `vox_` 380 ps, `map_` 515 ps, `res_` 425 ps, `ahb_` 1.25 ns | not yet measured | `signoff run signoff/ndt_engine.toml` (sdc, slack, clocks) |
| port sides: `vox_` east, `map_` and `ahb_` south, `res_` north, `scan_` west | not yet measured | `scripts/check_floorplan.py` (pins) |
| outline about 1.2:1, within 3.5% in both revisions, east strip of 6% (26 um) | not yet measured | `scripts/check_floorplan.py` (aspect, strip) |
| northwest keep-out of one eighth of the height, nothing below M8 | not yet measured | `scripts/check_floorplan.py` (keepout) |
| utilization: lane 54%, front end 52% | not yet measured | `scripts/check_floorplan.py` (utilization) |
| plain channels between partitions at most 12 um | not yet measured | `scripts/check_floorplan.py` (channels) |
| layers: partitions M1 to M6, top M1 to M7, M8 and M9 for power | not yet measured | `signoff run` (routing), `scripts/check_floorplan.py` (layers) |
| SLVT at most 35% of cells | not yet measured | own Vt count on each final netlist |
| static IR drop at most 2.5% a rail (1.0% in a partition, 1.5% in the top) | not yet measured | `signoff run` (ir) |
| latency at most 72 cycles from scan buffer read to the first pair's terms | not yet measured | testbench `+test=single_pair` (sign-off goal) |
| throughput at least 280 pairs per 1,000 cycles | not yet measured | testbench `+test=workload` (sign-off goal) |
| about 132,000 placed cells (top 10,000, front end 18,000, lanes 4 x 26,000) | not yet measured | `signoff run` (size, placement) |
| 44 macros: 4 `fakeram7_256x256`, and in each lane 2 `fakeram7_256x32` and 8 `fakeram_256x64` | not yet measured | `signoff run` (macros), `scripts/check_floorplan.py` (macros) |

## Test

```
make ci
```

This runs the lock and bench checks of `signoff`, the lane's flow through placement, the early constraint checks on every level, the floorplan check on the placed lane and the reference model's self-test. It takes about 20 minutes.

## Tools

- OpenROAD and OpenROAD-flow-scripts, with its ASAP7 platform
- Yosys, with `read_slang`
- Verilator and Icarus Verilog
- KLayout
- `signoff`, the machine's sign-off command, which is the project's sign-off. Only a SIGNOFF PASS verdict at every level counts as signed off.

CI installs its Debian packages itself. The tools above come with the machine.

## State

Not signed off.
