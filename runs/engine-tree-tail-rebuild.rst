engine-tree-tail-rebuild
========================

The base top rebuilt from its clock tree stage on the placement of run
engine-closure-pass, with the tree's tail bound of run engine-tree-tail and
the ECO stage that keeps the clock nets' wires (run engine-eco-keep-wires):
``make top-final TOP_CORES=6``, stages cts to final, and a check-only
sign-off of ``clocks``, ``electrical`` and ``slack`` (``signoff run
signoff/ndt_engine.toml --only clocks,electrical,slack -j 4 --out
build/signoff/ndt_engine_s9``), then flat timing on that run's layout and
extraction (``python3 scripts/flat_timing.py --top
build/signoff/ndt_engine_s9 --out build/checks/flat_timing_s9 --jobs 3
--threads 2``). The ECO stage was started again by hand once its
extraction had begun, so that it ran with the stage's scripts as committed
after this run's start (``flow/ndt_engine/eco_route.tcl`` and the router's
command line in ``Makefile.top.mk``).

Tree (``4_1_cts.log``)::

    post_cts: clknet_0_core_clk_regs pass 1, registers from 433.5 to 631.0 ps, target 596.0 ps, 73 delay buffers
    post_cts: clknet_0_core_clk_regs pass 2, registers from 581.1 to 630.4 ps, target 596.0 ps, 0 delay buffers
    post_cts: u_map_buffer/gated_clk pass 1, registers from 403.1 to 532.0 ps, target 527.2 ps, 9 delay buffers
    post_cts: u_vox_buffer/gated_clk pass 1, registers from 497.6 to 608.0 ps, target 573.0 ps, 29 delay buffers

Global route repair: worst setup +0.5 ps, overflow 0 (11.58% usage).

ECO (``5_4_eco.log``, ``5_5_eco_route.log``)::

    eco before: setup -51.2 ps, hold -2.6 ps, setup tns -143.8 ps, slew 21, capacitance 0
    eco: 1 redundant clock buffers: clkgroup_110
    eco repaired: setup 11.5 ps, hold 10.1 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 677 nets keep their wires, 33265 nets have none and are routed again (32275 of them removed here, the others by the repair)
    [INFO DRT-0199]   Number of violations = 5414.
    [INFO DRT-0199]   Number of violations = 0.
    eco after: setup 11.8 ps, hold 9.7 ps, setup tns 0.0 ps, slew 0, capacitance 0

"eco before" and "repaired" carry the ECO's 35 ps of extra setup
uncertainty at the front end's clock pin; the worst path before the repair
ran from ``u_scan_buffer/select_pair[0]``, whose clock the tail bound
delays by two balance buffers, to ``sbuf_rd_data[30]``. The repair did not
reach its 25 ps margin. The route took 1 h 30 min at six threads and did
not stop.

Sign-off, check-only::

    PASS  electrical   19 of 19 items passed, 203 s
    FAIL  slack        42 of 43 items passed, 203 s
            fail pending/*: nothing fails under the pending row ndt_engine:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 507 s
            fail pending/*: nothing fails under the pending row ndt_engine:clocks: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.012937 hold_slack_ns=0.007502

The two rows are removed; a second check-only run with the new
``signoff/pending`` is ``build/signoff/ndt_engine_s9b``.

Flat timing::

    func   SS       -0.0030    -0.0038        3     0.0097     0.0000        0        0.000
    func   TT        0.0997     0.0000        0     0.0131     0.0000        0        0.000
    func   FF        0.1508     0.0000        0     0.0103     0.0000        0        0.000

The worst path again runs from ``u_scan_buffer/select_pair[0]`` into the
front end, through the read-mux gate ``u_scan_buffer/_5517_`` (NAND2x2,
16.6 fF, 129.6 ps slew) and the front end's hold buffer behind
``sbuf_rd_data`` (130.6 ps); the next is an input path from
``map_data[71]`` (-0.8 ps).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - engine-eco-margin
     - engine-tree-tail-rebuild
   * - setup in the repair / after the ECO's route (flow)
     - +25.6 / -9.3 ps
     - +11.5 / +11.8 ps
   * - sign-off setup, endpoints missing
     - -9.3 ps, 32
     - +12.9 ps, 0
   * - sign-off hold (FF)
     - +2.0 ps
     - +7.5 ps
   * - worst port register from the mean
     - 50.2 ps, 2 over
     - 37.8 ps, 0 over
   * - worst clock slew at a clock pin (TT)
     - not read
     - 25.5 ps
   * - flat setup (SS)
     - -11.2 ps, 35 endpoints
     - -3.0 ps, 3 endpoints
   * - slew and capacitance
     - pass
     - pass

Diagnosis. With the clock wires kept, setup after the route stayed within
0.3 ps of the repair (it had moved by -16.2 and -34.9 ps with every net
routed again), and the tail bound brought the port registers within
37.8 ps of the mean. The flat miss is the read-mux placement that revision
B has already fixed.

Outcome: the top's ``slack`` and ``clocks`` rows are removed from
``signoff/pending``. The base takes revision B's read-mux placement next,
which means a rebuild from placement. Not run on this database: the rest of
the sign-off (DRC, LVS, IR and the others) and the own checks but flat
timing.
