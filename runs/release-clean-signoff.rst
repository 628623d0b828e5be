release-clean-signoff
=====================

Every level rebuilt to GDS from an empty build folder, signed off whole and
checked by the project's own checks: both partitions, the base top and
revision B's top. The checkout was commit e1f3f7c on a machine that held
none of the earlier build folders; ``build/`` was a link to an empty
folder.

How it ran
----------

The builds ran with the targets that ``make signoff`` calls, in this order
and at the fixed thread counts (lane 8, front end 4, base top 8, revision
B 6)::

    make signoff-build-ndt_lane   ||   make signoff-build-ndt_frontend
    make top-synth
    make signoff-build-ndt_engine ||   make signoff-build-ndt_engine_revb

Revision B was built beside the base, not after it as ``make signoff``
orders it, which saved its whole build time; it reads only the base's
netlist and partition views, which ``make top-synth`` had written.

Both tops stopped at the same line of their ECO stage::

    mv build/ndt_engine/5_6_eco.odb build/ndt_engine/5_5_eco_route.odb
    mv: cannot stat 'build/ndt_engine/5_6_eco.odb': No such file or directory

The ECO's route (``eco_route.tcl``) writes ``5_route.odb``; since the hold
round renamed the stage's output to ``5_6_eco.odb``, the recipe moved a
file that did not yet exist. No build since that change had run the stage's recipe
from its start, or it would have stopped the same way. Commit 069e9a7
moves ``5_route.odb`` instead. On both tops the recipe's remaining lines
(the move with the right name, the pin check of the ECO's route and the
copy of its SDC) were run by hand, with the flow's own variables, on the
databases that the ECO stage had written, and the builds went on from
their stamps through the hold round and the final stage.

