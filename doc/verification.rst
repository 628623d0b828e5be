Verification
============

The top-level testbench ``tb/ndt_engine_tb.sv`` checks the engine at its
ports against the specification and the cases that the reference model
writes to ``tests/cases``. It drives the ``vox_`` and ``map_`` streams, reads
the ``res_`` stream, and acts as the host on AHB-Lite. It never looks inside
the design. Every run is selected by ``+test=NAME`` and ends with
``BENCH PASS`` only when all of its checks held. A failed check prints a
``BENCH FAIL`` line with what differed, and a run stops after eight of them.
A watchdog ends a run at 150 us of simulated time with ``BENCH FAIL``. A
case file that is missing fails the run.

Bench
-----

The bench is built from a few processes that serve the test sequences:

* The stream drivers hold each beat with its flags until it is taken, with
  optional random gaps, and count the beats taken, including those taken
  at an edge inside a core reset.
* The result receiver assembles 29-beat packets. It checks ``res_first``
  and ``res_last`` placement, counts packets discarded by a new header, and
  demands a header as the first beat after a core reset. ``res_ready`` can
  be held, random or always 1.
* The AHB-Lite master runs single or back-to-back transfers and checks the
  two-cycle ERROR response. With ``shared_bus`` set, another slave answers
  ``ahb_hready`` while the engine has no data phase, so an address phase
  can be taken while the engine is in reset.
* One checker compares a packet with the case: the header (sequence number
  and empty flag, other bits 0) and all 28 terms.
* Reset port checks run just after every edge. From the first edge after a
  core reset's assertion, ``vox_ready``, ``map_ready`` and ``res_valid``
  must be 0. From the first edge after a fabric reset's assertion,
  ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq`` must be 0. A reset that
  falls at the instant of an edge counts from the next edge.

Reset pulses have the specification's minimum low times (5 ns for
``core_rst_n`` and 2.5 ns for ``fabric_rst_n``) unless a test needs a
longer one. The host reads STATUS rather than timing the crossings. It
waits for CORE_RESET to fall and then for 16 fabric cycles, which covers
the 12-cycle status delay of the interface note, before it judges the
copies of the core's state.

