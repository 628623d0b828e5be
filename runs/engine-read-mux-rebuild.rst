engine-read-mux-rebuild
=======================

The base top rebuilt from placement with the read mux set by the front
end's pins (``flow/ndt_engine/read_mux.tcl``, first used by revision B in
run engine-revb-read-mux), the tree's tail bound and the ECO stage that
reads its constraints again after the extraction and removes late group
buffers (run engine-revb-tree-tail-rebuild): ``make top-final
TOP_CORES=8``, stages place to final, then the whole sign-off
(``signoff run signoff/ndt_engine.toml -j 8 --out build/signoff/ndt_engine``)
and flat timing on its layout and extraction (``python3
scripts/flat_timing.py --top build/signoff/ndt_engine --out
build/checks/flat_timing --jobs 3 --threads 2``).

Placement (``3_1_place_gp_skip_io.log``, ``3_3_place_gp.log``)::

    read mux: 256 gates locked on the front end's north edge, at most 0.117 um from their pin
    read mux: 256 gates freed

Tree (``4_1_cts.log``)::

    post_cts: clknet_0_core_clk_regs pass 1, registers from 423.4 to 609.0 ps, target 574.0 ps, 118 delay buffers
    post_cts: u_map_buffer/gated_clk pass 1, registers from 469.1 to 503.1 ps, target 501.4 ps, 2 delay buffers
    post_cts: u_vox_buffer/gated_clk pass 1, registers from 475.8 to 522.9 ps, target 507.5 ps, 2 delay buffers

Global route: overflow 0 (11.38% usage, 711,721 um); repair from -41.9 to
+1.1 ps, 90 hold buffers.

ECO (``5_4_eco.log``, ``5_5_eco_route.log``)::

    eco: constraints read again after the extraction
    eco before: setup 4.3 ps, hold 0.9 ps, setup tns 0.0 ps, slew 32, capacitance 0
    eco: 0 redundant clock buffers:
    eco repaired: setup 25.2 ps, hold 10.0 ps, setup tns 0.0 ps, slew 1, capacitance 0
    eco: 670 nets keep their wires, 33719 nets have none and are routed again (32801 of them removed here, the others by the repair)
    [INFO DRT-0199]   Number of violations = 5382.
    [INFO DRT-0199]   Number of violations = 0.
    eco after: setup 1.2 ps, hold 6.4 ps, setup tns 0.0 ps, slew 0, capacitance 0

The ECO's route lost 24 ps of its repair, where the route of run
engine-tree-tail-rebuild had kept it within 0.3 ps. The new worst path
runs inside the corridor register (``u_pair_corridor/top_outstanding[0][1]``
to ``lane_data[3]``), whose nets were all routed again. The same path was
already the worst before the ECO (+4.3 ps on the first extraction), through
the corridor's enable buffers ``place9194`` to ``place9196`` (24 to 32
loads each). What the repair changed on it, and why the route took the
gain back, was not traced.

Sign-off, whole run::

    PASS  electrical   19 of 19 items passed, 153 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1725 s
    PASS  lvs          7 of 7 items passed, 2483 s
    PASS  drc          3 of 3 items passed, 5833 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ndt_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    setup/func/SS pass 0.001233 ns (at least 0), u_pair_corridor/top_outstanding[0][1]$_SDFF_PN0_/QN to u_pair_corridor/lane_data[3]$_DFF_P_/D
    port_skew/func/SS/core_clk pass 0.033523 ns (at most 0.04705), u_map_buffer/skid_data[215]$_DFFE_PN_/CLK at 0.5057, mean 0.5392; 0 of 1099 port registers over
    slew/func/TT pass 51.081 ps (at most 60), u_vox_buffer/head_data[146]$_DFFE_PP_/CLK; 0 of 3409 pins over

Flat timing::

    func   SS       -0.0010    -0.0010        1     0.0275     0.0000        0        0.000
    func   TT        0.1175     0.0000        0     0.0168     0.0000        0        0.000
    func   FF        0.1769     0.0000        0     0.0064     0.0000        0        0.000

The read-mux paths into the front end are gone from the flat misses. The
one endpoint left is the input ``map_first`` into
``u_map_buffer/in_ready`` through seven hold buffers. Sign-off times the
same path at +24.0 ps, with its input delay counted from the top's
register nearest the mean (``u_pair_corridor/lane_data[606]``). Flat
timing reads the same constraints on the whole netlist, where the lanes'
registers join the mean, and takes a lane register
(``u_lane1/u_lookup.key_1[27]``, 599.7 ps) as the reference, about 25 ps
later.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - engine-tree-tail-rebuild
     - engine-read-mux-rebuild
   * - setup in the repair / after the ECO's route (flow)
     - +11.5 / +11.8 ps
     - +25.2 / +1.2 ps
   * - sign-off setup, endpoints missing
     - +12.9 ps, 0
     - +1.2 ps, 0
   * - sign-off hold (FF)
     - +7.5 ps
     - +6.4 ps
   * - worst port register from the mean (core clock)
     - 37.8 ps, 0 over
     - 33.5 ps, 0 over
   * - worst clock slew at a clock pin (TT)
     - 25.5 ps
     - 51.1 ps
   * - static drop, worst rail
     - not run (0.49% in engine-closure-pass)
     - 0.52% (3.65 mV)
   * - flat setup (SS)
     - -3.0 ps, 3 endpoints
     - -1.0 ps, 1 endpoint
   * - wire length
     - not read
     - 657,325 um, 279,011 vias
   * - verdict
     - clocks, electrical, slack pass (check-only)
     - SIGNOFF PASS

Outcome: the base top is signed off whole. Flat timing stays open by
1.0 ps on one input path (row ``flat-timing`` in ``signoff/pending``). The
ECO's loss of setup in its route is not explained and is left for the next
change of the stage.
