lane-merge-variants
===================

Placement of ``ndt_lane`` on three RTL changes after the freeze, each in a
scratch build folder from synthesis, at four threads. The reason is the
setup miss of run lane-base-full-pass (-48.2 ps at sign-off on 133
endpoints), whose paths fell into two classes::

    -48.25  44  u_accumulators.sum/D                               (rotation-sum merge)
    -37.33  42  u_arithmetic.g_multiplier.u_multiplier.operand_b/D (lookup slot select)
    -21.66  34  u_arithmetic.g_multiplier.u_multiplier.operand_a/D
    -11.36  10  u_arithmetic.b_0/D

The merge class started at a registered merge select that, after synthesis
merged it with the equal accumulate phase, fed about a hundred mux bits
through 120 ps of buffers before the carry-save levels and the 49-bit
adder. The slot class started at the lookup's slot select, which fanned out
to both slots' request and record bits ahead of the 19-bit pair sums.

Changes tried
-------------

* Per-slot pair sums. Each slot forms its own sums from its registers and
  the slot select comes last. Kept in every variant below.
* Carry-save rotation sums. The six rotation sums are held as two halves,
  so the merge has no carry-propagate adder, and the sum read adds the
  halves a beat at a time. A first placement with the merge select left in
  place was stopped in placement repair: at the resized placement every
  product register of the groups read 30 to 60 ps worse than in run
  lane-base-full-pass (``n_2`` -131.7 against -73.5 ps, ideal clocks),
  because the merge select now drove twice the mux bits and group 2 gained
  a third carry-save input. That run was not kept.
* Registered merge rows (variant A). Each merge row is copied from its sum
  into a register in the frame before the merge, so the merge select drives
  only register inputs.
* Variant B is the carry-save sums with registered merge rows and a sum
  read that selects the next beat's halves a cycle ahead.

Both variants ran with the fanout bound of 32 and the M5 straps at 2.7 um.

Results
-------

Placement repair works to a 40 ps margin, and its table reads the slack
less that margin::

    variant A   0* | ... | -54.591 | -509.9  | ... | u_accumulators.sum[287]
                final | ... |  27.663 |    0.0  | ... | u_accumulators.sum[287]
    variant B   0* | ... | -65.001 | -2676.2 | ... | u_arithmetic.v_2[1][31]
                final | ... |  28.384 |    0.0  | ... | u_arithmetic.det_0[34]

.. list-table::
   :header-rows: 1

   * - figure
     - lane-base-full-pass
     - variant A
     - variant B
   * - synthesized area (um2)
     - 13,499
     - 13,405
     - 13,690
   * - placement repair, first slack less margin (ps)
     - -107.5
     - -54.6
     - -65.0
   * - placement repair, final slack less margin (ps)
     - -21.9
     - +27.7
     - +28.4
   * - placed area (um2)
     - 14,276
     - 14,170
     - 14,518

Variant A ends as well as B in 2.4% less area, keeps the sum read as it was
and adds 144 registers against 597 (6,772 and 7,225 flops after synthesis,
against 6,628), so it went into the RTL. The bench
passes unchanged (305.5 pairs per kcycle, 65 cycles of latency), and
coverage passes. The run of the base flow (lane-base-full-pass) had neither
the fanout bound nor the denser grid, so its column is not a like-for-like
comparison of the RTL alone.

Not checked: the clock tree, routing and sign-off of either variant. These
follow in the lane's next full pass.
