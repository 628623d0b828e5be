import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "reset_crossing")
WRAPPER = os.path.join(HERE, "status_hold_check.sv")
CLOCK_GATE_MODEL = os.path.join(HERE, "clock_gate_cell.sv")
BAD_PATCH = os.path.join(HERE, "status_hold_bad.patch")

REQUIRED_TESTS = ["core_reset_stream", "core_reset_iteration", "fabric_reset", "reset_together"]
SELF_TESTS = ["core_reset_stream", "core_reset_iteration"]
OPTIONAL_TESTS = ["status_reset", "core_reset_ready"]
TEST_TIMEOUT_S = 900
BUILD_TIMEOUT_S = 1500

# Flags as the bench build of the sign-off command uses them
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "3", "--output-split-cfuncs", "1000",
]

SUMMARY = re.compile(r"^STATUS HOLD SUMMARY armed (\d+) core_edges (\d+) open_edges (\d+) "
                     r"open_reset_edges (\d+) changes (\d+) reset_changes (\d+) takes (\d+) "
                     r"hold_violations (\d+) take_violations (\d+) violations (\d+)$")


def fail(message):
    print(f"FAIL status-hold: {message}")
    sys.exit(1)


def read_design(design_path, source_root):
    if not os.path.isfile(design_path):
        fail(f"no design description at {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    rtl = [os.path.join(source_root, name) for name in design["files"]]
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    missing = [path for path in rtl + bench + [WRAPPER, CLOCK_GATE_MODEL] if not os.path.isfile(path)]
    if missing:
        fail("missing files: " + " ".join(missing))
    listed = [argument.split("=", 1)[1] for argument in design["bench"]["plusargs"] if argument.startswith("+test=")]
    return design["bench"]["top"], rtl, bench, listed


def sram_models():
    folder = os.path.join(ROOT, "tb", "models")
    models = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))
    if not models:
        fail("no SRAM models in tb/models")
    return models


