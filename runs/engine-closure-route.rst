engine-closure-route
====================

The database of run engine-closure-grt taken on to GDS in the same
``make top-final TOP_CORES=8`` (detailed route, pin repair, fill, final
report), then judged with a sign-off run that left out the checks whose
answer was known or would mislead::

    signoff run signoff/ndt_engine.toml -j 9 --out build/signoff/ndt_engine_oldrtl \
        --only lock,placement,grid,size,design,structure,lvs,crossings,parasitics,electrical,slack,corners,macros,routing,power,exceptions,constrained,clocks,sdc,ir,levels,goals

Left out: ``drc`` (most of a top's run, kept for a layout that passes the
rest), ``equiv``, ``rtl`` and ``gatesim`` (the layout was synthesized before
the scan buffer's select change of commit a277f72, so it no longer matches
the RTL), ``bench``, ``coverage`` and ``mutants`` (run on the new RTL before
that commit), ``antenna`` (none in the kit). The verdict is therefore
partial, and this layout will not be signed off: the top is built again on
the new RTL.

Times at eight threads: detailed route 54 minutes; pin repair, fill, final
report and GDS 10. The pin repair found no open pin.

Tool lines
----------

::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 56 pins over; worst u_scan_buffer/_4401_/B 0.4032 ns (at most 0.32), u_scan_buffer/_4027_/B 0.3883 ns (at most 0.32)
          fail slew/func/TT: 32 pins over; worst u_map_buffer/_3008_/B 0.3596 ns (at most 0.32)
    OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.025321 ns (at least 0), u_scan_buffer/read_select[1]$_DFF_P_/QN to u_frontend/sbuf_rd_data[14]; 46 of 9191 endpoints miss, by 0.6938 ns in all
          fail hold/func/FF: -0.011008 ns (at least 0), u_scan_buffer/macro_write_data[227]$_DFFE_PP_/QN to u_scan_buffer/g_bank[3].u_sram/u_macro/wd_in[227]; 12 of 9179 endpoints miss, by 0.03451 ns in all
    FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row ndt_engine:clocks: remove the row
    PASS  ir           2 of 2 items passed

Every other check that ran passed: lock, size, placement, structure,
design, parasitics, corners, crossings, grid, macros, constrained,
exceptions, power, sdc, routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - engine-base-second-pass
     - this run
   * - setup at SS (ps)
     - -26.9 (4 endpoints)
     - -25.3 (46 endpoints, TNS -694), all into ``sbuf_rd_data``
   * - hold at FF (ps)
     - +7.8
     - -11.0 (12 endpoints, scan-buffer write data into the north-east SRAM)
   * - port registers and clock slew (``clocks``)
     - 71.9 ps spread, 95.8 ps slew: fail
     - pass
   * - slew misses at SS / TT / FF
     - 35 / 16 / 12, worst 429 ps
     - 56 / 32 / 31, worst 403 ps
   * - static drop VDD / VSS
     - 0.78% a rail
     - 0.44% / 0.54%

Diagnosis
---------

* Setup: the paths of run engine-closure-grt, 33 ps better after detailed
  routing and extraction than in the judged global route. The scan
  buffer's select change (commit a277f72) addresses them.
* Hold: the north-east SRAM's clock arrives about 54 ps after the leaf of
  its write-data registers at FF (a feed of four BUFx16f over 255 um),
  against its 50 ps hold time. The tree step had aimed the SRAMs 22 ps
  ahead of the register mean; after routing the feed came out later. The
  flow repairs hold at global route with both corners loaded and not after
  detailed routing.
* Slew: 40 of the 56 pins are inputs of the map buffer's entry muxes, on
  nets such as ``u_map_buffer/net9070`` with 56 loads behind one BUFx5
  that repair built. The top's SDC sets no fanout bound (sign-off's note:
  "neither Liberty nor the SDC limits fanout"); the lane closed the same
  class with ``set_max_fanout 32``. The other 17 lie on the scan buffer's
  read-mux wires from the southern SRAM pair towards the front end, each a
  BUFx3 that drives two loads over a long wire, which the select change
  shortens.
* Clocks: the port registers and the clock slew now pass, so the pending
  row ``ndt_engine:clocks`` is removed.

ECO repair trial
----------------

The lane's ECO script (``flow/common/eco.tcl``) was run on a copy of this
routed and filled top in a scratch folder, at four threads, to see whether
repair on the extracted database closes what sign-off found. Its first
reading matched sign-off's to the tenth of a picosecond::

    eco before: setup -25.3 ps, hold -11.0 ps, setup tns -693.8 ps, slew 56, capacitance 0
    eco repaired: setup 10.5 ps, hold 10.2 ps, setup tns 0.0 ps, slew 0, capacitance 0
    eco: 175 cells new, resized or moved, 33672 nets to route again

Its route was not run, so these are figures before routing, as the lane's
+6.8 ps was before it routed to +2.1 ps.

Next: the top built on the new RTL with a fanout bound in its SDC, and an
ECO stage on the routed top that repairs hold, slew and the last setup
misses from the extraction, as the lane's does.

.. image:: ../doc/images/ndt_engine.png
   :width: 300