Every iteration is checked the same way: DONE with the START's sequence
number, BUSY 0 and ABORTED 0 with it, the packet complete before DONE,
``ahb_irq`` following IRQ_ENABLE, and DONE and ABORTED cleared by W1C.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - run
     - what it covers
     - review findings
   * - ``test=workload``
     - 1,024 Gaussians and 7,168 hits on an undisturbed engine. Prints
       ``FIGURE pairs_per_kcycle`` and ``FIGURE cycles`` from the START
       write's completion to the last result beat, and the iteration's
       start and end times for the power window. It is the power workload.
     - R1
   * - ``test=single_pair``
     - One pair, uncontended. Reads LATENCY and prints
       ``FIGURE pair_latency_cycles``. Four more STARTs send the request to
       the other three lanes and back to lane 0, each checked, and LATENCY
       must be exactly 65 in every lane. ``four_pairs`` then puts one pair
       in each lane at once, again at LATENCY 65.
     - R3, R10
   * - ``test=three_hits``
     - Three hits a Gaussian. The full scan and its first half are run,
       and the rate from their difference must be at least 95% of
       4/13 pairs a cycle.
     - R4
   * - ``test=index_stress``
     - A full 512-voxel index with buckets of three keys and keys that
       differ in bit 12, random reserved bits, stream gaps and a slow
       result reader. DROP_COUNT stays 0.
     - R2
   * - ``test=cases``
     - ``tail_misses``, ``out_of_range`` and ``singular_pair``, then
       ``neighbour_codes``, the eight pose cases and ``far_means``, then a
       scan scored against the workload map and again after an all-zero
       refill with the same hash seed, which must give 28 zero terms. The
       result reader is random.
     - R3, S3, S4
   * - ``test=host``
     - Register values after reset, read and write of every RW register,
       back-to-back transfers, reads of CTRL and writes to read-only
       registers. ERROR for each size other than a word, a misaligned or
       unmapped address, VOXEL_SHIFT below 5, a pose write and a START
       while BUSY, with nothing changed. A START with nothing loaded. A
       second scan held without SCAN_LOAD, SCAN_LOAD armed while busy.
       SCAN_VALID and SCAN_COUNT read 0 after the first beat of the next
       scan packet, before its second beat is offered, and SCAN_COUNT 0
       again at half the packet. A START under that open scan, a refill
       offered while busy, START and SCAN_LOAD in one write, a result held
       by ``res_ready`` and the interrupt disabled.
     - S2
   * - ``test=core_reset_stream``
     - A scan of 1,025 beats and refills of 1,023 and 1,025 beats leave
       the scan or the map empty and count the extra beat in DROP_COUNT.
       A long core reset with START and SCAN_LOAD refused during it and a
       refill held through it. An idle reset after a full scan, then START
       with no scan gives the empty result. Scans cut after beats 0, 300
       and 1,022 and refills cut in the index and in the records: the rest
       is dropped and counted in DROP_COUNT, START gives the empty result,
       and the next full packet is scored correctly.
     - R6, R8
   * - ``test=core_reset_iteration``
     - Core resets in each of the first nine fabric cycles after a START
       write, at a quarter, half and three quarters of an iteration, after
       result beats 0, 1, 14 and 27, 0 to 12 cycles after the last beat,
       and between DONE and its clear, then once in the middle of
       ``three_hits``. Exactly one of DONE and ABORTED, a cut packet
       discarded by the next header, and the next iteration correct.
     - R5, S5
   * - ``test=fabric_reset``
     - A write met by a fabric reset in its address phase (ERROR, nothing
       changed), a write, a read and a refused write whose wait cycle the
       reset meets (OKAY with the value written or read, or ERROR with
       nothing changed), a write through another slave's ``hready``, and
       writes in the first cycle after the reset. Fabric resets in each of the first nine
       fabric cycles after a START write at two points of the cycle, across
       the iteration, after the last result beat and after DONE. The
       iteration always finishes with its packet, the pose registers keep
       their values, and the next START needs no rewrite.
     - R5, R7, S6
   * - ``test=reset_together``
     - Random stream and bus traffic with no reset applied, then both
       resets at their minimum length, then a fabric reset during a
       refill. Both resets across the START crossing, in the iteration and
       in the result packet, released in both orders. STATUS reads 0 after
       them, with no ABORTED.
     - R5, R8
   * - ``test=core_reset_ready``
     - ``core_rst_n`` falls 0.3 ns after an edge while a beat waits on the
       port with ready at 1: twelve placements of a refill beat, in and
       outside a packet, and twelve of a scan beat with SCAN_LOAD armed.
       Ready must be 0 at every edge from the fall until the third edge
       after the rise, the beat must stay on the port, and DROP_COUNT and
       the next packet must show that no beat was taken in the reset.
     -
   * - ``test=status_reset``
     - A 5 ns core reset swept through 120 positions 100 ps apart at
       1.0/2.5 ns clocks whose edges coincide every 5 ns, and again at
       0.941/2.823 ns. After each, START gives the empty result, and DONE
       with its DONE_SEQ must be set within 12 fabric cycles of the last
       result beat, with BUSY falling in the same cycle and no ERROR on the
       writes that follow. The positions are visited in a stride of 37 with
       a START delay of 0 to 5 fabric cycles, because an ascending sweep
       starts each reset at nearly the phase of the one before.
     -

Figures
-------

``pairs_per_kcycle`` counts core cycles from the edge that completes the
START write's data phase to the edge that takes the last result beat. It
includes the START crossing, the configuration request, the pipeline's
fill and drain and the reduction. ``pair_latency_cycles`` is the LATENCY
register after the uncontended single pair. The workload's
``iteration_start_ns`` and ``iteration_end_ns`` bound its iteration, so
that the power check can take its window from them.

