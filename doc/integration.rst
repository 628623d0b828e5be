NDT scan-matching engine: integration
=====================================

The engine is delivered as one hard block, ``ndt_engine``, in two
revisions with the same ports, logic and partitions. The base is the block
as planned. Revision B gives a strip on the east side of the die to the
voxelizer and is otherwise the base. This note gives what chip integration
needs to place, power and time the block in either revision.

Both revisions are signed off on the present RTL. Their latest tops are
those of run engine-gate-delay, built from the RTL of the reset mends on
the partitions of run engine-reset-mend, with a hold round that delays an
early gated tree of the core clock at its clock gate. The base's whole
sign-off run passes (SIGNOFF PASS ndt_engine: setup +26.5 ps at SS, hold
+4.2 ps at FF, port registers within 33.5 ps of their mean at SS, IR drop
0.50% on VDD and 0.68% on VSS), and flat timing of the whole netlist
passes on it (setup +1.8 ps at SS, hold +4.2 ps at FF, no failing endpoint
in either mode). Revision B's whole sign-off run passes too (SIGNOFF PASS
ndt_engine_revb: setup +22.8 ps at SS, hold +5.3 ps at FF, core_clk port
registers within 46.1 ps of their mean at SS against 47.05 ps, IR drop
0.49% and 0.61%), and so does its flat timing (setup +2.1 ps, hold
+6.2 ps). The release runs of both tops pass on these layouts.

The clock arrivals, drop and power below were measured on the layouts of
the runs that each figure names; those of run engine-read-mux-rebuild and
release-clean-signoff are of the RTL before the reset mends, whose ports,
pins, outline and bumps the present layouts keep.

The outline and bumps are the floorplan generator's output on the
partitions' final abstracts, and the pins and scan chains were read from
the final databases. A figure marked "not measured" has not been made by
any run. A top that is built again replaces these figures with its own.

Hand-off
--------

``make handoff`` writes each revision's views from its final database, the
base's into ``build/handoff/base`` and revision B's into
``build/handoff/revb``. Both sets were last written from the final
databases of run engine-gate-delay (``make handoff-base``,
``make handoff-revb``). No check has been run on these files beyond their
writing; the corner figures that this note gave for the Liberty models of
run release-clean-signoff have not been read from them again.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ndt_engine.gds``
     - layout with both partitions merged. The SRAM cells are empty,
       because the kit has no layout for them.
   * - ``ndt_engine.lef``
     - abstract: outline, signal pins, the supply grid as ``VDD`` and
       ``VSS`` pins, and obstructions over M1 to M9
   * - ``ndt_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT and FF
   * - ``ndt_engine.v``
     - netlist of the top, followed by the final netlists of ``ndt_lane``
       and ``ndt_frontend``, so that it stands alone
   * - ``ndt_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the top's nets. ASAP7 has one set of extraction
       rules, so the three files are the same.
   * - ``ndt_engine_func.sdc``, ``ndt_engine_shift.sdc``
     - constraints of each mode, written by the timer on the layout

The partitions and their netlists are the same in both revisions.

Outline and keep-out
--------------------

The die is a rectangle with its origin at the lower left corner. The core
lies 1.08 um inside it on every side. The figures below are the floorplan
generator's output on the final abstracts of the lane (run
lane-closure-eco) and the front end (run frontend-closure-pass), and the
final databases of runs engine-read-mux-rebuild and
engine-revb-hold-round have the same dies.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision B
   * - die (um)
     - 463.212 x 375.840
     - 435.402 x 375.840
   * - area (um2)
     - 174,094
     - 163,642
   * - aspect ratio
     - 1.232
     - 1.158
   * - strip given up on the east (um)
     -
     - 27.810 (515 sites, 6% of the base width rounded up)

The keep-out for the SoC's process monitor and thermal sensor is a square
of 46.980 um (one eighth of the height) at the northwest corner, from
(0, 328.860) to (46.980, 375.840) um, in both revisions. The block has no
cell, pin, signal wire or supply strap below M8 inside it. The M8 and M9
straps of the block's grid cross it, so a sensor placed there must leave
M8 and M9 free or be joined to that grid.

The block routes signals on M1 to M7, and M8 and M9 carry its supply
mesh over the whole die, so the chip can route no signal across it.

Pins
----

