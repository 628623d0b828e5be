engine-eco-margin
=================

The top's ECO stage run once more on the routed database of run
engine-closure-pass (``make top-final TOP_CORES=8``, ECO and final stages
only), with the repair's setup margin raised from 10 to 25 ps on top of the
changes of run engine-eco-slew-clock, since that run had lost 16.2 ps on its
worst path between the repair and the extraction of its new route.

ECO lines (``build/ndt_engine/logs/5_4_eco.log``, ``5_5_eco_route.log``)::

    eco before: setup -33.0 ps, hold -3.0 ps, setup tns -139.9 ps, slew 16, capacitance 0
    eco: 1 redundant clock buffers: clkgroup_110
    [INFO RSZ-0038] Inserted 398 buffers in 266 nets.
    [INFO RSZ-0040] Inserted 6 buffers.
    [INFO RSZ-0051] Resized 76 instances: 19 up, 0 up match, 0 down, 57 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco repaired: setup 25.6 ps, hold 10.4 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 494 cells new, resized or moved, 32906 nets to route again
    Total         10120680       1175534           11.62%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    eco after: setup -9.3 ps, hold 2.0 ps, setup tns -188.4 ps, slew 0, capacitance 0

Sign-off of clocks, electrical and slack (``signoff run
signoff/ndt_engine.toml --only clocks,electrical,slack -j 4 --out
build/signoff/ndt_engine_s8r``)::

    FAIL  slack        41 of 42 items passed, 182 s
            fail setup/func/SS: -0.009253 ns (at least 0), u_pair_corridor/top_outstanding[0][3]$_SDFF_PN0_/QN to u_pair_corridor/lane_data[55]$_DFF_P_/D; 32 of 9199 endpoints miss, by 0.1884 ns in all
    FAIL  electrical   19 of 20 items passed, 182 s
            fail pending/*: nothing fails under the pending row ndt_engine:electrical: remove the row
    OPEN  clocks       15 of 16 items passed, 502 s
            fail port_skew/func/SS/core_clk: 0.050229 ns (at most 0.04705), u_scan_buffer/macro_write_data[251]$_DFFE_PP_/CLK at 0.575, mean 0.5248; 2 of 1099 port registers over

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - engine-closure-pass
     - engine-eco-slew-clock
     - engine-eco-margin
   * - repair's setup margin
     - 10 ps
     - 10 ps
     - 25 ps
   * - setup in the repair / after the new route
     - +11.1 / +11.6 ps
     - +10.6 / -5.6 ps
     - +25.6 / -9.3 ps
   * - endpoints missing setup, TNS
     - 0
     - 3, -7.5 ps
     - 32, -188.4 ps
   * - hold at FF
     - +7.1 ps
     - +5.3 ps
     - +2.0 ps
   * - worst port register from the mean (SS)
     - 60.1 ps, 1 over
     - 46.2 ps, 0 over
     - 50.2 ps, 2 over
   * - pins over the slew limit (SS), worst
     - 6, 364.2 ps
     - 0, 291.8 ps
     - 0, 268.1 ps
   * - cells changed by the ECO
     - 143
     - 441
     - 494

Diagnosis. The repair met its margin and the new route took 34.9 ps off the
worst path, more than the 16.2 ps of the run before. The worst path again
starts at ``u_pair_corridor/top_outstanding[0][3]``, whose clock arrives 55
ps after its capture register's, and ends through a chain of four buffers
of fanout 32 each (``place9283`` to ``place9280``, 300 ps) on the
corridor's lane_data select. The port register macro_write_data[251] moved
from 46.2 to 50.2 ps after the mean with no change to its tree. The top's
ECO stage removes every signal and clock wire after the repair and routes
the block again from new guides, so the whole block, its clock nets
included, takes a new route, and timing and clock arrivals move by tens of
picoseconds between the repair and sign-off. A larger margin does not
converge against that: the ECO cannot be judged before its route.

Outcome: the 25 ps margin is not kept as a fix (it stays in the ECO script
until the next change of the stage, which this record explains). The next
step is an ECO that keeps the routed wires of the nets it does not change,
so that only its own nets are routed again; an extraction in the same
session rewrites the wires (see ``flow/common/eco_route.tcl``), so the
extraction has to be read from a session of its own. Until then the
database of this run is the top's latest, and neither it nor the two runs
before passes ``slack`` and ``clocks`` together.

Trial on a copy: a route that keeps the wires
---------------------------------------------

To see whether the detailed router keeps the wires that it finds, a copy
of this run's routed database before the ECO (``5_3_fillcell.odb``) was
loaded in a session of its own, its fill removed, the wires of 300 signal
nets (every hundredth) removed, and ``detailed_route`` run with the ECO
route's settings at eight threads, without any extraction in the session::

    INCR unrouted 300 nets
        Completing 10% with 13 violations.
    [INFO DRT-0199]   Number of violations = 198.
    [INFO DRT-0199]   Number of violations = 0.
    INCR drt 3528 s, violations 0

Comparing the result with the input, 33,802 of 33,909 routed nets kept
their wire length exactly and 107 changed, among them the 300 that were
routed again. The router keeps existing wires, so an ECO route can leave
every net that the repair does not touch as it is; it took as long as a
full route (59 minutes), because it walks the whole block. The M2 patches
that an extraction drops (``flow/common/eco_route.tcl``) were not part of
the trial, so the extraction must stay out of the session that writes the
database. This was a trial on a copy with a script outside the
repository; no flow file uses it yet.

Flat timing of this database, from the check-only sign-off run's layout
and extraction (``python3 scripts/flat_timing.py --top
build/signoff/ndt_engine_s8p --out build/checks/flat_timing_eco --jobs 3
--threads 2``)::

    func   SS       -0.0112    -0.2044       35     0.0194     0.0000        0        0.000
    func   FF        0.1627     0.0000        0     0.0020     0.0000        0        0.000

The worst path still runs from ``u_scan_buffer/select_pair[0]`` into the
front end, now through ``sbuf_rd_data[10]``: its last gate,
``u_scan_buffer/_5718_`` (NAND2x2), stands about 115 um from its pin and
drives 16.5 fF with a 116.5 ps slew, and the hold buffer behind the pin
inside the front end (``u_frontend/hold2958``, HB4xp67) then takes
129.8 ps. The front end's view does not carry that dependence on the input
slew, so the 35 ps of uncertainty that the ECO repair added at the front
end's clock pin did not reach these paths; the other 34 endpoints are the
top's own corridor paths. Revision B, whose read-mux gates are set by their
pins, passes flat timing at every corner (run engine-revb-read-mux), which
points to the same placement of the read mux in the base.

Not run on this database: the rest of the sign-off and the own checks.
