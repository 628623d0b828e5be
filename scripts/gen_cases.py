#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import case_files
from model import ndt_model as model

SEED = 20240611
EXP_SCALE = round((1 << 15) * 0.4326)


# POSE
def pose_registers(roll, pitch, yaw, translation, radius, shift, hash_seed):
    regs = {"T_X": translation[0], "T_Y": translation[1], "T_Z": translation[2],
            "RADIUS": radius, "VOXEL_SHIFT": shift, "HASH_SEED": hash_seed, "EXP_SCALE": EXP_SCALE}
    for name, angle in (("ROLL", roll), ("PITCH", pitch), ("YAW", yaw)):
        regs["COS_" + name] = round(65536 * math.cos(angle))
        regs["SIN_" + name] = round(65536 * math.sin(angle))
    return regs


def float_rotation(regs):
    cr, sr = regs["COS_ROLL"] / 65536, regs["SIN_ROLL"] / 65536
    cp, sp = regs["COS_PITCH"] / 65536, regs["SIN_PITCH"] / 65536
    cy, sy = regs["COS_YAW"] / 65536, regs["SIN_YAW"] / 65536
    return [[cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr],
            [sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr],
            [-sp, cp * sr, cp * cr]]


def sensor_mean(regs, target):
    """Sensor-frame mean that the front end moves to about target."""
    matrix = float_rotation(regs)
    offset = [target[i] - regs["T_" + "XYZ"[i]] for i in range(3)]
    mean = [round(sum(matrix[j][i] * offset[j] for j in range(3))) for i in range(3)]
    assert all(model.in_frame(value) for value in mean), mean
    return mean


# GAUSSIANS
def covariance(rng, sigmas):
    """Upper triangle in 16 u^2 units for a random orientation."""
    a, b, c, d = [rng.gauss(0.0, 1.0) for _ in range(4)]
    norm = math.sqrt(a * a + b * b + c * c + d * d)
    a, b, c, d = a / norm, b / norm, c / norm, d / norm
    q = [[a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)],
         [2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)],
         [2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d]]
    full = [[sum(q[i][k] * sigmas[k] ** 2 * q[j][k] for k in range(3)) / 16.0 for j in range(3)]
            for i in range(3)]
    return [round(full[i][j]) for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))]


def typical_covariance(rng, scale=1.0):
    sigmas = [scale * 2 ** rng.uniform(7.0, 9.0) for _ in range(3)]
    if rng.random() < 0.4:
        sigmas[rng.randrange(3)] = scale * 2 ** rng.uniform(4.0, 5.5)
    return covariance(rng, sigmas)


def voxel_point(key, shift, rng, low, high):
    return [(key[axis] << shift) + rng.randint(low[axis], high[axis]) for axis in range(3)]


def scan_word(regs, target, scan_covariance, reserved=0):
    return model.pack_gaussian(sensor_mean(regs, target), scan_covariance) | (reserved << 162)


# BLOCK MAP
BLOCK_LOW = (-4, -3, -2)
BLOCK_KEYS = [(BLOCK_LOW[0] + i, BLOCK_LOW[1] + j, BLOCK_LOW[2] + k)
              for i in range(8) for j in range(8) for k in range(8)]
INTERIOR_KEYS = [key for key in BLOCK_KEYS
                 if all(BLOCK_LOW[axis] < key[axis] < BLOCK_LOW[axis] + 7 for axis in range(3))]


def block_map(rng, hash_seed):
    entries = []
    for key in BLOCK_KEYS:
        mean = voxel_point(key, 10, rng, (200, 200, 200), (824, 824, 824))
        entries.append((key, mean, typical_covariance(rng)))
    return model.build_refill(entries, hash_seed)


def base_registers(radius, hash_seed):
    return pose_registers(0.03, -0.02, 0.5, (3000, -2000, 500), radius, 10, hash_seed)


def centre_target(rng, key, spread=80):
    return voxel_point(key, 10, rng, (512 - spread,) * 3, (512 + spread,) * 3)


# CASES
def case_workload(rng):
    hash_seed, beats = block_map(rng, 0x5EED0001)
    regs = base_registers(640, hash_seed)
    scan = [scan_word(regs, centre_target(rng, rng.choice(INTERIOR_KEYS)), typical_covariance(rng))
            for _ in range(1024)]
    return regs, scan, beats, {"requests": 7168, "hits": 7168}


def case_single_pair(rng):
    hash_seed, beats = block_map(rng, 0x5EED0002)
    regs = base_registers(0, hash_seed)
    scan = [scan_word(regs, centre_target(rng, rng.choice(INTERIOR_KEYS)), typical_covariance(rng))]
    return regs, scan, beats, {"requests": 1, "hits": 1}


def case_three_hits(rng):
    hash_seed, beats = block_map(rng, 0x5EED0003)
    regs = base_registers(256, hash_seed)
    scan = []
    for _ in range(256):
        target = voxel_point(rng.choice(INTERIOR_KEYS), 10, rng, (60, 60, 432), (180, 180, 592))
        scan.append(scan_word(regs, target, typical_covariance(rng)))
    return regs, scan, beats, {"requests": 768, "hits": 768}


