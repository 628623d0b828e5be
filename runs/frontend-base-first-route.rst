frontend-base-first-route
=========================

``ndt_frontend`` from the RTL of commit 292be07 through the whole partition
flow to GDS (``make frontend-final``, four threads). Synthesis gave 3,370
um2 of cells (23,803 cells against the estimate of 18,000), and the final
design area is 3,774 um2 at 54% utilization. The floorplan check reported
55.5% on the placed database against 52 +- 2, because the outline is sized
before scan and repair add area.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - placement, after repair
     - -5.7
     - -55.6
   * - clock tree
     - -133
     - -939
   * - final (flow)
     - 0
     - 0

From the final report:

.. code-block:: text

   finish report_worst_slack
   worst slack max 24.81
   finish hold_violation_count
   hold violation count 0

The detailed router reported no violation. These figures are the flow's,
with its own parasitics. The sign-off run of this level has not been made,
so the level is not signed off. The scan shift simulation passed on the
final database (four chains of 794 flops).

.. image:: ../doc/images/ndt_frontend.png
   :width: 300