Every signal pin is a rectangle on the die edge, 0.024 um wide and
0.084 um deep. Pins on the east and west edges are on M4 and pins on the
north and south edges are on M5, each on its layer's track. A group's pins
are spread evenly over its range in name order, buses by bit. The ranges
below run from the centre of a group's first pin to that of its last. We
read them from the final databases of runs engine-read-mux-rebuild and
engine-revb-tree-tail-rebuild (whose pins run engine-revb-hold-round
keeps, as ``make revision-b`` checks), and the floorplan databases of both
revisions place every pin in the same spot.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - range (um)
   * - east
     - ``vox_*``
     - 260
     - M4
     - y = 11.388 to 328.236
   * - west
     - ``scan_*``
     - 51
     - M4
     - y = 151.212 to 188.412
   * - north
     - ``res_*``
     - 68
     - M5
     - x = 127.500 to 206.316
   * - south
     - ``map_*``
     - 260
     - M5
     - x = 5.676 to 328.092
   * - south
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``,
       ``test_mode``
     - 5
     - M5
     - x = 335.532 to 341.820
   * - south
     - ``ahb_*``
     - 87
     - M5
     - x = 347.100 to 431.820

The north, south and west pins lie west of the strip of revision B, and
they have the same positions in both revisions. The east pins have the same
heights and order in both, on the east edge of each die (x = 463.212 um in
the base and 435.402 um in revision B). The ``vox_`` stream should come
from the voxelizer along the east edge, because its 380 ps budget leaves no
room for a crossing of the die.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V typical. The
chip joins its grid on M9 from a bump array with a pitch of 40 um for
each rail.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M8
     - horizontal
     - 2.0 um wide, one ``VDD`` and one ``VSS`` strap every 6.0 um, the
       first 1.0 um above the core edge
   * - M9
     - vertical
     - 2.0 um wide, ``VDD`` centred at x = 4 + 8k um and ``VSS`` at
       x = 8k um

