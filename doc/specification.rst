NDT scan-matching engine: specification
=======================================

The engine scores a buffered lidar scan against a local map for a
Gauss-Newton pose optimizer. Both the scan and the map are sets of
Gaussians, each a mean and a symmetric covariance. In each optimizer
iteration the host writes a pose and sets START. The engine transforms every
scan Gaussian by the pose, pairs it with the map Gaussians of its own voxel
and of up to six face neighbours, and sums over all pairs the score, six
gradient terms and the 21 upper-triangle terms of the Gauss-Newton Hessian.
The 28 sums leave on the result stream.

All arithmetic is fixed point. Multiplier operands are 18-bit two's
complement and sums are 48 bits, so the sums are exact and do not depend on
the order in which pairs are scored. This document fixes every format and
operation, so that the reference model (``model/ndt_model.py``) and the RTL
agree bit for bit.

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - macros
   * - ``ndt_engine``
     - top
     - scan buffer, AHB-Lite registers, iteration control, map refill,
       pair bus corridor register, four-lane reduction, result stream
     - 4 x ``fakeram7_256x256``
   * - ``ndt_frontend``
     - ``u_frontend``
     - pose setup, rotation of mean and covariance, pair request issue
     - none
   * - ``ndt_lane``
     - ``u_lane0`` to ``u_lane3``
     - request buffer, voxel index lookup, map read, inversion, distance,
       exponential table, 28 accumulators
     - 2 x ``fakeram7_256x32``, 8 x ``fakeram_256x64``

Units and number formats
------------------------

* Positions (scan means, map means, translation, transformed means) are
  signed 18-bit integers in one length unit *u*. The map frame is the
  range -131,072 to 131,071 u on each axis.
* Covariance entries are signed 18-bit integers in units of 16 u\ :sup:`2`.
* Sines and cosines are signed 18-bit with 16 fraction bits (Q1.16).
* ``asr(v, k)`` is an arithmetic shift right (rounding toward minus
  infinity), ``sat18(v)`` clamps to -131,072 .. 131,071 and ``wrap48(v)``
  keeps the low 48 bits as a signed number.

Scan record
-----------

One scan Gaussian is one 256-bit beat of the ``vox_`` stream and one word of
the scan buffer. The mean is in the sensor frame.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:0, 35:18, 53:36
     - mean x, y, z
   * - 71:54, 89:72, 107:90, 125:108, 143:126, 161:144
     - covariance xx, xy, xz, yy, yz, zz
   * - 255:162
     - reserved, stored and ignored

Map record and voxel key
------------------------

The voxel size is 2\ :sup:`s` u, where *s* is VOXEL_SHIFT (5 to 15). The key
of a position is ``k = asr(position, s)`` on each axis, a signed 13-bit
number. The packed key is ``K = {kz, ky, kx}`` (39 bits, kx in bits 12:0).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:0, 35:18, 53:36
     - mean x, y, z (map frame)
   * - 161:54
     - covariance xx, xy, xz, yy, yz, zz (as in the scan record)
   * - 200:162
     - packed voxel key K
   * - 201
     - record valid
   * - 255:202
     - reserved

Voxel index
-----------

Each lane holds the same hash-and-displace index of 512 buckets and the
same 512 map records. Bucket word (32 bits): bits 8:0 displacement *d*,
bit 9 bucket valid, the rest reserved. For a key K and the 32-bit seed S
(HASH_SEED):

