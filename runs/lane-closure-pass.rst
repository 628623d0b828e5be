lane-closure-pass
=================

``ndt_lane`` rebuilt from synthesis to GDS with ``make lane-final`` at
eight threads, on the lane RTL of commit 3f9c963 (registered merge rows,
per-slot pair sums) and the flow of commit 3cf37d5 (fanout bound of 32,
M5 straps at 2.7 um, outline sized for the routed area, chains stitched
again by clock leaf, SRAM clock buffers), then signed off with
``signoff run signoff/ndt_lane.toml -j 6 --record``. The ECO stage was off.

The verdict read SIGNOFF FAIL only because three pending rows (slew,
clock slew, IR drop) no longer covered a miss; they were removed, which
leaves setup as the one open item::

    fail setup/func/SS: -0.021028 ns (at least 0), u_arithmetic.s_2[1][0]$_DFFE_PP_/QN
         to u_accumulators.sum[572]$_SDFFE_PP0P_/D; 85 of 14069 endpoints miss, by 0.5575 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - lane-base-full-pass
     - this run
   * - synthesized cells
     - 58,458
     - 57,158
   * - die (um)
     - 159.624 x 138.510
     - 159.894 x 139.050
   * - hold buffers at the tree, at global route
     - 6,058, not recorded
     - 1,165, 25
   * - utilization of the final database (floorplan check)
     - 57.1%
     - 53.5% (target 54 +- 2)
   * - flow slack at global route (ps)
     - -41.1
     - -3.4
   * - setup at SS, sign-off (ps)
     - -48.2 (133 endpoints)
     - -21.0 (85 endpoints)
   * - hold at FF, sign-off (ps)
     - +10.8
     - +11.1
   * - slew misses at SS
     - 20 (worst 340 ps)
     - 0
   * - worst clock slew at TT (ps, limit 60)
     - 60.7
     - 58.6
   * - port-register skew at SS (ps, limit 47.05)
     - not recorded
     - 31.2
   * - static drop, VDD / VSS
     - 0.79% / 1.08%
     - 0.51% / 0.49%
   * - router violations by pass
     - 22,606, 3,121, 2,446, 103, 20, 2, 2, 0
     - 22,892, 3,888, 3,122, 133, 1, 0

Times: global placement 28 minutes, detailed placement with repair 11,
tree 8, global route 14, detailed route 84.

The merge and slot-select paths of the earlier run are gone. The worst
paths now start at a pair register of the shared accumulate adders,
``u_arithmetic.s_2``, an SDFHx1 whose QN takes 122.6 ps into 13.3 fF, and
run through the 48-bit add into the sums. The flow cannot resize it, since
``SDF*`` is in ``DONT_USE_CELLS`` so that synthesis maps no scan flop. The
ECO stage, which repairs on the routed database, was started on this
database after the sign-off run (``PARTITION_ECO=1``). Its repair, before
routing, read::

    eco before: setup -21.0 ps, hold 11.1 ps, setup tns -557.5 ps, slew 0, capacitance 0
    eco repaired: setup 6.8 ps, hold 11.1 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 85 cells new, resized or moved, 59418 nets to route again

Its route, its deck results and its sign-off are not part of this record.

The worst clock slew (58.6 ps at TT, ``u_map_memory.data_q[197]``) sits
close to the limit. Flat timing of the engine has not been run on this
database.

.. image:: ../doc/images/ndt_lane.png
   :width: 300