The bumps were planned with the block: ``VDD`` bumps at (20 + 40i, 20 + 40j)
um and ``VSS`` bumps at (40 + 40i, 40 + 40j) um, each with a 16 um pad.
Sign-off feeds each rail at two points on each M9 strap of its rail under
a pad (``signoff/ndt_engine.bumps.toml`` and
``signoff/ndt_engine_revb.bumps.toml``, generated with the floorplan).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision B
   * - bumps
     - 198
     - 189 (the ``VSS`` column at x = 440 um is off the die)
   * - feed points ``VDD``, ``VSS``
     - 594, 594
     - 594, 540
   * - static drop in the top grid, worst node (engine-gate-delay)
     - 0.50% on ``VDD`` (3.52 mV), 0.68% on ``VSS`` (4.76 mV)
     - 0.49% on ``VDD`` (3.42 mV), 0.61% on ``VSS`` (4.25 mV)
   * - drop at a lane's cells, top grid and lane grid together
       (engine-gate-delay, ``make ir-split``, ``make ir-split-revb``)
     - 0.720% at most (``VSS`` at ``u_lane2``)
     - 0.796% at most (``VDD`` at ``u_lane0``)
   * - power in the sign-off workload at TT (engine-gate-delay)
     - 381.6 mW (estimate, since the SRAMs are counted at the
       specification's full-rate figures)
     - 380.9 mW (the same estimate)

The 2.5% static-drop limit is shared out as 1.0% inside a partition and
1.5% in the top grid, so the chip's grid and bumps must keep the drop to
the block's M9 straps below what is left of the chip's own budget.

Clocks and constraints
----------------------

The block has two clocks, asynchronous to each other. Scan shift uses the
same two pins at 100 MHz.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.941 ns (1.0625 GHz)
     - the streams, the partitions and all processing
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - the AHB-Lite slave and its registers
   * - both, in ``shift``
     - 10 ns
     - scan chains

Every port of a stream or of the AHB-Lite slave is registered inside the
block, and every output comes from a register. The budgets below are the
time outside the block, counted from the mean arrival of the port's clock
at the block's registers. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs drive 10 fF. Clock uncertainty is 28 ps for setup and 8 ps for
hold, with 5% on-chip variation (10% on the scan-buffer SRAMs, whose only
view is typical).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``vox_*``
     - east
     - ``core_clk``
     - 380 ps
   * - ``map_*``
     - south
     - ``core_clk``
     - 515 ps
   * - ``res_*``
     - north
     - ``core_clk``
     - 425 ps
   * - ``ahb_*``
     - south
     - ``fabric_clk``
     - 1.25 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - west
     - chain's clock
     - 10% of the period (94 ps, 250 ps for chain 24)
   * - ``scan_in``, ``scan_out`` in ``shift``
     - west
     - chain's clock
     - 3 ns

The clock's mean arrival at the port registers, which these budgets count
from, was measured by the whole sign-off runs of engine-gate-delay.

.. list-table::
   :header-rows: 1

   * - clock
     - revision
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - base
     - 536.7
     - 413.8
     - 344.6
   * - ``core_clk``
     - revision B
     - 559.1
     - 428.9
     - 355.0
   * - ``fabric_clk``
     - base
     - 194.8
     - 144.5
     - 116.4
   * - ``fabric_clk``
     - revision B
     - 185.4
     - 138.1
     - 111.9

In the base, every port register of ``core_clk`` lies within 33.5 ps of
that mean at SS, against 47.05 ps allowed, and in revision B all 1,098
within 46.1 ps. The port registers of ``fabric_clk`` lie within 40.7 ps
(base) and 28.9 ps (revision B) of their mean, against 125 ps allowed. The
arcs of the Liberty models count from the clock pin, so they include this
insertion delay. The chip's tree should therefore reach the block's
``core_clk`` pin about 537 ps (base) or 559 ps (revision B) at SS before
it reaches the chip's registers that exchange data with the block, or the
chip's timing must take the difference from the models.

The mode SDCs are for timing the block from its netlist and parasitics.
They take each budget from a register of the block whose clock arrival is
nearest the mean, as a reference pin, and that register differs between
the revisions. ``func`` holds ``scan_en`` and ``test_mode`` at 0 and
``shift`` holds both at 1. Every path between ``core_clk`` and
``fabric_clk`` ends on a synchronizer or on a register qualified by one, so
it is bounded to one period of the capturing clock and has no hold check.
The reset pins are bounded to one period of their own clock. The chip must
time the two clocks as asynchronous. Neither clock may run faster than its
rated frequency, and the ``fabric_clk`` period must be at least twice the
``core_clk`` period. The minimum low times of the resets (see `Resets`_)
are then the larger of the figure in the table and two ``fabric_clk``
periods for ``core_rst_n``, or one ``fabric_clk`` period for
``fabric_rst_n``.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer of its own domain, and the chip may drive
either alone or both together. The minimum low times are:

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
   * - ``core_rst_n``
     - 5 ns
   * - ``fabric_rst_n``
     - 2.5 ns
   * - either, with ``test_mode`` at 1
     - 10 ns

``vox_ready`` and ``map_ready`` are 0 from the fall of ``core_rst_n``.
After ``fabric_rst_n`` rises, ``ahb_hreadyout`` rises at the third
``fabric_clk`` edge (fourth at worst). After ``core_rst_n`` rises,
``vox_ready`` and ``map_ready`` can be 1 from the third ``core_clk`` edge
(fourth at worst). ``map_ready`` of an idle core with an empty input buffer
rises at that edge. ``vox_ready`` waits until SCAN_LOAD is armed again.
What each reset alone does to an open packet, a START
or a result is given in the specification (section Clocks and resets).

Scan
----

The block has 25 scan chains of muxed scan flops. The flops have only an
inverted output, so each flop inverts the shifted data, and a chain with an
odd number of flops inverts it from ``scan_in`` to ``scan_out``. A chain
never mixes clocks and needs no lockup latch. During shift, ``scan_en``
and ``test_mode`` are held at 1. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - chains
     - instance
     - clock
     - flops in each chain
   * - 0 to 3
     - ``u_lane0``
     - ``core_clk``
     - 1,693
   * - 4 to 7
     - ``u_lane1``
     - ``core_clk``
     - 1,693
   * - 8 to 11
     - ``u_lane2``
     - ``core_clk``
     - 1,693
   * - 12 to 15
     - ``u_lane3``
     - ``core_clk``
     - 1,693
   * - 16 to 19
     - ``u_frontend``
     - ``core_clk``
     - 800, 800, 800, 801
   * - 20 to 23
     - top
     - ``core_clk``
     - 726, 727, 726, 727
   * - 24
     - top
     - ``fabric_clk``
     - 499

The lane's chains are those of run lane-closure-eco and the front end's
those of run frontend-closure-pass. The top's chains were traced in the
final databases of runs engine-read-mux-rebuild and
engine-revb-hold-round, and they have the same lengths in both
revisions (3,405 flops in all). The top's chains are stitched by placement,
so the order of their flops differs between layouts. In revision B,
3,159 of the 3,430 scan links are fed from another source than in the base
of run engine-read-mux-rebuild (``make revb-frozen``). The scan shift
simulation passed through all 25 chains (33,694 flops, 3,642 shift cycles,
no wrong bit) on the base of run engine-read-mux-rebuild
(``make scan-shift-ndt_engine``) and on revision B of run
engine-revb-hold-round (``make scan-shift-ndt_engine_revb``).

What changes in revision B
--------------------------

Revision B is an ECO of the base. Its flow runs the top's floorplan,
placement, clock tree and routing again (``make revb-final``, in
``build/ndt_engine_revb``) from the base's netlist and on the base's
partition views, and has a sign-off configuration of its own
(``signoff/ndt_engine_revb.toml``) with the base's limits.

* The die is 27.810 um narrower on the east. The base kept this strip
  free of partitions and SRAMs, so the partitions and SRAMs keep their
  places and orientations.
* The ``vox_`` pins move west with the east edge at the same heights and
  in the same order. No other pin moves, and the keep-out is unchanged.
* The east column, between the lane columns' channel and the east edge,
  is 27.810 um narrower. The top's logic there (the ``vox_`` registers,
  the scan buffer's write and read logic) is placed again in less room.
* The top's own scan chains 20 to 24 are stitched again on the new
  placement.
* The ``VSS`` bump column at x = 440 um falls off the die.
* The partitions, their netlists, layouts and views, and the top's logic
  are those of the base.

``make revision-b`` checks these rules on the final databases of both
revisions (``scripts/check_revision_b.py``).

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ``abstracts``, ``gds``, ``records``
     - the partitions' abstracts and layouts are equal in both revisions,
       and their files have the hashes that the base's sign-off runs and
       that of revision B recorded
   * - ``partitions``
     - the same partition instances, none turned
   * - ``outline``, ``aspect``
     - the base's die less 6% of its width on the east, on the site grid,
       and an aspect ratio within 3.5% of 1.2
   * - ``pins``, ``east_pins``
     - the base's north, south and west pin shapes, and the base's east
       pins in order and height on the new edge
   * - ``keepout``
     - the base's blockages and obstructions
   * - ``channels``
     - plain channels of at most 12 um

``make revision-b`` passes all 10 items on the final databases of runs engine-read-mux-rebuild and engine-revb-hold-round, with the base's and revision B's sign-off records. Revision B's own
floorplan check (``make floorplan-final-ndt_engine_revb``) passes all
11 items (pins on their sides, the keep-out, aspect 1.158, channels of at
most 11.90 um, a scan-buffer pair channel of 23.17 um) on the final
database of run engine-revb-hold-round, and the frozen check of its
sign-off passes with the 3,159 restitched scan links listed.

On the layouts of runs engine-reset-rebuild and engine-gate-delay ``make
revision-b`` passes all 10 items again, revision B's floorplan check all
11, and its frozen check passes with the 3,167 restitched scan links of
the new table.

The two signed-off layouts on the RTL before the reset mends compare as
follows, each from its whole sign-off run and its flat timing (``make
flat-timing``, ``make flat-timing-revb``). ``make revision-b-cost`` writes
the full table of the strip's cost; ``runs/revision-b-cost.rst`` now holds
it for the layouts of run engine-gate-delay (base setup +26.5 ps, hold
+4.2 ps; revision B +22.8 ps and +5.3 ps; core_clk port registers within
33.5 ps of their mean at SS on the base and within 46.1 ps on revision B).

.. list-table::
   :header-rows: 1

   * - figure
     - base (release-clean-signoff; engine-read-mux-rebuild where named)
     - revision B (engine-revb-hold-round)
   * - east column, from x = 344.628 um to the east edge (um)
     - 118.584
     - 90.774
   * - scan-buffer pair channel (um)
     - 23.166
     - 23.166
   * - setup at SS, sign-off and flat
     - +1.3 ps, +1.3 ps (engine-read-mux-rebuild: +1.2 ps, -1.0 ps)
     - +24.0 ps, +2.1 ps
   * - hold at FF, sign-off and flat
     - +6.1 ps, +6.1 ps (engine-read-mux-rebuild: +6.4 ps, +6.4 ps)
     - +4.2 ps, +0.4 ps
   * - ``core_clk`` port registers from their mean at SS
     - 33.5 ps at most, none of 1,099 over 47.05 ps
     - 40.3 ps at most, none of 1,097 over
   * - static drop in the top grid, ``VDD`` and ``VSS``
     - 0.44%, 0.52%
     - 0.40%, 0.52%

Revision B passes its whole sign-off run (SIGNOFF PASS ndt_engine_revb in run engine-revb-hold-round), and its own checks pass on the same layout: flat timing, the partitions' clock skew, the SLVT share, the drop split, the final floorplan, the scan shift simulation and ``make revision-b``. Its ECO stage repaired setup and hold as the base's did, but its route of every signal net took hold at two ``map_data[43]`` registers to -1.9 ps at FF; the hold round after the ECO put two hold buffers there and routed their four nets over the kept wires of the rest. The base's merged layout holds the shapes of one via cell twice (see the run record); ``make revision-b`` compares shapes as sets and names that cell.
