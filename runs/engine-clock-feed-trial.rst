engine-clock-feed-trial
=======================

Two trials of the top's clock distribution in scratch build folders, from
the placement of run engine-base-second-pass, with views of the partitions'
final databases of runs lane-base-full-pass and frontend-frozen-full-pass,
at four threads. Each was judged at the tree stage and then at a global
route, with OpenSTA one corner at a time.

Cause
-----

In run engine-base-second-pass every tap buffer of a held-off clock pin
(the partitions' ``core_clk``, the scan-buffer SRAMs and the two clock
gates) sat near the die centre and drove one long bare wire, 215 um to
``u_lane0``, 277 um to ``u_lane2`` and 223 um to the map gate. The tap step
measured them with placement estimates, which overstated them against the
sign-off extraction by 100 to 130 ps (lane 0 +121 ps, lane 2 +134 ps with
the M5 wire setting), while buffered nets agreed within a few ps. The
extracted tap wires ran at about 12.6 ohm/um and 0.17 fF/um, as M6 and M7
do. The views after the tree overstated the lane's insertion by 50 ps (299
against 249 ps at SS in the final view).

The port-register spread and the 129.9 ps clock slew at a scan-buffer
write-data flop came from the tree builder's own register tree: branch nets
up to 56 x 133 um with 15 loads (165 ps edges at SS). Cluster size and
diameter, buffer distance and fanout settings of the builder left 13 to 23
such nets over 60 ps.

Fix
---

``flow/ndt_engine/post_cts.tcl`` now

* splits every tree net whose loads see more than 50 ps or whose pins span
  more than 100 um into groups of at most 8 pins and 50 um behind new
  buffers,
* balances the ungated tree and each gate's tree from the root,
* feeds every held-off clock pin through a chain of BUFx16f at most 100 um
  a link, routed around blocks, from the tap whose arrival plus the chain's
  fitted delay comes nearest the pin's target, with clock wires estimated
  as M6.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (clock nets globally routed, views of final databases)
     - engine-base-second-pass tree
     - first trial (feeds)
     - second trial (feeds, split, balance), full global route
   * - port registers from their mean, SS / TT / FF (ps, limit 47.1)
     - +82.6 / +65.8 / +55.8
     - +81.7 / +68.2 / +60.6
     - +33.9 / +31.5 / +30.3
   * - worst register or macro clock slew at TT (ps, limit 60)
     - 129.9
     - 129.9
     - 33.6
   * - partition clock pin slew at TT (ps)
     - 52 to 573
     - 14 to 20
     - 17 to 22
   * - partitions from the top's mean at SS (ps)
     - -78.7 to +61.6
     - -13.4 to +10.5
     - -45.5 to -10.3
   * - hold buffers in the database
     - 9,841 at global route
     - 7,150 at the tree
     - 7,031 at global route
   * - global-route overflow
     - 0
     - not routed
     - 0

The flow's report after global route read setup +0.67 ps. Timed one corner
at a time, the same database read setup -25.9 ps at SS into the front
end's ``sbuf_rd_data`` pins and hold -18.8 ps at FF on two refill-buffer
registers; which reading sign-off will agree with is not settled. The
lanes sit early because the taps aim at the mean of the ungated registers,
while sign-off takes the mean of all registers.

Hold-buffer counts in the repair log are not reliable: the installed
repair resets its RSZ-0032 counter when it backs a buffer out, and buffers
inside hierarchical modules do not match ``hold*``. The counts above match
``(^|/)hold[0-9]+$`` in the databases.

The own check ``make clock-skew`` added each partition's sign-off register
mean, which includes the BUFx2 driving ``core_clk`` (lane 299.2 against
251.5 ps from an ideal edge), so it read the lanes about 48 ps late. It now
times each partition from its sign-off netlist and extraction with that
driver dropped; on run engine-base-second-pass lanes 2 and 0 then read
+36.9 and +30.3 ps instead of +84.5 and +78.

Third trial
-----------

The tap step now aims every fed pin at the mean of all registers (as
sign-off takes it) and corrects each target by its miss measured at both
the slow and the fast corner, for up to two rounds; clock wires are
estimated as M5, between the global-route and the extraction readings.
The M6 estimate had read lanes 1 and 3 up to 23 ps earlier than global
routes did. The earlier hold miss of -18.8 ps came from the judging script,
which read the constraints before the parasitics and so took a reference
register 18 ps early; read in sign-off's order it was -2.2 ps.

.. list-table::
   :header-rows: 1

   * - figure, full global route, one corner at a time
     - second trial
     - third trial
   * - partitions from the all-register mean, SS / TT / FF (ps)
     - -45.5..-10.3 / -33.5..+3.8 / -26.9..+10.3
     - -19.2..-5.4 / -9.5..+6.6 / -5.4..+13.0
   * - port registers, worst at SS / TT / FF (ps, limit 47.1)
     - +33.9 / +31.5 / +30.3
     - -29.1 / -23.8 / +23.1
   * - worst register or macro clock slew at TT (ps)
     - 33.6
     - 33.6
   * - setup at SS (ps)
     - -25.9
     - -10.3 (TNS -29.5)
   * - hold at FF (ps)
     - -18.8 (judging error, -2.2 read in sign-off's order)
     - +10.7
   * - flow's own report after global route, setup / hold (ps)
     - +0.67 / met
     - -5.46 / +20.0

The setup miss into the front end's ``sbuf_rd_data`` runs from the
scan buffer's read-select flop through about 736 ps of select fan-out and
long wires; it does not pass through the SRAMs. Its placement is the next
step. The third trial used the placement before the corridor repeaters.

Not checked: detailed routing, extraction, sign-off and flat timing on the
new tree, the shift mode, the power of about 160 added clock buffers, and
revision B. Both trials used the placement before the corridor repeaters.
