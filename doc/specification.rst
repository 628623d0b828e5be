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

RTL freeze
----------

The RTL of every level is frozen at commit 411e9b9, the change of the front
end's operand selects. After it, an RTL change needs a reason from a
sign-off or own-check report, a design review finding or a failing test,
and its commit names that reason. Timing misses that the layout can still
mend are closed in the flow and by ECO on the routed database.

Four changes were made after the freeze. In run lane-base-full-pass the
lane's sign-off missed setup by 48.2 ps on 133 endpoints. The paths ran
from a multiplier's carry-save pair through the merge of a Hessian rotation
sum and a 49-bit carry-propagate adder into the sum, and from the slot
select of the lookup through the pair sums into the operand registers.
In both, a registered select with a fan-out of about a hundred mux bits
led the path, so its buffer tree came before the arithmetic. The merge
rows are now registered in the frame before the merge, and each pair slot
forms its own sums (see `Frames and stages`_ and `Lookup and latency`_).
Neither change moves a result by a cycle or changes a bit of it.

In run engine-closure-grt the top missed setup by 58.3 ps at global route
into the front end's ``sbuf_rd_data`` pins. One select register for each
64 bits of the scan buffer's read data served both halves of the read mux,
one in the channel of the southern SRAM pair and one by the front end's
north edge, so its fan-out ran 220 um south and the southern half's result
200 um north again. Each 64-bit group now has three select registers: one
within the southern pair, one within the northern pair, and one between the
pairs, each placed by the mux bits it drives (see `Floorplan`_). The read
data and its cycle are unchanged.

In run engine-reset-mend four faults of the top's reset handling were
mended, each named by a failing test: a stream beat taken at the first
edge of a core reset (``test=core_reset_ready``), a status handshake one
request out of step after a 5 ns core reset, which lost a DONE report
(``test=status_reset``), a status snapshot that changed while the fabric
could take it (``make status-hold``), and registers without reset whose
enable read the asynchronously asserted reset level (``make
reset-enables``, ``test=fabric_reset``). `Clocks and resets`_ and
`Crossings`_ give the rules that the mended design keeps. No result and no
cycle of an iteration changes. The sign-off run of that layout failed its
rtl check, because synthesis had named the corridor's per-lane request
counts, two arrays, differently from the RTL, and had merged the result
register's 17 equal sign bits into one. The counts are now plain registers
of each lane's generate block, and the result register holds the 48-bit
word, whose sign extension the port takes. The logic is the same.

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
   a4 = (a3 + (a3 << 21)) mod 2^39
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

Lane arithmetic details
-----------------------

Every lane product has two signed 18-bit operands and is exact in 36
bits. A sum of products is formed exactly before its shift, and every
shift to the right is ``asr``. Three block exponents carry the ranges that
depend on the data: ``eA`` of the cofactors, ``L`` of the determinant and
``eu`` of ``A x``. They meet again in one variable shift for y and one
for S. Every other step is a fixed shift followed by ``sat18``. Two more
operators are used:

* ``nbits(v)`` is the smallest n >= 0 with -2\ :sup:`n` <= v < 2\ :sup:`n`,
  found from a leading-zero count of v xor its sign.
* ``shr(v, k)`` is ``asr(v, k)`` for k >= 0 and v x 2\ :sup:`-k` for
  k < 0.

The fraction bits below put the values of a typical pair (voxel
2\ :sup:`10` u, standard deviation 2\ :sup:`8` u, offsets up to two voxels)
near 2\ :sup:`8` to 2\ :sup:`13`, so they keep 8 to 13 significant bits and
still leave room for thin, planar Gaussians (standard deviation 2\ :sup:`5`
u across the surface) and for means 2\ :sup:`17` u from the sensor.

