Runs
====

Every flow and sign-off run that decided something has a row here, failed
runs too, and a short record of its own in this folder under the same name.
A run is named by its level, revision and change, never by a date. Setup
slack is taken at the slow corner and hold slack at the fast corner. Figures
marked "flow" are the flow's own final report, not sign-off's. Overflow is
the global router's total, and area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - `lane-base-first-place <lane-base-first-place.rst>`_
     - placement
     - -212
     - -85,345
     - not timed
     - not routed
     - not routed
     - 8,080
   * - `frontend-base-first-route <frontend-base-first-route.rst>`_
     - GDS
     - 0 (flow)
     - 0 (flow)
     - +0.8 (flow)
     - 0
     - 0
     - 3,774
   * - `engine-base-first-place <engine-base-first-place.rst>`_
     - placement
     - -220
     - -447
     - -27.6 (ideal clocks)
     - 0
     - not routed
     - 108,685 (partitions included)
   * - `lane-base-retimed-place <lane-base-retimed-place.rst>`_
     - placement
     - -1.8
     - -13.4
     - not timed
     - not routed
     - not routed
     - 14,244 (with macros)
   * - `frontend-base-full-pass <frontend-base-full-pass.rst>`_
     - GDS, SIGNOFF PASS
     - +163.6
     - 0
     - +12.0
     - 0
     - 0
     - 3,886
   * - `lane-base-full-pass <lane-base-full-pass.rst>`_
     - GDS, SIGNOFF FAIL
     - -48.2
     - -1,324
     - +10.8
     - 0
     - 0
     - 8,653 (cells), 14,973 (with macros)
   * - `engine-base-full-pass <engine-base-full-pass.rst>`_
     - GDS, sign-off run
     - -6.8
     - -6.8
     - -22.8
     - 0
     - 0
     - 111,204 (partitions included)
   * - `frontend-frozen-full-pass <frontend-frozen-full-pass.rst>`_
     - GDS, SIGNOFF PASS
     - +163.6
     - 0
     - +12.0
     - 0
     - 0
     - 3,886
   * - `lane-base-eco-trial <lane-base-eco-trial.rst>`_
     - ECO repair; routes not kept
     - -13.2 (before routing)
     - -81 (before routing)
     - +10.4 (before routing)
     - not run
     - 13,063 deck misses on the front end's ECO route
     - not measured
   * - `engine-ir-estimate <engine-ir-estimate.rst>`_
     - own drop estimate, no layout change
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - `engine-open-pins <engine-open-pins.rst>`_
     - analysis of the routed top, repair tried on a copy
     - not timed
     - not timed
     - not timed
     - not run
     - 0 open pins on the repaired copy
     - not measured
   * - `partitions-frozen-rebuild <partitions-frozen-rebuild.rst>`_
     - GDS of both partitions from an empty build folder, lane SIGNOFF OPEN, front end SIGNOFF PASS
     - lane -48.2, front end +163.6
     - lane -1,324, front end 0
     - lane +10.8, front end +12.0
     - 0
     - 0
     - the same as lane-base-full-pass and frontend-frozen-full-pass
   * - `engine-base-second-pass <engine-base-second-pass.rst>`_
     - GDS, sign-off run
     - -26.9
     - -49.5
     - +7.8
     - 0
     - 0
     - 111,220 (partitions included)
   * - `lane-merge-variants <lane-merge-variants.rst>`_
     - placement of two RTL variants; registered merge rows kept
     - +27.7 and +28.4 over the 40 ps repair margin (flow, ideal clocks)
     - 0 (flow)
     - not timed
     - not routed
     - not routed
     - 14,170 and 14,518
   * - `partitions-scan-hold-trial <partitions-scan-hold-trial.rst>`_
     - clock tree of both partitions from recorded placements, scratch
     - lane -38.5, front end +151.5 (estimate)
     - not recorded
     - lane +10.9, front end +14.6 (estimate)
     - not routed (front end 0 at global route)
     - not routed
     - lane 8,293, front end 3,742
   * - `engine-corridor-trial <engine-corridor-trial.rst>`_
     - global route of the top with planned corridor repeaters, scratch
     - +0.8 (global route)
     - not recorded
     - +15.2 (global route)
     - 0
     - not routed
     - not recorded
   * - `frontend-eco-route-trial <frontend-eco-route-trial.rst>`_
     - ECO repair and route of a copy of the front end, to GDS
     - +163.2 (flow)
     - 0 (flow)
     - +12.0 (flow)
     - 0
     - 0 router violations; V1.M2.EN.2 0
     - not recorded
   * - `engine-clock-feed-trial <engine-clock-feed-trial.rst>`_
     - tree and global route of the top with buffered clock feeds, scratch
     - +0.67 (flow); -25.9 one corner at a time
     - 0 (flow)
     - -18.8 one corner at a time
     - 0
     - not routed
     - not recorded
   * - `frontend-closure-pass <frontend-closure-pass.rst>`_
     - GDS, SIGNOFF PASS
     - +140.1
     - 0
     - +6.9
     - 0
     - 0
     - 3,716
   * - `lane-closure-pass <lane-closure-pass.rst>`_
     - GDS, SIGNOFF OPEN (setup)
     - -21.0
     - -558
     - +11.1
     - 0
     - 0
     - 8,086
   * - `lane-closure-eco <lane-closure-eco.rst>`_
     - ECO on the routed lane, GDS, SIGNOFF PASS
     - +2.1
     - 0
     - +10.9
     - 0 (run lane-closure-pass)
     - 0
     - 8,093
   * - `engine-closure-grt <engine-closure-grt.rst>`_
     - global route of the top on the final partitions
     - -58.3 (judged one corner at a time)
     - -631
     - +10.1
     - 0
     - not routed
     - not recorded
   * - `engine-closure-route <engine-closure-route.rst>`_
     - GDS, sign-off without drc and the RTL checks, FAIL (listed misses, a stale row)
     - -25.3
     - -694
     - -11.0
     - 0
     - not run
     - 3,912 (top cells)
   * - `engine-closure-pass <engine-closure-pass.rst>`_
     - ECO on the routed top, GDS, whole sign-off, FAIL (one port register over the clock bound, six slew pins, two stale rows)
     - +11.6
     - 0
     - +7.1
     - 0
     - 0
     - 3,897 (top cells)
   * - `engine-revb-first-route <engine-revb-first-route.rst>`_
     - revision B through ECO repair, route stopped
     - -110.7 (ECO's extraction; -101.2 after its repair)
     - -225
     - -0.0
     - 0
     - 0 (before the ECO)
     - 111,962 (flow, partitions included)
   * - `engine-eco-slew-clock <engine-eco-slew-clock.rst>`_
     - ECO stage again on the routed top (slew margin, front-end setup margin, one redundant clock buffer), check-only sign-off of clocks, electrical and slack: slew and clocks met, setup missed
     - -5.6
     - -7.5
     - +5.3
     - 0
     - 0
     - not read
   * - `engine-eco-margin <engine-eco-margin.rst>`_
     - ECO stage again with a 25 ps setup margin, check-only sign-off of clocks, electrical and slack: slew met, setup and one clock bound missed
     - -9.3
     - -188.4
     - +2.0
     - 0
     - 0
     - not read
   * - `engine-revb-read-mux <engine-revb-read-mux.rst>`_
     - revision B with its read mux set by the front end, GDS, sign-off of clocks, electrical, slack and frozen: setup and hold met, 24 port registers over the clock bound, one slew pin, frozen table to correct
     - +23.0
     - 0
     - +7.9
     - 0
     - 0
     - 111,936 (flow, partitions included)
   * - `engine-tree-tail <engine-tree-tail.rst>`_
     - trial of the tree's tail bound on a copy of revision B's placement, judged at global route: 1 port register over the clock bound instead of 31
     - -285.4 (before repair)
     - not read
     - not timed
     - not read
     - not routed
     - not read
   * - `engine-eco-keep-wires <engine-eco-keep-wires.rst>`_
     - ECO keeping every untouched net's wire, on both revisions: router started from twice the violations of a whole route and stopped twice with DRT-1231 on revision B; stopped, no sign-off
     - +25.6 / +25.0 (repair)
     - 0 (repair)
     - +10.4 / +10.0 (repair)
     - not read
     - not routed
     - not read
   * - `engine-tree-tail-rebuild <engine-tree-tail-rebuild.rst>`_
     - base from the tree with the tail bound and the ECO keeping clock wires, GDS, check-only sign-off of clocks, electrical and slack: all three met; flat setup -3.0 ps
     - +12.9
     - 0
     - +7.5
     - 0
     - 0
     - 111,961 (flow, partitions included)
   * - `engine-revb-tree-tail-rebuild <engine-revb-tree-tail-rebuild.rst>`_
     - revision B the same way: slew met, setup -7.6 ps on an input path, 8 port registers over the clock bound
     - -7.6
     - -13.7
     - +3.7
     - 0
     - 0
     - 111,964 (flow, partitions included)
   * - `engine-read-mux-rebuild <engine-read-mux-rebuild.rst>`_
     - base from placement with the read mux set by the front end's pins and the ECO reading its constraints after the extraction, GDS, whole sign-off: SIGNOFF PASS; flat setup -1.0 ps on one input path
     - +1.2
     - 0
     - +6.4
     - 0
     - 0
     - 111,967 (flow, partitions included)
   * - `engine-revb-hold-round <engine-revb-hold-round.rst>`_
     - revision B with the ECO that reads its constraints after the extraction and removes late group buffers, then the new hold round (2 hold buffers, 4 nets routed over the kept wires), GDS, whole sign-off: SIGNOFF PASS; flat setup +2.1 ps, hold +0.4 ps
     - +24.0
     - 0
     - +4.2
     - 0
     - 0
     - 111,906 (flow, partitions included)
   * - `release-clean-signoff <release-clean-signoff.rst>`_
     - every level rebuilt from an empty build folder (partitions and revision B line for line; base with one hold buffer taken back by the hold round), GDS, whole sign-off: SIGNOFF PASS at every level (the base's run repeated after the out-of-memory killer ended it in make signoff); base flat timing passes; front end release run passes
     - +1.3
     - 0
     - +6.1
     - 0
     - 0
     - about 111,967 (engine-read-mux-rebuild's less one BUFx2; not read from this run)
   * - `engine-reset-mend <engine-reset-mend.rst>`_
     - top RTL mended for four reset faults; every level rebuilt from an empty build folder (partitions line for line, SIGNOFF PASS both); both tops routed through the ECO and hold round; base SIGNOFF FAIL on rtl (corridor counts without a partner) and levels (RTL changed during the run), revision B's run fails electrical (one slew pin)
     - +29.6 (base, sign-off); +14.2 (revision B, flow)
     - 0
     - +6.3 (base, sign-off); +8.0 (revision B, flow)
     - 0
     - 0
     - not read
   * - `engine-reset-rebuild <engine-reset-rebuild.rst>`_
     - both tops built again from the final RTL of the reset mends with the hold round's slew buffers, GDS, whole sign-off: base SIGNOFF PASS (rtl and levels pass, own checks pass); revision B SIGNOFF FAIL on clocks (core_clk port registers 55.0 ps from their mean at SS, the map buffer's gated tree early); partitions' runs repeated on that RTL, SIGNOFF PASS both
     - +26.5 (base); +22.8 (revision B)
     - 0
     - +4.2 (base); +7.2 (revision B)
     - 0
     - 0
     - 4,037.7 (base top's own cells); 4,008.9 (revision B)
   * - `engine-gate-delay <engine-gate-delay.rst>`_
     - both tops built again from the hold round, which now delays an early gated tree of core_clk at its gate, GDS, whole sign-off: base unchanged database, SIGNOFF PASS again; revision B three stages in front of the map buffer's gate, SIGNOFF PASS (core_clk port registers within 46.1 ps of their mean at SS against 47.05); own checks pass on both; release runs of both tops pass
     - +26.5 (base); +22.8 (revision B)
     - 0
     - +4.2 (base); +5.3 (revision B)
     - 0
     - 0
     - 4,037.7 (base top's own cells); 4,010.5 (revision B)
   * - `engine-bench-scan-first-beat <engine-bench-scan-first-beat.rst>`_
     - bench only, no build: ``test=host`` reads SCAN_VALID and SCAN_COUNT after a scan packet's first beat alone; passes on the RTL, fails on the inverted first-beat clear (listed as a ``[[fault]]``, ``faults`` passes); coverage and mutants unchanged
     - not built
     - not built
     - not built
     - not built
     - not built
     - not built
