import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

from model import case_files
from model import ndt_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


# FLOAT REFERENCE
def inverse3(matrix):
    a = matrix
    cofactor = [[a[(i + 1) % 3][(j + 1) % 3] * a[(i + 2) % 3][(j + 2) % 3]
                 - a[(i + 1) % 3][(j + 2) % 3] * a[(i + 2) % 3][(j + 1) % 3] for j in range(3)] for i in range(3)]
    det = sum(a[0][j] * cofactor[0][j] for j in range(3))
    return [[cofactor[j][i] / det for j in range(3)] for i in range(3)]


def matvec(matrix, vector):
    return [sum(matrix[i][j] * vector[j] for j in range(3)) for i in range(3)]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def random_covariance(rng, low, high):
    sigmas = [2 ** rng.uniform(low, high) for _ in range(3)]
    angle = [rng.uniform(-math.pi, math.pi) for _ in range(3)]
    regs = {"COS_ROLL": round(65536 * math.cos(angle[0])), "SIN_ROLL": round(65536 * math.sin(angle[0])),
            "COS_PITCH": round(65536 * math.cos(angle[1])), "SIN_PITCH": round(65536 * math.sin(angle[1])),
            "COS_YAW": round(65536 * math.cos(angle[2])), "SIN_YAW": round(65536 * math.sin(angle[2]))}
    rotation = [[value / 65536 for value in row] for row in model.rotation(regs, model.ProductCounter())]
    full = [[sum(rotation[i][k] * sigmas[k] ** 2 * rotation[j][k] for k in range(3)) / 16 for j in range(3)]
            for i in range(3)]
    return [round(full[i][j]) for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))]


def within(value, reference, lsb, tolerance_lsb, relative, scale):
    return abs(value - reference / lsb) <= tolerance_lsb + relative * scale / lsb


def test_schedule():
    for line in model.schedule_report():
        print(line)
    check(model.LANE_PRODUCTS <= 7 * 13, "91 products do not fit 7 multipliers in 13 cycles")
    check(model.lane_interval(6) == 16, "N = 6 does not give 16 cycles")


def test_reciprocal():
    worst = 0.0
    counter = model.ProductCounter()
    for mantissa in range(1 << 16, 1 << 17):
        seed = model.RECIPROCAL_SEED[(mantissa >> 10) & 63]
        error = ((1 << 34) - counter.mul(mantissa, seed)) >> 17
        r = min(model.RECIPROCAL_MAX, counter.mul(seed, error) >> 16)
        worst = max(worst, abs(r / 2.0 ** 17 * mantissa / 2.0 ** 16 - 1.0))
    print("reciprocal: largest relative error %.2e" % worst)
    check(worst < 1e-4, "reciprocal error %.2e" % worst)


