engine-eco-slew-clock
=====================

The top's ECO stage run again on the routed database of run
engine-closure-pass (``make top-final TOP_CORES=8``, which redid only the
ECO and final stages), with three changes to ``flow/ndt_engine/eco.tcl``
that the sign-off of that run called for (commit "Top ECO stage: 35% slew
margin ..."):

- a slew margin of 35% in the repair instead of 20%, since the six slew
  pins over 320 ps at SS had read at most 254 ps in the ECO's extraction
  and came out up to 1.43 times slower after its new route of every net;
- 35 ps more setup uncertainty at the front end's clock pin for the repair
  alone (``flow/ndt_engine/eco_constraints.tcl``), since flat timing read
  four paths into the front end 16 to 33 ps worse than its view;
- removal of the first of two group clock buffers that stand side by side
  (0.3 to 0.6 um apart, the first driving only the second) where the
  second drives register clock pins. One such pair exists, clkgroup_110
  and clkgroup_43, and u_vox_buffer/skid_data[143] hung behind it alone,
  60.1 ps after the port registers' mean at SS. The other 13 pairs of the
  tree script's second split pass drive tree buffers, feeds or dummy loads
  and were kept.

ECO lines (``build/ndt_engine/logs/5_4_eco.log``, ``5_5_eco_route.log``)::

    eco before: setup -33.0 ps, hold -3.0 ps, setup tns -139.9 ps, slew 16, capacitance 0
    eco: 1 redundant clock buffers: clkgroup_110
    [INFO RSZ-0026] Removed 1 buffers.
    [INFO RSZ-0039] Resized 11 instances.
    [INFO RSZ-0038] Inserted 398 buffers in 266 nets.
    [INFO RSZ-0051] Resized 21 instances: 7 up, 0 up match, 0 down, 14 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco repaired: setup 10.6 ps, hold 10.4 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 441 cells new, resized or moved, 32995 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco after: setup -5.6 ps, hold 6.0 ps, setup tns -7.5 ps, slew 0, capacitance 0

The setup of -33.0 ps before the repair is the front end's input paths
under the added uncertainty; 21 resized cells gave them the margin.

Sign-off of the three items that had failed (``signoff run
signoff/ndt_engine.toml --only clocks,electrical,slack -j 4 --out
build/signoff/ndt_engine_s8q``)::

    FAIL  electrical   19 of 20 items passed, 158 s
            fail pending/*: nothing fails under the pending row ndt_engine:electrical: remove the row
    FAIL  slack        41 of 42 items passed, 158 s
            fail setup/func/SS: -0.005595 ns (at least 0), u_pair_corridor/top_outstanding[0][3]$_SDFF_PN0_/QN to u_map_buffer/head_data[126]$_DFFE_PP_/D; 3 of 9199 endpoints miss, by 0.007513 ns in all
    FAIL  clocks       16 of 17 items passed, 440 s
            fail pending/*: nothing fails under the pending row ndt_engine:clocks: remove the row

Before and after, at SS unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-closure-pass
     - engine-eco-slew-clock
   * - pins over the slew limit (SS / TT)
     - 6 / 1, worst 364.2 ps
     - 0 / 0, worst 291.8 ps (u_scan_buffer/_3660_/B)
   * - worst port register from the mean, core_clk (SS / TT / FF)
     - 60.1 / 50.5 / 44.4 ps (skid_data[143])
     - 46.2 / 39.4 / 37.2 ps (u_scan_buffer/macro_write_data[251]), bound 47.05
   * - setup, worst / endpoints missing
     - +11.6 ps / 0
     - -5.6 ps / 3 (TNS -7.5 ps)
   * - hold at FF
     - +7.1 ps
     - +5.3 ps
   * - cells changed by the ECO
     - 143
     - 441

Diagnosis of the setup miss: the path runs from a corridor register through
the refill logic into the map buffer's enable tree, where the repair had
added two slew buffers (``u_map_buffer/wire20147``, ``wire20148``, 79 ps
together); with a 70 ps later launch than capture clock, the path read
+10.6 ps or more in the repair and -5.6 ps after the new route of every
net, a loss of 16.2 ps. The previous ECO run had lost nothing on its worst
path (+11.1 to +11.6 ps), so the loss is the new route's, on nets that the
repair changed and timed by global route.

Not run on this database: the rest of the sign-off, flat timing and the
own checks, since the database was replaced by the next ECO run.

Fix for the next run: the top's repair keeps 25 ps of setup margin instead
of the partitions' 10 ps, above the 16.2 ps lost here. The clock margin
left (0.9 ps at SS on macro_write_data[251]) is thin against the new
route, and is read again in the next run's sign-off.
