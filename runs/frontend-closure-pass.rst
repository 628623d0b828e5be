frontend-closure-pass
=====================

``ndt_frontend`` rebuilt from synthesis to GDS with ``make frontend-final``
at four threads, on the frozen front-end RTL and the flow of commit 3cf37d5
(outline sized for the routed area, chains stitched again by clock leaf
after the tree, SRAM and scan-link hold changes, M5 straps at 2.7 um over
the logic), then signed off with ``signoff run signoff/ndt_frontend.toml
-j 4 --record``::

    SIGNOFF PASS ndt_frontend: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - frontend-frozen-full-pass
     - this run
   * - synthesized cells
     - 25,661
     - 25,661
   * - core (um)
     - 72.1 x 96.1
     - 73.3 x 98.3
   * - hold buffers at the tree, at global route
     - 3,083, 49
     - 540, 1
   * - utilization of the final database (floorplan check)
     - 56.5%
     - 52.0% (target 52 +- 2)
   * - setup at SS (ps)
     - +163.6
     - +140.1
   * - hold at FF (ps)
     - +12.0
     - +6.9
   * - port-register skew at SS (ps, limit 47.05)
     - not recorded
     - 10.1
   * - worst clock slew at TT (ps, limit 60)
     - not recorded
     - 35.4
   * - static drop, VDD / VSS
     - 0.21% / 0.23%
     - 0.14% / 0.14%
   * - power (mW)
     - 9.09
     - 9.06
   * - router violations by pass
     - 5,958, 592, 437, 0
     - 6,411, 816, 436, 10, 0

Times: synthesis 2 min, placement 7 min, tree 22 min, global route 7 min,
detailed route 49 min, sign-off 27 min. The scan shift simulation passes
through every chain (4 chains, 3,201 flops), and ``make
floorplan-final-ndt_frontend`` passes all six items.

The hold slack fell from 12.0 to 6.9 ps because same-leaf scan links are now
repaired to 10 ps rather than 20. Flat timing of the whole engine has not
been run on this database; it reads hold inside a block 4 to 6 ps worse.


Signed off again
----------------

The partition's sign-off run counts the engine's RTL among its inputs,
since its bench runs through the top, so the scan buffer's select change
(commit a277f72) made the top's ``levels`` check read its earlier report
as out of date. Its final database and GDS had also been written again
after this run, when the new ECO stage copied the filled database through
(no cell or wire changed), and ``levels`` found no run that had judged that
GDS. The layout was signed off again on the new RTL, with the same
figures::

    SIGNOFF PASS ndt_frontend: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. image:: ../doc/images/ndt_frontend.png
   :width: 300