Results
-------

Every run passes on the RTL under the sign-off bench check, with these
simulated times and figures. The twelve runs together take about 5.5 s of
simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - simulated
     - figures and notes
   * - ``test=workload``
     - 26 us
     - ``pairs_per_kcycle`` 305.5 (goal at least 280), 7,168 pairs in
       23,461 cycles
   * - ``test=single_pair``
     - 7 us
     - ``pair_latency_cycles`` 65 (goal at most 72), the same in each lane
   * - ``test=three_hits``
     - 7 us
     - steady rate 307.7 pairs a kcycle (at least 292.3), 768 pairs in
       2,665 cycles and 384 in 1,417
   * - ``test=index_stress``
     - 10 us
     -
   * - ``test=cases``
     - 25 us
     -
   * - ``test=host``
     - 15 us
     -
   * - ``test=core_reset_stream``
     - 43 us
     -
   * - ``test=core_reset_iteration``
     - 78 us
     - 23 reset points: 6 with the cut iteration's packet complete, 17 cut
       short, 6 cut packets discarded
   * - ``test=fabric_reset``
     - 29 us
     - 27 reset points, every iteration finished with its packet
   * - ``test=reset_together``
     - 36 us
     - 10 reset points: 1 with the packet complete, 9 cut short
   * - ``test=core_reset_ready``
     - 23 us
     - 24 reset placements
   * - ``test=status_reset``
     - 66 us
     - 240 reset positions

In the sign-off runs of each level with this bench (``signoff run --only
design,bench,coverage,mutants``), the runs reach 99.6% of the engine's lines
and 99.0% of its branches (on the RTL with the reset mends, run
engine-reset-mend), 100% and 99.3% of the front end's, and 99.8% and
98.8% of the lane's. They catch 29 of 30 drawn mutants in the engine (17 of
20 in control logic), 29 of 30 in the front end (20 of 20) and 28 of 30 in
the lane (15 of 20). The survivors and their reasons are listed below under
surviving mutants.

Faults
~~~~~~

``signoff/ndt_engine.toml`` lists one fault of the project's own, which
the ``faults`` check plants in a copy of the project and which a named run
must fail. ``tests/faults/scan_first_beat_clear.patch`` inverts the
condition that clears SCAN_VALID and SCAN_COUNT on a scan packet's first
beat in ``ndt_scan_load``, so that the first beat leaves the values of the
scan before and only the packet's second beat clears them. ``test=host``
fails on it, since it reads both after the first beat alone (run
engine-bench-scan-first-beat). CI runs the ``faults`` check with the bench.

What is not covered
-------------------

* Registers start at zero in the RTL runs. The random start in
  ``test=reset_together`` is the state that random traffic leaves behind
  without a reset. Random and all-ones starts come from the gate-level
  runs.
* The scan shift and the four-state run after reset are separate scripts.
* ``test=status_reset`` reaches the status handshake fault through the
  order of its positions and START delays, found by trial against the
  faulty RTL: an ascending sweep reached it at none of 240 positions.
  It is a regression test with a modest margin, and a timing change in
  the RTL can move the fault out of its reach. ``make status-hold`` checks
  the handshake's data from inside in every reset test.
* The AHB-Lite fault of a reset inside the setup window of a write's last
  edge cannot be shown at zero delay. The bench checks the wait-cycle
  rule that the mend gives, and ``make reset-enables`` checks its cause.
  That check walks back only to the outputs of the two reset
  synchronizers, and it does not look into the partitions, the SRAM
  wrappers or latches. ``make status-hold`` checks only changes of value
  and, under Verilator, no unknown values.
* A fall of ``core_rst_n`` shortly before an edge can still let a beat
  through: the ready registers' asynchronous clear is bounded only by the
  reset pins' one-period delay bound, not by the streams' port budgets.
