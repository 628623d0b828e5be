# NDT scan-matching engine

The engine scores a buffered lidar scan against a local map for the Gauss-Newton pose optimizer of an automotive localization ECU. For each pose that the host writes, it pairs every scan Gaussian with the map Gaussians of its own and neighbouring voxels and returns the score, the gradient and the Gauss-Newton Hessian in fixed point. It is built in ASAP7 at 1.0625 GHz as a top level with one pose front end and four pair lanes, about 132,000 placed cells and 44 SRAM macros.

<img src="doc/images/ndt_engine.png" alt="Routed top level of ndt_engine" width="320">

## Targets and results

The top's RTL was changed after the sign-off of run release-clean-signoff to mend four faults of its reset handling (run engine-reset-mend), and both tops were built again from the final RTL in run engine-reset-rebuild (RTL of commit 36112d4, flow of commit 9372d19, whose hold round also buffers long nets over 288 ps of slew on the ECO's extraction). Revision B's top of that run failed `clocks`, because the map buffer's gated tree arrived 46 ps before the clock's mean at SS; the hold round now delays a gated tree of core_clk that lies more than 20 ps early, and both tops were built again from that round in run engine-gate-delay (flow of commit b808d3b). The partitions are unchanged; their databases repeat their signed-off runs line for line (runs release-clean-signoff and engine-reset-mend), and both pass their whole sign-off runs again on the present RTL (SIGNOFF PASS ndt_lane and ndt_frontend, engine-reset-rebuild). The base's round changed nothing and wrote the same database; its sign-off run on it passes again (SIGNOFF PASS ndt_engine: setup +26.5 ps at SS, hold +4.2 ps at FF, rtl, levels, DRC, LVS, IR 0.50% and 0.68%), and so do its own checks (flat timing setup +1.8 ps, hold +4.2 ps). Revision B's top passes its whole sign-off run (SIGNOFF PASS ndt_engine_revb: setup +22.8 ps at SS, hold +5.3 ps at FF, core_clk port registers within 46.1 ps of their mean at SS against 47.05 ps, rtl, levels, DRC, LVS, IR 0.49% and 0.61%). The top figures in the table below are those of run engine-gate-delay unless a row names another run; the partitions' come from their signed-off runs. `signoff/pending` is empty. Each row names the run that made its figure.

