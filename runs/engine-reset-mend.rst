engine-reset-mend
=================

Four faults in the top's reset handling, mended in the top's own RTL
(``ndt_stream_buffer``, ``ndt_core_crossing``, ``ndt_host_interface``), and
both revisions of the top built again from the mended RTL on the signed-off
partitions. The partitions were rebuilt from an empty build folder at the
same time, since this machine held no earlier build folder.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - mend
   * - a stream beat taken at the first ``core_clk`` edge after
       ``core_rst_n`` falls
     - ``in_ready`` reset synchronously by the asynchronously asserted
       level, so it held its 1 until that edge
     - ``in_ready`` cleared asynchronously; the clock gate's force input
       reads a registered copy of the level
   * - after a 5 ns core reset the status handshake runs one request out
       of step and a DONE report is lost
     - the reset dropped ``message_request`` without waiting for its
       acknowledge, which could then close the first request after the
       reset
     - the sender acts on ``core_resetting`` and lets an open request close
       on its own acknowledge; it drops it only with the fabric in reset
       too, and then waits until ``fabric_resetting`` has read 0 twice
   * - the status snapshot changes while the fabric can still take it
     - the snapshot reloaded in every cycle of a core reset
     - follows from the mend above: the snapshot loads only while the
       handshake is idle and no withdrawn request can be taken
   * - a fabric reset inside the setup window of a write's last edge can
       leave a register partly written
     - ``commit = rst_n & ...`` and ``error_owed`` used the asynchronous
       assertion as an enable
     - commit, ``error_owed`` and both senders' resets read
       ``fabric_resetting``; a transfer accepted before the reset is
       decided as without it and answered OKAY (``committed``), or ERROR
       when refused

The same cause was looked for elsewhere. The START and SCAN_LOAD senders
could raise a request while a core receiver that had left reset before it
saw their withdrawal acknowledged it as stale: START and SCAN_LOAD writes
are now refused for a cycle after CORE_RESET falls and for the first cycle
after the fabric reset (specification, section Crossings, gives the timing
of each sender). The result port's ``res_valid`` still falls at the first
edge after a core reset's assertion: a beat taken at that edge was complete
before the reset and puts nothing into the core.

Tests before and after
----------------------

Each test was run on the RTL before its mend and after it (Verilator, the
sign-off command's flags):

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - test or check
     - before its mend
     - after
   * - ``test=core_reset_ready``
     - fails at all 24 placements: ``map_ready 1 at core_clk edge 1 of the
       core reset, 0.641 ns after core_rst_n fell, so the beat on the port
       was taken``
     - passes (commit aa97563)
   * - ``test=status_reset``
     - DONE lost at 3 of 120 positions at 1.0/2.5 ns and 8 of 120 at
       0.941/2.823 ns: ``STATUS reads 00003d01 ... where 00003e02 was due
       for START SEQ 3e``, then ERROR on the next writes
     - passes (commit 8bd5d30)
   * - ``make status-hold``
     - 5 of 6 tests fail, for example ``message_scan_count changed 0x1 ->
       0x0 ... with message_request 0, stage1 1, stage2 1``
     - 6 of 6 pass (commit 8bd5d30 but for ``fabric_reset``'s bench, which
       needs the host mend)
   * - ``test=fabric_reset``
     - ``write whose wait cycle meets a fabric reset: got ERROR, expected
       OKAY`` and the same for a read
     - passes (commit f271d50)
   * - ``make reset-enables``
     - 27 registers, among them ``error_owed``, the pose, constant and
       sequence registers through ``commit``, and the stream buffers'
       registers through the clock gate's force input; 15 remain after
       the stream buffer's mend
     - passes, 110 registers without reset examined (commit f271d50)

On the mended RTL all 12 bench runs pass, and the sign-off command's
function checks pass (``signoff run signoff/ndt_engine.toml --only
lock,design,bench,coverage,mutants``): 99.6% of lines and 99.0% of
branches, 29 of 30 mutants and 17 of 20 in control logic caught, with the
same survivors as before the mends. ``make four-state`` passes its four
runs. The early constraint run on the new netlist passes (``--early``,
exceptions, constrained, sdc).

Builds
------

The machine held no build folder, so every level was built from an empty
``build/`` at the fixed thread counts (lane 8, front end 4, base top 8,
revision B 6). The partitions ran at commit 93cc36a's flow, which the
mends do not touch; the top's netlist was written from the mended RTL
(``make top-netlist``, 6 cells with an asynchronous reset: the four flops
of the reset synchronizers and the two ready registers). Revision B was
built beside the base from the base's netlist and views, as in run
release-clean-signoff::

    make lane-final || make frontend-final
    make top-netlist; make top-views
    make signoff-build-ndt_engine || make signoff-build-ndt_engine_revb

Both partitions repeat their signed-off runs line for line (the lane's ECO
stage prints ``eco before: setup -21.0 ps`` and ``eco: 85 cells new,
resized or moved, 59418 nets to route again``, as in run
lane-closure-eco), and both pass their whole sign-off runs again
(SIGNOFF PASS ndt_frontend, SIGNOFF PASS ndt_lane).

The base top, flow figures (``3_5_place_dp.log``, ``4_1_cts.log``,
``5_1_grt.log``, ``5_4_eco.log``, ``5_5_eco_route.log``,
``5_7_hold.log``)::

    placement: worst slack max 37.80
    tree: worst slack max 0.76, worst slack min 13.70, 7438 hold buffers
    global route: overflow 0 (11.34% usage, 710,267 um), worst slack max 1.39, 133 hold buffers
    detailed route: Number of violations = 0
    eco before: setup -0.2 ps, hold 3.9 ps, setup tns -0.2 ps, slew 22, capacitance 0
    eco: 2 redundant clock buffers: clkgroup_98 clkgroup_103
    eco repaired: setup 25.1 ps, hold 10.5 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco after: setup 29.6 ps, hold 6.3 ps, setup tns 0.0 ps, slew 0, capacitance 0
    hold repaired: setup 29.6 ps, hold 6.3 ps, slew 0, capacitance 0

The ECO's route kept all of its repair this time (+25.1 to +29.6 ps). Its
router held two M2 shorts between two long-wire repeater nets along the
keep-out's south edge for 20 iterations and cleared them in the 23rd.

Revision B, flow figures::

    global route: overflow 0 (13.37% usage, 709,929 um), worst slack max 0.68, 211 hold buffers
    eco before: setup -89.2 ps, hold -10.1 ps, setup tns -1024.0 ps, slew 25, capacitance 0
    eco repaired: setup 25.1 ps, hold 10.0 ps, setup tns 0.0 ps, slew 1, capacitance 0
    eco after: setup 14.2 ps, hold 8.0 ps, setup tns 0.0 ps, slew 1, capacitance 0
    hold surplus: u_core_reset_sync/hold14751 goes, setup 18.7 ps, hold 22.6 ps without it

Revision B's worst path after the ECO is new: the reset tree from
``u_core_reset_sync/stage2`` to the asynchronous clear of
``u_map_buffer/in_ready`` (a recovery check).

Sign-off of the tops
--------------------

Both partitions' runs of this rebuild are in ``build/signoff/ndt_lane``
and ``build/signoff/ndt_frontend`` (SIGNOFF PASS, 28 and 27 checks). The
base's whole run (``make signoff-run-ndt_engine SIGNOFF_FLAGS=--record
SIGNOFF_CORES=7``) ends ``SIGNOFF FAIL ndt_engine (not signed off): 27
passed; failed: rtl, levels``. Setup is +29.6 ps at SS and hold +6.3 ps
at FF (``setup_slack_ns=0.029626 hold_slack_ns=0.006282``); slack, clocks,
crossings, equivalence, the gate-level runs, routing, DRC (358 of 1,786
windows), LVS, IR, power, coverage and mutants pass. ``levels`` failed
because commit 3f82aea changed the corridor's RTL while the run went on
(``build/signoff/ndt_lane/report.json says PASS, but changed since:
rtl/top/ndt_pair_corridor.sv``), so the partitions' runs must be repeated
on the final RTL. ``rtl`` fails::

    FAIL  rtl          3 of 6 items passed, 1391 s
            fail outputs: 16 of 124 outputs differ from the RTL: res_data[47], res_data[48], ...
            fail registers: 681 of 3433 registers' next states differ from the RTL: u_iteration_control.finish_q, u_pair_corridor.frontend_outstanding[0], ...
            note: 53 registers of the RTL have no partner: u_pair_corridor.top_outstanding[0][0], u_pair_corridor.frontend_outstanding[3][1], ...
            note: 12 registers of the final netlist have no partner: u_pair_corridor.top_outstanding[0][0], u_pair_corridor.top_outstanding[0][1], ...

