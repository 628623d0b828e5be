engine-revb-tree-tail-rebuild
=============================

Revision B rebuilt from its clock tree stage on the placement of run
engine-revb-read-mux, with the tree's tail bound (run engine-tree-tail) and
the ECO stage that keeps the clock nets' wires and removes a group buffer
in front of a single late register: ``make revb-final REVB_CORES=6``,
stages cts to final, then a check-only sign-off of ``clocks``,
``electrical`` and ``slack`` (``--out build/signoff/ndt_engine_revb_s9``).
The ECO stage was started again by hand once its extraction had begun, as
in run engine-tree-tail-rebuild. ``make revb-frozen`` afterwards wrote the
same frozen table (3,166 restitched scan links).

The tree repeats the trial of run engine-tree-tail exactly (same log
lines). Global route repair: worst setup +3.4 ps (-15.0 ps in run
engine-revb-read-mux), overflow 0.

ECO::

    eco before: setup -44.9 ps, hold -26.8 ps, setup tns -364.4 ps, slew 27, capacitance 0
    eco: clkgroup_44 drives only u_vox_buffer/skid_data\[191\]$_DFFE_PN_, 52.2 ps after the mean
    eco: clkgroup_46 drives only u_vox_buffer/head_data\[255\]$_DFFE_PP_, 68.4 ps after the mean
    eco: 2 redundant clock buffers: clkgroup_44 clkgroup_46
    eco repaired: setup 20.8 ps, hold 10.0 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 563 nets keep their wires, 34647 nets have none and are routed again (31967 of them removed here, the others by the repair)
    [INFO DRT-0199]   Number of violations = 6327.
    [INFO DRT-0199]   Number of violations = 0.
    eco after: setup 21.3 ps, hold -14.3 ps, setup tns 0.0 ps, slew 0, capacitance 0

Sign-off, check-only::

    FAIL  electrical   19 of 20 items passed, 173 s
            fail pending/*: nothing fails under the pending row ndt_engine_revb:electrical: remove the row
    FAIL  slack        41 of 42 items passed, 173 s
            fail setup/func/SS: -0.007625 ns (at least 0), map_first to u_map_buffer/in_ready$_SDFF_PN0_/D; 2 of 9199 endpoints miss, by 0.01369 ns in all
    OPEN  clocks       15 of 16 items passed, 472 s
            fail port_skew/func/SS/core_clk: 0.052218 ns (at most 0.04705), u_vox_buffer/head_data[190]$_DFFE_PP_/CLK at 0.6153, mean 0.563; 8 of 1097 port registers over
    figures: period_ns=0.941 setup_slack_ns=-0.007625 hold_slack_ns=0.0037

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - engine-revb-read-mux
     - engine-revb-tree-tail-rebuild
   * - sign-off setup, endpoints missing
     - +23.0 ps, 0
     - -7.6 ps, 2
   * - sign-off hold (FF)
     - +7.9 ps
     - +3.7 ps
   * - port registers over 47.05 ps, worst
     - 24, 62.2 ps
     - 8, 52.2 ps
   * - slew pins over the limit
     - 1 (325.8 ps)
     - 0
   * - worst clock slew at a clock pin (TT)
     - 32.2 ps
     - 45.1 ps

Diagnosis. The setup miss is an input path: ``map_first`` reaches
``u_map_buffer/in_ready``, whose clock arrives 62 ps before the registers'
mean (0.501 ns against 0.563 ns) behind two group buffers of one load each
(``clkgroup_80``, ``clkgroup_7``), through eight hold buffers on the
input's shared path, two of them from the ECO's hold repair. The ECO's
repair read +20.8 ps on the same database and its route kept the clock
wires, so the difference lies in the constraints rather than the route: the
ECO session reads the constraints, which choose the reference register of
the port delays (``at_mean_arrival``), before it reads the extraction. A
session on this run's final database and the flow's extraction, reading the
ECO's constraints once before and once after the extraction (a script
outside the repository), shows it::

    read before: u_map_buffer/in_ready$_SDFF_PN0_/D  setup  21.99 (MET)
                 u_map_buffer/head_data[10]$_DFFE_PP_/D  hold  -14.31 (VIOLATED)
    read after:  u_map_buffer/in_ready$_SDFF_PN0_/D  setup  -4.82 (VIOLATED)
                 u_map_buffer/head_data[10]$_DFFE_PP_/D  hold  7.93 (MET)

Read before, the reference register is ``u_map_buffer/in_ready`` itself at
570.2 ps; read after, ``u_scan_buffer/macro_write_data[49]`` at 597.0 ps,
26.8 ps later. The ECO's own report after the route, which reads its
constraints the same way, showed the same -14.3 ps of hold at the map
inputs, where sign-off reads +3.7 ps. The port registers still
over the bound are the vox buffer's ``head_data`` 186 to 193 and the
result path's (52.2 ps at most): the vox buffer's gated tree is balanced
to its own latest register and its clock gate's feed then sets its mean,
so that tree's late end stays after the mean of all registers.

Outcome: slew is closed (``ndt_engine_revb:electrical`` removed); the
slack and clocks rows of revision B carry these figures. The ECO's sessions
now read their constraints again once the extraction is read
(``flow/ndt_engine/eco_read_spef.tcl``), and they remove a group clock
buffer whose registers all sit more than 35 ps after the mean, not only a
buffer of one register. On a copy of this run's routed database, the ECO
session with both changes (repair only, not routed)::

    eco before: setup -44.9 ps, hold -6.1 ps, setup tns -364.4 ps, slew 27, capacitance 0
    eco: clkgroup_42 drives 5 registers, each at least 53.8 ps after the mean
    eco: clkgroup_43 drives 3 registers, each at least 52.8 ps after the mean
    eco: clkgroup_44 drives 1 registers, each at least 52.2 ps after the mean
    eco: clkgroup_46 drives 1 registers, each at least 68.4 ps after the mean
    eco repaired: setup 25.9 ps, hold 10.0 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 605 cells new, resized or moved, 33316 nets to route again

against hold -26.8 ps before the repair, +20.8 ps after it and 1,397
changed cells in this run. The two group buffers are the ones in front of
the eight port registers over the bound. Neither change has been routed or
signed off yet.
