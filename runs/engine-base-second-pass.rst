engine-base-second-pass
=======================

Second pass of the top ``ndt_engine`` on the frozen RTL, with the two fixes
that runs engine-open-pins and engine-ir-estimate called for:

* The partitions' M6 supply straps are cut into 5.4 um pieces with 0.6 um
  gaps in the views' database copy before the abstracts are written
  (``flow/ndt_engine/cut_supply_pins.tcl``), and the top's M8 and M9 straps
  are 2.0 um wide, M8 every 6.0 um and M9 every 8.0 um.
* A pin-repair stage between detailed routing and fill
  (``flow/ndt_engine/pin_repair.tcl``) checks every signal pin of a
  partition or SRAM for wire of its net and mends the open ones.

The flow is that of commit 57c2102, at six threads to detailed routing and
twelve for the pin repair and the finish. The partitions are those of run
partitions-frozen-rebuild, and the views came from their databases after
the tree (``ABSTRACT_SOURCE=4_cts``, the Makefile's default), each Liberty
corner in a session of its own. ``make signoff`` builds the top from the
final views instead, so it will place and route the top again.

Flow
----

The plan is unchanged (die 463.1 x 375.8 um). The pin cut gives the lane
702 pieces a rail from 26 straps and the front end 234 from 18.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - placement (ideal clocks, 40 ps margin)
     - +44.0
     - not timed
     - scan chains 20 to 24 as before (725, 726, 725, 726 and 499 flops)
   * - after the tree, before repair
     - -36.0
     - -142.4
     -
   * - after repair
     - +5.3
     - +17.0
     - 3,499 hold buffers
   * - after global routing and repair
     - +0.1
     - +0.7
     - no overflow after 13 extra iterations, 988 more hold buffers, 40 min
   * - detailed routing
     -
     -
     - 1 h 16 min, 17 GB, 5,590, 528, 226, 6 and 0 violations

Pin repair
----------

The stage checked 5,912 signal pins of the partitions and SRAMs in 30
seconds and found the same fault as before, on fewer pins::

    block pins checked: 5912
    open pins before: 19
    restored stubs: 19
    pin repair: stubs not restored: 0
    pin repair: rerouted nets: 0
    pin repair: open pins after: 0

Eighteen open pins were on ``u_lane2`` and one on ``u_lane3``, all
``req_data`` bits on M3 at the lanes' north edge (y = 149.21 um). Each stub
was drawn back on its own track, 2.7 to 37.0 um long. No net needed to be
routed again.

Clock taps
----------

The tree's taps for the partitions and the clock gates are chosen against
arrivals estimated from placement. That estimate overstates the long tap
wires by far. Read again from the extracted final layout at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock pin
     - estimate after the tree (ps)
     - extracted (ps)
   * - ``u_map_buffer`` clock gate
     - 282
     - 120
   * - ``u_lane0``
     - 338
     - 230
   * - ``u_lane2``
     - 364
     - 242
   * - ``u_lane1``
     - 212
     - 193
   * - ``u_lane3``
     - 173
     - 174

A scratch trial of the tap step with chains of up to six buffers on long
taps (not kept) moved lane 2 from +187 to +149 ps and lane 0 not at all in
the same estimate, so the chains were dropped. The estimate itself is the
fault, and the taps need arrivals from routed or calibrated wires.

The flow's final report reads -111.4 ps of setup and -74.7 ps of hold in its
own single mode. Its SPEF names the tap nets with escaped brackets that the
report does not match ("net clktap_u_scan_buffer/g_bank\[2\]... not found"),
so those nets go without parasitics there. Sign-off reads them (parasitics
passes) and times the same hold path at +7.8 ps.

Sign-off
--------

``signoff run signoff/ndt_engine.toml -j 8 --record`` on the final layout
took 90 minutes, with DRC the last check to end::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row ndt_engine:routing: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row ndt_engine:ir: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row ndt_engine:lvs: remove the row
    PASS  drc          3 of 3 items passed
    OPEN  slack        setup/func/SS: -0.02689 ns, u_scan_buffer/read_select[1] to
                       u_frontend/sbuf_rd_data[5]; 4 of 9191 endpoints miss, by 0.04946 ns in all
    OPEN  electrical   slew/func/SS: 35 pins over; worst u_pair_corridor/_2347_/B2 0.4294 ns
    OPEN  clocks       port_skew/func/SS/core_clk: 0.071919 ns (at most 0.04705),
                       460 of 1099 port registers over; slew/func/TT: 95.765 ps (at most 60)
    OPEN  levels       ndt_lane: build/signoff/ndt_lane/report.json says OPEN
    SIGNOFF FAIL ndt_engine (not signed off): 20 passed; failed: gatesim, routing, ir, lvs,
          parasitics; open: slack, clocks, electrical, levels

The five failed checks failed only on their pending rows, which nothing
failed under any more, and the rows are removed. The front end's item of
``levels`` was judged while the front end's own run had just emptied its
folder; ``--only levels`` afterwards passes it and leaves only the lane
open.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-base-full-pass
     - this run
   * - open signal nets
     - 26
     - 0
   * - static drop, VDD and VSS
     - 3.42% and 3.45%
     - 0.78% and 0.78% (5.46 and 5.49 mV)
   * - setup WNS at SS
     - -6.8 ps, 1 endpoint
     - -26.9 ps, 4 endpoints
   * - hold WNS at FF
     - -22.8 ps, 34 endpoints
     - +7.8 ps
   * - slew misses at SS
     - 51, worst 454 ps
     - 35, worst 429 ps
   * - port-register skew at SS
     - 83 ps, 316 registers over
     - 71.9 ps, 460 registers over
   * - gate-level runs
     - 0 of 20
     - 20 of 20

The worst drop now lies at top cells on the east side of lane 3
(``wire11981`` at 334.9, 127.7 um), no longer at the lanes' pins. The
setup misses end at the front end's ``sbuf_rd_data`` pins, whose clock
arrives over a 280 ps slew from its tap, one of the long tap wires above.

Own checks after the run
------------------------

* ``make flat-timing`` (four threads): func setup -50.2 ps at SS on 782
  endpoints, all inside the lanes as in the lane's own run, and hold -0.5 ps
  at FF on one endpoint inside lane 2; shift passes at every corner.
* ``make clock-skew``: lanes 2 and 0 sit 84.5 and 77.9 ps after the top's
  mean at SS, against 47.1 ps; lanes 1 and 3 and the front end pass.
* ``make ir-split``: the top grid takes 0.17 to 0.24% at the lanes' pins;
  only the lane's own VSS grid (1.08%) misses.
* ``make slvt-share``: 10.9% of the top's cells, 9.6% of the engine.
* ``make floorplan-final-ndt_engine``: passes but for the corridor count
  (1,216 nets against 763 trunk wires, pending as before).
* ``make scan-shift-ndt_engine``: 25 chains and 33,114 flops, no wrong bit.
* ``make four-state``: four runs, every control output known.

Next for the top: choose the clock taps against arrivals from routed wires
(a global route inside the tap step, or wire resistance calibrated on this
run), build it from the final partition views as ``make signoff`` does, and
buffer the corridor's long pair-bus nets.
