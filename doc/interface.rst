NDT scan-matching engine: interface
===================================

The engine is seen through four interfaces: two input streams on
``core_clk`` (the scan from the voxelizer and the map refill from the DMA),
the result stream on ``core_clk``, and an AHB-Lite slave with one interrupt
on ``fabric_clk``. This note gives what a testbench sees at those ports and
in the registers. Record and packet formats are in the specification
(sections Scan record, Map record and voxel key, Refill packet, Scan packet
and Result packet), and reset lengths, the iteration sequence, the LATENCY
definition and the crossings are in its sections Clocks and resets,
Iteration control and Crossings.

Every input is registered in the first cycle in which it is used, and every
output comes from a register. A transfer on a stream takes place at a
``core_clk`` edge at which both valid and ready are 1. The sender must hold
its valid, data and flags until that edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 14 46

   * - port
     - dir
     - clock
     - in reset
     - behaviour
   * - ``core_clk``, ``fabric_clk``
     - in
     -
     -
     - asynchronous to each other
   * - ``core_rst_n``, ``fabric_rst_n``
     - in
     -
     -
     - active low, asserted asynchronously, released through a synchronizer
   * - ``vox_valid``, ``vox_first``, ``vox_last``, ``vox_data[255:0]``
     - in
     - core
     -
     - one scan record a beat
   * - ``vox_ready``
     - out
     - core
     - 0
     - 1 only while the core is out of reset, SCAN_LOAD is armed in the
       core, and either no START has been accepted or a scan packet is open
       (see Streams)
   * - ``map_valid``, ``map_first``, ``map_last``, ``map_data[255:0]``
     - in
     - core
     -
     - one refill beat a beat
   * - ``map_ready``
     - out
     - core
     - 0
     - 1 only while the core is out of reset, the input buffer has room, and
       either no START has been accepted or a refill packet is open
   * - ``res_valid``, ``res_first``, ``res_last``, ``res_data[63:0]``
     - out
     - core
     - ``res_valid`` 0
     - one result packet for each START (see Result stream)
   * - ``res_ready``
     - in
     - core
     -
     - may change in any cycle
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - fabric
     -
     - AHB-Lite slave inputs. ``ahb_htrans[0]`` is not used
   * - ``ahb_hreadyout``
     - out
     - fabric
     - 0
     - 1 when no transfer of this slave is in its data phase, else as in
       the response table
   * - ``ahb_hresp``
     - out
     - fabric
     - 0
     - 1 only in the two cycles of an ERROR response
   * - ``ahb_hrdata[31:0]``
     - out
     - fabric
     - held
     - read data, valid in the last cycle of an OKAY read, and held at other
       times
   * - ``ahb_irq``
     - out
     - fabric
     - 0
     - (DONE and IRQ_ENABLE bit 1) or (ABORTED and IRQ_ENABLE bit 2),
       registered, one ``fabric_clk`` cycle after the status bit changes
   * - ``test_mode``, ``scan_en``
     - in
     - static
     -
     - 0 in function and 1 in shift, where ``test_mode`` opens every clock
       gate and bypasses the reset synchronizers
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - in, out
     - shift
     -
     - chains 0 to 3 in ``u_lane0``, 4 to 7 ``u_lane1``, 8 to 11
       ``u_lane2``, 12 to 15 ``u_lane3``, 16 to 19 ``u_frontend``, 20 to 23
       the top's core registers and 24 its fabric registers. Chains 20 to 24
       are stitched in the layout, so their outputs are 0 in the RTL

Streams
-------

Both streams enter through a two-entry buffer, so their ready can stay 1
while the beat before is still being handled.

A scan beat is accepted only while SCAN_LOAD is armed in the core. A beat
with ``vox_first`` starts a packet at record 0, and later beats of the
packet are written to records 1, 2 and so on. The accepted beat with
``vox_last`` disarms SCAN_LOAD, whether it was stored or dropped, and
``vox_ready`` is 0 from the next cycle. A beat is dropped and counted in
DROP_COUNT bits 15:0 when no packet is open or when it would be record
1,024 or later. When the packet's last beat is handled, SCAN_VALID becomes 1
and SCAN_COUNT the number of records, unless the packet ran past 1,024
records, which leaves SCAN_VALID and SCAN_COUNT at 0. Both are 0 from the
first beat of a packet until its last. Scan beats can be taken in every
cycle.

