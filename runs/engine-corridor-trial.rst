engine-corridor-trial
=====================

Trial of planned repeaters on the corridor's long nets, in a scratch build
folder of the top from the global placement of run engine-base-second-pass
(views of the partitions after the tree), at two threads, through global
route with repair. The trial's tree step already used the new tap feeds of
the tree hook, which were still in work.

Cause
-----

None of the 35 slew misses of run engine-base-second-pass lay on the
trunk from the pair register to the lanes. Repair had buffered the 640
shared bits of ``req_data`` there ad hoc, and at global route without repair
the same tree read 858 corridor load pins over 320 ps (worst 951 ps). The
sign-off misses were 15 refill-data pins that climb about 150 um from the
south strip through the lane 2/3 channel on a BUFx2 or BUFx3, 19 scan-buffer
nets in the east column and one output port.

Fix
---

``flow/ndt_engine/corridor_repeaters.tcl`` runs before placement repair. It
removes the buffer trees that timing-driven placement left on the trunk
bits, gives each bit a BUFx4 at each lane column (at the column's pin x and
the height of the bit's register), feeds the column nearer the register
first and the other through one middle repeater, and gives every other net
of the corridor with one load more than 90 um away repeaters at that pitch
along a free path. Nets with several far loads stay with repair.

Results
-------

At the slow corner with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - engine-base-second-pass
     - trial
   * - repeaters from the script
     - none
     - 2,772 (1,931 on trunk bits, 841 on 537 long nets)
   * - slew misses repaired at placement
     - 715
     - 301
   * - buffers added by repair at global route
     - 1,132 on 645 nets
     - 472 on 298 nets
   * - slew misses after global route
     - 4, one corridor pin (348 ps)
     - 2, neither on a corridor net (386 and 349 ps)
   * - worst slew on the planned nets
     - not measured
     - 247 ps
   * - overflow, wire length
     - 0, 724,644 um (tree database without repair)
     - 0, 713,707 um
   * - setup / hold after global route
     - +0.1 / +0.7 ps
     - +0.8 / +15.2 ps

Corridor paths keep at least 272 ps of setup (register to lanes), so the bus
needs no second register stage. The tightest corridor path is the select
tree from ``u_iteration_control`` into the register's muxes, +32 ps.

The corridor check now follows each lane pin back through buffers and
inverters to its trunk: 757 trunks on the final database of run
engine-base-second-pass (1,216 nets at the lane pins), 29.57 of 41.04 um.
The plan's 763 counts ``lane_start`` and ``sum_read`` once a lane.

Not checked: detailed routing, extraction and sign-off (global route read
348 ps where sign-off read 421 ps on the earlier run, so 247 ps may read
about 300 ps), the scan-buffer nets, the hold-buffer count of the tree step
(7,721 against 3,499, mostly on scan-in pins of the scan buffer's
write-data flops, from the new tap feeds).
