engine-revb-read-mux
====================

Revision B of the top (``TOP_REVISION=B``, die 435.4 x 375.8 um) built
again with ``make revb-final REVB_CORES=6`` from the netlist and partition
views of run engine-closure-pass, after run engine-revb-first-route had
found the scan buffer's read mux scattered. The ECO stage is the one of
run engine-eco-margin (35% slew margin, 25 ps setup margin, 35 ps more setup
uncertainty at the front end's clock pin). Its layout picture is
``doc/images/ndt_engine_revb.png``.

Fix
---

All 256 ``sbuf_rd_data`` pins of the front end lie on its north edge. The
placement now sets the gate that drives each of them in the first four
full rows above the front end (above the rows' 2 um halo), next to its pin,
and locks the 256 gates for the global placements; the hook after the
global placement frees them for sizing and detailed placement
(``flow/ndt_engine/revb_read_mux.tcl``, ``revb_global_place.tcl``, hooked
only into revision B's flow through ``Makefile.top.mk``, so the base's
stamps and databases stand). A placement region was tried first and
failed: the global placer counted 2,106.81 um2 of fixed cells in the
163 um2 band and diverged::

    [INFO GPL-0015] Region area:                   163.063 um^2
    [INFO GPL-0017] Fixed instances area:         2106.810 um^2
    [INFO GPL-0019] Utilization:                    -1.591 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Flow lines::

    read mux: 256 gates locked on the front end's north edge, at most 0.117 um from their pin
    read mux: 256 gates freed

Judged at placement and global route
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base (engine-closure-pass)
     - engine-revb-first-route
     - engine-revb-read-mux
   * - read-mux gates more than 40 um from their pin (placement)
     - 37
     - 138
     - 0 (all within 5 um)
   * - setup after placement repair (40 ps margin)
     - +36.8 ps
     - not read
     - +39.4 ps
   * - setup at global route (flow report)
     - +0.02 ps
     - -118.0 ps
     - -14.95 ps (TNS -28.4 ps)
   * - global route overflow, usage
     - 0, 11.59%
     - 0, 14.3%
     - 0, 13.38%
   * - global route wire length
     - 723,809 um
     - not read
     - 708,190 um

At global route the worst path no longer touches the read mux: it runs
from ``u_scan_load`` through ``u_iteration_control`` to
``u_result_path/carry[0]`` with 116 ps on one wire of the result_begin
net (349.8 ps slew), which the ECO repair then buffered.

Route and ECO
-------------

Detailed route 0 violations. ECO lines::

    eco before: setup -90.0 ps, hold -19.7 ps, setup tns -1159.1 ps, slew 20, capacitance 0
    eco: 0 redundant clock buffers:
    [INFO RSZ-0038] Inserted 343 buffers in 264 nets.
    [INFO RSZ-0051] Resized 25 instances: 7 up, 0 up match, 0 down, 18 VT
    [INFO RSZ-0032] Inserted 254 hold buffers.
    eco repaired: setup 25.0 ps, hold 10.0 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 821 cells new, resized or moved, 33304 nets to route again
    Total          8576096       1149392           13.40%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    eco after: setup 23.0 ps, hold -2.5 ps, setup tns 0.0 ps, slew 1, capacitance 0

(``eco before`` includes the front end's added uncertainty; ``eco after``
times the flow's mode, with scan_en free, whose hold miss is on map_data
port paths.) Design area 111,936 um2, 69% of the core.

Sign-off, part of it
--------------------

``signoff run signoff/ndt_engine_revb.toml --only
clocks,electrical,slack,frozen,goals -j 6 --out
build/signoff/ndt_engine_revb_s8``::

    FAIL  electrical   13 of 19 items passed, 97 s
            fail slew/func/SS: 1 pins over; worst u_scan_buffer/wire11761/A 0.3258 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 97 s
    FAIL  frozen       3 of 5 items passed, 113 s
            fail logic: 3166 changes: scan_out[20] (its cell or an input differs), scan_out[21] (its cell or an input differs), ... and 3161 more
            fail listed: 1 frozen.except names that match no change: */SI
    FAIL  clocks       13 of 16 items passed, 328 s
            fail port_skew/func/SS/core_clk: 0.062163 ns (at most 0.04705), u_vox_buffer/head_data[255]$_DFFE_PP_/CLK at 0.5794, mean 0.5173; 24 of 1097 port registers over
            fail port_skew/func/TT/core_clk: 0.051991 ns (at most 0.04705), u_vox_buffer/head_data[255]$_DFFE_PP_/CLK at 0.4517, mean 0.3997; 19 of 1097 port registers over
            fail port_skew/func/FF/core_clk: 0.048976 ns (at most 0.04705), u_result_path/res_data[9]$_DFFE_PP_/CLK at 0.3823, mean 0.3333; 18 of 1097 port registers over
    figures: period_ns=0.941 setup_slack_ns=0.022985 hold_slack_ns=0.007871

``goals`` gave errors only because its figures come from checks that
this run left out; it is not a finding. Own check
``make floorplan-final-ndt_engine_revb``: 11 of 11 pass (pins on their
sides, keep-out, aspect 1.158, channels at most 11.90 um, SRAM pair
channel 23.17 um).

Revision B now meets setup (+23.0 ps) and hold (+7.9 ps) at sign-off. It
misses:

- the port-register clock bound: 24 of 1,097 port registers more than
  47.05 ps from the mean at SS, the worst ``u_vox_buffer/head_data[255]``
  at 62.2 ps. The tree is the base's tree script on revision B's
  placement; the port registers' taps were not read yet;
- one slew pin, 325.8 ps against 320 ps;
- the frozen table, as first written: the top's chains 20 to 24, stitched
  again by location, change 3,166 registers' scan inputs, and the check
  reports them by the chains' outputs and registers, not by the ``*/SI``
  pins that the table named (corrected below).

Frozen table, corrected
-----------------------

``scripts/revb_frozen_links.py`` (``make revb-frozen``) follows every
register's SI pin and every scan_out port back through buffers and
inverters to its source in the base's and revision B's final databases and
writes revision B's ``[frozen]`` table, included from
``signoff/ndt_engine_revb.frozen.toml``, with the ones fed from another
source as exceptions, named as the check prints them::

    revb_frozen_links: 3430 scan links, 3166 fed from another source in revision B

The same count that the check reported. Its first output wrote the
netlist's escaped brackets inside TOML strings and stopped the run
(``SIGNOFF ERROR: ... Unescaped '\' in a string``); it now writes the
names as the check prints them, in literal strings. ``signoff run
signoff/ndt_engine_revb.toml --only frozen -j 2 --out
build/signoff/revb_frozentest``::

    FAIL  frozen       5 of 6 items passed, 145 s
            fail pending/*: nothing fails under the pending row ndt_engine_revb:frozen: remove the row
            note: logic: frozen.except allows 3166 changes
            note: pins: frozen.except allows 260 changes

The pending row is removed with this record. A weakness of the table: an
exception names a whole register, so any other change to the inputs of
those 3,166 registers would pass the logic comparison too; the list is
written by hand with ``make revb-frozen`` after a build, not by the
sign-off run, and equivalence of revision B's netlist is left to its
``equiv`` check, which has not run on it.

Flat timing (``python3 scripts/flat_timing.py --top
build/signoff/ndt_engine_revb_s8 --out build/checks/flat_timing_revb
--jobs 3 --threads 2``) passes in both modes at every corner::

    func   SS        0.0021     0.0000        0     0.0233     0.0000        0        0.000
    func   TT        0.1296     0.0000        0     0.0168     0.0000        0        0.000
    func   FF        0.1892     0.0000        0     0.0079     0.0000        0        0.000

Not run: the rest of revision B's sign-off (DRC, LVS, IR on its bumps,
equivalence and the RTL checks), ``make revision-b`` and the hand-off
views.
