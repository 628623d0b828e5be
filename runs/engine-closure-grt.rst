engine-closure-grt
==================

The top built again from synthesis with ``make top-final TOP_CORES=8`` on
the partitions' final views of runs frontend-closure-pass and
lane-closure-eco, with the committed clock distribution
(``flow/ndt_engine/post_cts.tcl``: feeds to every held-off clock pin,
long tree nets split, trees balanced, taps aimed at the all-register mean
and corrected at both corners) and the corridor's planned repeaters. This
record covers the stages up to global route, judged with OpenSTA one corner
at a time, as sign-off times. Detailed routing was still running when it
was written; its route, extraction and sign-off are not part of it.

Times at eight threads: views, synthesis and placement 31 minutes, tree 9
(of which the clock script 8), global route with repair 16.

Tool lines
----------

The tree step's own estimate (placement parasitics, clock wires as M5)::

    post_cts: slow u_frontend/core_clk  pin 350.0 ps, ... skew  +8.4 ps
    post_cts: slow u_lane2/core_clk     pin 277.2 ps, ... skew -11.1 ps
    post_cts: slow u_lane3/core_clk     pin 300.3 ps, ... skew +12.0 ps
    post_cts: fast u_lane0/core_clk     pin 192.6 ps, ... skew +16.2 ps

The flow's repair after global route, both corners loaded::

    [INFO RSZ-0034] Found 285 slew violations.
    [INFO RSZ-0038] Inserted 430 buffers in 285 nets.
    [INFO RSZ-0094] Found 37 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -26.236 |    -1654.4 |     -462.2 |     37 | u_frontend/sbuf_rd_data[4]
        final |       1 |      10 |       11 |      1 |     1 |    +0.0% |    1.193 |    -1491.9 |        0.0 |      0 | u_frontend/sbuf_rd_data[95]
    [INFO RSZ-0046] Found 75 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 74 hold buffers.

Results
-------

Judged on the database after global route (``5_1_grt.odb``), with a global
route of its own in the judging session and one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - figure
     - engine-base-second-pass (sign-off)
     - third clock trial (global route)
     - this run (global route)
   * - partitions from the all-register mean, SS (ps)
     - lanes 2 and 0 at +84.5 and +77.9
     - -19.2 .. -5.4
     - -19.4 .. +6.9 (lane 2 to the front end)
   * - partitions from the all-register mean, FF (ps)
     - not recorded
     - -5.4 .. +13.0
     - -10.7 .. +19.1
   * - port registers, worst from their mean at SS (ps, limit 47.1)
     - 71.9 (460 over)
     - -29.1
     - +51.4 (1 over: ``u_scan_buffer/macro_write_data[255]``)
   * - worst register or macro clock slew at SS (ps)
     - 95.8 at TT
     - 33.6 at TT
     - 32.5
   * - setup at SS (ps)
     - -26.9 (4 endpoints)
     - -10.3
     - -58.3 (TNS -631), every worst endpoint an ``sbuf_rd_data`` pin
   * - hold at FF (ps)
     - +7.8
     - +10.7
     - +10.1

The same database judged with the router's guides read back
(``read_guides``) in place of a global route of its own read every clock
pin 100 to 150 ps early (register mean 401.5 against 565.8 ps at SS) and
showed lanes up to +83 ps late; judging from read-back guides is not used
for figures here.

Cause of the setup miss
-----------------------

The worst path, ``u_scan_buffer/read_select[3]`` to
``u_frontend/sbuf_rd_data[98]``, takes 774 ps of data delay in a 941 ps
cycle. The front end's ``sbuf_rd_data`` pins sit on its north edge
(y = 219.9 um). Synthesis split each bit's 4:1 read mux into a gate by the
southern SRAM pair (the OAI21 at y = 25.9 um) and a gate by the front
end's pin (the NAND2 at y = 224.1 um). One select register serves 64 bits
of both halves and was placed in the north, so the select runs about
220 um south through four buffers (713 to 991 ps), and the southern half's
result runs about 200 um north again through four more (1,083 to
1,378 ps), one of them a BUFx3 whose wire takes 167 ps.

The placement cannot mend this while one register drives both halves. The
fix is in the scan buffer's read mux: a select register for each SRAM pair
of each group, placed by its pair, and a last 2:1 stage by the front end's
pins. That is an RTL change after the freeze, with this run as its reason,
and the bench, coverage, mutants and equivalence follow it.

Not checked: detailed routing, extraction and sign-off of this database,
the shift mode, flat timing and revision B.