def case_index_stress(rng):
    # a ground plane, two walls and keys that differ from ground keys only in bit 12 of kx or kz
    keys = [(x, y, 0) for x in range(-8, 8) for y in range(-8, 8)]
    keys += [(-9, y, z) for y in range(-8, 8) for z in range(1, 9)]
    keys += [(x, 8, z) for x in range(-8, 8) for z in range(1, 7)]
    keys += [(model.wrap(x ^ 0x1000, 13), 0, 0) for x in range(-8, 8)]
    keys += [(0, y, -4096) for y in range(-8, 8)]
    assert len(keys) == 512 and len(set(keys)) == 512
    entries = [(key, voxel_point(key, 5, rng, (4, 4, 4), (28, 28, 28)), typical_covariance(rng, 0.5))
               for key in keys]

    hash_seed = 0x5EED0004
    while True:
        hash_seed, beats = model.build_refill(entries, hash_seed,
                                              record_reserved=lambda packed: rng.getrandbits(54),
                                              bucket_reserved=lambda bucket: rng.getrandbits(246))
        sizes = {}
        for key in keys:
            bucket = model.hash_key(model.pack_key(key), hash_seed)[0]
            sizes[bucket] = sizes.get(bucket, 0) + 1
        if max(sizes.values()) >= 3:
            break
        hash_seed += 1

    regs = pose_registers(0.0, 0.0, 0.0, (0, 0, 0), 0, 5, hash_seed)
    scan = [scan_word(regs, voxel_point(key, 5, rng, (12, 12, 12), (20, 20, 20)),
                      typical_covariance(rng, 0.5), rng.getrandbits(94))
            for key in keys]
    rng.shuffle(scan)
    return regs, scan, beats, {"requests": 512, "hits": 512, "found": 512}


def case_tail_misses(rng):
    hash_seed, beats = block_map(rng, 0x5EED0005)
    regs = base_registers(640, hash_seed)
    keys = rng.sample(INTERIOR_KEYS, 4) + [(20, 20, 20), (-30, 5, 7), (10, -40, 3)] + [(4, 0, 1)]
    scan = [scan_word(regs, centre_target(rng, key), typical_covariance(rng), rng.getrandbits(94))
            for key in keys]
    return regs, scan, beats, {"requests": 56, "hits": 29}


def case_out_of_range(rng):
    # keys beyond the frame, and one where an x' wrapped to 18 bits would land, must never hit
    edge = [(127, 0, 0), (127, 1, 0), (127, 0, 1), (-128, 0, 0), (-128, -1, 0), (0, 127, 0), (0, 0, -128)]
    trap = [(128, 0, 0), (-129, 0, 0), (0, 128, 0), (0, 0, -129), (-128, 5, 5)]
    entries = [(key, voxel_point(key, 10, rng, (200, 200, 200), (824, 824, 824)), typical_covariance(rng))
               for key in edge + trap]
    hash_seed, beats = model.build_refill(entries, 0x5EED0006)
    regs = pose_registers(0.0, 0.0, 0.002, (350, -350, 350), 640, 10, hash_seed)
    targets = [(131071 - 450, 512, 512),
               (-131072 + 450, 512, 512),
               (131071 + 300, 5 * 1024 + 512, 5 * 1024 + 512),
               (512, -131072 - 300, 512),
               (512, 512, 131071 + 50),
               (512, 131071 - 450, 512),
               (512, 512, -131072 + 450)]
    scan = [scan_word(regs, target, typical_covariance(rng), rng.getrandbits(94)) for target in targets]
    return regs, scan, beats, {"requests": 24, "hits": 7}


def case_singular_pair(rng):
    entries = [((0, 0, 0), [512, 512, 512], [0] * 6),
               ((1, 0, 0), [1536, 512, 512], [-400, 0, 0, 3000, 0, 3000]),
               ((2, 0, 0), [2560, 512, 512], typical_covariance(rng))]
    hash_seed, beats = model.build_refill(entries, 0x5EED0007)
    regs = base_registers(0, hash_seed)
    scan = [scan_word(regs, centre_target(rng, (0, 0, 0)), [0] * 6),
            scan_word(regs, centre_target(rng, (1, 0, 0)), [100, 0, 0, 100, 0, 100]),
            scan_word(regs, centre_target(rng, (2, 0, 0)), typical_covariance(rng))]
    return regs, scan, beats, {"requests": 3, "hits": 3, "singular": 2}


def case_empty_map_expected(rng):
    regs = base_registers(640, 0x5EED0008)
    scan = [scan_word(regs, centre_target(rng, rng.choice(INTERIOR_KEYS)), typical_covariance(rng))
            for _ in range(16)]
    return regs, scan, [0] * model.REFILL_BEATS, {"requests": 112, "hits": 0}


CASES = [("workload", case_workload),
         ("single_pair", case_single_pair),
         ("three_hits", case_three_hits),
         ("index_stress", case_index_stress),
         ("tail_misses", case_tail_misses),
         ("out_of_range", case_out_of_range),
         ("singular_pair", case_singular_pair),
         ("empty_map_expected", case_empty_map_expected)]


def generate(output, names=None):
    summary = []
    for number, (name, builder) in enumerate(CASES):
        if names and name not in names:
            continue
        rng = random.Random(SEED + number)
        regs, scan, beats, intended = builder(rng)
        result = case_files.write_case(os.path.join(output, name), regs, scan, beats)
        assert result.requests == intended["requests"], (name, result.requests)
        assert result.hits == intended["hits"], (name, result.hits)
        assert result.singular == intended.get("singular", 0), (name, result.singular)
        if "found" in intended:
            assert len(result.found) == intended["found"], (name, len(result.found))
        summary.append((name, len(scan), result.requests, result.hits, result.singular))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for name, records, requests, hits, singular in generate(arguments.output, arguments.names):
        print("%-20s %5d records %5d requests %5d hits %d singular" % (name, records, requests, hits, singular))


if __name__ == "__main__":
    main()
