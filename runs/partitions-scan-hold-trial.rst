partitions-scan-hold-trial
==========================

Clock-tree stage of both partitions rebuilt in scratch folders from the
placements of runs lane-base-full-pass and frontend-frozen-full-pass, at
four threads, to find why hold repair put a buffer on nearly every scan
link (6,058 in the lane, 3,083 in the front end) and left both partitions
above their utilization (57.1% against 54%, 56.5% against 52%).

Cause
-----

The lane's tree was built again with repair switched off, which gave the
flow's own figures (setup -56.28 ps, hold -46.91 ps before repair). Every
scan-in endpoint was then timed at the fast corner on the placement
estimate. Medians:

.. list-table::
   :header-rows: 1

   * - link
     - links
     - hold slack, min / median (ps)
     - clock-to-QN (ps)
     - SI hold (ps)
     - CRPR credit against 25.5 ps of skew (ps)
     - under 20 ps
   * - same leaf
     - 3,834
     - +9.4 / +21.5
     - 34.3
     - 4.8
     - 25.4
     - 1,316
   * - other leaf of the same tree
     - 2,470
     - -21.6 / +16.7
     - 34.6
     - 4.8
     - 20.9
     - 1,849
   * - gated datapath tree to free register tree
     - 320
     - -41.9 / -4.1
     - 33.8
     - 4.8
     - 0
     - 278

The stitch by location puts neighbours 1 to 2 um apart, so a link's only
delay is the flop's clock-to-QN, about 34 ps at FF. That has to cover the SI
hold time, the 8 ps uncertainty and the 20 ps margin, about 33 ps, so a
third of the same-leaf links and three quarters of the others missed, and
links between the two trees took several buffers each. Of the lane's 6,058
buffers, 3,808 sat on scan-only links and 753 on links shared with logic.

The lane's 60.7 ps clock slew at TT came from the five leaves on which the
tree hook had hung two SRAM clock pins (25 fF each). Every other leaf read
13.6 ps median and 26 ps at most.

Margin
------

Same-leaf links within 5 ps of the margin (1,658 links) lost at most 2.1 ps
from the placement estimate to extraction in the final database of run
lane-base-full-pass, links between sibling leaves up to 5.3 ps. With the 6 ps
that flat timing takes, 10 ps covers same-leaf links, and every other path
keeps 20 ps.

Fix and results
---------------

The chains are stitched again by clock leaf after the tree
(``flow/common/scan_reorder.tcl``), same-leaf links are repaired to
``SCAN_HOLD_MARGIN`` (10 ps), hold repair may use the LVT HB delay cells, and
each SRAM clock pin gets a buffer of its own beside it.

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - lane before
     - lane after
     - front end before
     - front end after
   * - hold cells
     - 6,058
     - 1,125
     - 3,083
     - 527
   * - cell area with taps (um2)
     - 8,617
     - 8,293
     - 3,914
     - 3,742
   * - utilization (core less SRAMs)
     - 56.9%
     - 54.7%
     - 56.5%
     - 54.0%
   * - setup WNS at SS, estimate (ps)
     - -38.5
     - -38.5
     - +170.5
     - +151.5
   * - worst hold at FF, estimate (ps)
     - +20.0
     - +10.9
     - +19.8
     - +14.6
   * - worst clock-pin slew at TT, estimate (ps)
     - 53.6
     - 28.3
     - not measured
     - 26.8

After the stitch the lane has 6,006 same-leaf links, 614 between leaves and
four between trees, with four chains of 1,657 flops as before. The scan shift
simulation passed on both trial databases (6,628 and 3,201 flops, no wrong
bit). The front end was carried through global route: 20 more hold buffers,
hold +14.75 ps.

The growth from synthesis to the routed cell area in these trials, 1.07 for
the lane and 1.04 for the front end, now sizes the outlines.

Not checked: detailed routing, extraction and sign-off of these trials, and
the lane's global route (stopped, since the fanout bound landed after its
placement). The 10 ps margin rests on the extraction of the earlier run.