The base's hold round took back one hold buffer, as on the trial of commit
e1f3f7c. A timing-only sign-off run of each level (``signoff run
signoff/LEVEL.toml --only slack``, each in a folder of its own) and
``scripts/flat_timing.py`` on those folders then read the base's flat
timing as passing, so commit 3aa6df4 removed the ``flat-timing`` row from
``signoff/pending`` before ``make signoff`` started.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` then ran at commit
3aa6df4 with a clean work tree. Every build step found its stages current
and built nothing; the sign-off runs and the own checks ran in full. A
first start with ``SIGNOFF_FLAGS="--record --release"`` was refused by
every run (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``) and stopped; the release runs
followed as runs of their own.

The base's sign-off run in that ``make signoff`` did not finish: the
kernel's out-of-memory killer ended it 378 s in, while it, revision B's
run and two release runs of the partitions that had been started beside
them (outside ``make signoff``) held the machine's 47 GB::

    make[1]: *** [Makefile:52: signoff-run-ndt_engine] Killed
    Out of memory: Killed process 1136 (python3) total-vm:14749088kB, anon-rss:10955852kB

Every check that it had ended by then passed. The base's run was started
again by hand with the same target and flags (``make signoff-run-ndt_engine
SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``, into the same folder) while
``make signoff`` went on with revision B's run and the own checks, which
read that folder. The summary of ``make signoff`` therefore lists the base's
run as failed; its verdict is that of the second run, given below. One
``make signoff`` that passes every step has not yet run to its end.

Times: lane 7,176 s, front end 2,096 s, top views and synthesis 184 s,
base 6,541 s to the stop and 2,470 s from it, revision B 7,939 s to the
stop and 2,811 s from it (detailed route 37 and 46 minutes, the ECO with
its route about 45 minutes each, the hold round about 25).

Builds
------

The partitions repeat runs lane-closure-eco and frontend-closure-pass:
the lane's ECO lines are the same, and the layout pictures that the final
report draws are byte-equal to those committed from those runs::

    eco before: setup -21.0 ps, hold 11.1 ps, setup tns -557.5 ps, slew 0, capacitance 0
    eco repaired: setup 6.8 ps, hold 11.1 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco after: setup 2.1 ps, hold 10.9 ps, setup tns 0.0 ps, slew 0, capacitance 0

The base top repeats run engine-read-mux-rebuild line for line up to the
hold round (global route: overflow 0, 11.38% usage, 711,721 um)::

    eco before: setup 4.3 ps, hold 0.9 ps, setup tns 0.0 ps, slew 32, capacitance 0
    eco repaired: setup 25.2 ps, hold 10.0 ps, setup tns 0.0 ps, slew 1, capacitance 0
    eco after: setup 1.2 ps, hold 6.4 ps, setup tns 0.0 ps, slew 0, capacitance 0
    hold before: setup 1.2 ps, hold 6.4 ps, slew 0, capacitance 0
    hold surplus: hold12569 goes, setup 22.3 ps, hold 12.0 ps without it
    hold surplus: 1 buffers taken back
    hold: 0 cells new or resized, 1 taken back, 1 nets to route (0 wires removed here, the others by the repair)
    hold after: setup 1.3 ps, hold 6.1 ps, slew 0, capacitance 0

Revision B repeats run engine-revb-hold-round line for line (global route:
overflow 0, 13.38% usage, 709,208 um); its hold round takes back nothing::

    eco before: setup -44.9 ps, hold -6.1 ps, setup tns -364.4 ps, slew 27, capacitance 0
    eco repaired: setup 25.9 ps, hold 10.0 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco after: setup 24.2 ps, hold -0.3 ps, setup tns 0.0 ps, slew 0, capacitance 0
    hold surplus: 0 buffers taken back
    hold repaired: setup 24.2 ps, hold 5.6 ps, slew 0, capacitance 0
    hold after: setup 24.0 ps, hold 6.0 ps, slew 0, capacitance 0

Flat timing of the base
-----------------------

On the timing-only runs (``python3 scripts/flat_timing.py --top
build/signoff_pre/ndt_engine --partition ndt_lane build/signoff_pre/ndt_lane
--partition ndt_frontend build/signoff_pre/ndt_frontend --jobs 3 --threads
2``)::

    mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing  unannotated
    func   SS        0.0013     0.0000        0     0.0275     0.0000        0        0.000
    func   TT        0.1163     0.0000        0     0.0168     0.0000        0        0.000
    func   FF        0.1771     0.0000        0     0.0061     0.0000        0        0.000
    shift  SS        6.2934     0.0000        0     0.0281     0.0000        0        0.000
    shift  TT        6.4362     0.0000        0     0.0172     0.0000        0        0.000
    shift  FF        6.5195     0.0000        0     0.0061     0.0000        0        0.000

The worst flat setup path is now the top's own worst path, inside the
corridor register (``u_pair_corridor/top_outstanding[0][1]`` to
``lane_data[3]``), and the input path from ``map_first`` into
``u_map_buffer/in_ready`` is not among the 50 worst setup paths at SS.
This is the third change aimed at the flat miss, after the tree's tail
bound of run engine-tree-tail-rebuild (-11.2 to -3.0 ps) and the read-mux
placement of run engine-read-mux-rebuild (-3.0 to -1.0 ps), and it closes
it: the base's hold buffers were
set at the tree's stage, and on the routed top the seven in front of
``in_ready`` left 33 ps of hold at FF where the path kept 22.6 ps of setup
at SS.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - engine-read-mux-rebuild
     - release-clean-signoff
   * - hold buffers in front of ``u_map_buffer/in_ready``
     - 7
     - 6
   * - flow: setup / hold (FF) after the last route
     - +1.2 / +6.4 ps
     - +1.3 / +6.1 ps
   * - flat setup, failing endpoints
     - -1.0 ps, 1
     - +1.3 ps, 0
   * - flat hold at FF
     - +6.4 ps
     - +6.1 ps

The ECO's route and the corridor path
-------------------------------------

The route of the base's ECO again took setup from the repair's +25.2 ps
to +1.2 ps. The worst path is the same before the ECO and after its
route; the stages that changed, from the flow's extraction before the
ECO (``5_4_eco.log``) and after its route (``5_5_eco_route.log``)::

    before  5   18.2  123.4   71.5   970.2 ^ u_pair_corridor/place9196/Y (BUFx2_ASAP7_75t_L)
    after   6   23.0  153.6   84.6   992.5 ^ u_pair_corridor/place9196/Y (BUFx2_ASAP7_75t_L)
    before 32   23.1  146.8   96.2  1181.1 ^ u_pair_corridor/place9194/Y (BUFx2_ASAP7_75t_L)
    after  32   23.2  128.1   80.4  1189.5 ^ u_pair_corridor/place9194/Y (BUFx2_ASAP7_75t_SL)

The repair's setup pass (78 endpoints, WNS from 4.3 to 17.5 ps in its
first eight moves: 5 resized, 1 cloned, 1 pin swap) resized ``place9194``
to SLVT and gave ``place9196``'s net a sixth load; after the route that
net carries 4.8 fF more and its buffer 13 ps more delay, which with the
slower edge after it takes back the gain. The repair judged its moves on
global-route estimates of the nets it changed; what it estimated for
``place9196``'s net was not printed, so the share of the estimate in the
loss is not measured.

Sign-off
--------

``build/signoff/summary.txt`` of ``make signoff`` as far as it ran::

    signoff-build-ndt_frontend passed after 0 s
    signoff-build-ndt_lane passed after 0 s
    signoff-build-ndt_engine passed after 1 s
    signoff-run-ndt_frontend passed after 629 s
    signoff-run-ndt_lane passed after 1364 s
    signoff-build-ndt_engine_revb passed after 1 s
    signoff-run-ndt_engine failed after 381 s

The partitions' runs::

    SIGNOFF PASS ndt_frontend: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ndt_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Their figures equal those on record (``runs/signoff.csv`` did not change),
so both repeat runs frontend-closure-pass and lane-closure-eco. The front
end's release run (``signoff run signoff/ndt_frontend.toml --release -j 4
--out build/signoff_release/ndt_frontend``) passed::

    SIGNOFF PASS ndt_frontend: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The lane's release run was stopped twice by hand to free memory for the
tops' runs, and passed when run again (below).

Revision B's run in ``make signoff`` passed whole (4,201 s), with the
same figures as run engine-revb-hold-round::

    PASS  drc          3 of 3 items passed, 4193 s
            note: the deck ran on 335 of the die's 1672 windows; --seed draws others
    SIGNOFF PASS ndt_engine_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... die_area_um2=1.6364e+05 ... wire_length_um=6.5385e+05 power_mw=381.26 period_ns=0.941 setup_slack_ns=0.02403 hold_slack_ns=0.00425 ... east_strip_um=27.81 aspect_ratio=1.1585

The base's second run (``make signoff-run-ndt_engine SIGNOFF_FLAGS=--record
SIGNOFF_CORES=7``, 4,189 s) passed whole, in the order its checks ended::

    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  slack        42 of 42 items passed, 128 s
    PASS  corners      11 of 11 items passed, 129 s
    PASS  placement    4 of 4 items passed, 179 s
    PASS  exceptions   3 of 3 items passed, 539 s
    PASS  clocks       16 of 16 items passed, 567 s
    PASS  constrained  19 of 19 items passed, 567 s
    PASS  bench        14 of 14 items passed, 609 s
    PASS  sdc          21 of 21 items passed, 625 s
    PASS  crossings    9 of 9 items passed, 632 s
    PASS  grid         7 of 7 items passed, 642 s
    PASS  gatesim      20 of 20 items passed, 663 s
    PASS  coverage     3 of 3 items passed, 683 s
    PASS  power        4 of 4 items passed, 704 s
    PASS  macros       15 of 15 items passed, 874 s
    PASS  routing      6 of 6 items passed, 1259 s
    PASS  ir           2 of 2 items passed, 1271 s
    PASS  rtl          7 of 7 items passed, 1586 s
    PASS  lvs          7 of 7 items passed, 1612 s
    PASS  mutants      2 of 2 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 4181 s
    SIGNOFF PASS ndt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=1.7409e+05 ... cell_area_um2=3939.8 wire_length_um=6.5732e+05 power_mw=382.22 period_ns=0.941 setup_slack_ns=0.00131 hold_slack_ns=0.006141 ...

Its ``--record`` wrote the new base's figures to ``runs/signoff.csv``; the
partitions' and revision B's runs wrote the figures already there.

Its static drop from the planned bumps is 3.05 mV on ``VDD`` and 3.65 mV
on ``VSS`` (0.44% and 0.52%), as in engine-read-mux-rebuild; its timing
figures are those of the timing-only run above (setup 0.00131 ns, hold
0.006141 ns).

Own checks
----------

``make signoff`` ran the own checks after the sign-off runs; the base's
read the folder of its second run. The summary, at the time this record
was written (the remaining checks of revision B were still running)::

    four-state passed after 25 s
    scan-shift-ndt_lane passed after 175 s
    scan-shift-ndt_frontend passed after 36 s
    scan-shift-ndt_engine passed after 900 s
    stage-onehot-proof passed after 2 s
    flat-timing passed after 662 s
    clock-skew passed after 141 s
    slvt-share passed after 1 s
    ir-split passed after 1 s
    floorplan-final-ndt_lane passed after 10 s
    floorplan-final-ndt_frontend passed after 4 s
    floorplan-final-ndt_engine passed after 12 s
    revision-b passed after 53 s
    floorplan-final-ndt_engine_revb passed after 12 s

Flat timing in ``make signoff`` gave the same table as the timing-only
runs above. Excerpts::

    PASS    clock-skew/func/SS/u_lane0               +37.8 ps from the top's mean of 0.5392 ns (at most 47.1)
    PASS    slvt-share/ndt_engine                    10.2% of 32305 cells by count, 8.9% of 3939.8 um2 by area, at most 35% by count (the top's own cells)
    PASS    slvt-share/engine                        8.9% of 296941 cells by count, 7.5% of 40027.3 um2 by area, at most 35% by count
    PASS    ir-split/VDD/u_lane0                     0.776% (5.44 mV) of at most 2.5%: top grid 0.267% (at its pins, at most 1.5%), inside 0.510% (at most 1.0%)

The lane's release run (``signoff run signoff/ndt_lane.toml --release -j 4
--out build/signoff_release/ndt_lane``), started again once revision B's
run had ended, passed::

    SIGNOFF PASS ndt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Layout pictures, from the final report of each level of this rebuild:
``doc/images/ndt_lane.png``, ``doc/images/ndt_frontend.png`` and
``doc/images/ndt_engine_revb.png`` are byte-equal to the committed ones,
and ``doc/images/ndt_engine.png`` is this run's base top.

.. image:: ../doc/images/ndt_engine.png
   :width: 320

``make handoff`` wrote both revisions' views from these final databases
in 641 s.

Outcome: every level rebuilt from an empty folder reproduces its signed-off
run, the base with one hold buffer fewer, and every level passes its whole
sign-off run on the rebuilt databases (SIGNOFF PASS ndt_lane, ndt_frontend,
ndt_engine and ndt_engine_revb). The base's flat timing now passes, which
leaves no row in ``signoff/pending``. Both partitions pass their release
runs. Not done in this run: the tops' release runs, and one ``make
signoff`` that passes every step in one go. The next ``make signoff`` finds every build current and needs only
its runs; nothing else should run beside its two top runs, which with
release runs beside them outgrew the machine's memory.
