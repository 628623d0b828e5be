partitions-frozen-rebuild
=========================

Both partitions were built again from an empty build folder on the frozen
RTL and the flow of commit d64a5ee, with the thread counts of their
recorded runs: the lane at four threads to placement and eight from the
clock tree on, the front end at four to routing and eight for the finish.
Nothing in their flows changed, so the runs show whether the recorded
layouts rebuild from the repository alone.

They do. Every figure that the flows and the sign-off runs print matches the
earlier records to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - recorded
     - this run
   * - lane, WNS after placement repair (ps)
     - -21.9 (lane-base-full-pass)
     - -21.94
   * - lane, detailed-route violations by pass
     - 22,606, 3,121, 2,446, 103, 20, 2, 2, 0
     - the same
   * - lane, setup WNS, flow's final report (ps)
     - -48.3
     - -48.25
   * - lane, placed area with macros (um2)
     - 14,973
     - 14,972.8
   * - front end, setup WNS, flow's final report (ps)
     - +163.6 (frontend-frozen-full-pass)
     - +163.575
   * - wall time, synthesis to GDS
     - lane 3 h 15 min
     - lane 2 h 42 min, front end 61 min, side by side

``signoff run signoff/ndt_lane.toml -j 8 --record`` took 22 minutes and
wrote the same 17 figures to ``runs/signoff.csv`` as before::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        35 of 36 items passed
    OPEN  ir           1 of 2 items passed
    OPEN  clocks       8 of 10 items passed
    PASS  gatesim      20 of 20 items passed
    SIGNOFF OPEN ndt_lane (not signed off): 23 passed; open: ir, slack, clocks, electrical

Every item that fails stands in ``signoff/pending`` with the figure of run
lane-base-full-pass, which this run repeats. The verdict is OPEN rather than
the FAIL of that record, because the gate-level runs pass since the front
end's RTL change.