def test_lane_against_float():
    rng = random.Random(11)
    pairs = 0
    for trial in range(400):
        low = 4.0 if trial % 3 == 0 else 7.0
        scan = random_covariance(rng, low, 9.0)
        map_covariance = random_covariance(rng, low, 9.0)
        rotated = [rng.randint(-(1 << 16), 1 << 16) for _ in range(3)]
        transformed = [rng.randint(-(1 << 15), 1 << 15) for _ in range(3)]
        offset = [int(rng.gauss(0.0, 256.0)) for _ in range(3)]
        map_mean = [transformed[i] - offset[i] for i in range(3)]
        counter = model.ProductCounter()
        trace = {}
        terms = model.lane_pair(transformed, scan, rotated, map_mean, map_covariance, 14176, counter, trace)
        check(counter.count == model.LANE_PRODUCTS, "pair took %d products" % counter.count)
        if terms is None or trace["w"] == 0 or trace["q"] >= model.WORD_MAX:
            continue
        pairs += 1

        b = [[16.0 * value for value in row] for row in model.symmetric([scan[i] + map_covariance[i] for i in range(6)])]
        inverse = inverse3(b)
        y = matvec(inverse, offset)
        q = sum(offset[i] * y[i] for i in range(3))
        v = matvec([[16.0 * value for value in row] for row in model.symmetric(scan)], y)
        c = cross([rotated[i] - v[i] for i in range(3)], y)
        w = trace["w"] / 2.0 ** 17
        s = [[w * value for value in row] for row in inverse]
        px, py, pz = rotated
        skew = [[0, -pz, py], [pz, 0, -px], [-py, px, 0]]
        n = [[-sum(s[i][k] * skew[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
        g = [[sum(skew[i][k] * n[k][j] for k in range(3)) for j in range(3)] for i in range(3)]

        y_scale = max(abs(value) for value in y)
        s_scale = max(abs(value) for row in s for value in row)
        n_scale = max(abs(value) for row in n for value in row)
        g_scale = max(abs(value) for row in g for value in row)
        # y error carried into c through d = p - v
        y_error = (2 + 4e-4 * y_scale * 2.0 ** 18) * 2.0 ** -18
        d_scale = max(abs(rotated[i] - v[i]) for i in range(3))
        c_error = 2 + 16 * (2 * d_scale * y_error + 2 * y_scale)
        for i in range(3):
            check(within(trace["y"][i], y[i], 2.0 ** -18, 2, 4e-4, y_scale), "y off in pair %d" % trial)
            saturated = trace["c"][i] in (model.WORD_MIN, model.WORD_MAX) and abs(c[i]) * 16 > model.WORD_MAX - c_error
            check(saturated or within(trace["c"][i], c[i], 2.0 ** -4, c_error, 0, 0), "c off in pair %d" % trial)
        check(within(trace["q"], q, 2.0 ** -10, 4, 1e-3, q), "q off in pair %d" % trial)
        # errors of S and Nn carried through the products with p
        p_scale = max(abs(value) for value in rotated)
        s_error = 2 + 4e-4 * s_scale * 2.0 ** 25
        n_error = p_scale * s_error
        g_error = 2 * p_scale * (n_error * 2.0 ** -13 + 1)
        for i in range(3):
            for j in range(3):
                check(within(trace["s"][i][j], s[i][j], 2.0 ** -25, s_error, 0, 0), "S off in pair %d" % trial)
                check(within(terms[[10, 11, 12, 15, 16, 17, 19, 20, 21][3 * i + j]], n[i][j], 2.0 ** -24, n_error, 0, 0),
                      "H_tr off in pair %d" % trial)
        upper = [g[0][0], g[0][1], g[0][2], g[1][1], g[1][2], g[2][2]]
        for term, reference in zip(terms[22:28], upper):
            check(within(term, reference, 2.0 ** -11, g_error, 0, 0), "H_rr off in pair %d" % trial)
    print("lane: %d pairs within tolerance of the float reference" % pairs)
    check(pairs > 200, "too few pairs compared")


def test_frontend_against_float():
    rng = random.Random(12)
    for trial in range(200):
        angle = [rng.uniform(-math.pi, math.pi) for _ in range(3)]
        regs = {"COS_ROLL": round(65536 * math.cos(angle[0])), "SIN_ROLL": round(65536 * math.sin(angle[0])),
                "COS_PITCH": round(65536 * math.cos(angle[1])), "SIN_PITCH": round(65536 * math.sin(angle[1])),
                "COS_YAW": round(65536 * math.cos(angle[2])), "SIN_YAW": round(65536 * math.sin(angle[2]))}
        counter = model.ProductCounter()
        matrix = model.rotation(regs, counter)
        check(counter.count == model.FRONTEND_PRODUCTS_PER_ITERATION, "rotation took %d products" % counter.count)
        cr, sr, cp, sp, cy, sy = [f(a) for a in (angle[0],) for f in (math.cos, math.sin)] + \
            [f(a) for a in (angle[1],) for f in (math.cos, math.sin)] + [f(a) for a in (angle[2],) for f in (math.cos, math.sin)]
        exact = [[cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr],
                 [sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr],
                 [-sp, cp * sr, cp * cr]]
        for i in range(3):
            for j in range(3):
                check(abs(matrix[i][j] / 65536 - exact[i][j]) < 3 / 65536, "R off in trial %d" % trial)
        mean = [rng.randint(-(1 << 16), 1 << 16) for _ in range(3)]
        covariance = random_covariance(rng, 6.0, 9.0)
        counter = model.ProductCounter()
        transformed, rotated, upper = model.transform(matrix, [0, 0, 0], mean, covariance, counter)
        check(counter.count == model.FRONTEND_PRODUCTS_PER_GAUSSIAN, "Gaussian took %d products" % counter.count)
        reference = matvec(exact, mean)
        check(all(abs(rotated[i] - reference[i]) <= 4 for i in range(3)), "p off in trial %d" % trial)
        full = model.symmetric(covariance)
        rotated_full = [[sum(exact[i][k] * full[k][l] * exact[j][l] for k in range(3) for l in range(3))
                         for j in range(3)] for i in range(3)]
        expected = [rotated_full[i][j] for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))]
        check(all(abs(upper[i] - expected[i]) <= 2 + 1e-4 * abs(expected[i]) for i in range(6)),
              "C' off in trial %d" % trial)
    print("front end: R, p and C' within tolerance of the float reference")


def test_index():
    rng = random.Random(13)
    keys = set()
    while len(keys) < model.RECORDS:
        keys.add((rng.randint(-4096, 4095), rng.randint(-4096, 4095), rng.randint(-4096, 4095)))
    entries = [(key, [0, 0, 0], [index, 0, 0, 0, 0, 0]) for index, key in enumerate(sorted(keys))]
    seed, beats = model.build_refill(entries, 1)
    index = model.MapIndex(beats)
    found = sum(1 for key, _, covariance in entries
                if index.lookup(model.pack_key(key), seed) == ([0, 0, 0], covariance))
    print("index: %d of %d random keys found with seed %08x" % (found, len(entries), seed))
    check(found == len(entries), "index lost keys")
    missing = 0
    while missing < 1000:
        key = (rng.randint(-4096, 4095), rng.randint(-4096, 4095), rng.randint(-4096, 4095))
        if key not in keys:
            check(index.lookup(model.pack_key(key), seed) is None, "key %s aliases a map record" % (key,))
            missing += 1


def test_cases():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import gen_cases

    scratch = tempfile.mkdtemp()
    try:
        gen_cases.generate(scratch)
        for name, _ in gen_cases.CASES:
            for filename in ("scan.hex", "map.hex", "regs.hex", "expected.hex"):
                committed = os.path.join(CASES, name, filename)
                check(os.path.exists(committed) and filecmp.cmp(committed, os.path.join(scratch, name, filename), shallow=False),
                      "tests/cases/%s/%s differs from its generator" % (name, filename))
            errors = case_files.check_case(os.path.join(CASES, name))
            check(not errors, "; ".join(errors))
        print("cases: %d regenerated and checked against the model" % len(gen_cases.CASES))

        # planted faults, each of which the case check must catch
        planted = os.path.join(scratch, "single_pair")
        path = os.path.join(planted, "map.hex")
        beats = case_files.read_hex(path)
        regs, scan_words, _, _, _ = case_files.read_case(planted)
        hit = model.run(regs, scan_words, beats).found.pop()
        record = next(number for number in range(model.BUCKETS, model.REFILL_BEATS)
                      if model.field(beats[number], 162, 39) == hit)
        beats[record] ^= 1 << 175
        case_files.write_hex(path, beats, 64)
        errors = case_files.check_case(planted)
        print("planted key bit flip: %s" % (errors[0] if errors else "not detected"))
        check(bool(errors), "a flipped key bit in a map record was not detected")

        shutil.rmtree(planted)
        gen_cases.generate(scratch, ["single_pair"])
        path = os.path.join(planted, "expected.hex")
        terms = case_files.read_hex(path)
        terms[1] = (terms[1] + 1) & ((1 << 64) - 1)
        case_files.write_hex(path, terms, 16)
        errors = case_files.check_case(planted)
        print("planted term change: %s" % (errors[0] if errors else "not detected"))
        check(bool(errors), "an expected term off by one was not detected")
    finally:
        shutil.rmtree(scratch)


def main():
    test_schedule()
    test_reciprocal()
    test_lane_against_float()
    test_frontend_against_float()
    test_index()
    test_cases()
    if failures:
        print("SELFTEST FAIL (%d)" % len(failures))
        sys.exit(1)
    print("SELFTEST PASS")


if __name__ == "__main__":
    main()
