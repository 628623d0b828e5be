engine-revb-hold-round
======================

Revision B rebuilt with the ECO stage that reads its constraints again
after the extraction and removes the late group buffers (both from run
engine-revb-tree-tail-rebuild), then with a new hold round after the ECO:
``make revb-final REVB_CORES=6``. The stages up to the route repeat run
engine-revb-tree-tail-rebuild (placement, tree and route gave the same log
lines at 6 threads), so the ECO started from the same routed database.

ECO (``5_4_eco.log``, ``5_5_eco_route.log``)::

    eco: constraints read again after the extraction
    eco before: setup -44.9 ps, hold -6.1 ps, setup tns -364.4 ps, slew 27, capacitance 0
    eco: clkgroup_42 drives 5 registers, each at least 53.8 ps after the mean
    eco: clkgroup_43 drives 3 registers, each at least 52.8 ps after the mean
    eco: clkgroup_44 drives 1 registers, each at least 52.2 ps after the mean
    eco: clkgroup_46 drives 1 registers, each at least 68.4 ps after the mean
    eco: 4 redundant clock buffers: clkgroup_42 clkgroup_43 clkgroup_44 clkgroup_46
    eco repaired: setup 25.9 ps, hold 10.0 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 605 cells new, resized or moved, 33316 nets to route again
    eco: 561 nets keep their wires, 33855 nets have none and are routed again (32755 of them removed here, the others by the repair)
    [INFO DRT-0199]   Number of violations = 6276.
    [INFO DRT-0199]   Number of violations = 0.
    eco after: setup 24.2 ps, hold -0.3 ps, setup tns 0.0 ps, slew 0, capacitance 0

The ECO's route kept its setup (+25.9 to +24.2 ps) but took hold from
+10.0 to -0.3 ps. A first route of this ECO had been stopped when the
machine ran out of memory beside another run; this one ran beside a
partition route with the memory watched.