A refill beat needs no arming. Beat i of a packet (counted from the beat
with ``map_first``) becomes an index write of bucket i (kind 1) for i below
512 and a record write of record i - 512 (kind 2) up to 1,023, sent to all
four lanes in one request. Beats of index 1,024 and above and beats outside
a packet are dropped and counted in DROP_COUNT bits 31:16. MAP_VALID is 0
from the first beat of a packet and becomes 1 when the packet's last beat
is beat 1,023. The top keeps at most two writes outstanding in each lane,
so a beat leaves at most once in half a credit round trip. The round trip
is three cycles in the top and the corridor plus the lane's delay from its
input register to its credit, so a lane with a delay of two cycles takes
about one beat every three cycles.

Both drop counts saturate at 65,535 and are cleared only by a core reset.

Result stream
-------------

Each START gives one packet of 29 beats: the header with ``res_first``, then
terms 0 to 27, the last with ``res_last``. A beat that is not taken stays on
the port unchanged until ``res_ready`` is 1. ``res_valid`` can be 0 between
beats of a packet while the top reads the lanes. The lanes' sums are read
only as fast as the packet drains, so ``res_ready`` can be held at 0 for any
time without loss. Packets never overlap. The iteration, and so BUSY, ends
only after the last beat has been taken.

A core reset takes ``res_valid`` to 0 at the first ``core_clk`` edge after
its assertion. The packet is then never completed, and the next packet
starts with ``res_first``.

AHB-Lite responses
------------------

The inputs are registered before they are decoded, so every active transfer
(``ahb_htrans[1]`` 1, with ``ahb_hsel`` and ``ahb_hready`` 1) gets one wait
cycle. A write takes effect at the end of that wait cycle, before the
response completes, and read data is taken at the same edge.

.. list-table::
   :header-rows: 1

   * - transfer
     - data phase
   * - IDLE or BUSY (``ahb_htrans[1]`` 0)
     - no wait, OKAY
   * - active, accepted
     - ``hreadyout`` 0, then ``hreadyout`` 1 with ``hresp`` 0 (two cycles)
   * - active, refused
     - ``hreadyout`` 0, then ``hresp`` 1 with ``hreadyout`` 0, then ``hresp``
       1 with ``hreadyout`` 1 (three cycles)
   * - met by a fabric reset
     - ``hreadyout`` 0 through the reset, then ``hresp`` 1 with
       ``hreadyout`` 0, then ``hresp`` 1 with ``hreadyout`` 1
   * - accepted before a fabric reset that comes in its wait cycle
     - ``hreadyout`` 0 through the reset, then ``hreadyout`` 1 with
       ``hresp`` 0, or the ERROR response if it is refused

A transfer is met by a fabric reset when its address phase is accepted while
the slave's internal reset is active. Such a transfer has no effect. A
transfer accepted before the reset is decided at the end of its wait cycle
as without the reset, since the reset's asynchronous assertion must not
decide which register bits a write changes. A write then takes effect in
full and a read takes its data, and the response given after the reset
says which. The slave holds ``hreadyout`` at 0 during its reset, which
departs from the AMBA rule for reset, so that no transfer is accepted while
the registers behind it are in reset.

A transfer is refused, and changes nothing, when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
* the address is not in the register table,
* it writes 0x020 to 0x050 while BUSY is 1,
* it writes VOXEL_SHIFT with bits 3:0 below 5,
* it writes CTRL with bit 0 (START) while BUSY or CORE_RESET is 1, or
* it writes CTRL with bit 16 (SCAN_LOAD) while CORE_RESET is 1.