* The two ready registers have an asynchronous clear and no scan flop, so
  they are off the scan chains beside the reset synchronizers' flops,
  which departs from the plan's synchronous resets.
* The order in which START and SCAN_LOAD in one write reach the core is
  free, so that test offers no scan and checks only that the stored scan
  is scored and the arm remains.
* The operand selects of the front end's dot-product units are plain case
  statements, so no run checks that at most one item of each is true.
  ``make stage-onehot-proof`` proves it instead, by induction on the
  control after reset (see the operand-select proof below).
* Some drawn mutants survive every run, because nothing at the engine's
  ports shows them. They are listed below with the reason for each.
* The lane's scratch replay of the cases is not part of the project. The
  lane is tested where it stands, through the top-level runs.
* ``LANE_MULTIPLIERS`` values other than 7 elaborate but have no slot
  table, and nothing stops such an elaboration.
* In the lane, the Newton error reaches the operand register of the next
  product without a context register, and the six rotation Hessian terms
  are added in the second product stage. Both are exact and covered by the
  cases, but they are exceptions to the lane's registered operand-select
  rule and need care in any schedule change.

Surviving mutants
~~~~~~~~~~~~~~~~~

With these runs the draws of the three levels end as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - ``ndt_frontend``
     - 29 of 30
     - 20 of 20
   * - ``ndt_lane``
     - 28 of 30
     - 15 of 20
   * - ``ndt_engine``
     - 29 of 30
     - 17 of 20

In the front end one mutant survives:

* The lost reset of the round-robin pointer (``last_lane`` in
  ``ndt_frontend_issue``). After a core reset the next iteration starts at
  the lane after the old pointer rather than at lane 0. The four lanes are
  identical, take the same map and configuration and are reset together,
  so a rotation of the lane order changes no sum, no cycle count and no
  LATENCY. Only the front end's own ``req_valid`` would show it.

In the lane:

* The reset value of the lane's VOXEL_SHIFT copy (``ndt_lane_config``). The
  top sends the configuration request at every START before any pair, so
  the reset value is never used.
* The datapath clock gate held open, and the same gate not forced open
  during reset. The registers behind it have no reset and are written
  before they are read, so both change only power.
* ``w_2`` loaded in every cycle rather than at frame 12. ``w_1`` changes
  only at frame 11, so ``w_2`` takes the same value at the same edge. This
  one is equivalent, but its proof does not finish in time.
* Stage 5 of the lookup left out of the lookup's empty flag. A pair in
  stage 5 always holds a pair slot, which the same flag counts, so this one
  is equivalent too.
* ``lookup_empty`` held at 1 in the condition that lets a map write or the
  configuration request leave the buffer. The top sends map writes only
  while the engine is idle and the configuration request before the first
  pair, so neither ever meets a pair in the lookup.
* ``lane_idle`` reset to 0. The top's registered copy is reset with it, and
  no iteration can start in the cycle after a reset, when the flag rises.

In the engine's own draw, which spans all levels:

* The second map bank enabled on every record write. A refill writes the
  records in order, so a wrong copy in the second bank is overwritten
  before any read, and a refill that ends early leaves MAP_VALID 0.
* The status snapshot taken in every cycle for MAP_VALID. The message
  then carries a MAP_VALID up to one handshake newer than its other
  fields. The host judges STATUS only after the status delay, when both
  agree, and no port shows the handshake itself. ``make status-hold``
  catches it: on a copy of the RTL with this change, five of its six tests
  fail on a field that changes while the fabric can take it.
* The map-buffer clock gate and a lane's datapath gate held open, which
  change only power.

Own checks
----------