def build(out, bench_top, rtl, bench):
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if bench_top != "ndt_engine_tb":
        fail(f"the bench top is {bench_top}, and the wrapper instantiates ndt_engine_tb")
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    folders = sorted({os.path.dirname(path) for path in rtl + bench})
    command = (["verilator"] + VERILATOR_FLAGS + ["--Mdir", objects, "--top-module", "status_hold_check"]
               + [f"-I{folder}" for folder in folders]
               + sram_models() + [CLOCK_GATE_MODEL] + rtl + bench + [WRAPPER])
    steps = [("verilator", command),
             ("make", ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", "3",
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="])]
    for name, step in steps:
        log_path = os.path.join(out, f"{name}.log")
        try:
            run = subprocess.run(step, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"{name} ran past {BUILD_TIMEOUT_S} s")
        with open(log_path, "w") as log:
            log.write(" ".join(step) + "\n" + run.stdout + run.stderr)
        if run.returncode != 0:
            print("\n".join(run.stderr.splitlines()[-20:]))
            fail(f"{name} exited {run.returncode}, see {log_path}")
    image = os.path.join(objects, "bench")
    if not os.path.isfile(image):
        fail(f"the build wrote no {image}")
    return image


def run_test(image, out, test):
    log_path = os.path.join(out, f"{test}.log")
    command = [image, "+verilator+seed+1", f"+test={test}", "+period_ns=0.941"]
    started = time.monotonic()
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TEST_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, {"hold": 0, "take": 0}, f"ran past {TEST_TIMEOUT_S} s", []
    seconds = time.monotonic() - started
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    failures = [line for line in lines if line.startswith("STATUS HOLD FAIL")]
    bench_verdicts = [line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("STATUS HOLD SUMMARY")]
    if len(summaries) != 1 or summaries[0] is None:
        return False, {"hold": 0, "take": 0}, f"no summary line, exit {run.returncode} after {seconds:.0f} s", failures
    (armed, core_edges, open_edges, open_reset_edges, changes, reset_changes, takes, hold_violations, take_violations,
     violations) = (int(group) for group in summaries[0].groups())
    counts = (f"{core_edges} core edges, {open_edges} with the message open, {open_reset_edges} of them in a core reset, "
              f"{changes} field changes, {reset_changes} of them open in a fabric reset, {takes} takes")
    bench_verdict = bench_verdicts[0] if bench_verdicts else "no bench verdict"
    found = {"hold": hold_violations, "take": take_violations}
    if violations:
        return (False, found, f"{hold_violations} hold and {take_violations} take violations; {counts}; {bench_verdict}",
                failures)
    if run.returncode != 0:
        return False, found, f"exit {run.returncode}; {counts}", failures
    if bench_verdicts != ["BENCH PASS"]:
        return False, found, f"the bench did not pass ({bench_verdict}); {counts}", failures
    if not armed or core_edges == 0 or changes == 0 or takes == 0:
        return False, found, f"nothing was checked; {counts}", failures
    return True, found, f"{counts}, {seconds:.0f} s", failures


def run_tests(image, out, listed, tests):
    passed = 0
    failed = 0
    violations = {}
    for test in tests:
        if test not in listed:
            print(f"FAIL {test}: design.json does not list it")
            failed += 1
            continue
        verdict, count, detail, failures = run_test(image, out, test)
        print(f"{'PASS' if verdict else 'FAIL'} {test}: {detail}")
        for line in failures:
            print(f"  {line}")
        passed += verdict
        failed += not verdict
        violations[test] = count
    return passed, failed, violations


def copy_sources(design_path, source_root, destination):
    shutil.rmtree(destination, ignore_errors=True)
    with open(design_path) as handle:
        files = json.load(handle)["files"]
    for name in files:
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(source_root, name), target)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
parser.add_argument("--source-root", default=ROOT, help="folder that holds the RTL files named in design.json")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset_crossing", "status_hold"))
parser.add_argument("--self-test", action="store_true")
arguments = parser.parse_args()

out = os.path.abspath(arguments.out)
source_root = os.path.abspath(arguments.source_root)
os.makedirs(out, exist_ok=True)

# SELF-TEST
# The patch makes the snapshot reload in every cycle of a core reset, as it did before the hold was added,
# so both core reset tests must fail with hold violations, not only with a failing bench, and at least one of
# them with take violations.
if arguments.self_test:
    if shutil.which("patch") is None:
        fail("patch is not on PATH")
    out = os.path.join(out, "self_test")
    patched = os.path.join(out, "patched_source")
    copy_sources(arguments.design, source_root, patched)
    applied = subprocess.run(["patch", "-p1", "-d", patched, "-i", BAD_PATCH], capture_output=True, text=True)
    if applied.returncode != 0:
        print(applied.stdout + applied.stderr)
        fail("the bad patch does not apply to the RTL")
    bench_top, rtl, bench, listed = read_design(arguments.design, patched)
    image = build(out, bench_top, rtl, bench)
    _, _, violations = run_tests(image, out, listed, SELF_TESTS)
    missed = [test for test in SELF_TESTS if not violations.get(test, {}).get("hold")]
    if missed:
        fail("the check found no hold violation on the patched RTL in " + ", ".join(missed))
    holds = sum(found["hold"] for found in violations.values())
    takes = sum(found["take"] for found in violations.values())
    if not takes:
        fail("the check found no take violation on the patched RTL in " + ", ".join(SELF_TESTS))
    print(f"PASS status-hold self-test: {holds} hold and {takes} take violations on the patched RTL in "
          + ", ".join(SELF_TESTS))
    sys.exit(0)

# RUNS
bench_top, rtl, bench, listed = read_design(arguments.design, source_root)
for test in OPTIONAL_TESTS:
    if test not in listed:
        print(f"NOT RUN {test}: design.json does not list it")
image = build(out, bench_top, rtl, bench)
passed, failed, _ = run_tests(image, out, listed, REQUIRED_TESTS + [test for test in OPTIONAL_TESTS if test in listed])
print(f"status-hold: {passed} passed, {failed} failed (Verilator has two states, so unknown values are "
      "checked by make four-state, not here)")
sys.exit(1 if failed else 0)
