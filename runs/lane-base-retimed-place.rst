lane-base-retimed-place
=======================

Second placement of ``ndt_lane``, after moving the long paths of
`lane-base-first-place <lane-base-first-place.rst>`_ into the RTL's own
pipeline. The run used the partition flow settings of commit edc44d8 in a
separate build folder, four threads.

Every worst path of the first run started at the frame counter: a 4-bit
compare and its buffer tree spent 200 to 290 ps before the data logic. The
fixes, none of which changes a result bit, the latency or the 13-cycle
interval:

* The frame control gives the value that the frame counter takes at the
  next edge, and the arithmetic registers its selects one frame ahead from
  it (group and merge selects, the Newton constant, the y and S shift, and
  a one-hot phase for the five shared accumulate adders, now AND-OR).
* Saturation is a check that the high bits copy the sign, not a 53-bit
  compare.
* The out-of-range check of the variable shift runs on the sum before the
  shift, from a mask registered with the shift amount.
* The table index registers now sit after the adder, so synthesis no longer
  pushes them through the tables.
* A prefix adder module is used in the product groups and the accumulate
  adders.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - WNS after global placement (ps)
     - WNS after placement repair (ps)
     - TNS after placement repair (ps)
   * - first (d43a927)
     - 61,728
     - -213.8
     - -147.8
     - -52,600
   * - retimed
     - 58,263
     - -91.8
     - -1.8
     - -13.4

The retimed lane is within the 5% bound (-47 ps) at placement. The
remaining worst endpoints (13 accumulator bits, ``y_1``, ``s_2`` and one
operand register, all within 2 ps) start at the one-hot phase flops, which
synthesis merges with equal decodes into one register with several hundred
loads. The project's testbench passes on this RTL (all ten runs, 305.5
pairs per 1,000 cycles, latency 65 cycles), and the lane's scratch replay
of the eight cases matched the model. Hold, clock tree, routing and an
equivalence check were not run on it.
