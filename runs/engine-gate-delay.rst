engine-gate-delay
=================

Both revisions of the top built again from the hold round, after the round
was given a correction of early gated trees of core_clk on the routed
database (commit 6da1a77; commits 1082074, 0d3cbab and b808d3b change how
the stages are made and named, and the builds ran on b808d3b). The RTL,
the partitions, the netlist and every stage up to the ECO are those of run
engine-reset-rebuild.

Cause
-----

Revision B's sign-off run of engine-reset-rebuild failed ``clocks``: the
core_clk port registers spread to 55.0 ps from their mean at SS against
47.05 ps (5% of the period), 260 of 1,098 over, the first
``u_map_buffer/head_data[217]``. A session of its own on each database, reading the
extraction that the hold round reads (``5_6_eco.odb`` with
``5_7_hold_before.spef``) and the final one (``6_final.odb`` with
``6_final.spef``), gave each clock gate's registers against the mean of
all core_clk registers, in ps (the hold round now prints the same figures
as its ``gate delay`` lines)::

    database                     gated tree      SS mean (range)          FF mean (range)
    revision B, hold input       u_map_buffer    -46.3 (-55.0 .. -34.7)   -24.2 (-31.7 .. -15.4)
    revision B, hold input       u_vox_buffer    +28.4 (+14.0 .. +40.3)   +23.2 (+12.0 .. +33.1)
    revision B, final            u_map_buffer    -46.3 (-55.0 .. -34.7)   -24.2 (-31.7 .. -15.3)
    revision B, final            u_vox_buffer    +28.1 (+13.8 .. +40.0)   +23.0 (+11.9 .. +32.9)
    base, hold input             u_map_buffer    -11.2 (-17.2 .. -3.3)    -6.2 (-12.0 .. +1.3)
    base, hold input             u_vox_buffer    -4.3 (-14.4 .. +10.3)    +4.1 (-4.2 .. +12.0)

