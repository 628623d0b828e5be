import math

# FORMATS
WORD_MIN = -(1 << 17)
WORD_MAX = (1 << 17) - 1
SUM_BITS = 48

# LANE FIXED POINT
Y_FRACTION = 18
Q_FRACTION = 10
C_FRACTION = 4
S_FRACTION = 25
N_SHIFT = 13
EXP_SHIFT = 22
TERM_SHIFT = 1
SEED_BITS = 6
EXP_ENTRIES = 256
WEIGHT_MAX = (1 << 17) - 1
RECIPROCAL_MAX = (1 << 17) - 1
LANE_PRODUCTS = 91

# FRONT-END FIXED POINT
T_FRACTION = 2
FRONTEND_PRODUCTS_PER_ITERATION = 14
FRONTEND_PRODUCTS_PER_GAUSSIAN = 54

# INDEX
BUCKETS = 512
RECORDS = 512
KEY_MASK = (1 << 39) - 1
REFILL_BEATS = BUCKETS + RECORDS

NEIGHBOUR_OFFSETS = [(0, 0, 0), (-1, 0, 0), (1, 0, 0), (0, -1, 0), (0, 1, 0), (0, 0, -1), (0, 0, 1)]

TERM_NAMES = ["score", "g_tx", "g_ty", "g_tz", "g_rx", "g_ry", "g_rz"]
PARAMETERS = ["tx", "ty", "tz", "rx", "ry", "rz"]
for _row in range(6):
    for _column in range(_row, 6):
        TERM_NAMES.append("h_" + PARAMETERS[_row] + "_" + PARAMETERS[_column])

REGISTER_ORDER = ["T_X", "T_Y", "T_Z", "COS_ROLL", "SIN_ROLL", "COS_PITCH", "SIN_PITCH",
                  "COS_YAW", "SIN_YAW", "RADIUS", "VOXEL_SHIFT", "HASH_SEED", "EXP_SCALE"]