| target | base, measured | run | revision B |
|---|---|---|---|
| core clock 1.0625 GHz (0.941 ns) at SS, 0.63 V, 100 C with OCV, hold also at FF | sign-off: front end setup +140.1 ps, hold +6.9 ps; lane setup +2.1 ps, hold +10.9 ps; top setup +26.5 ps at SS, hold +4.2 ps at FF; flat (`make flat-timing`) setup +1.8 ps at SS, hold +27.5 ps at SS and +4.2 ps at FF, no failing endpoint (before the reset mends: top +1.3 ps and +6.1 ps, flat +1.3 ps and +6.1 ps, release-clean-signoff) | engine-reset-rebuild, repeated in engine-gate-delay (top), lane-closure-eco and frontend-closure-pass (partitions, repeated in engine-reset-rebuild) | sign-off: setup +22.8 ps at SS, hold +5.3 ps at FF (engine-gate-delay); flat (`make flat-timing-revb`) setup +2.1 ps at SS, hold +10.1 ps at SS and +6.2 ps at FF, no failing endpoint |
| fabric clock 400 MHz, asynchronous to the core clock; scan shift 100 MHz | met at the top in both modes and at every corner; crossings pass | engine-reset-rebuild, engine-gate-delay | met at the top in both modes and at every corner; crossings pass (engine-gate-delay) |
| modes `func` and `shift`, full scan, clock gating | both modes timed at every corner; scan shift simulation passes through every chain of the front end (4 x 800), of the lane (4 x 1,693) and of the top (25 chains, 33,699 flops) | frontend-closure-pass, lane-closure-eco, engine-reset-rebuild, `make scan-shift-LEVEL` | both modes timed at every corner; scan shift simulation through the top's 25 chains, 33,699 flops with the partitions' (engine-gate-delay, `make scan-shift-ndt_engine_revb`) |
| uncertainty 28 ps setup, 8 ps hold | in every SDC, checked by `sdc` in every run | `signoff run` (sdc) | the base's SDC |
| port budgets: `vox_` 380 ps, `map_` 515 ps, `res_` 425 ps, `ahb_` 1.25 ns | port paths met at the top; top port registers within 47.05 ps of their mean at SS: worst 33.5 ps (`core_clk`, none of 1,100 over) and 40.7 ps (`fabric_clk`) in engine-reset-rebuild and engine-gate-delay (1 over in engine-closure-pass, 2 over in engine-eco-margin, none since engine-tree-tail-rebuild); partitions' port registers 10.1 ps (front end) and 31.2 ps (lane) | engine-reset-rebuild, engine-gate-delay, engine-closure-pass, engine-eco-margin, engine-tree-tail-rebuild, frontend-closure-pass, lane-closure-pass | port paths met; `core_clk` port registers within 46.1 ps of their mean at SS, none of 1,098 over, 0.95 ps under the bound (engine-gate-delay, see Open; 55.0 ps and 260 over in engine-reset-rebuild, before the gated-tree correction); `fabric_clk` 28.9 ps |
| port sides: `vox_` east, `map_` and `ahb_` south, `res_` north, `scan_` west | held by the floorplan | `scripts/check_floorplan.py` (pins) | north, south and west pins at the base's places, east pins in order and height (`make revision-b` on engine-gate-delay) |
| outline about 1.2:1, within 3.5% in both revisions, east strip of 6% | 463.2 x 375.8 um, 1.232:1 | engine-reset-rebuild | 435.4 x 375.8 um, 1.158:1 with a 27.8 um strip, three sites above the bound (engine-gate-delay, `make floorplan-final-ndt_engine_revb`) |
| northwest keep-out of one eighth of the height, nothing below M8 | 47.0 um square, nothing inside below M8 | engine-reset-rebuild (`make floorplan-final-ndt_engine`) | unchanged, nothing inside below M8 (engine-gate-delay, floorplan check) |
| utilization: lane 54%, front end 52% | final: lane 53.6%, front end 52.0% | lane-closure-eco, frontend-closure-pass | the same partitions |
| plain channels between partitions at most 12 um | 11.90 um | engine-reset-rebuild (`make floorplan-final-ndt_engine`) | 11.90 um (engine-gate-delay, floorplan check) |
| layers: partitions M1 to M6, top M1 to M7, M8 and M9 for power | partitions routed to M6, top to M7; `routing` passes at every level | `signoff run` (routing, engine-reset-rebuild), `scripts/check_floorplan.py` (layers) | routed to M7, clock to M7; `routing` passes (engine-gate-delay) |
| SLVT at most 35% of cells | plain count on the final netlists: lane 9.1%, front end 4.8%, top 9.3%, whole engine 8.8% | engine-reset-rebuild (`make slvt-share`) | top 9.8%, whole engine 8.8% (engine-gate-delay, `make slvt-share-revb`) |
| static IR drop at most 2.5% a rail (1.0% in a partition, 1.5% in the top) | front end 0.14%, lane 0.51%, top 0.50% (VDD) and 0.68% (VSS) from the planned bumps; top grid and partition together at most 0.72% at a lane (`make ir-split`) | frontend-closure-pass, lane-closure-pass, engine-reset-rebuild | top 0.49% (VDD) and 0.61% (VSS) from revision B's bumps; top grid and partition together at most 0.80% at a lane (`make ir-split-revb`) (engine-gate-delay) |
| latency at most 72 cycles from scan buffer read to the first pair's terms | 65 cycles, the same in every lane | testbench `+test=single_pair` | the same RTL |
| throughput at least 280 pairs per 1,000 cycles | 305.5 | testbench `+test=workload` | the same RTL |
| about 132,000 placed cells (top 10,000, front end 18,000, lanes 4 x 26,000) | synthesized: lane 57,158, front end 25,661, top 12,217; about 266,000 in all (see the specification's sizing) | lane-closure-pass, frontend-closure-pass | the same partitions |
| die area at most 180,000 um2 (the outline that the specified utilization gives) | 174,094 um2 (463.2 x 375.8 um) | engine-reset-rebuild | 163,642 um2 (435.4 x 375.8 um; engine-gate-delay) |
| 44 macros: 4 `fakeram7_256x256`, and in each lane 2 `fakeram7_256x32` and 8 `fakeram_256x64` | as planned | `signoff run` (macros), `scripts/check_floorplan.py` (macros) | the same |

## Test

```
make ci
```

This runs the lock, bench, coverage, fault and mutant checks of `signoff` (the faults are the `[[fault]]` entries of `signoff/ndt_engine.toml`, each a patch in `tests/faults/` that a named bench run must fail on), the lane's flow through global placement, the early constraint checks on every level, the floorplan check on the placed lane, the reference model's self-test, the proof of the front end's operand selects and the two reset crossing checks with their self-tests (`make status-hold`, `make reset-enables`). The steps run in three groups side by side on the `CI_CORES` cores (default 15). The lane's flow and the two checks on its placed database run at the lane's thread count (8), the bench takes the rest (6), and the short steps run in turn on one core. Each step's log is printed whole when the step ends, and the closing lines give each step's verdict and times and the number of steps that passed and failed. A step whose input failed is not run and counts as failed. A fresh clone took 20 minutes (1,196 s) while other flows kept the machine at a load average of 9 to 21; the lane's synthesis and placement set that length (1,095 s), and the bench with coverage and mutants took 627 s. In that run the floorplan step missed the lane's utilization, because the check still held a placed database to the routed target; the check now holds it to the target over the outline's growth, and the next CI run on the landed tree passed in 1,125 s. With the `faults` check added (run engine-bench-scan-first-beat), a fresh clone with an empty HOME passed all 10 steps in 864 s; the bench step with coverage, faults and mutants took 639 s.

## Build

Every level is built with `make` from the project's root, and its databases stay in `build/`, which is kept across checkouts.

| target | result |
|---|---|
| `make lane-STAGE`, `make frontend-STAGE` | the partition through `synth`, `floorplan`, `place-gp`, `place`, `cts`, `route`, `eco` or `final`, in `build/ndt_lane/` or `build/ndt_frontend/`. The ECO stage repairs the routed database and routes it again on the lane (`ndt_lane_ECO = 1`, run lane-closure-eco); on the front end (`ndt_frontend_ECO = 0`) it passes the filled database on. `PARTITION_ECO=0` or `1` on the command line sets both. Each partition runs at a fixed thread count (lane 8, front end 4). |
| `make top-views` | abstract and slow, typical and fast Liberty of each partition at the stage `ABSTRACT_SOURCE` (default `6_final`), in `build/ndt_engine/views/`. The abstract carries the M6 supply straps cut into 5.4 um pieces, so that the drop analysis spreads the partition current along them. |
| `make top-STAGE` | the top through `netlist`, `synth`, `plan`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `detail-route`, `route`, `eco`, `hold` or `final`, in `build/ndt_engine/`, after the partition stages and views that it reads. `place` sets the 256 last gates of the scan buffer's read mux beside their front-end pins and locks them for global placement, in both revisions (`flow/ndt_engine/read_mux.tcl`, `global_place.tcl`; runs engine-revb-read-mux, engine-read-mux-rebuild). `route` repairs pins that detailed routing left without wire (`flow/ndt_engine/pin_repair.tcl`) before fill, and fails on any that stay open. `eco` (on by default, `TOP_ECO = 1`) extracts the routed top in a session of its own (`flow/ndt_engine/eco_extract.tcl`) and repairs it on that extraction with the partitions' ECO script through `flow/ndt_engine/eco.tcl`, which keeps a 35% slew margin and a 25 ps setup margin, times the front end's inputs with 35 ps more setup uncertainty (`flow/ndt_engine/eco_constraints.tcl`) reads its constraints again once the extraction is read, so that the port delays count from the register nearest the extracted mean (`flow/ndt_engine/eco_read_spef.tcl`, run engine-revb-tree-tail-rebuild), and first removes a group clock buffer that only drives another beside it, or whose registers all sit more than 35 ps after the mean (runs engine-eco-slew-clock, engine-eco-margin, engine-revb-tree-tail-rebuild); it keeps the routed wires of the clock nets that the repair did not touch, routes every other net again (run engine-eco-keep-wires; `flow/ndt_engine/eco_route.tcl` clears the nets of a cell named by the router's DRT-1231 stop and routes again, at most four times) and checks its pins the same way. `hold` extracts the top after the ECO in a session of its own and repairs hold alone to `TOP_HOLD_MARGIN` (5 ps) on that extraction, routing only the nets of the cells that it adds or resizes over the kept wires of every other net (`flow/ndt_engine/hold_extract.tcl`, `hold.tcl`; run engine-revb-hold-round). After the repair it puts a buffer in front of each standard-cell load of a net longer than 40 um that reads more than 288 ps of slew on that extraction, at the middle of the net's routed way, and routes both halves the same way (`flow/ndt_engine/route_slew.tcl`): in run engine-reset-mend revision B's ECO left 369 ps on a write-data net of the scan buffer that its route took round the front end on M2 and M3, where the ECO's repair had estimated a straight way. Ahead of the repair it reads each gated tree of core_clk on that extraction and puts `BUFx12` stages in front of the clock gate of a tree whose registers' mean lies more than 20 ps before the mean of all core_clk registers at SS, as many as bring the tree's mean nearest the clock's (`flow/ndt_engine/gate_delay.tcl`): in run engine-reset-rebuild revision B's map buffer tree sat 46.3 ps early, because the tree stage had fed its gate over a long wire on its placement estimate. With no endpoint under the margin, no surplus, no early tree and no load over that slew, it passes the ECO's database on unchanged. The top runs at a fixed thread count of 8 (`TOP_CORES`). |
| `make revb-STAGE` | revision B of the top through `plan` to `final`, in `build/ndt_engine_revb/`, from the base's netlist and partition views, at a fixed thread count of 6 (`REVB_CORES`). |
| `make signoff-revb`, `make revision-b`, `make revb-frozen` | revision B's sign-off run, its comparison with the base (`scripts/check_revision_b.py`; a via cell whose shapes a merged layout repeats counts once), and its `[frozen]` table with the scan links that it stitches anew, written from both final databases (`scripts/revb_frozen_links.py`, run by hand after a build). `make flat-timing-revb`, `clock-skew-revb`, `slvt-share-revb`, `ir-split-revb`, `scan-shift-ndt_engine_revb` and `floorplan-final-ndt_engine_revb` run the base's own checks on revision B under names of their own, and `make revision-b-cost` tables the strip's cost (`runs/revision-b-cost.rst`) |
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