A write of START or SCAN_LOAD is also refused in the cycle after CORE_RESET
falls and in the first cycle after the slave leaves reset (see the
specification, section Crossings).

A write to a read-only register is accepted and changes nothing, and a read
of CTRL returns 0.

Registers
---------

Bits not listed read 0 and are ignored on writes. The fabric reset clears
the registers that have a reset value. The others keep any value through
every reset and are unknown until first written.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 10 59

   * - address
     - name
     - access
     - reset
     - fields and behaviour
   * - 0x000
     - CTRL
     - W
     - none
     - bit 0 START: starts an iteration with SEQ (bits 15:8) as its
       sequence number. The request to the core is raised at the edge at
       which the write takes effect, and BUSY reads 1 from the next
       transfer. Bit 16
       SCAN_LOAD: arms the scan load if SCAN_LOAD reads 0, else has no
       effect. Both bits may be set in one write.
   * - 0x004
     - STATUS
     - R, W1C
     - 0
     - bit 0 BUSY, 1 DONE, 2 ABORTED, 3 SCAN_VALID, 4 MAP_VALID, 5 SCAN_LOAD,
       6 CORE_RESET, 15:8 DONE_SEQ. Writing 1 to bit 1 or 2 clears DONE or
       ABORTED. DONE is set, and DONE_SEQ loaded, when the core reports the
       end of an iteration, in the same cycle in which BUSY falls. ABORTED
       is set when the core is reset under an open START or a running
       iteration, and BUSY falls with it. START leaves DONE, ABORTED and
       DONE_SEQ unchanged. CORE_RESET is the core's reset
       state. Bits 3 and 4 are copies of the core's state (see Status
       timing).
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - bit 1 DONE, bit 2 ABORTED
   * - 0x00C
     - SCAN_COUNT
     - R
     - 0
     - 10:0 records of the stored scan, 0 while a scan packet is open or
       after one that ran past 1,024 records
   * - 0x010
     - DROP_COUNT
     - R
     - 0
     - 15:0 ``vox_`` beats dropped, 31:16 ``map_`` beats dropped
   * - 0x014
     - LATENCY
     - R
     - 0
     - 15:0 as defined in the specification, section Iteration control
   * - 0x020 to 0x028
     - T_X, T_Y, T_Z
     - RW
     - none
     - 17:0 translation
   * - 0x02C to 0x040
     - COS_ROLL, SIN_ROLL, COS_PITCH, SIN_PITCH, COS_YAW, SIN_YAW
     - RW
     - none
     - 17:0, Q1.16
   * - 0x044
     - RADIUS
     - RW
     - none
     - 17:0
   * - 0x048
     - VOXEL_SHIFT
     - RW
     - none
     - 3:0, 5 to 15
   * - 0x04C
     - HASH_SEED
     - RW
     - none
     - 31:0
   * - 0x050
     - EXP_SCALE
     - RW
     - none
     - 17:0

SCAN_COUNT, DROP_COUNT, LATENCY, SCAN_VALID and MAP_VALID read 0 after a
fabric reset until the core's next status message, and while CORE_RESET is
1.

Status timing
-------------

The values that the core owns reach the fabric in a status message that the
core repeats without pause. A change in the core is visible in STATUS and the
count registers within 12 ``fabric_clk`` cycles. A stream beat changes
SCAN_VALID, SCAN_COUNT, MAP_VALID and its drop count in the core within five
``core_clk`` cycles of its acceptance. For 24 ``fabric_clk`` cycles after a
fabric reset ends, a copy can show any value that the core held from 12
``fabric_clk`` cycles before the reset on. A DONE report still due sets DONE
within 20 ``fabric_clk`` cycles after the reset ends, or is lost. BUSY, DONE
and SCAN_LOAD are ordered against these copies:

* DONE is set in the same cycle in which BUSY falls, and the message that
  sets it also carries the final LATENCY.
* SCAN_LOAD falls only after SCAN_VALID, SCAN_COUNT and DROP_COUNT show the
  packet that disarmed it. At a core reset, SCAN_LOAD can fall one
  ``fabric_clk`` cycle before CORE_RESET reads 1.