The hold round's input reads revision B's final trees within 0.3 ps (the
base's final ones, -10.7 and -3.4 ps at SS, within 0.9 ps), so a
correction made there holds to the end. Nothing after the tree stage had
moved a gated tree: the tree stage feeds each gate on its placement
estimate, and the map buffer's feed is a long wire whose routed delay
departed from that estimate.

Flow change
-----------

The hold round (``flow/ndt_engine/hold.tcl``) now reads every gated tree
of core_clk on its extraction before the repair
(``flow/ndt_engine/gate_delay.tcl``). A tree more than 20 ps before the
mean at SS gets ``BUFx12`` stages in front of its gate's clock pin, as
many as bring it nearest the mean (22 ps a stage at SS, less the tree's
share of the registers). The stages are made after the round's snapshot,
so that they are new cells of the round, routed with the hold buffers'
nets, and the hold repair and the port budgets see the moved tree.

Three ways of making the stages were tried on a copy of revision B's
database, each in a session cut off before the legalization:

- in the database after the estimate: the tree moved to +7.5 ps, and the
  hold surplus's ``remove_buffers`` stopped with ``EST-0104``
  (inconsistent parasitics state); with a second estimate and read of the
  extraction after the edit, the same;
- in the database before the estimate: the estimate stopped with
  ``EST-0005`` (the new nets have no global route); inside an incremental
  global route of their own, ``remove_buffers`` stopped with ``GRT-0703``;
- by ``insert_buffer`` after the round's incremental global route has
  started: it stopped with a floating-point exception in the placer
  (``dpl::Opendp::pointOffMacro``), as the route slew buffers had in run
  engine-reset-rebuild. After one legalization with every cell locked,
  which moved none of them and set the placer up, ``insert_buffer`` made
  the three stages, and the surplus and the repair ran to hold +5.1 ps.

The flow takes the last way. On the base no tree is beyond the bound, and
the round makes no stage.

Builds
------

Both tops ran from the hold round at their fixed thread counts (base 8,
revision B 6), started once the flow change had been committed::

    make signoff-build-ndt_engine & make signoff-build-ndt_engine_revb

The base's round made no stage and wrote the same ``5_route.odb`` as in
run engine-reset-rebuild (sha1 180024cf), and its final stage the same
``6_final.odb`` (sha256 99a8e88d, the one that the base's sign-off of that
run recorded); its GDS file differs from that run's in its bytes.

Revision B, hold round (``5_7_hold.log``)::

    hold before: setup 18.7 ps, hold 4.8 ps, slew 0, capacitance 0
    gate delay before: u_map_buffer/u_clock_gate/u_icg, 518 registers, -46.3 ps slow and -24.2 ps fast from the mean
    gate delay before: u_vox_buffer/u_clock_gate/u_icg, 518 registers, +28.4 ps slow and +23.2 ps fast from the mean
    gate delay: u_map_buffer/u_clock_gate/u_icg -46.3 ps from the mean at SS, 3 stages of BUFx12_ASAP7_75t_L in front of its clock pin
    gate delay moved: u_map_buffer/u_clock_gate/u_icg, 518 registers, +9.2 ps slow and +9.3 ps fast from the mean
    gate delay moved: u_vox_buffer/u_clock_gate/u_icg, 518 registers, +16.4 ps slow and +16.0 ps fast from the mean
    hold gated: setup 13.9 ps, hold -2.1 ps, slew 0, capacitance 0
    hold surplus: 2 buffers taken back
    hold repaired: setup 22.7 ps, hold 5.1 ps, slew 0, capacitance 0
    hold: 10 cells new or resized, 2 taken back, 20 nets to route
    hold after: setup 22.8 ps, hold 5.3 ps, slew 0, capacitance 0
    gate delay after: u_map_buffer/u_clock_gate/u_icg, 518 registers, +8.3 ps slow and +8.7 ps fast from the mean
    gate delay after: u_vox_buffer/u_clock_gate/u_icg, 518 registers, +16.3 ps slow and +15.9 ps fast from the mean
    route slew after: 0 loads over 288 ps

The three stages stand within 1 um of the gate, at (238.79, 8.37),
(239.65, 7.56) and (239.65, 7.83) um. The moved tree took hold from +4.8 to
-2.1 ps; the round took back two hold buffers that setup needed and put in
seven, six on ``map_data`` inputs and one in the map buffer, and its route
ended with no violation. ``make revb-frozen`` wrote the same ``[frozen]``
table (3,435 scan links, 3,167 fed from another source in revision B).

Sign-off
--------

Both tops' whole runs ran side by side (``make signoff-run-ndt_engine
SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` and the same for
``ndt_engine_revb``, after ``make revb-frozen``), 76 and 81 minutes.

The base, on the same database as in run engine-reset-rebuild and a GDS
written again, passes with that run's figures::

    PASS  slack        45 of 45 items passed, 164 s
    PASS  clocks       16 of 16 items passed, 538 s
    PASS  rtl          7 of 7 items passed, 1003 s
            note: not a full proof: 108 of 14317 compare points rest on 20000 random cycles (u_host_interface.pose_word[10][0], ...)
    PASS  drc          3 of 3 items passed, 4542 s
            note: the deck ran on 358 of the die's 1786 windows; --seed draws others
    SIGNOFF PASS ndt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +26.5 ps at SS, hold +4.2 ps at FF, core_clk port registers within
33.5 ps of their mean at SS (none of 1,100 over), IR drop 0.50% (VDD) and
0.68% (VSS).

Revision B passes::

    PASS  electrical   19 of 19 items passed, 102 s
    PASS  slack        45 of 45 items passed, 104 s
    PASS  frozen       5 of 5 items passed, 303 s
    PASS  clocks       16 of 16 items passed, 378 s
    PASS  rtl          7 of 7 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  drc          3 of 3 items passed, 4214 s
            note: the deck ran on 335 of the die's 1672 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS ndt_engine_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +22.8 ps at SS and hold +5.3 ps at FF (``setup_slack_ns=0.022786
hold_slack_ns=0.005255``), IR drop 0.49% (VDD) and 0.61% (VSS), coverage
and mutants as for the base. The core_clk port registers now lie within
their bound at every corner::

    port_skew/func/SS/core_clk: 0.046095 ns (at most 0.04705), u_result_path/result_finished$_SDFF_PN0_/CLK at 0.513, mean 0.5591; 0 of 1098 port registers over
    port_skew/func/TT/core_clk: 0.033595 ns (at most 0.04705), u_result_path/result_finished$_SDFF_PN0_/CLK at 0.3953, mean 0.4289; 0 of 1098 port registers over
    port_skew/func/FF/core_clk: 0.025938 ns (at most 0.04705), u_result_path/result_finished$_SDFF_PN0_/CLK at 0.329, mean 0.355; 0 of 1098 port registers over

The margin at SS is 0.95 ps. The three stages moved the map buffer's
registers about 66 ps later at SS, and with them the clock's mean by 11.9 ps
(547.2 to 559.1 ps), so that an ungated register of the result path, which
the map buffer's tree had not bounded, is now the farthest, 46.1 ps before
the mean. The stage count brings the gated tree's own mean nearest the
clock's mean; it does not weigh the other registers. Counted from this
run's figures, two stages would have left the map buffer's registers about
19 ps before the mean at worst, that register about 42 ps before it and
the vox buffer's latest about 33 ps after it. The run's figures are in
``runs/signoff.csv``.

Own checks
----------

On the base, after its sign-off run (``build/checks``)::

    flat-timing     flat-timing: 12 passed (func SS setup +1.8 ps, func FF hold +4.2 ps)
    clock-skew      clock-skew: 30 passed (lanes +12.0 to +42.7 ps from the top's mean at SS, at most 47.1)
    slvt-share      slvt-share: 4 passed (top 9.3%, engine 8.8% of cells)
    ir-split        ir-split: 10 passed (at most 0.720% at u_lane2, VSS)
    handoff-base    written in build/handoff/base

These repeat the figures of run engine-reset-rebuild on the same database.
The base's final floorplan check, scan shift simulation, reset crossing
checks and four-state runs were not run again: they passed on this
database in run engine-reset-rebuild, and the RTL is unchanged.

On revision B, after its build: ``floorplan-final-ndt_engine_revb`` (11
passed) and ``scan-shift-ndt_engine_revb`` (25 chains, 33,699 flops, 6
reset synchronizer flops off them); after its sign-off run::

    flat-timing-revb       flat-timing-revb: 12 passed (func SS setup +2.1 ps, func FF hold +6.2 ps)
    clock-skew-revb        clock-skew-revb: 30 passed (partitions -20.0 to +3.1 ps from the top's mean at SS, -20.0 to +15.4 ps over the corners)
    slvt-share-revb        slvt-share-revb: 4 passed (top 9.8%, engine 8.8% of cells)
    ir-split-revb          ir-split-revb: 10 passed (at most 0.796% at u_lane0, VDD)
    revision-b             ndt_engine: 10 passed, 0 missed, 0 pending
    revision-b-cost        runs/revision-b-cost.rst written, 2 figures not read (no global route in the ECO logs)
    handoff-revb           written in build/handoff/revb

Flat timing of revision B, worst slack by mode and corner (ns)::

    mode   corner  setup WNS   hold WNS
    func   SS        0.0021     0.0101
    func   TT        0.1381     0.0086
    func   FF        0.1924     0.0062
    shift  SS        6.3523     0.0278
    shift  TT        6.4776     0.0172
    shift  FF        6.5505     0.0111

``make revision-b`` reads the repeated shapes of the via cell
``VIA_via1_2_25812_18_1_717_36_36`` in the base's merged layout again (719
in the base, none in revision B). The picture of revision B's layout
(``doc/images/ndt_engine_revb.png``) was drawn again from its final
database; the base's database is unchanged, and so is its picture.

Release runs
------------

After the own checks, both tops' release runs ran side by side, each into
a folder of its own (``signoff run signoff/NAME.toml -j 7 --release --out
build/signoff/NAME_release``), 88 and 82 minutes::

    ndt_engine_revb   PASS  record       22 of 22 items passed, 0 s
    ndt_engine_revb   SIGNOFF PASS ndt_engine_revb: 31 passed; not applicable: antenna, rebuilt, faults
    ndt_engine        PASS  record       20 of 20 items passed, 0 s
    ndt_engine        SIGNOFF PASS ndt_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run: one ``make signoff`` over every level in one go.
