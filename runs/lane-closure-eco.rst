lane-closure-eco
================

The ECO stage on the routed and filled database of run lane-closure-pass,
with ``make lane-final PARTITION_ECO=1`` at eight threads (flow of commit
f96dec2, lane RTL of commit 3f9c963), then signed off with
``signoff run signoff/ndt_lane.toml -j 6 --record``. The stage's first
session repairs on the extracted database; the second routes again every
net whose wires the repair destroyed, repairs antennas, fills and writes
``5_route.odb``.

Cause
-----

Run lane-closure-pass missed setup by 21.0 ps on 85 endpoints, from an
SDFHx1 pair register of the shared accumulate adders (``u_arithmetic.s_2``)
through the 48-bit add into the sums. The flow cannot resize scan flops
(``SDF*`` stands in ``DONT_USE_CELLS`` so that synthesis maps none), but it
can resize and buffer the logic after them, which the routed database's
repair does with extracted parasitics.

Tool lines
----------

The stage's own summary, before and after its repair and after its route::

    eco before: setup -21.0 ps, hold 11.1 ps, setup tns -557.5 ps, slew 0, capacitance 0
    eco repaired: setup 6.8 ps, hold 11.1 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 85 cells new, resized or moved, 59418 nets to route again
    eco route: 59677 nets without wires
    eco after: setup 2.1 ps, hold 10.9 ps, setup tns 0.0 ps, slew 0, capacitance 0

The detailed router's violations by pass were 3,870, 2,937, 94, 19, 9 and
0; its route took 74 minutes.

The first sign-off run read::

    FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row ndt_lane:slack: remove the row
    SIGNOFF FAIL ndt_lane (not signed off): 26 passed; failed: slack

Every other check passed, the deck included (its markers lie only in the
15 rules that stock blocks break too; no ``V1.M2.EN`` marker, which an
earlier version of the stage had made at stacked vias). The pending row
was removed and the lane signed off again, with the same figures::

    SIGNOFF PASS ndt_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane-closure-pass
     - this run
   * - setup at SS (ps)
     - -21.0 (85 endpoints, TNS -558)
     - +2.1, worst from ``u_arithmetic.add_phase[8]`` to ``u_accumulators.sum[767]``
   * - setup at TT / FF (ps)
     - not recorded
     - +232.6 / +290.2
   * - hold at FF / TT / SS (ps)
     - +11.1 at FF
     - +10.9 / +16.8 / +27.5
   * - utilization of the final database (``make floorplan-final-ndt_lane``)
     - 53.5%
     - 53.6% (target 54 +- 2)
   * - placed cell area (um2)
     - 8,086
     - 8,093
   * - power at TT (mW)
     - 82.0
     - 82.0
   * - verdict
     - FAIL (setup, listed)
     - SIGNOFF PASS

Change
------

The ECO stage now runs by default on the lane (``ndt_lane_ECO = 1`` in
``Makefile.partitions.mk``) and stays off on the front end
(``ndt_frontend_ECO = 0``), which passes its sign-off without it and where
its repair would only add one slew buffer at the cost of a second route.
``PARTITION_ECO`` on the command line still sets both.

``make scan-shift-ndt_lane`` on the final netlist passes: 4 chains, 6,772
flops, 3,642 shift cycles.

The hold margin inside the lane, +10.9 ps at FF, covers the 4 to 6 ps by
which hold inside a block reads worse in flat timing than alone. Flat timing
has not been run on this database; it waits for the top.


Signed off again
----------------

The partition's sign-off run counts the engine's RTL among its inputs,
since its bench runs through the top, so the scan buffer's select change
(commit a277f72) made the top's ``levels`` check read its earlier report
as out of date. The same layout was signed off again on that RTL, with the
same figures::

    SIGNOFF PASS ndt_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. image:: ../doc/images/ndt_lane.png
   :width: 300