* A START is taken by the core within two ``fabric_clk`` and three
  ``core_clk`` cycles of the write, when the core is idle and out of reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - START while BUSY is 1
     - ERROR, nothing changes, the running iteration goes on
   * - START while CORE_RESET is 1
     - ERROR, nothing changes
   * - START while a refill packet is open
     - accepted. The iteration waits for the packet's last beat and uses the
       map as that packet leaves it. ``map_ready`` stays as before until
       that beat
   * - START while no refill packet is open
     - ``map_ready`` is 0 from the cycle after the core accepts START until
       the last result beat has been taken. A refill whose first beat is
       accepted at the edge at which START is accepted counts as open
   * - START while SCAN_LOAD is armed and a scan packet is open
     - accepted, and the iteration waits for the packet's last beat
   * - START while SCAN_LOAD is armed and no scan packet is open
     - the iteration runs on the stored scan. ``vox_ready`` is 0 until the
       last result beat has been taken, then the armed load goes on. A
       first beat accepted at the edge at which START is accepted opens a
       packet, and the iteration waits for it
   * - START and SCAN_LOAD in one write
     - both are requested and either may reach the core first, so the
       order is free. The iteration waits for the scan only if the packet
       has opened when the core accepts START
   * - SCAN_LOAD while SCAN_LOAD reads 1
     - OKAY, no effect
   * - SCAN_LOAD while BUSY is 1
     - accepted, and the load starts after the iteration's last result beat
   * - write to 0x020 to 0x050 while BUSY is 1
     - ERROR, the register keeps its value
   * - write to IRQ_ENABLE, or W1C of STATUS, while BUSY is 1
     - accepted
   * - W1C of DONE or ABORTED in the cycle in which it is set
     - the bit stays set
   * - refill or scan beats while an iteration runs
     - not accepted (ready 0), so the scan buffer and the lane memories are
       never written while they are read
   * - map writes and front-end requests on the pair bus
     - never in the same iteration phase, so no arbitration is needed
   * - ``res_ready`` held at 0
     - the current beat waits, no data is lost, BUSY stays 1 and START gets
       ERROR until the packet has left
   * - core reset during an iteration or while START crosses
     - ABORTED 1, BUSY 0, SCAN_VALID and MAP_VALID 0, the result packet is
       cut, and no DONE follows for that START
   * - core reset during a scan or refill packet
     - ready 0 from the assertion. After the reset SCAN_LOAD must be armed again, beats are
       dropped until one with ``first``, and the cut packet is never stored
   * - fabric reset during an iteration
     - the iteration finishes and its packet leaves on ``res_``. BUSY reads
       1 after the reset until it ends. DONE is set if its report arrives
       after the reset has ended, and is lost otherwise
   * - fabric reset just after a START write
     - the request was raised when the write took effect and stays 1 for at
       least one ``fabric_clk`` cycle. If the core was idle and out of
       reset it takes the START and the iteration runs as above. If it was
       still reporting the previous iteration the START is dropped. BUSY
       after the reset tells which
   * - fabric reset while SCAN_LOAD is armed
     - the arm is withdrawn unless a scan packet is open, which then goes
       on to its last beat
   * - AHB transfer accepted during a fabric reset
     - ERROR after the reset, no effect
   * - fabric reset in the wait cycle of an AHB transfer
     - the transfer is decided as without the reset and answered after it
   * - AHB transfer placed in the first cycles after ``fabric_rst_n`` rises
     - ``hreadyout`` is 0 until the slave leaves reset, so the transfer
       waits. One accepted earlier from another slave's ``hready`` is met
       by the reset and gets ERROR
   * - both resets together, released in either order
     - no handshake left open. When CORE_RESET reaches the fabric while the
       fabric's internal reset is active, STATUS reads 0 (CORE_RESET 1 while
       the core is still in reset) and ABORTED is not set. When it arrives
       later, ABORTED is set by the rule of the specification, section
       Crossings