Both revisions of the top are signed off on the present RTL (run engine-gate-delay). After the sign-off of run release-clean-signoff, four faults of the top's reset handling were mended in its own RTL (run engine-reset-mend): a stream beat taken at the first edge of a core reset, a status handshake that ran one request out of step after a 5 ns core reset and lost a DONE report, a status snapshot that changed while the fabric could still take it, and registers without reset whose enable read the asynchronously asserted fabric reset level; the START and SCAN_LOAD senders got the same rule as the status sender. Each mend has a test that failed before it and passes after it (`+test=core_reset_ready`, `+test=status_reset`, `+test=fabric_reset`, `make status-hold`, `make reset-enables`). The sign-off of that run's layouts then failed its `rtl` check on two artefacts of synthesis, which commits 3f82aea (the corridor's per-lane counts as registers of each lane's generate block) and 36112d4 (the result register holds the 48-bit word, the port its sign extension) remove. The mends were taken into the layouts by building both tops again from the netlist, not by an ECO of the signed-off layouts, so no patch or metal-change script was written for them and none is left over.

In run engine-reset-rebuild both tops were built again from that final RTL on the unchanged partitions, with a hold round that also buffers each load of a long net that reads more than 288 ps of slew on the ECO's extraction (commit 9372d19). Both partitions pass their whole sign-off runs on this RTL (SIGNOFF PASS ndt_lane, 28 checks; SIGNOFF PASS ndt_frontend, 27). Revision B's top of that run failed `clocks` (core_clk port registers up to 55.0 ps from their mean at SS, 260 of 1,098 over): on the extraction of its ECO route the map buffer's gated tree sat 46.3 ps before the clock's mean at SS, since the tree stage had fed its gate over a long wire on its placement estimate and no later stage moves a gated tree. The hold round now puts delay stages in front of the gate of such a tree before its repair (commits 6da1a77 to b808d3b), and in run engine-gate-delay both tops were built again from the hold round.