# ARITHMETIC HELPERS
def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def shr(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


def sat18(value):
    return max(WORD_MIN, min(WORD_MAX, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap48(value):
    return wrap(value, SUM_BITS)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_field(word, low, width):
    return wrap(field(word, low, width), width)


def significant_bits(value):
    # bits needed besides the sign bit
    return (value ^ (value >> 127)).bit_length()


def block_exponent(values):
    return max(0, max(significant_bits(value) for value in values) - 17)


class ProductCounter:
    def __init__(self):
        self.count = 0

    def mul(self, a, b):
        assert WORD_MIN <= a <= WORD_MAX, "operand out of 18 bits: %d" % a
        assert WORD_MIN <= b <= WORD_MAX, "operand out of 18 bits: %d" % b
        self.count += 1
        return a * b


# TABLES
def reciprocal_seed_table():
    # midpoint of each interval of the mantissa m = dn / 2^16 in [1, 2)
    return [round((1 << 24) / (129 + 2 * index)) for index in range(1 << SEED_BITS)]


def exp_weight_table():
    return [min(WEIGHT_MAX, round((1 << 17) * math.exp(-index / 16.0))) for index in range(EXP_ENTRIES)]


RECIPROCAL_SEED = reciprocal_seed_table()
EXP_WEIGHT = exp_weight_table()


# RECORDS
def symmetric(upper):
    xx, xy, xz, yy, yz, zz = upper
    return [[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]]


def pack_gaussian(mean, covariance):
    word = 0
    for index, value in enumerate(list(mean) + list(covariance)):
        word |= (value & 0x3FFFF) << (18 * index)
    return word


def unpack_gaussian(word):
    values = [signed_field(word, 18 * index, 18) for index in range(9)]
    return values[0:3], values[3:9]


def pack_key(key):
    kx, ky, kz = key
    return ((kz & 0x1FFF) << 26) | ((ky & 0x1FFF) << 13) | (kx & 0x1FFF)


def pack_map_record(mean, covariance, key, valid=True, reserved=0):
    word = pack_gaussian(mean, covariance)
    word |= pack_key(key) << 162
    word |= int(valid) << 201
    word |= (reserved & ((1 << 54) - 1)) << 202
    return word


def unpack_map_record(word):
    mean, covariance = unpack_gaussian(word)
    return mean, covariance, field(word, 162, 39), field(word, 201, 1)


def pack_bucket(displacement, valid=True, reserved=0):
    return (displacement & 0x1FF) | (int(valid) << 9) | ((reserved & ((1 << 246) - 1)) << 10)


# HASH
def hash_key(packed_key, seed):
    a0 = packed_key ^ (seed & 0xFFFFFFFF)
    a1 = a0 ^ (a0 >> 13)
    a2 = (a1 + (a1 << 9)) & KEY_MASK
    a3 = a2 ^ (a2 >> 17)
    a4 = (a3 + (a3 << 21)) & KEY_MASK
    return field(a4, 30, 9), field(a4, 21, 9)


def solve_index(packed_keys, seed):
    """Displacements for distinct keys, or None when a bucket cannot be placed."""
    groups = {}
    for packed in packed_keys:
        bucket, slot = hash_key(packed, seed)
        groups.setdefault(bucket, []).append((packed, slot))
    displacement = {}
    address_of = {}
    taken = [False] * RECORDS
    for bucket in sorted(groups, key=lambda b: (-len(groups[b]), b)):
        members = groups[bucket]
        for candidate in range(RECORDS):
            addresses = [slot ^ candidate for _, slot in members]
            if len(set(addresses)) == len(addresses) and not any(taken[a] for a in addresses):
                break
        else:
            return None
        displacement[bucket] = candidate
        for (packed, _), address in zip(members, addresses):
            taken[address] = True
            address_of[packed] = address
    return displacement, address_of


def build_refill(entries, seed, record_reserved=None, bucket_reserved=None, extra_records=()):
    """Refill beats for map entries (key, mean, covariance), retrying the seed until solved.

    extra_records are (address, word) pairs written into addresses left free, for records
    that no bucket points to."""
    keys = [pack_key(key) for key, _, _ in entries]
    assert len(set(keys)) == len(keys), "duplicate voxel key"
    assert len(keys) + len(extra_records) <= RECORDS
    while True:
        solution = solve_index(keys, seed)
        if solution is not None:
            displacement, address_of = solution
            used = set(address_of.values())
            if not any(address in used for address, _ in extra_records):
                break
        seed = (seed * 1103515245 + 12345) & 0xFFFFFFFF
    beats = []
    for bucket in range(BUCKETS):
        reserved = bucket_reserved(bucket) if bucket_reserved else 0
        if bucket in displacement:
            beats.append(pack_bucket(displacement[bucket], True, reserved))
        else:
            beats.append(pack_bucket(0, False, reserved))
    records = [0] * RECORDS
    for (key, mean, covariance), packed in zip(entries, keys):
        reserved = record_reserved(packed) if record_reserved else 0
        records[address_of[packed]] = pack_map_record(mean, covariance, key, True, reserved)
    for address, word in extra_records:
        records[address] = word
    return seed, beats + records


class MapIndex:
    def __init__(self, beats):
        assert len(beats) == REFILL_BEATS
        self.buckets = [(field(word, 0, 9), field(word, 9, 1)) for word in beats[:BUCKETS]]
        self.records = [unpack_map_record(word) for word in beats[BUCKETS:]]

    def lookup(self, packed_key, seed):
        bucket, slot = hash_key(packed_key, seed)
        displacement, bucket_valid = self.buckets[bucket]
        if not bucket_valid:
            return None
        mean, covariance, key, record_valid = self.records[slot ^ displacement]
        if not record_valid or key != packed_key:
            return None
        return mean, covariance


# FRONT END
def rotation(regs, counter):
    mul = counter.mul
    cr, sr = regs["COS_ROLL"], regs["SIN_ROLL"]
    cp, sp = regs["COS_PITCH"], regs["SIN_PITCH"]
    cy, sy = regs["COS_YAW"], regs["SIN_YAW"]

    cy_sp = sat18(rnd(mul(cy, sp), 16))
    sy_sp = sat18(rnd(mul(sy, sp), 16))

    r00 = sat18(rnd(mul(cy, cp), 16))
    r01 = sat18(rnd(mul(cy_sp, sr) - mul(sy, cr), 16))
    r02 = sat18(rnd(mul(cy_sp, cr) + mul(sy, sr), 16))
    r10 = sat18(rnd(mul(sy, cp), 16))
    r11 = sat18(rnd(mul(sy_sp, sr) + mul(cy, cr), 16))
    r12 = sat18(rnd(mul(sy_sp, cr) - mul(cy, sr), 16))
    r20 = sat18(-sp)
    r21 = sat18(rnd(mul(cp, sr), 16))
    r22 = sat18(rnd(mul(cp, cr), 16))
    return [[r00, r01, r02], [r10, r11, r12], [r20, r21, r22]]


def transform(matrix, translation, mean, covariance, counter):
    """Returns x' with guard bits, p and C' (upper triangle) of one scan Gaussian."""
    mul = counter.mul
    wide = [rnd(sum(mul(matrix[i][j], mean[j]) for j in range(3)), 16) for i in range(3)]
    transformed = [wide[i] + translation[i] for i in range(3)]
    rotated = [sat18(value) for value in wide]

    full = symmetric(covariance)
    partial = [[sat18(rnd(sum(mul(matrix[i][j], full[j][k]) for j in range(3)), 16 - T_FRACTION))
                for k in range(3)] for i in range(3)]
    upper = []
    for i, j in [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]:
        upper.append(sat18(rnd(sum(mul(partial[i][k], matrix[j][k]) for k in range(3)), 16 + T_FRACTION)))
    return transformed, rotated, upper


def in_frame(value):
    return WORD_MIN <= value <= WORD_MAX


def requests(transformed, regs):
    """Neighbour codes requested for one transformed mean, in issue order."""
    if not all(in_frame(value) for value in transformed):
        return []
    shift = regs["VOXEL_SHIFT"]
    radius = regs["RADIUS"]
    limit = 1 << (17 - shift)
    codes = [0]
    for axis in range(3):
        key = transformed[axis] >> shift
        low = key << shift
        high = ((key + 1) << shift) - 1
        if transformed[axis] - low < radius and key - 1 >= -limit:
            codes.append(1 + 2 * axis)
        if high - transformed[axis] < radius and key + 1 < limit:
            codes.append(2 + 2 * axis)
    return sorted(codes)


def request_key(transformed, code, shift):
    offset = NEIGHBOUR_OFFSETS[code]
    return tuple((transformed[axis] >> shift) + offset[axis] for axis in range(3))


# LANE
def lane_pair(transformed, covariance, rotated, map_mean, map_covariance, exp_scale, counter, trace=None):
    """28 term contributions of one pair that hit, or None when det is not positive."""
    mul = counter.mul

    # offset and covariance sum
    x = [sat18(transformed[i] - map_mean[i]) for i in range(3)]
    b00, b01, b02, b11, b12, b22 = [sat18(covariance[i] + map_covariance[i]) for i in range(6)]

    # cofactors with block exponent
    a00 = mul(b11, b22) - mul(b12, b12)
    a01 = mul(b02, b12) - mul(b01, b22)
    a02 = mul(b01, b12) - mul(b02, b11)
    a11 = mul(b00, b22) - mul(b02, b02)
    a12 = mul(b01, b02) - mul(b00, b12)
    a22 = mul(b00, b11) - mul(b01, b01)
    exponent_a = block_exponent([a00, a01, a02, a11, a12, a22])
    n00, n01, n02, n11, n12, n22 = [v >> exponent_a for v in [a00, a01, a02, a11, a12, a22]]

    # determinant
    det = mul(b00, n00) + mul(b01, n01) + mul(b02, n02)
    if det <= 0:
        return None

    # reciprocal
    lead = det.bit_length() - 1
    mantissa = shr(det, lead - 16)
    seed = RECIPROCAL_SEED[(mantissa >> 10) & 63]
    error = ((1 << 34) - mul(mantissa, seed)) >> 17
    r = min(RECIPROCAL_MAX, mul(seed, error) >> 16)

    # u = A x with block exponent
    adjugate = [[n00, n01, n02], [n01, n11, n12], [n02, n12, n22]]
    u = [sum(mul(adjugate[i][j], x[j]) for j in range(3)) for i in range(3)]
    exponent_u = block_exponent(u)
    un = [value >> exponent_u for value in u]

    # y = B^-1 x
    shift_y = lead + 21 - exponent_u - Y_FRACTION
    y = [sat18(shr(mul(r, un[i]), shift_y)) for i in range(3)]

    # distance and weight
    q = sat18(sum(mul(x[i], y[i]) for i in range(3)) >> (Y_FRACTION - Q_FRACTION))
    index = max(0, min(EXP_ENTRIES - 1, mul(q, exp_scale) >> EXP_SHIFT))
    w = EXP_WEIGHT[index]

    # rotation factor c = (p - C'y) x y
    scan = symmetric(covariance)
    v = [sum(mul(scan[i][j], y[j]) for j in range(3)) for i in range(3)]
    d = [sat18(rotated[i] - (v[i] >> (Y_FRACTION - 4))) for i in range(3)]
    c_shift = Y_FRACTION - C_FRACTION
    c = [sat18((mul(d[1], y[2]) - mul(d[2], y[1])) >> c_shift),
         sat18((mul(d[2], y[0]) - mul(d[0], y[2])) >> c_shift),
         sat18((mul(d[0], y[1]) - mul(d[1], y[0])) >> c_shift)]

    # gradient
    gradient = [mul(w, y[i]) for i in range(3)] + [mul(w, c[i]) for i in range(3)]

    # S = w B^-1
    weight_reciprocal = mul(w, r) >> 17
    shift_s = lead + 21 - S_FRACTION
    s00, s01, s02, s11, s12, s22 = [sat18(shr(mul(weight_reciprocal, value), shift_s))
                                    for value in [n00, n01, n02, n11, n12, n22]]
    s = [[s00, s01, s02], [s01, s11, s12], [s02, s12, s22]]

    # N = -S [p]x, translation-rotation block
    px, py, pz = rotated
    n = [[mul(s[i][2], py) - mul(s[i][1], pz),
          mul(s[i][0], pz) - mul(s[i][2], px),
          mul(s[i][1], px) - mul(s[i][0], py)] for i in range(3)]
    nn = [[sat18(value >> N_SHIFT) for value in row] for row in n]

    # [p]x N, rotation block
    rr00 = mul(py, nn[2][0]) - mul(pz, nn[1][0])
    rr01 = mul(py, nn[2][1]) - mul(pz, nn[1][1])
    rr02 = mul(py, nn[2][2]) - mul(pz, nn[1][2])
    rr11 = mul(pz, nn[0][1]) - mul(px, nn[2][1])
    rr12 = mul(pz, nn[0][2]) - mul(px, nn[2][2])
    rr22 = mul(px, nn[1][2]) - mul(py, nn[0][2])

    tr = [[value >> TERM_SHIFT for value in row] for row in n]
    hessian = [s00, s01, s02, tr[0][0], tr[0][1], tr[0][2],
               s11, s12, tr[1][0], tr[1][1], tr[1][2],
               s22, tr[2][0], tr[2][1], tr[2][2]]
    hessian += [value >> TERM_SHIFT for value in [rr00, rr01, rr02, rr11, rr12, rr22]]

    if trace is not None:
        trace.update(x=x, exponent_a=exponent_a, det=det, lead=lead, r=r, exponent_u=exponent_u,
                     y=y, q=q, index=index, w=w, c=c, s=s, n=n)
    return [w] + gradient + hessian


# ENGINE
class Result:
    def __init__(self):
        self.terms = [0] * 28
        self.empty = False
        self.requests = 0
        self.hits = 0
        self.singular = 0
        self.found = set()


def run(regs, scan_words, refill_beats):
    """One iteration from the registers, the scan packet and the refill packet."""
    result = Result()
    if not 1 <= len(scan_words) <= 1024 or len(refill_beats) != REFILL_BEATS:
        result.empty = True
        return result
    index = MapIndex(refill_beats)

    counter = ProductCounter()
    matrix = rotation(regs, counter)
    assert counter.count == FRONTEND_PRODUCTS_PER_ITERATION
    translation = [regs["T_X"], regs["T_Y"], regs["T_Z"]]
    shift = regs["VOXEL_SHIFT"]
    seed = regs["HASH_SEED"]

    for word in scan_words:
        mean, covariance = unpack_gaussian(word)
        counter = ProductCounter()
        transformed, rotated, rotated_covariance = transform(matrix, translation, mean, covariance, counter)
        assert counter.count == FRONTEND_PRODUCTS_PER_GAUSSIAN
        for code in requests(transformed, regs):
            result.requests += 1
            packed = pack_key(request_key(transformed, code, shift))
            record = index.lookup(packed, seed)
            if record is None:
                continue
            result.hits += 1
            result.found.add(packed)
            counter = ProductCounter()
            terms = lane_pair(transformed, rotated_covariance, rotated, record[0], record[1],
                              regs["EXP_SCALE"], counter)
            if terms is None:
                result.singular += 1
                continue
            assert counter.count == LANE_PRODUCTS, "lane products %d" % counter.count
            for term in range(28):
                result.terms[term] = wrap48(result.terms[term] + terms[term])
    return result


def result_packet(result, sequence):
    """Header and 28 term beats of the res_ stream, 64 bits each."""
    header = (sequence & 0xFF) | (int(result.empty) << 8)
    return [header] + [term & ((1 << 64) - 1) for term in result.terms]


def lane_interval(multipliers, products=LANE_PRODUCTS):
    return -(-products // multipliers)


def schedule_report():
    lines = []
    for multipliers in range(4, 9):
        interval = lane_interval(multipliers)
        lines.append("N = %d: %d products in %d cycles, %.3f pairs a cycle for four lanes"
                     % (multipliers, LANE_PRODUCTS, interval, 4.0 / interval))
    assert LANE_PRODUCTS <= 7 * 13 and lane_interval(7) == 13
    return lines


REGISTER_FIELDS = {"HASH_SEED": (32, False), "VOXEL_SHIFT": (4, False), "RADIUS": (18, False)}


def register_word(name, value):
    width = REGISTER_FIELDS.get(name, (18, True))[0]
    return value & ((1 << width) - 1)


def register_value(name, word):
    width, signed = REGISTER_FIELDS.get(name, (18, True))
    return signed_field(word, 0, width) if signed else field(word, 0, width)