Sign-off of that database (whole run, stopped in ``drc`` once the cause
below was found; ``--out build/signoff/ndt_engine_revb``)::

    OPEN  slack        40 of 42 items passed, 119 s
            fail hold/func/FF: -0.001944 ns (at least 0), map_data[43] to u_map_buffer/head_data[43]$_DFFE_PP_/D; 2 of 9187 endpoints miss, by 0.002512 ns in all
            fail hold/shift/FF: -0.001944 ns (at least 0), map_data[43] to u_map_buffer/head_data[43]$_DFFE_PP_/D; 2 of 9180 endpoints miss, by 0.002512 ns in all
    FAIL  clocks       16 of 17 items passed, 509 s
            fail pending/*: nothing fails under the pending row ndt_engine_revb:clocks: remove the row
    PASS  routing      6 of 6 items passed, 1268 s
    PASS  ir           2 of 2 items passed, 1428 s
    PASS  lvs          7 of 7 items passed, 2022 s

Every other check that ran passed (26 of the 27 that had ended; ``drc`` and
``record`` had not). The port registers of revision B now lie within the
clock bound, so the pending row ``ndt_engine_revb:clocks`` was removed, and
setup passes (the input path from ``map_first`` that missed by 7.6 ps in
run engine-revb-tree-tail-rebuild).

Diagnosis. Both hold misses are the two registers behind the input
``map_data[43]``, through ``input260`` and one gate each. The input's delay
counts from ``u_pair_corridor/lane_data[423]`` (340.6 ps at FF), the
register nearest the extracted mean, and the capture register's clock
arrives at 393.1 ps through the map buffer's gated tree: the path has 8 ps
of uncertainty and 5.3 ps of hold time to cover with 63.8 ps of input
path. The ECO repaired hold to 10 ps on the extraction of the first route,
and its route of every signal net took that back. Another ECO round of the
same kind would route every net again and move hold once more.

Fix: a hold round after the ECO stage (``make revb-hold``, stage ``hold``
of both tops, ``flow/ndt_engine/hold_extract.tcl`` and ``hold.tcl``). It
extracts the ECO's database in a session of its own, repairs hold alone to
5 ps (``TOP_HOLD_MARGIN``) on that extraction, and routes only the nets of
the cells that it adds over the kept wires of every other net. With no
endpoint under the margin it passes the database on unchanged. The first
trial stopped with ``[ERROR EST-0104] inconsistent parasitics state`` at
``global_route -start_incremental``, since the fillers were removed after
the parasitics had been estimated; they are now removed first.

Hold round (``5_7_hold.log``)::

    hold before: setup 24.2 ps, hold -0.3 ps, slew 0, capacitance 0
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    hold repaired: setup 24.2 ps, hold 5.6 ps, slew 0, capacitance 0
    hold: changed hold20188 BUFx2_ASAP7_75t_L 105894 1350
    hold: changed hold20187 BUFx2_ASAP7_75t_L 118476 1620
    hold: 2 cells new or resized, 4 nets to route (0 wires removed here, the others by the repair)
    [INFO DRT-0199]   Number of violations = 106.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 0.
    hold after: setup 24.0 ps, hold 6.0 ps, slew 0, capacitance 0

The router's first two passes cover the whole die even for four nets (about
27 and 30 minutes beside a partition's route, 6 threads); the stage took 77
minutes from its extraction to the written database. The final floorplan
check passes on the new database (``make floorplan-final-ndt_engine_revb``,
11 of 11, channels at most 11.90 um, aspect 1.158).

Sign-off, whole run on the database after the hold round (``signoff run
signoff/ndt_engine_revb.toml -j 12 --out build/signoff/ndt_engine_revb
--record``, after the pending rows ``ndt_engine_revb:clocks`` and
``ndt_engine_revb:slack`` were removed; a first start with the slack row
still in place was stopped when ``slack`` failed on that stale row)::

    PASS  slack        42 of 42 items passed, 131 s
    PASS  frozen       5 of 5 items passed, 387 s
            note: logic: frozen.except allows 3159 changes
    PASS  power        4 of 4 items passed, 442 s
    PASS  clocks       16 of 16 items passed, 460 s
    PASS  routing      6 of 6 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1238 s
            note: static, with ideal supplies: VDD at the 594 points of power.sources; VSS at the 540 points of power.sources
    PASS  lvs          7 of 7 items passed, 2160 s
    PASS  drc          3 of 3 items passed, 3956 s
            note: the deck ran on 335 of the die's 1672 windows; --seed draws others
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=1.6364e+05 core_area_um2=1.6189e+05 cell_area_um2=3939.9 wire_length_um=6.5385e+05 power_mw=381.26 period_ns=0.941 setup_slack_ns=0.02403 hold_slack_ns=0.00425 ... east_strip_um=27.81 aspect_ratio=1.1585
    SIGNOFF PASS ndt_engine_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst setup path at SS has +24.0 ps and the worst hold path at FF,
``vox_data[5]`` into ``u_vox_buffer/skid_data[5]``, +4.2 ps. The port
registers of ``core_clk`` lie from -33.1 to +40.3 ps of their mean at SS
(563.2 ps; 435.8 ps at TT, 363.5 ps at FF), those of ``fabric_clk`` from
-24.7 to +31.0 ps (189.1 ps). Static drop: 0.40% on ``VDD`` (2.83 mV) and
0.52% on ``VSS`` (3.67 mV). The deck ran on a sample of the die's windows,
as in the base's run; the windows it did not draw were not checked.

Own checks on this layout (``make flat-timing-revb``,
``floorplan-final-ndt_engine_revb``, ``scan-shift-ndt_engine_revb``,
``slvt-share-revb``, ``clock-skew-revb``, ``ir-split-revb``,
``revision-b``; the ``-revb`` targets run the base's scripts on revision
B's sign-off run under names of their own)::

    mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing  unannotated
    func   SS        0.0021     0.0000        0     0.0128     0.0000        0        0.000
    func   FF        0.1909     0.0000        0     0.0004     0.0000        0        0.000
    flat-timing-revb: 12 passed, 0 missed, 0 pending
    ndt_engine: 11 passed, 0 missed, 0 pending
    PASS scan-shift ndt_engine: 25 chains, 33694 flops, 3642 shift cycles
    PASS    slvt-share-revb/ndt_engine               10.3% of 32336 cells by count, 8.9% of 3939.9 um2 by area, at most 35% by count (the top's own cells)
    PASS    slvt-share-revb/engine                   8.9% of 296972 cells by count, 7.5% of 40027.4 um2 by area, at most 35% by count (the top and 4 x ndt_lane, 1 x ndt_frontend)
    PASS    clock-skew-revb/func/SS/u_frontend       -19.6 ps from the top's mean of 0.5632 ns (at most 47.1), insertion 0.5436 ns = 0.3352 to the pin (spread 47.7 ps) + 0.2084 inside
    PASS    clock-skew-revb/func/SS/u_lane0          +3.9 ps from the top's mean of 0.5632 ns (at most 47.1), insertion 0.5671 ns = 0.2980 to the pin (spread 42.6 ps) + 0.2691 inside
    PASS    clock-skew-revb/func/SS/u_lane2          -7.0 ps from the top's mean of 0.5632 ns (at most 47.1), insertion 0.5562 ns = 0.2871 to the pin (spread 41.1 ps) + 0.2691 inside
    ir-split-revb: 10 passed, 0 missed, 0 pending   (worst VSS at u_lane2, 0.719%: top grid 0.230%, inside 0.489%)
    PASS    gds          the partitions' cells and every cell under them hold the same shapes in both layouts; repeated shapes differ in VIA_via1_2_25812_18_1_717_36_36 (719 in the base, 0 in revision B)
    PASS    east_pins    260 east pins in the base's order and heights on the edge at x = 435.402 um
    ndt_engine: 10 passed, 0 missed, 0 pending   (make revision-b)

Flat hold at FF is +0.4 ps on the same input path as sign-off's worst
(``vox_data[5]`` into ``u_vox_buffer/skid_data[5]``, +4.2 ps there). On the
whole netlist the input delays count from a lane register,
``u_lane2/u_arithmetic.an_2[3][14]`` at 336.3 ps at FF, where sign-off
counts them from the top's ``u_pair_corridor/lane_data[409]`` at 363.5 ps:
the lanes' registers join the mean, as in the base's flat setup miss. How
the 27.2 ps between the references becomes 3.8 ps of hold was not traced.
The hand-off views of revision B were written from this database
(``make handoff-revb``).

``make revision-b`` first missed ``gds``: "the cell ndt_lane and the cells
under it differ". The only differing cell under the partitions was the via
cell ``VIA_via1_2_25812_18_1_717_36_36``, whose every shape the base's
merged layout holds twice: the base top's routing defines a via of the
same name and geometry, and the layouts' merge wrote both into one cell.
Revision B's top does not use it. The masks are the same, so the check now
compares the set of shapes and instances of each cell, counting a repeated
shape once, and names a cell whose repeats differ; its bad-input test
(a lane layout 1 um lower, among others) still fails as it should. The
repeated shapes stay in the base's layout, where DRC and LVS passed.

The lanes' clock pins of revision B sit from -7.0 to +3.9 ps of the top's
mean at SS, against +3.5 to +31.0 ps in the base of run
engine-read-mux-rebuild.

The strip's cost, both revisions side by side, is in
`revision-b-cost <revision-b-cost.rst>`_, written by ``make
revision-b-cost`` (``scripts/revision_cost.py``) from the two sign-off
runs, the flat timing runs, the plans and the global-route logs; it lists
what it did not read (the ECO stages have no global route of their own).