The base's round found no tree beyond its 20 ps bound (the map buffer's 11.2 ps early) and wrote the same database as in engine-reset-rebuild. Its whole sign-off run on it passes again (SIGNOFF PASS ndt_engine, 29 checks): setup +26.5 ps at SS, hold +4.2 ps at FF, core_clk port registers within 33.5 ps of their mean, `rtl` (108 of 14,317 compare points rest on random cycles), `levels`, DRC on 358 windows, LVS, IR (0.50% and 0.68%), all bench runs, coverage (99.6% of lines, 99.0% of branches) and mutants (29 of 30, 17 of 20 in control logic). Its own checks pass on that layout: flat timing in both modes at every corner (setup +1.8 ps at SS, hold +4.2 ps at FF, no failing endpoint), clock skew of the partitions (lanes +12.0 to +42.7 ps from the top's mean at SS, at most 47.1), SLVT share (top 9.3%, engine 8.8%), IR split (at most 0.72% at a lane); the final floorplan (12 of 12), the scan shift simulation of its 25 chains (33,699 flops), the reset crossing checks and the four-state runs passed on the same database in engine-reset-rebuild. Its hand-off views are written again (`make handoff-base`).

Revision B's round put three `BUFx12` stages in front of the map buffer's clock gate, which moved that tree from 46.3 ps before the mean to 8.3 ps after it at SS on the round's extraction (24.2 ps before to 8.7 ps after at FF), and mended the hold that this cost with seven hold buffers, six of them on `map_data` inputs. Its whole sign-off run passes (SIGNOFF PASS ndt_engine_revb, 30 checks): setup +22.8 ps at SS, hold +5.3 ps at FF, core_clk port registers within 46.1 ps of their mean at SS against 47.05 ps (none of 1,098 over), `electrical`, `frozen` on the table written from both final databases, `rtl`, `levels`, DRC on 335 windows, LVS, IR (0.49% and 0.61%). Its own checks pass on that layout: flat timing (setup +2.1 ps at SS, hold +6.2 ps at FF, no failing endpoint), clock skew of the partitions (-20.0 to +3.1 ps from the top's mean at SS, -20.0 to +15.4 ps over the corners), SLVT share (top 9.8%, engine 8.8%), IR split (at most 0.80% at a lane), the final floorplan (11 of 11), the scan shift simulation of its 25 chains and `make revision-b` (partition abstracts and layouts equal to the base's, north, south and west pins in place, east pins in order and height, keep-out, aspect and channels). The strip's cost on these layouts is tabled in `runs/revision-b-cost.rst`, and revision B's hand-off views are written from this layout (`make handoff-revb`). Both tops' release runs (`signoff run --release`) pass on these layouts (SIGNOFF PASS ndt_engine and ndt_engine_revb, run engine-gate-delay), as the partitions' did in run release-clean-signoff.

Before the reset mends (RTL of commit 93cc36a), the state was as follows. Closed: both partitions pass their whole sign-off runs, the front end in run frontend-closure-pass and the lane in run lane-closure-eco, where the ECO stage on the routed lane repaired the last 21.0 ps of setup (+2.1 ps at SS, hold +10.9 ps at FF). Both partitions meet their utilization after the scan links' hold buffers were cut from about 9,100 to 1,700 by stitching the chains again by clock leaf. The base top, built from placement on them with the read mux set by the front end's pins, the clock tree's tail bound and the ECO stage (run engine-read-mux-rebuild), passes its whole sign-off run (SIGNOFF PASS ndt_engine): setup +1.2 ps at SS, hold +6.4 ps at FF, port registers within 33.5 ps of their mean, DRC, LVS, routing, IR (0.44% and 0.52%), crossings, equivalence, the bench, coverage and mutants. Its own checks pass on that layout: clock skew of the partitions (lanes up to +31.0 ps from the top's mean), SLVT share (10.2% top, 8.9% engine), IR split (at most 0.78% at a lane), the final floorplan (12 of 12, channels at most 11.90 um) and the scan shift simulation of its 25 chains. In run release-clean-signoff, which rebuilt every level from an empty build folder, the base's hold round took back the hold buffer `hold12569` in front of `u_map_buffer/in_ready` (22.3 ps of setup against the ECO's 25 ps margin, 12.0 ps of hold without it): its sign-off timing reads setup +1.3 ps at SS and hold +6.1 ps at FF, and flat timing passes in both modes at every corner (setup +1.3 ps, hold +6.1 ps), which empties `signoff/pending`. That run's whole sign-off of the base passes (SIGNOFF PASS ndt_engine, 29 checks, DRC on 358 windows), and its own checks pass on it in `make signoff`: the scan shift simulation of every level, flat timing, clock skew of the partitions (lanes up to +37.8 ps from the top's mean at SS, against 47.1), SLVT share (10.2% top, 8.9% engine), IR split (at most 0.78% at a lane), the final floorplans and `make revision-b`; revision B's scan shift, flat timing, clock skew, SLVT and IR split checks were still running when the record was written. Both partitions pass their release runs (`signoff run --release`). Revision B's top (run engine-revb-hold-round) was built with the same flow and a hold round after the ECO, which put 2 hold buffers on the `map_data[43]` inputs, missed by 1.9 ps before it, and routed their 4 nets over the kept wires: SIGNOFF PASS ndt_engine_revb with setup +24.0 ps at SS, hold +4.2 ps at FF, port registers within 40.3 ps of their mean, DRC, LVS, routing, IR (0.40% and 0.52%), frozen (3,159 restitched scan links listed) and every other check. Its own checks pass on that layout: flat timing (setup +2.1 ps, hold +0.4 ps), clock skew of the partitions (-19.6 to +8.2 ps from the top's mean), SLVT share (10.3% top, 8.9% engine), IR split (at most 0.72% at a lane), the final floorplan (11 of 11), the scan shift simulation of its 25 chains and `make revision-b` (partition abstracts and layouts equal to the base's, north, south and west pins in place, east pins in order and height, keep-out, aspect and channels). The strip's cost is tabled in `runs/revision-b-cost.rst`. `make handoff` has written both revisions' views from the final databases of run release-clean-signoff.

