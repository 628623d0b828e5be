lane-base-first-place
=====================

First placement of ``ndt_lane`` at full size from the RTL of commit
d43a927, with the partition flow of commit edc44d8 (``make lane-place``,
four threads). Synthesis gave 59,773 cells against the estimate of 26,000,
so the outline came out at 158.7 x 138.0 um instead of the planned
148 x 128 um. The floorplan check passes on the placed database:

.. code-block:: text

   PASS    macros       10 macros in 5 mirrored pairs, pins facing their logic
   PASS    chains       4 chains of 1648 to 1649 flops, one clock each
   PASS    utilization  53.1% (8080 um2 of cells in 15215 um2 of core without macros), target 54 +- 2
   PASS    pins         642 of 642 pair-bus pins on the north edge

Timing misses the 5% bound of -47 ps:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -144
     - -52,813
   * - detailed placement, after repair
     - -212
     - -85,345

The worst paths run from the operand and group registers of the shared
multipliers into the 48-bit accumulators and the S context registers. The
first one passes a 27-load buffer tree on ``group_0_triple`` before an
OA221 select and the accumulator adder:

.. code-block:: text

   u_arithmetic.group_0_triple$_DFF_P_/QN   64.86
   place13591/Y (BUFx10, fanout 27)       109.01
   _074400_/Y (OA221x2)                    215.50
   ...
   Endpoint: u_accumulators.sum[275]

The cause is in the RTL: the accumulators take their operand through a wide
select after the product, and the select of the shared adders fans out to
every term. These paths are being moved into the RTL's own pipeline, with
no change to any result bit. Clock tree, routing and hold were not run.

.. image:: ../doc/images/ndt_lane.png
   :width: 400
