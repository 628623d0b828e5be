frontend-eco-route-trial
========================

The ECO stage (``flow/common/eco.tcl`` and ``eco_route.tcl``) run end to end
on a copy of the front end's final database of run
frontend-frozen-full-pass, at four threads, as the Makefile's ECO rule runs
it, then finished to GDS. It checks the fix of run lane-base-eco-trial,
where the stage wrote its database after OpenRCX had dropped the router's
M2 patches at stacked V1/V2 vias.

The repair found one slew miss under its 20% margin and buffered a BUFx10
net of about 70 loads, so the whole block was routed again::

    eco before:   setup 163.6 ps, hold 12.8 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 1 cells new, resized or moved, 29031 nets to route again
    eco after:    setup 163.2 ps, hold 12.0 ps, setup tns 0.0 ps, slew 0, capacitance 0

The router converged (5,978, 699, 376, 5, 0 violations; the stock route
5,958, 592, 437, 0), with no antenna miss.

.. list-table::
   :header-rows: 1

   * - database
     - stacked V1/V2 points
     - with their M2 patch
     - bare
   * - final database of frontend-frozen-full-pass
     - 25,058
     - 25,058
     - 0
   * - after the ECO route
     - 25,171
     - 25,171
     - 0

The platform's KLayout deck was run on both GDS files for V1, V2, M2 and M3
only. V1.M2.EN.2, which the earlier route broke 13,063 times, reads 0 on
both, and every rule run reads the same on both (V1.S.4: 583 on the
signed-off GDS, 588 after the ECO; the stock layout breaks it as well).

The trial also showed that the repair timed every net it changed with
wire-load models (EST-0027), since reading a SPEF gives the resizer no
parasitics source. The stage now estimates global routes before it reads
the extraction; the slack read then equals the extraction's alone (163.57
and 12.76 ps) and the warning is gone.

The ECO route took 47 minutes, 40 of them in detailed routing, about as
long as the stock route, because one new cell reroutes the block.

Not checked: the lane, the rest of the deck (M1, V3 and above, M4 to M6),
and sign-off's drc, lvs and routing checks on an ECO database. The stage
stays off by default (``PARTITION_ECO = 0``) until a lane run passes them.