.. code-block:: text

   a0 = K xor {7'b0, S}
   a1 = a0 xor (a0 >> 13)
   a2 = (a1 + (a1 << 9)) mod 2^39
   a3 = a2 xor (a2 >> 17)
   a4 = (a3 + (a3 << 5)) mod 2^39
   bucket  = a4[38:30]
   address = a4[29:21] xor d

A lookup hits when the bucket is valid, the record at ``address`` is valid
and its key equals K. Any other case is a miss, which is dropped in the
lookup stages and uses no multiplier slot. The host solves the
displacements at refill (largest buckets first, retrying with a new seed
when a bucket cannot be placed), so that distinct voxels never share an
address. ``model/ndt_model.py`` contains the solver used by the tests.

Pose and the front end
----------------------

The rotation is R = Rz(yaw) Ry(pitch) Rx(roll), formed once per iteration
from the six Q1.16 registers. For each scan Gaussian with mean m and
covariance C the front end forms

* p = R m, the rotated mean (before translation),
* x' = p + t, the transformed mean, and
* C' = R C R\ :sup:`T`, the rotated covariance (upper triangle).

The exact rounding of R, p and C' is given in `Front-end arithmetic`_.
x' is computed with two guard bits. A Gaussian whose x' lies outside the
map frame on any axis issues no request.

Request rule: the own voxel is always requested. The neighbour across a face
is requested when x' lies within RADIUS of that face, that is
``x' - low < RADIUS`` for the lower face and ``high - x' < RADIUS`` for the
upper face, where ``low = k << s`` and ``high = ((k + 1) << s) - 1``, and
only when the neighbour key lies inside the map frame
(``-2^(17-s) <= k +- 1 < 2^(17-s)``). Requests for one Gaussian are issued
in neighbour-code order.

Neighbour codes: 0 own voxel, 1 -x, 2 +x, 3 -y, 4 +y, 5 -z, 6 +z.

Angular parameters
------------------

The gradient and Hessian are taken with respect to the translation
(tx, ty, tz) and a small rotation (rx, ry, rz) about the fixed map axes,
applied on the left of R: ``x'(delta) = exp([delta]x) R m + t``. The
Jacobian of x' for the rotation about axis k is ``e_k x p``, and the
derivative of C' is ``[e_k]x C' - C' [e_k]x``. The host maps these terms
to its own angle parameters with the rotation axes of its current pose,
once per iteration. This form keeps the Hessian a true Gauss-Newton
Hessian (``J^T B^-1 J``) at the cost of one 3x3 transform on the host.

Pair request (640 bits)
-----------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 53:0
     - x', three 18-bit values x, y, z
   * - 161:54
     - C', xx, xy, xz, yy, yz, zz
   * - 215:162
     - p, x, y, z
   * - 629:216
     - reserved (zero)
   * - 632:630
     - neighbour code
   * - 634:633
     - kind: 0 pair, 1 index write, 2 record write, 3 configuration
   * - 639:635
     - reserved (zero)

For writes (kind 1 and 2) bits 255:0 hold the data (the bucket word in
bits 31:0 for kind 1, the map record for kind 2) and bits 264:256 the
bucket or record number. For kind 3, bits 3:0 hold VOXEL_SHIFT, bits 35:4
HASH_SEED and bits 53:36 EXP_SCALE.

The width of 640 bits was planned for 35 operands. With the fixed-axis
form the lane needs only 12, and the other fields are reserved. The
partition ports keep their planned width.

Lane arithmetic
---------------

Given x' (xs), C' (cs), p (ps), and the map mean mm and covariance cm of
a hit, the lane forms, in this order of dependence:

.. code-block:: text

   x   = sat18(xs - mm)                        3 values
   B   = sat18(cs + cm)                        6 values
   A   = adj(B), cofactors                    12 products
   det = B row 0 . A column 0                   3 products
   r   = 1 / det, table seed and one Newton step 2 products
   u   = A x                                     9 products
   y   = r u = B^-1 x                            3 products
   q   = x . y                                   3 products
   qs  = q * EXP_SCALE                           1 product
   e   = exponential table at qs (score weight, w = e)
   v   = C' y                                    9 products
   c   = (p - v) x y                             6 products
   g_t = w y                                     3 products
   g_r = w c                                     3 products
   S   = (w r) A = w B^-1                        7 products
   H_tt = S                          (6 terms)
   H_tr = -S [p]x                   18 products (9 terms)
   H_rr = [p]x^T S [p]x = -[p]x (S [p]x)   12 products (6 terms)

P = 91 products a pair. The score term is ``e``. The exact widths,
shifts, block exponents and table contents are given below, and the
slot-by-slot schedule is given in `Lane schedule`_.

Partition interfaces
--------------------

Every partition signal is registered at the partition boundary, on both
sides. ``rst_n`` of a partition is the top's synchronized core reset, active
low and synchronous. Scan ports are declared in the RTL, with the outputs
tied low until the chains are stitched in the layout.

``ndt_lane``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - clock, reset, test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains
   * - ``req_valid``, ``req_data[639:0]``
     - in
     - one request a cycle while ``req_valid`` is 1
   * - ``req_credit``
     - out
     - one-cycle pulse each time an entry of the two-entry request buffer
       is freed
   * - ``lane_start``
     - in
     - one-cycle pulse at the start of an iteration, clears the 28 sums
       and the sum read pointer
   * - ``lane_idle``
     - out
     - 1 while the request buffer, lookup and arithmetic hold nothing;
       never later than the credit of the last request
   * - ``sum_read``
     - in
     - each pulse asks for the next 16-bit beat of the sums
   * - ``sum_valid``, ``sum_data[15:0]``
     - out
     - the beat, in the cycle after ``sum_read``. Beat 3n + b is bits
       16b+15:16b of term n, for terms 0 to 27

``ndt_frontend``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - as for the lane
   * - ``sbuf_rd_en``, ``sbuf_rd_addr[9:0]``
     - out
     - scan buffer read request
   * - ``sbuf_rd_data[255:0]``
     - in
     - the record, in the second cycle after the cycle in which
       ``sbuf_rd_en`` is 1
   * - ``pose_tx``, ``pose_ty``, ``pose_tz``, ``pose_cos_roll``,
       ``pose_sin_roll``, ``pose_cos_pitch``, ``pose_sin_pitch``,
       ``pose_cos_yaw``, ``pose_sin_yaw``, ``pose_radius`` (18 bits each),
       ``pose_voxel_shift[3:0]``
     - in
     - pose and constants, stable from ``fe_start`` until ``fe_done``
   * - ``fe_start``
     - in
     - one-cycle pulse that starts an iteration
   * - ``fe_done``
     - out
     - level, 0 from the cycle after ``fe_start`` until the last request of
       the iteration has been issued, 1 otherwise
   * - ``scan_count[10:0]``
     - in
     - records to score, 0 to 1,024
   * - ``req_valid[3:0]``, ``req_data[639:0]``
     - out
     - requests, one bus with a valid for each lane
   * - ``req_credit[3:0]``
     - in
     - credit pulses from the lanes; the front end holds two credits a
       lane after reset and issues to a lane only with a credit, choosing
       lanes round robin

The top drives the same bus through its corridor register while it is idle,
for map writes and for the configuration request that it sends to all four
lanes ahead of ``fe_start``. It counts its own requests to each lane and
keeps the credits that answer them, passing every other credit to the front
end.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``vox_valid``, ``vox_first``, ``vox_last``, ``vox_data[255:0]``,
       ``vox_ready``
     - in (ready out)
     - ``core_clk``
     - scan Gaussian stream, one record a beat
   * - ``map_valid``, ``map_first``, ``map_last``, ``map_data[255:0]``,
       ``map_ready``
     - in (ready out)
     - ``core_clk``
     - map refill stream
   * - ``res_valid``, ``res_first``, ``res_last``, ``res_data[63:0]``,
       ``res_ready``
     - out (ready in)
     - ``core_clk``
     - result stream, a header and 28 terms
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]``, ``ahb_irq``
     - in and out
     - ``fabric_clk``
     - AHB-Lite slave and interrupt
   * - ``scan_en``, ``test_mode``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - in, out
     - shift clocks
     - 25 scan chains
   * - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - in
     -
     - clocks and asynchronous resets, active low