Open:

- Revision B's core_clk port registers pass `clocks` by 0.95 ps at SS (46.1 ps against 47.05 ps, run engine-gate-delay). The farthest is now an ungated register of the result path, `u_result_path/result_finished`, 46.1 ps before the mean: the three stages moved the map buffer's 518 registers about 66 ps later and the clock's mean 11.9 ps with them. The hold round's stage count brings the gated tree's own mean nearest the clock's and does not weigh the other registers; counted from that run's figures, two stages would have left every core_clk port register within about 42 ps of the mean. Choosing the count by the farthest register would need revision B to be built again from the hold round and signed off.
- The synthesis of the RTL before the reset mends merged the result register's 17 equal sign bits too, and why the `rtl` check passed on that merge in run release-clean-signoff has not been traced. On the present RTL the register holds only the 48-bit word, and `rtl` passes on both tops.
- The base's merged layout of run engine-revb-hold-round held every shape of one via cell, `VIA_via1_2_25812_18_1_717_36_36`, twice: the top's routing defines a via of that name and geometry, and the layouts' merge wrote both into one cell. The masks are the same, DRC and LVS passed, and `make revision-b` names such a cell. In the layouts of runs engine-reset-rebuild and engine-gate-delay the base's merged layout holds that cell's shapes twice again (719 repeated shapes) and revision B's holds none (`make revision-b`).
- The bench's `test=host` gained a check after the sign-off runs of run engine-gate-delay: SCAN_VALID and SCAN_COUNT must read 0 after the first beat of a scan packet alone (run engine-bench-scan-first-beat). It passes in the bench, coverage, mutant and fault checks on the RTL, which did not change, and fails on the inverted first-beat clear of `ndt_scan_load`. The gate-level runs (`gatesim`) have not run it, since they need the tops' netlists and this machine's build folder holds none.
- Limits of the new tests and checks, and the two ready registers with an asynchronous clear off the scan chains, are listed in the verification note (section What is not covered).
- One `make signoff` that passes every step in one go has not yet run. Release 1.0 is not tagged.

RTL freeze: the RTL of every level is frozen at commit 411e9b9, which made the
front end's operand selects parallel cases, proved one-hot by
`make stage-onehot-proof`. An RTL change after it needs a reason from a report,
a review finding or a failing test, named in its commit. Such changes were
made: in the lane (commit 3f9c963, the registered merge rows and per-slot pair
sums, for the setup miss of run lane-base-full-pass) and in the top's scan
buffer (commit a277f72, a select register for each SRAM pair, for the setup
miss of run engine-closure-grt). In run engine-reset-mend four reset faults
of the top were mended, each with its failing test named in its commit
(aa97563 stream ready, 8bd5d30 status sender, f271d50 AHB-Lite commit and
request senders), and for the rtl check of that run the corridor's counts
were declared so that synthesis keeps their names (3f82aea) and the result
register was cut to its 48-bit word (36112d4); the specification's RTL
freeze section gives them.
