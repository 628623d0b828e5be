engine-tree-tail
================

A trial of the top's clock tree stage on a copy of revision B's placement
(``3_place.odb`` of run engine-revb-read-mux), with one change to the tree
balance of ``flow/ndt_engine/post_cts.tcl``: the target of each register
tree is the 80th percentile of its registers' arrivals at the slow corner,
as before, or 35 ps under its latest register if that is later
(``tree_tail``). The stage ran alone on the copy (ORFS ``do-cts`` with the
changed script, two threads), and the tree was judged after a global route
of the whole block in a session of its own, with the sign-off's mean of the
core clock's registers and the registers on the top's data ports.

Cause. Sign-off of run engine-revb-read-mux put 24 of 1,097 port registers
more than 47.05 ps (5% of the period) after the registers' mean at SS, all
late: 19 of the result path's output registers at 50.8 to 52.4 ps, five
``u_vox_buffer/head_data`` registers at 47.8 to 47.9 ps and
``u_vox_buffer/head_data[255]`` at 62.2 ps. The tree log of that run shows
why the tree left them there::

    post_cts: clknet_0_core_clk_regs pass 1, registers from 435.3 to 608.0 ps, target 527.4 ps, 41 delay buffers
    post_cts: clknet_0_core_clk_regs pass 2, registers from 512.2 to 608.0 ps, target 527.4 ps, 0 delay buffers
    post_cts: u_vox_buffer/gated_clk pass 1, registers from 490.5 to 550.4 ps, target 510.3 ps, 4 delay buffers

The balance delays every group under its target and leaves later groups
alone, so the registers of the latest fifth stay as far after the mean as
they lie after the target; the result path's registers sit behind three
repeaters and two buffers of a long branch, which no delay in front of the
others can shorten.

With the tail bound, from the trial's log::

    post_cts: clknet_0_core_clk_regs pass 1, registers from 435.3 to 608.0 ps, target 573.0 ps, 34 delay buffers
    post_cts: clknet_0_core_clk_regs pass 2, registers from 558.6 to 608.0 ps, target 573.0 ps, 0 delay buffers
    post_cts: u_vox_buffer/gated_clk pass 1, registers from 490.5 to 550.4 ps, target 515.4 ps, 9 delay buffers
    post_cts: 1872 ungated core_clk registers at 574.7 ps

Judged at global route (SS, same judge for both)::

    before: JUDGE SS grt mean 569.4 ps; port registers 1097, worst +73.0 ps at u_result_path/res_data[9]$_DFFE_PP_, 31 over 47.1
    after:  JUDGE SS grt mean 607.8 ps; port registers 1097, worst +54.5 ps at u_vox_buffer/head_data[255]$_DFFE_PP_, 1 over 47.1

.. list-table::
   :header-rows: 1

   * - Figure (SS, judged at global route)
     - tree of run engine-revb-read-mux
     - tail bound 35 ps
   * - ungated registers after the balance (placement estimate)
     - 512.2 to 608.0 ps
     - 558.6 to 608.0 ps
   * - delay buffers, ungated tree / vox tree
     - 41 / 4
     - 34 / 9
   * - port registers over 47.05 ps, worst
     - 31, +73.0 ps
     - 1, +54.5 ps
   * - partitions' registers from the mean, by their views
     - -21.5 to -4.7 ps
     - -27.9 to -12.4 ps
   * - worst setup before the global route's repair
     - -292.3 ps
     - -285.4 ps

The one register left over the bound is ``u_vox_buffer/head_data[255]``,
which hangs alone behind a group buffer of the long-net split
(``clkgroup_46``, 0.5 fF of load), one stage more than its neighbours; the
top's ECO stage now removes such a buffer where its register is more than
35 ps after the mean in the ECO's extraction (``flow/ndt_engine/eco.tcl``).
The global route judge reads long clock branches later than sign-off's
extraction does (the result path's registers: +73.0 ps here against
+51.0 ps at sign-off of the same tree), so the figures compare trees and do
not predict sign-off.

Outcome: the tail bound is kept in ``flow/ndt_engine/post_cts.tcl`` for both
revisions. The partitions sit up to 6 ps further from the mean than before,
inside the clock-skew check's bound, and setup before repair does not get
worse.