``res_first`` marks the header beat. A receiver that sees it discards any
packet that it has not finished, which is how a result cut short by a core
reset is recognised.

Refill packet
-------------

A refill is one ``map_`` packet of exactly 1,024 beats. Beats 0 to 511 are
the bucket words of buckets 0 to 511 (bits 31:0), and beats 512 to 1,023 are
map records 0 to 511. Every refill rewrites every bucket and every record,
and unused records carry a clear valid bit. A packet of any other length
leaves the map empty (MAP_VALID 0) until the next complete refill.

Scan packet
-----------

A scan is one ``vox_`` packet of 1 to 1,024 beats, first to last, accepted
only while SCAN_LOAD is armed. The beat with ``vox_last`` disarms
SCAN_LOAD. A packet longer than 1,024 beats leaves the scan empty.

Result packet
-------------

The header beat carries the START sequence number in bits 7:0 and, in bit
8, a flag that the scan or the map was empty (every term is then zero).
The other header bits are zero. Terms follow in this order, each a 48-bit
sum sign-extended to 64 bits: 0 the score, 1 to 6 the gradient
(tx, ty, tz, rx, ry, rz), 7 to 27 the Hessian upper triangle, row by row in
the same parameter order.

Registers
---------

The registers are 32 bits wide at word addresses. Only word transfers
(``hsize`` 2) are accepted; any other size, an unmapped address, or a write
to a pose or constant register while BUSY is 1 gets the two-cycle ERROR
response and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - W
     - 0 START, 15:8 SEQ, 16 SCAN_LOAD (arm the scan load)
   * - 0x004
     - STATUS
     - R, W1C
     - 0 BUSY, 1 DONE (W1C), 2 ABORTED (W1C), 3 SCAN_VALID, 4 MAP_VALID,
       5 SCAN_LOAD, 6 CORE_RESET, 15:8 DONE_SEQ
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 1 DONE, 2 ABORTED; ``ahb_irq`` is the OR of enabled STATUS bits
   * - 0x00C
     - SCAN_COUNT
     - R
     - 10:0 records in the scan buffer
   * - 0x010
     - DROP_COUNT
     - R
     - 15:0 ``vox_`` beats dropped, 31:16 ``map_`` beats dropped
       (saturating)
   * - 0x014
     - LATENCY
     - R
     - 15:0 cycles from the first scan buffer read of the last iteration
       to the first pair's terms reaching the lane sums
   * - 0x020, 0x024, 0x028
     - T_X, T_Y, T_Z
     - RW
     - 17:0 translation, no reset
   * - 0x02C to 0x040
     - COS_ROLL, SIN_ROLL, COS_PITCH, SIN_PITCH, COS_YAW, SIN_YAW
     - RW
     - 17:0 Q1.16, no reset
   * - 0x044
     - RADIUS
     - RW
     - 17:0 neighbour search radius in u, no reset
   * - 0x048
     - VOXEL_SHIFT
     - RW
     - 3:0, 5 to 15 (a write outside that range gets ERROR), no reset
   * - 0x04C
     - HASH_SEED
     - RW
     - 31:0, no reset
   * - 0x050
     - EXP_SCALE
     - RW
     - 17:0 scale of q into the exponential table, no reset

A START while BUSY is 1 gets ERROR. A START with an empty scan or map runs
no pairs and returns the header with the empty flag and 28 zero terms.
