lane-base-eco-trial
===================

First trial of the ECO stage (``flow/common/eco.tcl``) on the lane's routed
and filled database of run lane-base-full-pass, at eight threads. The stage
extracts the routed wires with OpenRCX, repairs slew, setup and hold against
that extraction, legalizes only new and resized cells and routes the
block again.

Repair
------

The extraction read the same slack as sign-off, so the stage can judge the
lane without a sign-off run::

    eco before:   setup -48.2 ps, hold 10.4 ps, setup tns -1324.3 ps, slew 31, capacitance 0
    [INFO RSZ-0034] Found 25 slew violations.
    [INFO RSZ-0038] Inserted 26 buffers in 25 nets.
    [INFO RSZ-0094] Found 388 endpoints with setup violations.
    [INFO RSZ-0051] Resized 78 instances: 32 up, 0 up match, 0 down, 46 VT
    [INFO RSZ-0043] Swapped pins on 149 instances.
    eco repaired: setup -13.2 ps, hold 10.4 ps, setup tns -81.1 ps, slew 0, capacitance 0

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off of lane-base-full-pass
     - ECO extraction, before
     - after repair, before routing
   * - setup WNS at SS (ps)
     - -48.2
     - -48.2
     - -13.2
   * - setup TNS (ps)
     - -1,320
     - -1,324
     - -81
   * - hold WNS (ps)
     - +10.8
     - +10.4
     - +10.4
   * - slew misses
     - 20 at SS, 31 at FF
     - 31
     - 0

The worst path still runs from a multiplier's partial carry through the
carry-save merge into ``u_accumulators.sum``, and 36 ps of it is clock
skew: the launching leaf (``clkbuf_leaf_57``) is 36 ps later than the
capturing one (``clkbuf_leaf_208``). The next repair step is useful skew on
those leaves, not more sizing.

Routing
-------

Three routing attempts failed, and none of their results was kept:

* Routing only the 225 touched nets over the kept wires made the router
  treat every net again, with the old wires in its way: 822,477 violations
  halfway through the first pass, against 4,171 in the lane's own first
  route. The stage was changed to remove every signal wire and route the
  block again from its guides once any cell has changed.
* That routed the whole block, but on the front end, where the stage ran to
  the end, the router stacked V1 on V2 at 9,700 pins (the stock route has
  none), and sign-off's deck found 13,063 M2 enclosure misses
  (V1.M2.EN.2), 705 M3 and 72 M2 corner spacings and two missing wires.
  The lane's run was stopped in its second pass. Setting the platform's
  routing layers before the incremental global route gave the same 9,700
  stacked vias.
* Routing in a second session from the repaired database, as the stock
  flow does, followed the same violation counts pass by pass (6,087, 662,
  406) and was stopped.

The stock global-route stage runs ``pin_access`` before it routes, and the
ECO's incremental global route does not. That is the next thing to try. Until
its routes pass the deck, the ECO stage is off (``PARTITION_ECO = 0``) and
copies the filled database as the stock flow does. The lane's databases of
run lane-base-full-pass stay in use, and its sign-off record is unchanged.

Cause of the bare stacked vias
------------------------------

A later trial on a copy of the front end's final database, at four threads,
ran the ECO stage twice side by side: once as in the repository, and once
with ``pin_access`` before the incremental global route. The repair
inserted one buffer in both, so the whole block was routed again. Both
routes converged (6,087, 662, 406, 2, 0 and 5,748, 559, 465, 14, 0
violations, 43 minutes each), and pin access changed nothing but the new
buffer's access points.

The fault lies after the router. A point where V1 and V2 stack on one net
needs the router's M2 patch to meet the enclosure rule. The stock database
has 25,058 such points, each with its patch. OpenRCX rewrites every wire
when it extracts, and the rewrite drops all 45,572 patches. The ECO route
wrote ``5_route.odb`` after its extraction for the timing report, so every
stacked via went out bare (25,151 in the unchanged stage, none in its router
output written before the extraction). The stock database, extracted and
written again by hand, shows the same 25,058 bare points.

``eco_route.tcl`` now writes ``5_route.odb`` before it extracts, and
``eco.tcl`` passes the routed database on unchanged when the repair changes
no cell, since its own extraction has already dropped the patches. Neither
change has been routed and run through the deck yet, so the ECO stage stays
off. The trial also logged "EST-0027 no estimated parasitics. Using wire
load models" in the repair, so the repair of the nets that it changes may
not be timed against extracted wires; that is not yet looked into.
