Design review
=============

Before design work the plan was reviewed by working concrete cases through
it (R1 to R11), and a second review of the plan and the specification
followed (S1 to S6). When the late change of the requirements gave the
east strip away, the floorplan, pin, power and revision B parts of the
specification were reviewed again (B1 to B9), one row for each case worked
through. Each fault below was shown with its failing case, and
the plan or the specification was changed as stated. Bench runs are named by
their plusargs on the top-level testbench, and runs marked planned do not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At six multipliers a lane has 84 multiplier slots in the 14 cycles
       that the required rate allows, but a pair needs 91 products. A pair
       then takes 16 cycles, 0.25 pairs per cycle against 4/14, and a scan
       of 7,168 pairs takes 28,672 cycles instead of 25,088.
     - high
     - Seven multipliers a lane are used (13 cycles, 0.31 pairs per
       cycle). Cells were counted at seven only, because six misses the
       14-cycle interval and eight has no slot table. The specification
       lists the 91 products and their schedule.
     - ``+test=workload`` (``pairs_per_kcycle``, sign-off goal at least
       280), model self-test (products a pair against seven multipliers in
       13 cycles)
   * - R2
     - A 512-voxel map in 256 two-way sets puts Poisson(2) voxels in a set,
       so about 139 voxels (27%) get no entry. A 22-bit tag also lets
       voxels that differ only in their high key bits share a tag, and a
       pair is then scored against the wrong map Gaussian.
     - high
     - A hash-and-displace index of 512 buckets with a seed register for
       the host's solver. Each map record holds the full voxel key, which
       is compared after the map read.
     - ``+test=index_stress`` (ground plane and two walls, three keys in
       one bucket, keys that differ only in bit 12)
   * - R3
     - A one-Gaussian scan. Its only request is still in the corridor
       register when ``fe_done`` and every registered ``lane_idle`` are 1,
       so the top reads zero sums. The pair's terms arrive about 45 cycles
       later and are lost or added to the next iteration.
     - high
     - The iteration ends only on ``fe_done``, all eight credits back at
       the front end, and every ``lane_idle``. ``lane_idle`` covers the
       request buffer, the lookup and the arithmetic, and arrives no later
       than a credit.
     - ``+test=single_pair`` (one Gaussian sent to each lane in turn),
       ``+test=cases`` (a scan that ends in three Gaussians that miss and
       one whose only hit is a neighbour)
   * - R4
     - Derivatives formed from the rotation matrix took 160 products a
       Gaussian, 16 cycles on the front end's 10 multipliers. At three hits
       a Gaussian the block ran at 3/16 = 0.19 pairs per cycle, with the
       lanes idle a third of the time.
     - medium
     - The front end forms only the rotated mean, the transformed mean and
       the rotated covariance (54 products a Gaussian), and the angular
       terms are formed in the lane (S1).
     - ``+test=three_hits`` (at least 95% of the lanes' rate)
   * - R5
     - A core reset at cycle 10,000 of an iteration never raises DONE, so
       the host waits for good. A fabric reset at the same point clears
       BUSY, the host starts a new pose, and the old result arrives as its
       answer. A core reset while START's request is high leaves the
       handshake waiting for an acknowledge that never comes.
     - high
     - Each domain's reset state and the core's busy state cross as
       synchronized levels, STATUS shows ABORTED, and a side leaving reset
       acknowledges and drops a pending request. DONE and the result
       header echo the START sequence number.
     - ``+test=core_reset_iteration``, ``+test=fabric_reset``,
       ``+test=reset_together``
   * - R6
     - A core reset after beat 300 of a 1,024-beat scan, with the
       voxelizer going on at beat 301. Beats 301 to 1,023 are stored as
       records 0 to 722 and scored without an error. A cut refill writes
       map records into index entries.
     - high
     - Both streams carry ``first`` and ``last``. After a core reset each
       stream drops beats until one with ``first`` and counts them in
       DROP_COUNT.
     - ``+test=core_reset_stream`` (scan cut after beats 0, 300 and 1,022,
       refill cut in the index and in the records)
   * - R7
     - START is written at fabric edge F0 and the core copies the pose 1.9
       to 2.8 ns later. A fabric reset at F0 + 2.5 ns clears the pose
       registers inside that window, and the core scores a zero or mixed
       pose.
     - medium
     - The pose and constant registers have no reset. A write to them while
       BUSY is 1 gets ERROR and changes nothing.
     - ``+test=fabric_reset`` (a reset in each fabric cycle of the START
       crossing, at two phases)
   * - R8
     - After a full scan load the scan-buffer write gate is closed. A core
       reset alone then never clocks the record count, which stays at 1,024,
       and the next START scores the old scan. From a random start the
       lanes' gated valid flags keep their values and ``lane_idle`` is
       unknown in a four-state run.
     - medium
     - Every clock-gate wrapper is forced open while its domain's reset is
       asserted, and each reset's minimum length counts the gate's latch.
     - ``+test=core_reset_stream`` (idle core reset after a full scan,
       then START with no scan), ``+test=reset_together`` (resets from a
       random start), ``tests/four_state`` (every register starts at X,
       no control output unknown after reset); gate-level runs from random
       starts are planned
   * - R9
     - About 1,150 trunk wires in a 20 um corridor meet 729 tracks on M4
       (0.048 um pitch) and M6 (0.064 um). With the global router's 25%
       derating and the M6 straps, about 25.6 tracks a micron are usable,
       so the trunk needs 45 um.
     - high
     - Map writes ride the pair bus while the engine is idle, and the sums
       leave a lane as 16-bit beats. The trunk drops to about 730 wires,
       about 29 um, in a corridor about 38 um high.
     - ``scripts/check_floorplan.py`` (corridor height from the trunk net
       count), top-level global route after placement with no overflow on
       any layer (run engine-base-first-place: the busiest corridor cut
       uses 59% of M4 and 39% of M6)
   * - R10
     - With the explicit inverse (r at cycle 16, B at 19, q at 24) the lane
       takes 41 cycles, and 2 + 20 + 3 + 6 + 41 = 72 leaves no margin. It
       is 73 without the request-buffer bypass.
     - medium
     - adj(B) x is issued beside the determinant and scaled by the
       reciprocal afterwards, and an empty request buffer is bypassed,
       which brings the lane back to 36 cycles and one to accumulate.
     - ``+test=single_pair`` (``pair_latency_cycles``, sign-off goal at
       most 72)
   * - R11
     - The height stays in revision B. A 420 x 350 um base is 1.20:1, and
       revision B at 394.8 um wide is 1.128:1, outside 3.5%. The strip is
       25.2 um, but the base reserved 25 um.
     - medium
     - A base of about 433 x 350 um (1.24:1) gives revision B about
       407 x 350 um (1.16:1). The east 26 um of the base hold no partition,
       no macro and no north, south or west pin.
     - ``scripts/check_floorplan.py`` (aspect of both revisions, strip,
       pin sides)
   * - S1
     - The Hessian formed from the gradient factors with a power-of-two
       scale is not the Gauss-Newton Hessian J\ :sup:`T` B\ :sup:`-1` J.
       At alignment the factors go to zero, so that Hessian vanishes and
       the optimizer has no curvature at its solution.
     - high
     - Derivatives are taken for a small rotation about the fixed map axes,
       and the lane forms J\ :sup:`T` S J with S = w B\ :sup:`-1`. The host
       maps the terms to its own angles once per iteration (specification,
       sections Angular parameters and Lane arithmetic).
     - model self-test (lane terms against a floating-point Gauss-Newton
       Hessian), every bench run (all 28 terms checked against the model)
   * - S2
     - The voxelizer's next scan, offered while the host was still
       iterating on the current one, was written into the scan buffer
       between two iterations. The next iteration then scored a different
       scan.
     - high
     - A scan is accepted only while SCAN_LOAD is armed, and its last beat
       disarms it.
     - ``+test=host`` (a second scan held until SCAN_LOAD is armed)
   * - S3
     - A refill of fewer voxels left records of the previous map in place,
       and a lookup whose displacement led to one of them hit a voxel of
       the old map.
     - high
     - A refill is exactly 1,024 beats and rewrites every bucket and
       record, and unused records carry a clear valid bit. A packet of any
       other length leaves the map empty.
     - ``+test=cases`` (a stale map scored before and after the refill)
   * - S4
     - A transformed mean beyond the 18-bit map frame wrapped around, so a
       Gaussian past one edge of the frame was paired with voxels at the
       opposite edge.
     - medium
     - x' is formed with two guard bits. A Gaussian outside the frame
       issues no request, and a neighbour outside the frame is not
       requested.
     - ``+test=cases`` (Gaussians near and beyond each edge, and map
       voxels where a wrapped mean would land)
   * - S5
     - After a core reset cut a result packet, the receiver could not tell
       the next header from a term beat.
     - medium
     - ``res_first`` marks the header beat, and a receiver that sees it
       discards any packet it has not finished.
     - ``+test=core_reset_iteration`` (core resets after chosen result
       beats)
   * - S6
     - An AHB write whose transfer met a fabric reset was lost but answered
       OKAY, so the host took the register as written.
     - medium
     - The slave records a transfer cut by a fabric reset and answers it
       with ERROR.
     - ``+test=fabric_reset`` (a write during the reset and an access in
       the first cycle after it)
   * - B1
     - Revision B read the base's bump file, whose 36 VSS feed points at
       x = 440 and 448 um lie past revision B's east edge at 435.24 um.
       Revision B's own pattern has 594 VDD and 540 VSS points.
     - medium
     - Revision B has its own sign-off configuration and bump file,
       generated with ``--revision B``.
     - ``signoff/ndt_engine_revb.toml``, ``make revb-bumps``
   * - B2
     - The generator's report gave 198 bumps for revision B, of which only
       189 lie on its die.
     - low
     - The report counts only bumps whose pad lies on the die.
     - ``flow/ndt_engine/floorplan.py --revision B`` (189 bumps)
   * - B3
     - The specification's floorplan and pin figures came from an older
       lane outline (158.652 x 137.970 um against 159.624 x 138.510 um),
       and revision B generated from other views than the base's would move
       its north, south and west pins by 1 to 2.5 um.
     - low
     - Revision B is built from the base's partition views, and its pins
       are compared with the base's. The figures are taken again from the
       views of the signed-off partitions.
     - ``make revision-b`` (pins, east pins, keep-out)
   * - B4
     - Revision B's aspect was 435.240 / 375.840 = 1.15805, 0.017 um above
       the lower bound of 1.2 less 3.5%. A strip one site wider would fail.
     - low
     - The generator keeps revision B three sites above the bound, which
       widens the base by up to three sites.
     - ``flow/ndt_engine/floorplan.py`` (aspect B 1.1585),
       ``make revision-b`` (aspect)
   * - B5
     - East column and scan-buffer pairs in revision B's core: 90.07 um
       against 80.5 um needed, SRAM channel 23.54 um against 14 um, the
       front end clear of both pairs by 25.6 um.
     - no fault
     - none needed
     - ``make revision-b`` (partitions, channels)
   * - B6
     - Plain channels between partitions: 11.88 um in both revisions,
       11.95 um at most after snapping, against 12 um.
     - no fault
     - none needed
     - ``make revision-b`` (channels), ``make floorplan-final-ndt_engine``
   * - B7
     - Corridor mouth at the front end and the ``vox_`` registers moved
       west: the mouth is unchanged, and the longest ``vox_`` wire to its
       register is 35 to 45 um of M6 (about 2 ps), so the input path after
       its 380 ps budget keeps about 440 ps of slack.
     - no fault
     - none needed
     - revision B sign-off (slack, port budgets)
   * - B8
     - Bumps and IR drop on the narrower die: each VSS bump feeds about
       10% more current (99 to 90 bumps), an estimated 0.9 to 1.1% in the
       top against its 1.5%.
     - no fault (estimate)
     - none needed
     - revision B sign-off (ir: 0.40% on VDD and 0.52% on VSS in run
       engine-revb-hold-round), ``make ir-split-revb``
   * - B9
     - Clock taps and east pins: only the ``vox_`` registers move, by at
       most 27.8 um, so no clock latency changes, and the east pins keep
       their order and heights.
     - no fault
     - none needed
     - ``make revision-b`` (east pins), revision B sign-off (clocks). The
       layout did move a clock: in run engine-reset-rebuild revision B's
       map buffer tree arrived 46.3 ps before the clock's mean at SS,
       because the tree stage feeds its gate over a long wire on its
       placement estimate, and ``clocks`` failed (55.0 ps against
       47.05 ps). The hold round now delays such a tree at its gate, and
       in run engine-gate-delay ``clocks`` passes (46.1 ps).