The netlist names the bits of the corridor's per-lane counts by bit and
then lane (``frontend_outstanding[1][3]``), and the RTL by lane and then
bit. For ``top_outstanding`` this was so in run release-clean-signoff too,
whose ``rtl`` check passed; for ``frontend_outstanding`` it is new. A
synthesis of the RTL of commit 93cc36a on this machine
(``make top-netlist`` in a folder of its own) names ``frontend_outstanding``
by lane and bit again, so the names of these two arrays follow unrelated
changes in the design. The points that the check's random cycles found
different are the unpaired counts and what follows from them (the finish
condition of the iteration, the result path). Commit 3f82aea declares the
counts as registers of each lane's generate block; its synthesis names
them ``g_lane[0].top_outstanding[0]`` and so on, and the bench passes on
it. The outputs that differ, ``res_data[47]`` to ``res_data[63]`` but
``res_data[62]``, have a second cause, which revision B's run shows alone::

    FAIL  rtl          6 of 7 items passed, 964 s
            fail random: 16 differences from the RTL in 64 random runs of 20000 cycles: res_data[47] in cycle 0, res_data[48] in cycle 0, ...

Synthesis merges the result register's 17 equal sign bits into
``res_data[62]`` (so it did in the synthesis of commit 93cc36a on this
machine too), so from a random start the netlist's outputs differ from the
RTL's at once. Why the check passed on the same merge in run
release-clean-signoff has not been traced. Commit 36112d4 registers only the 48-bit word and gives
the port its sign extension. Both tops must be built again from both
commits.

Revision B's run (``make signoff-run-ndt_engine_revb
SIGNOFF_FLAGS=--record``, after ``make revb-frozen`` on both final
databases) fails ``electrical`` on one pin, where the ECO stage had left
one slew miss (``eco repaired: ... slew 1``)::

    FAIL  electrical   13 of 19 items passed, 95 s
            fail slew/func/SS: 1 pins over; worst u_scan_buffer/wire11733/A 0.3689 ns (at most 0.32)

Not run on these layouts: the flat timing, clock skew, SLVT share and IR
split checks of both tops, revision B's scan shift and floorplan checks,
``make revision-b``, ``make revision-b-cost`` and ``make handoff``.