Sign-off does not time the engine flat across its levels, and it does not
measure several targets of the requirements. We check these with our own
scripts, listed below with their make targets. Each reads the final
databases or the sign-off runs in ``build/signoff/NAME`` (the default output
folder of ``signoff run``), prints one line for each item with its figure,
and exits with status 1 on a miss. ``make own-checks`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 20 26 24 30

   * - make target
     - script
     - items
     - target
   * - ``flat-timing``
     - ``scripts/flat_timing.py``, which runs ``scripts/flat_timing.tcl``
     - ``flat-timing/MODE/CORNER/setup`` and ``hold``
     - setup and hold slack at least 0 in both modes at SS, TT and FF
   * - ``clock-skew``
     - ``scripts/check_clock_skew.py``
     - ``clock-skew/MODE/CORNER/INSTANCE``
     - a partition's mean register arrival within 5% of the period or
       30 ps, whichever is larger, of the top's (47.1 ps in ``func``,
       500 ps in ``shift``)
   * - ``slvt-share``
     - ``scripts/check_slvt.py``
     - ``slvt-share/LEVEL`` and ``slvt-share/engine``
     - SLVT cells at most 35% of the standard cells, by count
   * - ``ir-split``
     - ``scripts/check_ir_split.py``
     - ``ir-split/NET/INSTANCE``
     - top grid and partition each within their own ``ir_drop_pct``
       (1.5% and 1.0%), and their sum within 2.5%
   * - ``floorplan-final-LEVEL``
     - ``scripts/check_floorplan.py`` on ``build/LEVEL/6_final.odb``
     - ``floorplan-final/LEVEL/CHECK`` (``floorplan/LEVEL/CHECK`` on a placed database)
     - the floorplan targets, among them utilization of 54% (lane) and
       52% (front end) within 2 points, plain channels of at most 12 um,
       scan-buffer pair channels of at least 14 um and an empty keep-out

A miss that a row of ``signoff/pending`` covers prints as PENDING with the
row's reason and leaves the exit status at 0. A row covers an item when its
key is the item's key, a leading part of it (``flat-timing`` covers every
flat timing item) or a pattern that matches it, except in the floorplan
check, which takes the exact key only. A row that covers no miss
is reported as a miss, so that it is removed. An input that is missing or
can't be read gives ERROR and exit status 2, whatever the pending list says.

Flat timing
~~~~~~~~~~~

Each mode and corner is timed in an ``sta`` session of its own. The session
reads the top's ``layout/final.v`` and each partition's, links
``ndt_engine``, and reads the top's ``parasitics/CORNER.spef`` and each
partition's SPEF once for every copy, with ``read_spef -path`` and the
instance name. The Liberty files are the platform's lists for the corner
(``WC_NLDM_LIB_FILES`` at SS, ``TC_NLDM_LIB_FILES`` at TT and
``BC_NLDM_LIB_FILES`` at FF, with every Vt that the flow uses) and the SRAM
views, as ``flow/ndt_engine/config.mk`` expands them. The constraints are
``constraints/ndt_engine.sdc`` with ``SIGNOFF_MODE`` set, clocks propagated,
and the lane's SRAMs given the same 10% derate as in the lane's own
constraints. Note that in the flat session ``at_mean_arrival`` takes the
mean over every register of the engine, so the port budgets of the top
count from a slightly different reference than in the top's own run.

A session fails on a missing file, on an instance that connects a net but
has no Liberty cell, on more than 0.5% of the drivers without or with
partial parasitics (the list is written to ``unannotated.rpt``), and on a
summary that can't be read. Its output goes to
``build/checks/flat_timing/MODE_CORNER/``: ``timing.rpt`` holds the ten worst
setup and hold paths of each path group, ``summary.tsv`` the worst and total
negative slack, and ``clock_pins.tsv`` the top tree's latency at each
partition's ``core_clk`` pin. ``summary.txt`` holds the table of all
sessions.

Two sessions run at a time with two threads each (``FLAT_JOBS``,
``FLAT_THREADS``). ``FLAT_ARGS`` passes further options, such as other run
folders (``--top``, ``--partition MODULE FOLDER``), one mode or corner, or
``--development``, which times databases that have no SPEF and no clock
tree yet, with ideal clocks. A development run reports its missing SPEF as a
miss and is no sign-off figure.

Other checks
~~~~~~~~~~~~

* ``clock-skew`` adds the top tree's latency at each partition's clock pin,
  from the flat run, to the partition's mean register arrival from its own
  run (``clock_arrival_core_clk_MODE_CORNER_ns``), and compares the sum with
  the top's mean register arrival. It refuses a development flat run,
  whose clocks are ideal. Both sides of a boundary path count
  their budgets from their own mean, so the offset comes straight out of
  those budgets. The partition's figure includes the driving cell that its
  constraints put on ``core_clk``.
* ``slvt-share`` counts the instances in each level's ``layout/final.v``.
  Taps, fill and decaps are left out, and areas come from the platform's
  LEF. The whole engine is the top's own cells plus each partition's cells
  times its number of copies in the top's netlist.
* ``ir-split`` reads the ``ir`` items of each level's ``report.json``. The
  top's share at a partition is the worst drop at that instance's supply
  pins in the top's ``ir/NET.voltage.csv``. Where the map has no such pin,
  the top's worst drop is taken instead, and the line says so.
* ``floorplan-final-LEVEL`` counts every placed instance but fill and decaps
  as cell area, and divides by the core less the macros. A plain channel
  is a gap between a lane and another partition or a macro, outside the
  corridor, and the channel between the two macros of a scan-buffer pair
  must be at least 14 um wide.

Operand-select proof
~~~~~~~~~~~~~~~~~~~~

The three dot-product units of ``ndt_frontend_transform`` select their
operands with ``case (1'b1)`` statements over the setup and Gaussian steps
of ``ndt_frontend_control``. Units 0 and 1 select on ``setup[0]``,
``setup[1]``, ``setup[2]``, ``setup[4]``, ``setup[5]`` and ``stage[3]`` to
``stage[8]``, and unit 2 on ``stage[8]`` to ``stage[13]``. The transform
takes ``stage[17:3]`` with the control's indices.
``make stage-onehot-proof`` runs ``tests/proofs/run_stage_onehot.py``, which
proves that at most one item of each unit is true in every state reached
after a reset. Unlike the checks above, it reads the RTL and no layout.

The harness ``tests/proofs/ndt_frontend_stage_onehot.sv`` holds the control,
the valid flags and head of ``ndt_frontend_queue`` and a copy of the front
end's start register, so a start is taken only while ``fe_done`` is high.
Reset is asserted in the first cycle and is free after it, as are
``fe_start`` and the scan count. A pop is free whenever the queue's head is
valid, which covers every credit and mask state of the issue block. The
property does not hold with a free ``start`` or ``pop``. Two starts in
consecutive cycles set two setup steps at once, and a pop of an empty entry
ends a scan while its reads are still in flight.

Yosys reads the harness with ``read_slang`` and runs ``sat -tempinduct``
from the reset. Four lemmas in the harness, proved with the property, tie
the control's count of reserved queue entries to the reads in flight and
the valid entries, and keep the valid entries contiguous from the head.
Without them the induction never closes, because a wrong count can last as
long as a scan. The script first checks that the harness asserts exactly
the items of the three case statements and that the stage indices match.
It passes only on a proved result. A counterexample, an induction that has
not closed after 24 steps, a solver timeout, a missing yosys and output it
cannot read all fail it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make stage-onehot-proof``
     - proved, 10 assertions, induction length 11, about 2 s
   * - self-test, control with ``READ_SPACING`` 3
     - two selects of units 0 and 1 true in cycle 17, reset in cycle 1

Reset crossing checks
~~~~~~~~~~~~~~~~~~~~~

Two faults of the reset handling need an event inside a setup window, which
zero-delay simulation cannot show, so they have checks of their own on the
RTL.

``make status-hold`` (``tests/reset_crossing/run_status_hold.py``) builds
the bench with Verilator inside a wrapper, ``status_hold_check.sv``, that
watches the status message through hierarchical references. It runs the
six reset tests of ``design.json`` and fails when a message field changes
at a ``core_clk`` edge while ``message_request`` or either stage of the
fabric's request synchronizer reads 1, unless the fabric's receiver is in
reset then, or when a field changes within one ``fabric_clk`` period before
an edge at which the receiver takes the message. A run with no take, a
failed build or a bench that does not pass fails it. Unknown values are
left to ``make four-state``, since Verilator has two states.

``make reset-enables`` (``tests/reset_crossing/check_reset_enables.py``)
reads the top's RTL into Yosys with the partitions and SRAM wrappers as
black boxes, flattens it and walks back from the data, enable and clock
inputs of every register without reset or set, through logic and clock
gates, to flops and ports. It fails when a walk reaches the output of
either reset synchronizer, unless the register is a registered copy of
that level, and names the path.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make status-hold``
     - 6 tests passed, 1,501 to 5,116 takes each, about 70 s
   * - ``make reset-enables``
     - passed, 110 registers without reset (2,659 bits), about 2 s

Self-tests
~~~~~~~~~~

``make own-checks-self-test`` runs a test for each script. Each test builds
tiny inputs, shows that the script passes the clean ones and fails on each
bad one, and fails itself otherwise.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - test
     - bad inputs
   * - ``tests/flat_timing_bad_input.py``
     - a missing partition SPEF, a cell without Liberty, top nets without
       parasitics (exit 2), and a setup miss (exit 1)
   * - ``tests/check_clock_skew_bad_input.py``
     - a late partition pin, early top registers (exit 1), a missing
       figure, a flat run with ideal clocks, a missing fast-corner SPEF, an
       unlinked partition netlist and a missing flat run (exit 2). The
       check times each partition itself, without the clock port's driver.
   * - ``tests/check_slvt_bad_input.py``
     - a lane at 50% SLVT, an engine at 56% (exit 1), and a missing
       netlist (exit 2)
   * - ``tests/check_ir_split_bad_input.py``
     - the top grid over its share, a lane over its share (exit 1), a run
       without IR and a missing voltage map (exit 2)
   * - ``tests/check_floorplan_bad_input.py``
     - a macro in the keep-out, an 8 um pair channel, a partition at 40%
       utilization, and a corridor too low for 256 trunks that reach the
       lanes through a buffer and an inverter (the check follows each trunk
       through its repeaters)
   * - ``tests/check_revision_b_bad_input.py``
     - a north pin moved, two east pins swapped, an east pin lowered, a
       mirrored front end, a 13 um channel, a moved keep-out, a die narrower
       than the strip asks, a changed lane abstract and layout, a partition
       file changed after the base's record, and a missing database
   * - ``tests/proofs/run_stage_onehot.py --self-test``
     - the control with ``READ_SPACING`` 3, a read every four cycles (the
       clean control must be proved first)
   * - ``tests/reset_crossing/run_status_hold.py --self-test``
     - a copy of the RTL patched to reload the status snapshot in every
       cycle of a core reset (hold violations in ``core_reset_stream`` and
       ``core_reset_iteration`` and a take violation are required)
   * - ``tests/reset_crossing/check_reset_enables.py --self-test``
     - ``reset_enables_bad.sv``, whose registers read the reset level
       through an enable, a data input and a clock gate (each must be
       named), beside a registered copy and registers that must pass
   * - ``make pin-repair-self-test``
     - a copy of the routed lane with the wire over one SRAM output pin
       removed (the pin-reach check of the top's pin-repair stage must name
       that pin and fail, and pass the unchanged copy). It needs the lane's
       routed database.

The checks that read a layout ran on the final databases and sign-off runs
of the full pass of every level. Their misses are listed in
``signoff/pending`` with the run that measured them.
