engine-eco-keep-wires
=====================

The top's ECO stage changed so that the nets that the repair leaves alone
keep their routed wires (commit recording this run's start): the routed and
filled top is extracted in a session of its own
(``flow/ndt_engine/eco_extract.tcl``), the repair reads that extraction,
only the nets of new, resized or moved cells and the nets whose connections
changed lose their wires, and the closing incremental global route gives
those nets their guides, without the full global route that the stage ran
before. Run on the base's routed database of run engine-eco-margin
(``make top-final TOP_CORES=8``, ECO stage) and on revision B's of run
engine-revb-read-mux (``make revb-final REVB_CORES=6``). Cause: in run
engine-eco-margin the ECO's new route of every net took setup from +25.6 ps
in the repair to -9.3 ps and moved a port register by 4 ps.

ECO lines, base (``5_4_eco.log``, ``5_5_eco_route.log``)::

    eco before: setup -33.0 ps, hold -3.0 ps, setup tns -139.9 ps, slew 16, capacitance 0
    eco: 1 redundant clock buffers: clkgroup_110
    eco repaired: setup 25.6 ps, hold 10.4 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco route: 1425 nets without wires
    [INFO DRT-0199]   Number of violations = 11176.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 8539 violations.

A comparison of the ECO's database with its input (a script outside the
repository, reading both with OpenDB): 32,906 nets kept their wires with
exactly the same length, 1,426 nets were without wires, and no net whose
connections had changed kept a wire. The repair itself had already dropped
the wires of every net that it edited, so the stage's own removal found
none left to remove (its log line then read "the wires of 0 nets were
removed"; it now counts the nets that keep their wires and those that have
none).

Revision B::

    eco before: setup -90.0 ps, hold -19.7 ps, setup tns -1159.1 ps, slew 20, capacitance 0
    eco repaired: setup 25.0 ps, hold 10.0 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 33304 nets keep their wires, 1558 nets have none and are routed again (0 of them removed here, the others by the repair)
    [ERROR DRT-1231] Pin u_vox_buffer/head_data\[231\]$_DFFE_PP_/SE does not have access point
    Error: eco_route.tcl, 30 DRT-1231

The router stopped halfway through its first pass on the scan-enable pin of
a register that the repair had not touched, whose net (20 pins) had kept
its wire; pin access had found access points for every pin
(``#stdCellPinNoAp = 0``). A trial on a copy, with a wrapper that removes
the wires of the nets on the named cell and calls the router again in the
same session, repeated the stop at the same pin, went past it on the second
call, and stopped again in the third pass::

    [INFO DRT-0199]   Number of violations = 11905.
    [INFO DRT-0199]   Number of violations = 2539.
    [ERROR DRT-1231] Pin u_vox_buffer/skid_data\[174\]$_DFFE_PN_/SI does not have access point

Both runs were stopped: the base's for the clock tree change of run
engine-tree-tail, which rebuilds the top from its tree, and revision B's
trial after the second stop.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - revision B
   * - setup in the repair (SS)
     - +25.6 ps
     - +25.0 ps
   * - nets keeping their wires / routed again
     - 32,906 / 1,425
     - 33,304 / 1,558
   * - violations after the first pass
     - 11,176
     - 11,905 (after one stop)
   * - violations after the first pass of the stage's route of every net
     - 5,095 (route stage of the tree-tail rebuild)
     - 6,293 (same)
   * - router stops (DRT-1231)
     - none before the run was stopped
     - 2, at scan pins of untouched registers

Diagnosis. The router keeps the wires that it is given, but with the repair's
new cells and 1,400 to 1,600 nets to route among 33,000 kept ones it starts
from twice the violations of a route of the whole block, clears them more
slowly, and on revision B stopped twice on pins of untouched nets that it
had to rip up. The guides of the changed nets come from an incremental
global route that ended in congestion (GRT-0115), since the kept wires stay
in its database.

Outcome: the ECO keeps the wires of the clock nets only, which fixes the
clock arrivals that the repair timed (the cause of the port register's move
and of the 55 ps launch-capture skew on the worst path of engine-eco-margin),
and routes every other net again from its guides; a wrapper of the router
(``flow/ndt_engine/eco_route.tcl``) removes the wires of the nets on a cell
named by DRT-1231 and calls the router again, at most four times. No
figure of this run reached sign-off.