.. list-table::
   :header-rows: 1

   * - value
     - one LSB
     - typical
     - largest before saturation
   * - x, offset of the means
     - 1 u
     - 2\ :sup:`10`
     - 2\ :sup:`17` u
   * - B, covariance sum
     - 16 u\ :sup:`2`
     - 2\ :sup:`13`
     - 2\ :sup:`21` u\ :sup:`2`
   * - y = B\ :sup:`-1` x
     - 2\ :sup:`-18` u\ :sup:`-1`
     - 2\ :sup:`11`
     - 2\ :sup:`-1` u\ :sup:`-1`
   * - q = x . y
     - 2\ :sup:`-10`
     - 2\ :sup:`13`
     - 128
   * - w, score weight
     - 2\ :sup:`-17`
     -
     - 1
   * - c = (p - C'y) x y
     - 2\ :sup:`-4`
     - 2\ :sup:`12`
     - 2\ :sup:`13`
   * - S = w B\ :sup:`-1`
     - 2\ :sup:`-25` u\ :sup:`-2`
     - 2\ :sup:`8` (2\ :sup:`14` planar)
     - 2\ :sup:`-8` u\ :sup:`-2`
   * - Nn = -S [p]x
     - 2\ :sup:`-12` u\ :sup:`-1`
     - 2\ :sup:`10` (2\ :sup:`16` planar)
     - 32 u\ :sup:`-1`

The steps, with xs, cs and p from the request and mm and cm from the map
record, are:

.. code-block:: text

   x    = sat18(xs - mm)                          each axis
   B    = sat18(cs + cm)                          xx xy xz yy yz zz

   A00  = B11 B22 - B12 B12        A01 = B02 B12 - B01 B22
   A02  = B01 B12 - B02 B11        A11 = B00 B22 - B02 B02
   A12  = B01 B02 - B00 B12        A22 = B00 B11 - B01 B01
   eA   = max(0, max of nbits(Aij) - 17)          over the six
   An   = asr(A, eA)                              six values

   det  = B00 An00 + B01 An01 + B02 An02
   L    = position of the leading one of det      when det > 0
   m    = shr(det, L - 16)                        2^16 <= m < 2^17
   r0   = reciprocal_seed(m[15:10])
   e    = asr(2^34 - m r0, 17)
   r    = min(131071, asr(r0 e, 16))

   u    = An x                                    An symmetric, 9 products
   eu   = max(0, max of nbits(ui) - 17)
   un   = asr(u, eu)
   y    = sat18(shr(r un, L + 3 - eu))            each axis

   q    = sat18(asr(x0 y0 + x1 y1 + x2 y2, 8))
   k    = min(255, max(0, asr(q EXP_SCALE, 22)))
   w    = exp_weight(k)

   v    = C' y                                    C' = cs, 9 products
   d    = sat18(p - asr(v, 14))                   each axis
   c0   = sat18(asr(d1 y2 - d2 y1, 14))
   c1   = sat18(asr(d2 y0 - d0 y2, 14))
   c2   = sat18(asr(d0 y1 - d1 y0, 14))

   wr   = asr(w r, 17)
   S    = sat18(shr(wr An, L - 4))                six values, S symmetric

   Ni0  = Si2 py - Si1 pz                         i = 0, 1, 2
   Ni1  = Si0 pz - Si2 px
   Ni2  = Si1 px - Si0 py
   Nn   = sat18(asr(N, 13))                       nine values

   G00  = py Nn20 - pz Nn10        G01 = py Nn21 - pz Nn11
   G02  = py Nn22 - pz Nn12        G11 = pz Nn01 - px Nn21
   G12  = pz Nn02 - px Nn22        G22 = px Nn12 - py Nn02

The reciprocal works on the mantissa m of det, read as 1 <= m/2\ :sup:`16`
< 2. ``reciprocal_seed`` has 64 entries, ``round(2^24 / (129 + 2i))``,
which is 2\ :sup:`17` over the mantissa at the middle of interval i. After
the Newton step r/2\ :sup:`17` is 2\ :sup:`16`/m within a relative error of
9 x 10\ :sup:`-5` for every m, so 1/det = r x 2\ :sup:`-17-L`. The
exponent eA cancels between ``An`` and ``det``, which is why y and S carry
only L and eu. ``exp_weight`` has 256 entries,
``min(131071, round(2^17 exp(-i/16)))``, and is zero from entry 200 on. Both
tables are generated into the package ``ndt_lane_tables`` from the model.

A pair whose ``det`` is not positive contributes nothing to any sum. It
still counts as a hit.

Each of the 28 terms is an exact integer of at most 35 bits, so the sums of
a full iteration (7,168 pairs) never reach the 48-bit wrap.

.. list-table::
   :header-rows: 1

   * - terms
     - contribution of one pair
     - one LSB
   * - 0 score
     - w
     - 2\ :sup:`-17`
   * - 1 to 3, gradient tx, ty, tz
     - w y\ :sub:`i`
     - 2\ :sup:`-35` u\ :sup:`-1`
   * - 4 to 6, gradient rx, ry, rz
     - w c\ :sub:`i`
     - 2\ :sup:`-21`
   * - Hessian (t\ :sub:`i`, t\ :sub:`j`), j >= i
     - S\ :sub:`ij`
     - 2\ :sup:`-25` u\ :sup:`-2`
   * - Hessian (t\ :sub:`i`, r\ :sub:`j`), all nine
     - ``asr(Nij, 1)``
     - 2\ :sup:`-24` u\ :sup:`-1`
   * - Hessian (r\ :sub:`i`, r\ :sub:`j`), j >= i
     - ``asr(Gij, 1)``
     - 2\ :sup:`-11`

The products are those of the list in `Lane arithmetic`_: 12 cofactors, 3
for det, 2 for the Newton step, 9 for u, 3 for y, 3 for q, 1 for k, 9 for
v, 6 for c, 3 and 3 for the gradient, 1 for wr, 6 for S, 18 for N and 12
for G, 91 in all.

Front-end arithmetic
--------------------

The front end rounds to nearest with ``rnd(v, k) = asr(v + 2^(k-1), k)``.
Every operand is signed 18-bit, and every result that becomes an operand is
passed through ``sat18``. With c and s for the cosine and sine registers of
roll (r), pitch (p) and yaw (y), R is formed once an iteration from 14
products:

.. code-block:: text

   a    = sat18(rnd(cy sp, 16))        b = sat18(rnd(sy sp, 16))
   R00  = sat18(rnd(cy cp, 16))
   R01  = sat18(rnd(a sr - sy cr, 16))
   R02  = sat18(rnd(a cr + sy sr, 16))
   R10  = sat18(rnd(sy cp, 16))
   R11  = sat18(rnd(b sr + cy cr, 16))
   R12  = sat18(rnd(b cr - cy sr, 16))
   R20  = sat18(-sp)
   R21  = sat18(rnd(cp sr, 16))
   R22  = sat18(rnd(cp cr, 16))

Each scan Gaussian then takes 54 products (9 for p, 27 for T, 18 for C').
C is the full symmetric matrix of the record's upper triangle and t the
translation registers.

.. code-block:: text

   pw_i  = rnd(Ri0 m0 + Ri1 m1 + Ri2 m2, 16)           20 bits
   xw_i  = pw_i + t_i                                  20 bits
   T_ik  = sat18(rnd(Ri0 C0k + Ri1 C1k + Ri2 C2k, 14))
   C'_ij = sat18(rnd(Ti0 Rj0 + Ti1 Rj1 + Ti2 Rj2, 18)) ij = xx xy xz yy yz zz

T keeps two fraction bits because C' is rounded a second time. The sums pw
and xw keep two guard bits above the 18-bit frame. When xw lies outside
-131,072 to 131,071 on any axis, the Gaussian issues no request. Otherwise
the request carries x' = xw, p = sat18(pw) and C'. RADIUS is compared as an
unsigned 18-bit number.

Host use of the result
----------------------

The engine sums the factors of the score ``-d1 exp(-d2 q / 2)`` that do not
depend on the host's constants d1 and d2. With T\ :sub:`n` the signed value
of term n, the host forms its score, gradient and Gauss-Newton Hessian in
the engine's parameters (translation in u, rotation in radians) as:

.. list-table::
   :header-rows: 1

   * - result
     - from the terms
   * - score
     - -d1 x 2\ :sup:`-17` x T\ :sub:`0`
   * - gradient, translation
     - d1 d2 x 2\ :sup:`-35` x T\ :sub:`1..3`
   * - gradient, rotation
     - d1 d2 x 2\ :sup:`-21` x T\ :sub:`4..6`
   * - Hessian, translation block
     - d1 d2 x 2\ :sup:`-25` x T
   * - Hessian, translation-rotation block
     - d1 d2 x 2\ :sup:`-24` x T
   * - Hessian, rotation block
     - d1 d2 x 2\ :sup:`-11` x T

The lower triangle follows by symmetry. The host writes
``EXP_SCALE = round(2^15 d2)`` (d2 below 4), so that the table index is
about 8 d2 q and w is ``exp(-d2 q / 2)`` in steps of 1/16 of the exponent.

The rotation terms are taken about the fixed map axes. For
R = Rz(yaw) Ry(pitch) Rx(roll) the derivative by each angle is a rotation
about one of these axes:

* roll about w\ :sub:`roll` = Rz Ry e\ :sub:`x` = (cy cp, sy cp, -sp), the
  first column of R,
* pitch about w\ :sub:`pitch` = Rz e\ :sub:`y` = (-sy, cy, 0),
* yaw about w\ :sub:`yaw` = e\ :sub:`z`.

With W the 3x3 matrix whose columns are w\ :sub:`roll`, w\ :sub:`pitch` and
w\ :sub:`yaw`, the host maps the gradient g\ :sub:`r`, the
translation-rotation block H\ :sub:`tr` and the rotation block
H\ :sub:`rr` to its angles as W\ :sup:`T` g\ :sub:`r`, H\ :sub:`tr` W and
W\ :sup:`T` H\ :sub:`rr` W. The translation terms need no change. This map
is exact for the gradient and for the Gauss-Newton Hessian.

Front-end schedule
------------------

The front end has nine multipliers, grouped as three dot-product units of
three 18x18 multipliers. A unit registers its selected operands with the
Booth digits of one of them, reduces the three products to a carry-save pair
in two stages, and adds, rounds and writes the result in a fourth cycle, so a
result can be selected as an operand four cycles after its own operands.
Units 0 and 1 form T and p from the record, and unit 2 forms C' from T. The
54 products of a Gaussian fill the 54 multiplier slots of six cycles, so a
new Gaussian can start every six cycles.

At fe_start the front end copies the pose and forms R on units 0 and 1 in
ten dot products (the 14 products of `Front-end arithmetic`_). Scan buffer
reads follow in address order, 0 to scan_count - 1, at most one every six
cycles. The cycles of one Gaussian are counted from cycle 0, in which
``sbuf_rd_en`` is 1 at the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit 0
     - unit 1
     - unit 2
     - other
   * - 0
     -
     -
     -
     - ``sbuf_rd_en`` and ``sbuf_rd_addr`` at the port
   * - 2
     -
     -
     -
     - record at ``sbuf_rd_data``, registered
   * - 3
     - T00
     - T01
     -
     -
   * - 4
     - T02
     - T10
     -
     -
   * - 5
     - T11
     - T12
     -
     -
   * - 6
     - T20
     - T21
     -
     -
   * - 7
     - T22
     - p0
     -
     -
   * - 8
     - p1
     - p2
     - C'xx
     -
   * - 9 to 13
     -
     -
     - C'xy, xz, yy, yz, zz
     - xw in 12, x' and the neighbour codes queued in 13
   * - 17
     -
     -
     -
     - last C' queued, Gaussian complete
   * - 19
     -
     -
     -
     - first request at ``req_valid``, if a lane holds a credit

The table gives the cycle in which each dot product selects its operands.
Units 0 and 1 are free from cycle 9, when the next Gaussian can use them,
and unit 2 is free from cycle 14. Each C' entry passes one more register
after rounding and is queued in cycles 12 to 17. Without contention a
request therefore leaves 19 cycles after its read.

The front end keeps pw to 21 bits and xw to 22 bits. These widths are exact
for any register contents, including sines and cosines that do not form a
rotation, so the frame test agrees with the model in every case.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - multipliers
     - 9
   * - fe_start at the port to the first ``sbuf_rd_en``
     - 8 cycles
   * - interval between reads
     - at least 6 cycles
   * - ``sbuf_rd_en`` to ``req_valid`` at the ports, no contention
     - 19 cycles
   * - Gaussians queued or in flight
     - at most 4
   * - credits after reset
     - 2 a lane

Request issue
~~~~~~~~~~~~~

Finished Gaussians wait in a queue of four entries. A read reserves its
entry, so reads stop while four Gaussians are in flight or queued, and the
queue cannot overflow. Each cycle the oldest Gaussian sends its lowest
pending neighbour code, with the same x', C' and p, to the first lane after
the lane last chosen that holds a credit (lane 0 first after reset). A
Gaussian outside the map frame leaves the queue in one cycle without a
request. At most one request leaves in a cycle.

Issue takes one credit of the chosen lane. A credit pulse on
``req_credit[i]`` in cycle c can be used by a request that is at the port in
cycle c + 3 or later.

Start, done and reset
~~~~~~~~~~~~~~~~~~~~~

An fe_start is taken only in a cycle in which fe_done is 1. One that comes
while fe_done is 0 is ignored. The pose and constants are copied in the cycle
after fe_start. A Gaussian leaves the queue in the cycle in which its last
request is chosen, or, without a request, in the cycle after it is complete.
fe_done returns to 1 in the second cycle after the last Gaussian of the
iteration leaves the queue, which is the cycle after its last request was at
the port. With scan_count 0, fe_done is 0 for one cycle.

``rst_n`` is registered once. A low level for one cycle resets the control,
and the outputs take their reset values (``fe_done`` 1, ``req_valid`` and
``sbuf_rd_en`` 0) from the second cycle after ``rst_n`` first is 0. An
``fe_start`` or a credit pulse is taken from the second cycle in which
``rst_n`` is 1 again, and earlier ones are dropped. The lanes must be reset
with the front end, because the credit counts return to two a lane.
Datapath registers have no reset. The datapath clock gate is open while an
iteration runs, in the cycle after an accepted fe_start and while the reset
is active, and ``test_mode`` opens it.

Test cases
----------

The cases in ``tests/cases`` are generated from the model by
``scripts/gen_cases.py`` with a fixed seed. Each is a directory of hex text
files, one value a line:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``scan.hex``
     - the scan packet, one 256-bit record a line (64 digits)
   * - ``map.hex``
     - the 1,024-beat refill packet (64 digits a line)
   * - ``regs.hex``
     - 16 words of 8 digits: T_X, T_Y, T_Z, COS_ROLL, SIN_ROLL, COS_PITCH,
       SIN_PITCH, COS_YAW, SIN_YAW, RADIUS, VOXEL_SHIFT, HASH_SEED and
       EXP_SCALE as written to the registers, then the number of scan
       records, of pairs that hit and of requests issued
   * - ``expected.hex``
     - the 28 terms, each sign-extended to 64 bits (16 digits)

The header beat is not in the files, because it carries the sequence number
of the START that the testbench chose. Every case other than
``empty_map_expected`` has a non-empty scan and map, so its header has the
empty flag clear.

.. list-table::
   :header-rows: 1

   * - case
     - records
     - requests
     - hits
     - what it covers
   * - ``workload``
     - 1,024
     - 7,168
     - 7,168
     - sustained rate: means near the centres of the inner 6x6x6 voxels of
       an 8x8x8 map, RADIUS 640 with 1,024 u voxels, so every Gaussian
       requests all seven voxels and every request hits
   * - ``single_pair``
     - 1
     - 1
     - 1
     - latency and the end of an iteration, RADIUS 0
   * - ``three_hits``
     - 256
     - 768
     - 768
     - front-end rate, with means near the low x and y faces and RADIUS 256
   * - ``index_stress``
     - 512
     - 512
     - 512
     - a full 512-voxel index with 32 u voxels: a ground plane, two walls, and
       32 keys that differ from ground keys only in bit 12 of kx or kz, with
       buckets of three or more keys and random reserved bits in every
       record and bucket beat; every map record is found once
   * - ``tail_misses``
     - 8
     - 56
     - 29
     - four Gaussians with seven hits, three whose seven requests all miss,
       and one last Gaussian with a single hit
   * - ``out_of_range``
     - 7
     - 24
     - 7
     - means near the frame edge: three whose x' leaves the frame issue
       nothing, and four whose neighbour keys leave the frame do not request
       them. The map holds records with keys beyond the frame and means
       inside it, and the key that a wrapped x' would give, which must never
       be hit
   * - ``singular_pair``
     - 3
     - 3
     - 3
     - two pairs whose determinant is zero or negative and contribute
       nothing, and one ordinary pair
   * - ``empty_map_expected``
     - 16
     - 112
     - 0
     - a refill whose 1,024 beats are all zero, so every bucket is invalid.
       The 28 terms are zero, as for a START with an empty scan or map
   * - ``neighbour_codes``
     - 54
     - 162
     - 162
     - each of the 27 patterns of no face, the lower face and the upper face
       on the three axes, twice
   * - ``four_pairs``
     - 1
     - 4
     - 4
     - one Gaussian with four hits, one for each lane, at the latency of a
       single pair
   * - ``pose_0`` to ``pose_7``
     - 24
     - 24
     - 24
     - eight poses with large translations over the whole frame, three of
       them with sines and cosines beyond the unit circle and one with
       SIN_PITCH at -131,072; p saturated and within 4 LSB of a rounding
       step on each axis, and wide Gaussians whose T saturates
   * - ``far_means``
     - 28
     - 28
     - 28
     - offsets x and B sums beyond 18 bits in every lane, with EXP_SCALE 64

The lane of a pair does not change the sums, so the testbench can aim
``single_pair`` at each lane in turn by the order of its iterations.
``neighbour_codes``, ``four_pairs`` and the pose cases share one map, so
they run one after another without a refill.
``python3 -m model.case_files DIRECTORY`` checks a case against the model,
and ``python3 -m model.selftest`` regenerates every case, compares it with
the committed files and checks the model's arithmetic against a
floating-point reference.

Clocks and resets
-----------------

The core domain (``core_clk``, 0.941 ns) holds the scan buffer, the map
refill, the pair bus corridor, the iteration control, the result path and
both partitions. The fabric domain (``fabric_clk``, 2.5 ns, asynchronous to
``core_clk``) holds only the AHB-Lite slave, the registers and the fabric
side of the crossings.

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer of its own domain, so the internal reset ends at the second
clock edge after the pin rises, or the third when the first edge falls
within the synchronizer's setup window. Registers are reset synchronously at
every edge while the internal reset is active. Because the assertion is
asynchronous, it can fall inside the setup window of the reset's first edge,
where it must not decide between two next values of a register that the
reset does not clear. Such logic reads a registered copy of the level
instead (``core_resetting``, ``fabric_resetting`` and one in each stream
buffer) and so acts from the reset's second edge: the status sender of the
core, the START and SCAN_LOAD senders, the commit of an AHB-Lite transfer
and the force input of the two clock gates of the top (scan-buffer write
path and map write path). The gates' latch is transparent while the clock
is low, so every rising edge from the second edge of the reset to the first
edge after it reaches the gated registers. The ready registers of the two
stream inputs are cleared asynchronously. In ``test_mode`` the
synchronizers are bypassed and the pins act directly.

A core reset alone has these effects:

* The iteration stops. The front end, the lanes, the corridor register, the
  credit counts and the result path are cleared.
* SCAN_VALID, MAP_VALID, SCAN_COUNT, DROP_COUNT and LATENCY become 0 and
  SCAN_LOAD is disarmed. The scan buffer and the lane memories keep their
  contents, but they are not used until a new complete packet arrives.
* ``vox_ready`` and ``map_ready`` fall with the assertion, so no beat is
  taken while the core is in reset. A packet cut by the reset is not
  resumed. Each
  stream drops beats until one with ``first`` and counts them in
  DROP_COUNT.
* ``res_valid`` is 0 from the first ``core_clk`` edge after the assertion,
  so the result packet is cut. A beat still on the port at that edge can be
  taken, since it was complete before the reset. The next packet starts
  with ``res_first``.
* The fabric side sees CORE_RESET. It sets ABORTED if a START was open or an
  iteration was running, drops a START or SCAN_LOAD request that the core
  has not taken, and answers START and SCAN_LOAD writes with ERROR while
  CORE_RESET is 1 and in the cycle after it falls.

A fabric reset alone has these effects:

* DONE, ABORTED, DONE_SEQ, IRQ_ENABLE and ``ahb_irq`` are cleared, and the
  copies of the core's status read 0 until the next status message.
* A START or SCAN_LOAD request is raised at the edge at which its write
  takes effect, so a write answered OKAY has always raised it. The reset
  clears the request, and any request still pending, at its second edge. A
  raised request has then been 1 for at least one fabric cycle (two
  core cycles), so an idle core out of reset always takes it.
* The pose and constant registers keep their values.
* A running iteration finishes and its result leaves on ``res_``. After the
  reset BUSY follows the core's busy level, and DONE is set when the
  iteration's report arrives after the reset has ended.
* A SCAN_LOAD arm that no packet has used is withdrawn. A scan packet that
  is already open goes on to its last beat.
* ``ahb_hreadyout`` is 0 from the first ``fabric_clk`` edge after the
  assertion until the internal reset ends. A transfer whose address phase
  is accepted while the internal reset is active has no effect and is
  answered with the two-cycle ERROR response once the reset ends. A
  transfer accepted before the reset is decided at the end of its wait
  cycle as without the reset: a write takes effect in full and a read
  takes its data, and either is answered OKAY once the reset ends, or with
  ERROR if it is refused. The registers that track the transfer, and the
  read data, follow the bus through the reset and are not cleared by it.

When both resets are active together each domain behaves as above. Since
the fabric is in reset, ABORTED is not set. This holds when CORE_RESET
reaches the fabric while the fabric's internal reset is active. When it
arrives later, the ABORTED rule of `Crossings`_ applies. Apart from such an
ABORTED, STATUS reads 0 after both resets, with CORE_RESET at 1 while the
core is still in reset. A request
still open when its receiving side leaves reset is acknowledged without
effect (see `Crossings`_), so no handshake is left waiting whatever the
order of release.

Neither clock may run faster than its rated frequency, and the
``fabric_clk`` period must be at least twice the ``core_clk`` period. The
minimum low times are then the larger of the figure in the table below and
two ``fabric_clk`` periods for ``core_rst_n``, or one ``fabric_clk`` period
for ``fabric_rst_n``.

The minimum low times of the reset pins are:

.. list-table::
   :header-rows: 1

   * - pin
     - minimum
     - set by
   * - ``core_rst_n``
     - 5 ns
     - The core's reset level register is 1 for at least L + 0.941 ns for a
       pin low time L, and the fabric synchronizer must see it at two
       ``fabric_clk`` edges, so L + 0.941 ns >= 5 ns and L >= 4.06 ns. The
       same bound keeps an old status message out of the fabric's copies.
       A status request open at the core's first reset edge, which comes
       at most 0.941 ns after the pin falls, is taken by the fabric within
       four ``fabric_clk`` edges (10 ns). CORE_RESET reads 0 again no
       earlier than two ``fabric_clk`` edges after the third ``core_clk``
       edge after the pin rises, that is L + 2 x 0.941 ns + 5 ns after the
       fall, so the take comes while CORE_RESET is 1 or before it reads 1
       when L > 10 ns + 0.941 ns - 2 x 0.941 ns - 5 ns = 4.06 ns. The
       pulse gives the core registers, the gated registers and the
       partitions (which register ``rst_n`` once) at least two reset
       edges.
   * - ``fabric_rst_n``
     - 2.5 ns
     - One fabric period. The internal reset is then active for at least two
       ``fabric_clk`` edges, which clears every fabric register and records
       an open transfer. The fabric's reset level reaches the core for at
       least 5 ns, five ``core_clk`` periods.
   * - either, in ``test_mode``
     - 10 ns
     - One edge of the 10 ns shift clock, with the synchronizers bypassed.

After the pin rises, the AHB-Lite slave leaves reset at the second
``fabric_clk`` edge (third at worst) and ``ahb_hreadyout`` rises at the next
edge. ``vox_ready`` and ``map_ready`` can be 1 from the third ``core_clk``
edge after ``core_rst_n`` rises (fourth at worst). ``map_ready`` of an idle
core with an empty input buffer rises at that edge. ``vox_ready`` waits
until SCAN_LOAD is armed again.

Iteration control
-----------------

The core takes a START request only while it is idle and copies SEQ, the
pose and the constants in the same cycle. It then runs these steps:

#. It waits until no scan or refill packet is open, both stream input
   buffers are empty and every map write of the top has its credit back. A
   packet is open from its accepted ``first`` beat to its accepted ``last``
   beat, and one whose first beat is accepted at the same edge as the START
   counts. While the core waits, only an open packet may go on.
#. If SCAN_VALID or MAP_VALID is 0 it sends the empty result at once,
   without starting the front end or the lanes.
#. Otherwise it sends one configuration request (kind 3) to all four lanes,
   and waits for the four credits and for every registered ``lane_idle``.
   It then pulses ``lane_start`` on all four lanes and ``fe_start`` in the
   same cycle.
#. The iteration ends when the registered ``fe_done`` has been 0 since
   ``fe_start`` and is 1 again, the corridor register holds no request of
   the front end, all eight credits of the front end are back, and all four
   registered ``lane_idle`` are 1. The top counts the front end's requests
   for each lane as they leave the corridor register and the credits that
   it passes back, and registers the end condition once more before acting
   on it.
#. The top reads the sums and sends the result (below).
#. When the last result beat has been taken, the core reports DONE to the
   fabric in its next status message and is idle again once that message is
   acknowledged.

Requests of the top (map writes and the configuration request) go to all
four lanes at once, with at most two outstanding in any lane. The top counts
them and keeps the credits that answer them, and passes every other credit
to the front end through a register. The front end and the top never have
requests in a lane at the same time, because the top sends only while no
iteration is running.

The sums are read term by term. A ``sum_read`` pulse goes to all four lanes
in the same cycle, three pulses a term, and a new term is started only while
the four-entry term FIFO has room for it and for every term already on its
way. The four beats are registered in the corridor, added in pairs in the
next stage, and then added together with the carry out of the term's
previous beat. The carry of a term's top beat is dropped, so the term is the
48-bit sum of the four lanes' terms modulo 2\ :sup:`48`. The header leaves
first, then terms 0 to 27, each sign-extended to 64 bits.

LATENCY is defined from two core cycles. S is the cycle in which the
iteration's first scan buffer read is presented to the macros, one cycle
after ``sbuf_rd_en`` is 1 at the front end's port. R is the first cycle after
S in which the top's registered copy of some ``lane_idle`` is 1 after being
0 in the cycle before. LATENCY is R - S - 1, saturating at 65,535, and is
written when R is seen. It is 0 after an iteration that sent no pair request
and after an empty result. A lane whose ``lane_idle`` rises in the cycle
after the cycle A in which it adds the last term of a pair gives R = A + 2,
so LATENCY = A - S + 1, the number of cycles from S to A counted as in the
latency budget. Only an iteration whose first request meets no other request
measures the first pair alone, since with contention R marks the first lane
to go idle.

Crossings
---------

Every signal that crosses between the domains is a register in its own
domain and passes through a two-stage synchronizer (``ndt_sync``). Wider
values cross only as qualified data, held stable while the request that
carries them is open and copied when the request arrives.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - ``start_request``, with SEQ, the pose and the constants
     - fabric to core
     - request, data qualified by the core's acceptance
   * - ``arm_request`` (SCAN_LOAD)
     - fabric to core
     - request
   * - ``message_request``, with the status message
     - core to fabric
     - request, data qualified by the fabric's acceptance
   * - ``start_acknowledge``, ``arm_acknowledge``, ``message_acknowledge``
     - back to the sender
     - acknowledge
   * - ``core_resetting``, ``core_busy``, ``core_armed``
     - core to fabric
     - level
   * - ``fabric_resetting``
     - fabric to core
     - level

Each request uses a four-phase handshake. The sender raises the request at
the edge at which it is posted, if its synchronized acknowledge is 0, and
drops it when the acknowledge is 1. The receiver raises the acknowledge when
it takes the request and drops it when the request has fallen. A request
posted while the handshake is still closing is kept pending and raised
when it closes. A receiver leaving reset marks any request that is still 1
as stale, acknowledges it without effect, and takes requests again once it
has seen the request at 0. The fabric withdraws its START and SCAN_LOAD
requests while it sees CORE_RESET.

A sender must not raise a request while an acknowledge of a request that it
withdrew can still arrive, since that acknowledge would close the new
request, and the handshake would then run one request out of step. Each
sender meets this rule as follows:

* The core's status sender does not withdraw its request at a core reset.
  The request stays up until its acknowledge arrives, and the message stays
  as it was. The request is dropped only while the core sees the fabric in
  reset too, since the fabric's receiver then holds no acknowledge. The
  receiver can still take that request as stale at its first edge out of
  reset, the edge at which ``fabric_resetting`` falls, so the core takes no
  snapshot until it has read ``fabric_resetting`` at 0 at two edges. By
  then such an acknowledge reads 1 in the core.
* The fabric withdraws START and SCAN_LOAD while it sees CORE_RESET. A core
  receiver that leaves reset before it sees the withdrawal acknowledges the
  request as stale at its first edge, the edge at which ``core_resetting``
  falls, so that acknowledge reads 1 in the fabric at most one cycle after
  CORE_RESET reads 0. START and SCAN_LOAD writes are refused until then,
  and a sender whose synchronized acknowledge is 1 counts as active, so no
  new request goes up before the acknowledge has fallen.
* A fabric reset drops START and SCAN_LOAD at its second edge. The core's
  receiver raises an acknowledge no later than four ``core_clk`` edges
  after the request rose, one ``fabric_clk`` cycle or more before the
  drop, and drops it no later than four ``core_clk`` edges after the drop.
  START and SCAN_LOAD writes are refused in the first cycle after the
  reset, so the first new request goes up at least four ``fabric_clk``
  edges after the drop. It reads the acknowledge as sampled two edges
  earlier, which is after any such acknowledge has ended, since four
  ``core_clk`` periods are at most two ``fabric_clk`` periods.

The core sends a status snapshot whenever its handshake is idle. The
message holds SCAN_VALID, MAP_VALID, SCAN_COUNT, both drop counts, LATENCY,
DONE and DONE_SEQ. DONE is 1 in the first snapshot taken after the last
result beat. The fabric copies every message while CORE_RESET is 0. It
copies the fields of a stale status message too, and ignores its DONE. A
full handshake takes at most three edges of each receiving clock for each
of its four phases, about 21 ns, so a change in the core reaches STATUS and
the count registers within 12 ``fabric_clk`` cycles.

The levels have these meanings:

* ``core_resetting`` is the core's internal reset, registered. The fabric
  reads it as CORE_RESET.
* ``core_busy`` is 1 from the acceptance of START until the message that
  carries DONE is acknowledged. BUSY is 1 while a START written by the host
  has not ended in DONE or ABORTED, or while ``core_busy`` is 1 and no DONE
  for it has arrived. BUSY therefore falls in the cycle in which DONE is set,
  and after a fabric reset it follows the core.
* ``core_armed`` is 1 while SCAN_LOAD is armed in the core, while a scan
  beat is still in the input buffer, and until a snapshot taken after the
  end of the last packet has been acknowledged. SCAN_LOAD reads 1 while a
  SCAN_LOAD request is pending or open or ``core_armed`` is 1, so it falls
  only once SCAN_VALID, SCAN_COUNT and DROP_COUNT show that packet.
* ``fabric_resetting`` is the fabric's internal reset, registered. The core
  uses it to withdraw an unused SCAN_LOAD arm.

ABORTED is set when CORE_RESET is seen while a START of the host is open or
running, or while ``core_busy`` was 1 in this or the previous fabric cycle
without a DONE for it, because the busy level can fall one cycle before the
reset level arrives.

Floorplan
---------

The floorplan generator (``flow/ndt_engine/floorplan.py``) derives the die
from the partitions' abstracts and places every partition and macro of the
top. The height holds the south strip, two lane rows and the corridor (see
`Corridor height`_) in seven eighths of it, because the north strip is as
tall as the keep-out, one eighth of the height. It is rounded up to a
multiple of eight rows, so that the keep-out is a whole number of rows. The
base width is the smallest that holds the two lane columns, their channels,
the east column and the strip of revision B (6% of the width, rounded up to
the site grid), and that keeps revision B at 1.2:1 less 3.5% or more, with
three sites to spare in case the strip grows. The
generator stops when the base width then exceeds 1.2:1 plus 3.5%. The core
lies 1.08 um inside the die.

With the planned outlines (lanes 148 x 128 um, front end 70 x 70 um) this
gives 433.998 x 352.080 um. The final lane came out 17% larger in area than
planned, so the die grew. The figures below are the generator's output on
the partitions' final abstracts, the lane's of run lane-closure-eco
(159.894 x 139.050 um) and the front end's of run frontend-closure-pass
(75.492 x 100.440 um).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision B
   * - die (um)
     - 463.212 x 375.840
     - 435.402 x 375.840
   * - aspect ratio
     - 1.232
     - 1.158
   * - keep-out (um)
     - 46.980 square
     - 46.980 square
   * - strip given up (um)
     -
     - 27.810 (515 sites)
   * - east column width, to the die edge (um)
     - 118.584
     - 90.774

.. list-table::
   :header-rows: 1

   * - instance
     - outline (um)
     - lower left (um)
     - orientation
   * - ``u_lane2``, ``u_lane3``
     - 159.894 x 139.050
     - (1.080, 10.800), (172.854, 10.800)
     - R0
   * - ``u_lane0``, ``u_lane1``
     - 159.894 x 139.050
     - (1.080, 189.810), (172.854, 189.810)
     - MX
   * - ``u_frontend``
     - 75.492 x 100.440
     - (344.628, 119.610)
     - R0
   * - scan buffer, south pair
     - 33.25 x 84
     - (344.628, 10.800), (401.044, 10.800)
     - MY, R0
   * - scan buffer, north pair
     - 33.25 x 84
     - (344.628, 244.620), (401.044, 244.620)
     - MY, R0

The instances have the same places in both revisions. Both lane rows face
the corridor with their pin edge, so the north row is mirrored. The regions
of the top are:

* The keep-out at the northwest corner. It holds a placement blockage and
  routing obstructions on M1 to M7, and rows start east of it, so only the
  M8 and M9 supply straps cross it.
* The corridor, from y = 149.85 to 189.81 um (39.96 um) and from the west
  core edge to the east column. A placement region in it holds the corridor
  register with the refill mux (``u_pair_corridor``) and the first stage of
  the reduction (the registered lane sums of ``u_result_path``). The region
  leaves 8.1 um of free rows along each lane edge, because the legalizer
  keeps every other cell out of a region and the clock and repair buffers of
  these units join no group.
* The north strip, as tall as the keep-out, east of it. It holds the rest
  of the result path and the ``res_`` registers.
* The east column, east of x = 344.628 um. It holds the front end at the
  corridor mouth, centred on the corridor, and the two scan-buffer pairs
  above and below it. Each pair is a mirrored macro and a plain one whose
  pins face a shared channel (23.166 um, at least 14 um), where the write
  data and the read mux of that pair sit. The pairs and the front end lie
  within the core of revision B.
* The strip that revision B gives up. It holds no partition and no macro,
  only the ``vox_`` input registers and top logic.
* The south strip, from the core edge to y = 10.80 um (9.72 um of rows). It
  holds the AHB-Lite slave, the fabric registers, the synchronizers and the
  ``map_`` input registers.

The plain channels, between the lane columns and between the lanes and the
east column, are planned at 11.88 um. The macro placer moves each partition
and macro onto the routing tracks by up to 0.090 um, so the channels come
out at 11.75 to 11.90 um in the floorplan databases of both revisions and
stay at most 12 um.

Corridor height
~~~~~~~~~~~~~~~

The trunk counts every lane pin that runs along the corridor: the pins that
all four lanes share once (``req_data``, ``rst_n``, ``scan_en``,
``test_mode``: 643) and the pins of each lane four times (``req_valid``,
``req_credit``, ``lane_start``, ``lane_idle``, ``sum_read``, ``sum_valid``,
``sum_data``, ``scan_in``, ``scan_out``: 30). That is 763 wires, taken from
the lane abstract by the generator. They run on the horizontal layers M4
(0.048 um pitch) and M6 (0.064 um), which give 36.46 tracks a micron. The
top's M6 supply straps (0.288 um, a VDD and a VSS strap every 5.4 um, each
taking 6 tracks) remove 2.22 tracks a micron, and the global router derates
the rest by 25%, which leaves 25.68 usable tracks a micron, so the trunk
needs 29.72 um. The trunk may fill three quarters of the corridor, which
leaves the rest for the register stage, the clock and the turns into the
lane pins on both edges, so the corridor is planned at 39.63 um and gets
39.96 um once the lane rows are on the row grid. The generator stops when
the corridor is lower than the trunk.

Pins
~~~~

Pins lie on M4 on the east and west edges and on M5 on the north and south
edges, spread evenly over these ranges in name order (buses by bit).
None of the north, south or west pins lies in the strip of revision B, so
they keep their places there. The east pins keep their order and heights
on the new east edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - range (um)
   * - east
     - ``vox_*``
     - y = 10.80 to 328.86
   * - west
     - ``scan_*``
     - y = 150.85 to 188.81 (the corridor)
   * - north
     - ``res_*``
     - x = 126.91 to 206.91 (above the channel between the lane columns)
   * - south
     - ``map_*``
     - x = 5.08 to 328.75
   * - south
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``,
       ``test_mode``
     - x = 334.75 to 342.63
   * - south
     - ``ahb_*``
     - x = 346.63 to 432.32

Power
~~~~~

The 2.5% static drop is shared out as 1.0% (7.0 mV at the typical 0.70 V)
inside a partition and 1.5% (10.5 mV) in the top grid. The partitions carry
their grid on M1, M2, M5 and M6, with their supply pins on M6. The top has
M1 and M2 rails and M5 and M6 straps as the partitions do, M7 straps of
0.544 um (a pair every 10.8 um) that join the partitions' M6 pins, and a
mesh of 2.0 um straps on M8 (horizontal) and M9 (vertical), with a VDD and
a VSS strap every 6 um on M8 and every 8 um on M9. The scan-buffer macros
are joined from M5 to their M4 pins.

The drop analysis ties each supply pin rectangle of a hardened partition to
one node at its centre. The views that the top reads therefore carry each
M6 supply strap as pieces of 5.4 um with gaps of 0.6 um, wider than an M7
strap, so that the partition current enters the top grid along the strap as
it does in silicon. The partition's metal is not changed.

The block is fed from a bump array with a pitch of 40 um for each rail:
VDD bumps at (20 + 40i, 20 + 40j) um and VSS bumps at (40 + 40i, 40 + 40j)
um, 198 in the base layout and 189 in revision B, whose die ends before the
VSS column at x = 440 um. Each bump is modelled as feed points on the M9
straps of its rail under a 16 um pad, two on each strap, 594 for each rail
in the base and 594 (VDD) and 540 (VSS) in revision B. The generator writes
them to ``signoff/ndt_engine.bumps.toml`` and
``signoff/ndt_engine_revb.bumps.toml``, and the flow stops when a feed
point misses a strap of its rail.

Port and crossing timing
------------------------

Chains 0 to 23 shift on ``core_clk`` and chain 24 on ``fabric_clk``. The
scan ports take 3 ns outside the block on each side at the 10 ns shift
clock (30%). In functional mode they carry nothing and take 10% of their
clock's period (94 ps for ``core_clk``, 250 ps for ``fabric_clk``), because
the front end's chains cross the die to the west edge without a register.
Like the other port budgets, these count from the mean clock arrival at the
registers.

Every path between ``core_clk`` and ``fabric_clk`` ends on a synchronizer's
first stage or on a register that a synchronized request qualifies. Its
delay is bounded to one period of the capturing clock (0.941 ns into the
core, 2.5 ns into the fabric, 10 ns in shift mode) and has no hold check.
The reset pins are bounded to one period of their own clock in the same
way.

Lane schedule
-------------

The lane forms the 91 products of a pair on seven shared 18x18 multipliers
(``LANE_MULTIPLIERS`` = 7) in a modulo schedule with a frame of 13 cycles.
Since 91 = 7 x 13, every multiplier slot of a frame carries one product, and a
lane accepts a new pair every ceil(P / N) = ceil(91 / 7) = 13 cycles. The four
lanes together take 4/13 = 0.308 pairs a cycle. The schedule below is written
for N = 7 only. The RTL keeps the parameter, but other values have no
schedule.

Multiplier pipeline
~~~~~~~~~~~~~~~~~~~

A product takes three cycles. In the cycle in which it is listed, its two
operands are selected and registered. The first product stage forms the
Booth digits and reduces the partial products to a carry-save pair. The
second product stage adds the carry-save pairs of the products that form one
sum (a group) with one carry-propagate adder, applies the fixed shift,
variable shift or clamp of that step, and writes the result into a register
of the pair. The result can be selected three cycles after its own operands.
Groups are formed by multipliers 0 and 1 (with 2 for a sum of three), 2 and
3, and 4 and 5 (with 6). The second product of a difference is negated in
its Booth digits.

Frames and stages
~~~~~~~~~~~~~~~~~

Each pair has its own time t, counted from 0 in the cycle in which its
first products select their operands. A pair enters at frame 0, so its t is
13 s + frame in stage s. The frame counter runs only while a pair is in
flight and otherwise rests at 0, so a pair that finds the lane empty starts
at once. A pair passes through stages 0 (t 0 to 12), 1 (t 13 to 25) and 2
(t 26 to 38), so at most three pairs are in flight. Every value has one
register for each stage that reads it, and these registers move to the next
stage at the end of frame 12.

The slot table gives, for each frame and multiplier, the pair time, the
result that the product belongs to, and the product. A minus sign marks a
negated product. Names follow `Lane arithmetic details`_ (e is the Newton
error, k the table index, g0 to g5 the gradient terms w y and w c, and
C' the request covariance).

.. list-table::
   :header-rows: 1

   * - frame
     - mult. 0
     - mult. 1
     - mult. 2
     - mult. 3
     - mult. 4
     - mult. 5
     - mult. 6
   * - 0
     - t0 A01: B02 B12
     - t0 A01: -B01 B22
     - t0 A02: B01 B12
     - t0 A02: -B02 B11
     - t0 A12: B01 B02
     - t0 A12: -B00 B12
     - t26 g1: w y1
   * - 1
     - t1 A00: B11 B22
     - t1 A00: -B12 B12
     - t27 S00: wr An00
     - t27 S01: wr An01
     - t27 S02: wr An02
     - t27 S11: wr An11
     - t27 S22: wr An22
   * - 2
     - t2 A11: B00 B22
     - t2 A11: -B02 B02
     - t2 A22: B00 B11
     - t2 A22: -B01 B01
     - t15 y0: r un0
     - t15 y1: r un1
     - t15 y2: r un2
   * - 3
     - t29 c0: d1 y2
     - t29 c0: -d2 y1
     - t29 c1: d2 y0
     - t29 c1: -d0 y2
     - t29 c2: d0 y1
     - t29 c2: -d1 y0
     - t29 S12: wr An12
   * - 4
     - t30 N00: S02 py
     - t30 N00: -S01 pz
     - t30 N01: S00 pz
     - t30 N01: -S02 px
     - t30 N21: S02 pz
     - t30 N21: -S22 px
     - t30 g0: w y0
   * - 5
     - t31 N02: S01 px
     - t31 N02: -S00 py
     - t31 N12: S11 px
     - t31 N12: -S01 py
     - t18 q: x0 y0
     - t18 q: x1 y1
     - t18 q: x2 y2
   * - 6
     - t32 N11: S01 pz
     - t32 N11: -S12 px
     - t32 N22: S12 px
     - t32 N22: -S02 py
     - t6 det: B00 An00
     - t6 det: B01 An01
     - t6 det: B02 An02
   * - 7
     - t33 N10: S12 py
     - t33 N10: -S11 pz
     - t33 N20: S22 py
     - t33 N20: -S12 pz
     - t33 G11: pz Nn01
     - t33 G11: -px Nn21
     - t33 g3: w c0
   * - 8
     - t8 u0: An00 x0
     - t8 u0: An01 x1
     - t8 u0: An02 x2
     - t21 k: q EXP_SCALE
     - t21 v0: C'xx y0
     - t21 v0: C'xy y1
     - t21 v0: C'xz y2
   * - 9
     - t35 G02: py Nn22
     - t35 G02: -pz Nn12
     - t35 G12: pz Nn02
     - t35 G12: -px Nn22
     - t35 g4: w c1
     - t35 g5: w c2
     - t35 g2: w y2
   * - 10
     - t36 G00: py Nn20
     - t36 G00: -pz Nn10
     - t36 G01: py Nn21
     - t36 G01: -pz Nn11
     - t36 G22: px Nn12
     - t36 G22: -py Nn02
     - t10 e: -m r0
   * - 11
     - t11 u1: An01 x0
     - t11 u1: An11 x1
     - t11 u1: An12 x2
     - t24 wr: w r
     - t11 u2: An02 x0
     - t11 u2: An12 x1
     - t11 u2: An22 x2
   * - 12
     - t25 v1: C'xy y0
     - t25 v1: C'yy y1
     - t25 v1: C'yz y2
     - t12 r: r0 e
     - t25 v2: C'xz y0
     - t25 v2: C'yz y1
     - t25 v2: C'zz y2

Steps without a multiplier take one cycle each and write the pair's
registers:

.. list-table::
   :header-rows: 1

   * - t
     - step
   * - 0
     - x and B formed from the request and the record in the pair slot,
       and copied with C' and p into stage 0
   * - 5
     - eA from the six cofactors, and An
   * - 9
     - L, m, the flag det > 0 and the S shift L - 4
   * - 10
     - r0 from the seed table, kept for the product at t12
   * - 14
     - eu, un and the y shift L + 3 - eu
   * - 24
     - w from the exponential table, and d0
   * - 28
     - d1 and d2

The saturation of q, c and Nn is applied where they are selected as
operands. The shifts of y and S, the clamps of r and k and the fixed shifts
of e and wr are applied in the second product stage.

Two results do not pass through a register of the pair. We take both cycles
because no schedule with the step latencies above fills all 91 slots and
adds the last term before t38 without them.

* The Newton error e goes from the adder of the product at t10 straight into
  the operand register of the product at t12, since nothing else reads it.
* The six Hessian rotation terms are added in the second product stage of
  their G group. The stage adds twice the term's sum to the difference and
  writes bits 48:1 of the total into the sum, which is the sum plus
  ``asr(G, 1)`` modulo 2\ :sup:`48`. The doubled sum is copied into a
  merge row register in the frame before the merge. The sum was written a
  whole pair interval earlier, so the copy equals the sum at the merge.

Every other term is added in the cycle after its value is written. A pair
whose det is not positive adds nothing, because the flag from t9 travels
with the pair.

.. list-table::
   :header-rows: 1

   * - t
     - terms added
   * - 25
     - score
   * - 29
     - gradient ty
   * - 30
     - Hessian (tx, tx), (tx, ty), (tx, tz), (ty, ty), (tz, tz)
   * - 32
     - Hessian (ty, tz)
   * - 33
     - gradient tx, Hessian (tx, rx), (tx, ry), (tz, ry)
   * - 34
     - Hessian (tx, rz), (ty, rz)
   * - 35
     - Hessian (ty, ry), (tz, rz), (ry, ry) in the product stage
   * - 36
     - gradient rx, Hessian (ty, rx), (tz, rx)
   * - 37
     - Hessian (rx, rz), (ry, rz) in the product stage
   * - 38
     - gradient tz, ry, rz, Hessian (rx, rx), (rx, ry), (rz, rz)

Lookup and latency
~~~~~~~~~~~~~~~~~~

The lookup takes one request a cycle while one of two pair slots is free. A
pair request takes a slot when it leaves the request buffer. A slot keeps
the request and the map record as read, and forms its own saturated pair
sums (difference and covariance sum) from them, so the map read data meets
only the key compare and the slot select is the last step before the
arithmetic. A miss frees the
slot in cycle 3 (bucket not valid) or cycle 5 (record not valid or another
key), and a hit keeps it until the pair starts at frame 0. Map writes and
the configuration request leave the buffer only while no pair is in the
lookup or the arithmetic. A request that finds the buffer empty leaves it in
the cycle in which it arrives.

Cycles are counted from the request in the lane's input register, without
contention:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - request in the input register, buffer bypassed, voxel key
   * - 1
     - hash a0 to a2
   * - 2
     - hash a3 and a4, bucket address on the index macros
   * - 3
     - bucket word, address = a4[29:21] xor d into the map address register
   * - 4
     - map record read
   * - 5
     - key compare, record into the pair slot
   * - 6
     - t0, the pair starts at frame 0
   * - 44
     - t38, the last terms are added
   * - 45
     - ``lane_idle`` is 1 at the port

Against the latency budget of the plan, the lookup takes 5 cycles instead of
6 and the arithmetic 38 cycles (t0 to t37) instead of 36, with the add in
t38. From the input register to the last add the lane takes 44 cycles
instead of 43, so it uses one of the four cycles of margin in the 72-cycle
bound.

At the ports, with a register on each side of the boundary:

.. list-table::
   :header-rows: 1

   * - event in cycle c
     - result
   * - ``req_valid``, buffer empty and a slot free
     - ``req_credit`` pulse and ``lane_idle`` 0 in cycle c + 2
   * - ``sum_read``
     - ``sum_valid`` and the beat in cycle c + 2
   * - ``lane_start``
     - sums and read pointer cleared from cycle c + 2
   * - ``rst_n`` low
     - the lane's registers reset at the edge that ends cycle c + 1, with
       the datapath clock gate forced open

Sizing
------

A pair takes P = 91 products, so a lane with N multipliers takes a pair
every ceil(91/N) cycles: 16 at N = 6, 13 at N = 7 and 12 at N = 8. The
requirements call for 4/14 pairs per cycle, an interval of 14 cycles at
most, which N = 6 cannot meet. Its cell count was therefore not taken,
and N = 8 has no slot table, so it was not synthesized either. We use
``LANE_MULTIPLIERS = 7``.

The syntheses count far more cells than the estimates. The lane's count
below is that of the RTL after its change after the freeze, the others
those of the frozen RTL:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - planned limit (1.5 times allowed)
   * - ``ndt_lane`` (each of four)
     - 26,000
     - 57,168
     - 52,000
   * - ``ndt_frontend``
     - 18,000
     - 25,661
     - 36,000
   * - ``ndt_engine`` (own logic)
     - 10,000
     - 12,217
     - 20,000

The lane is 1.10 times its planned 52,000 cells, within the allowed 1.5.
A synthesis that keeps the lane's hierarchy counts 64,922 cells, because
it cannot merge logic across units, and shows where they lie:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - scales with ``LANE_MULTIPLIERS``
   * - multipliers (7 x about 2,280)
     - 15,935
     - yes, one each
   * - operand selects, pair registers of the three stages, shifts and
       tables (``u_arithmetic`` itself)
     - 20,630
     - in part, since every multiplier has its own operand selects
   * - product groups and single-product adders
     - 5,067
     - written for N = 7
   * - shared accumulate adders (5)
     - 1,955
     - no
   * - accumulators (28 x 48 bits)
     - 7,150
     - no
   * - lookup (hash, slots and pair sums)
     - 6,716
     - no
   * - sum read
     - 2,576
     - no
   * - request buffer
     - 2,531
     - no
   * - map memory and its read muxes
     - 1,447
     - no
   * - configuration, frame control, boundary registers
     - 905
     - no

The multipliers and their product stage alone take 21,000 cells, a third
of the lane, and the operand selects and pair registers, which keep every
intermediate value for each stage that reads it, take another 20,600. The
corrected plan is therefore about 57,000 cells a lane after synthesis, and
57,000 x 4 + 25,700 + 12,200 = about 266,000 for the block, to which scan,
the clock trees and repair add 10 to 15% in placement. The floorplan
follows the real areas (see `Floorplan`_).
