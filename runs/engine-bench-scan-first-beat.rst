engine-bench-scan-first-beat
============================

A bench check of the top that no run had: SCAN_VALID and SCAN_COUNT read 0
once the first beat of a scan packet has been taken, before its second beat
is offered. The interface note (section Streams) says that both are 0 from
the first beat of a packet until its last. The RTL is unchanged (commit
cdba8dc); no level was built.

The fault
---------

In ``ndt_scan_load`` the condition ``head_first`` of the branch that clears
``scan_present`` and ``scan_count`` on a packet's first beat, inverted to
``!(head_first)``. The first beat then leaves both at the values of the
scan before, and the packet's second beat clears them. The run
``test=host`` read SCAN_COUNT 0 only at half of an eight-beat packet, after
three later beats had cleared it, so every run passed on this fault.

Change
------

``test=host`` now reads STATUS and SCAN_COUNT before the next scan packet
(SCAN_VALID 1, SCAN_COUNT 8 of the scan before), arms SCAN_LOAD, offers the
packet's first beat alone, waits until the stream has taken it and 16
fabric cycles more, and expects SCAN_VALID 0 and SCAN_COUNT 0. Then it
offers beats 1 to 3 and goes on as before. The fault is listed as a
``[[fault]]`` of ``signoff/ndt_engine.toml`` (patch
``tests/faults/scan_first_beat_clear.patch``, which ``test=host`` must
fail), and CI runs the ``faults`` check with the bench.

Results
-------

All runs of this record are ``signoff run signoff/ndt_engine.toml --only``
with the checks named, on the tree of this change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``design,bench`` on the RTL
     - PASS, 16 of 16 items; ``test=host`` ends at 15 us of simulated
       time, as before
   * - ``design,bench`` on a copy with the fault applied by hand
     - FAIL on ``run/test=host`` alone, 15 of 16 items; the other eleven
       runs pass
   * - ``lock,design,bench,coverage,mutants``
     - PASS: 99.6% of lines, 99.0% of branches, 29 of 30 drawn mutants
       caught (17 of 20 in control logic), the same four survivors as in
       run engine-reset-mend
   * - ``design,faults``
     - PASS, 1 of 1 item, 140 s
   * - ``.ci/run`` on a fresh clone of commit a6f7a13 with an empty HOME
     - 10 passed, 0 failed, 864 s; in its bench step bench, coverage,
       mutants and faults pass (faults 90 s)

The fault's run, excerpt::

    BENCH FAIL host: after the first beat of a scan packet: STATUS is BUSY 0 DONE 0 ABORTED 0 SCAN_VALID 1 MAP_VALID 1 SCAN_LOAD 1 CORE_RESET 0 DONE_SEQ 4, expected bits 00000000 under mask 00000008 (core cycle 7542, 7096.620 ns)
    BENCH FAIL host: SCAN_COUNT after the first beat of a scan packet: register 00c reads 00000008, expected 00000000 (core cycle 7552, 7106.620 ns)
    BENCH FAIL host: 2 checks failed

The ``faults`` check::

    PASS  faults       1 of 1 items passed, 140 s
    caught by bench:run/test=host: BENCH FAIL host: after the first beat of a scan packet: STATUS is BUSY 0 DONE 0 ABORTED 0 SCAN_VALID 1 MAP_VALID 1 SCAN_LOAD 1 CORE_RESET 0 DONE_SEQ 4, ...

Not run
-------

The layouts and their sign-off runs are those of run engine-gate-delay: the
RTL did not change. The whole sign-off runs of that record had no
``[[fault]]`` entry and report ``faults`` as not applicable; the check was
run here alone. The gate-level runs (``gatesim``) were not run with the new
check, since they need the synthesized and final netlists.
