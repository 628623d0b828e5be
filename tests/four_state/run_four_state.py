import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "four_state", "ndt_four_state_tb.sv")
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CASE = os.path.join(ROOT, "tests", "cases", "single_pair")

# Core and fabric clock phases in ns, the first rising edge of each clock.
# The reset pins fall together at 0.2 ns.
PHASES = [(0.13, 1.37), (0.05, 0.05), (0.60, 2.49), (0.90, 0.21)]

# Runs that must fail: no reset at all, and a fabric pin released before
# its clock's first edge inside the pulse.
BAD_RUNS = [
    ("both reset pins never asserted", ["+core_reset_ns=0", "+fabric_reset_ns=0"]),
    ("fabric reset released after 1 ns, before its first edge",
     ["+fabric_reset_ns=1.0", "+core_phase_ns=0.13", "+fabric_phase_ns=1.37"]),
]


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


def sources(design_path):
    with open(design_path) as design:
        files = json.load(design)["files"]
    paths = [os.path.join(ROOT, name) for name in files]
    missing = [name for name, path in zip(files, paths) if not os.path.isfile(path)]
    if missing:
        fail("missing design files: " + " ".join(missing))
    if not all(os.path.isfile(os.path.join(CASE, name)) for name in ("regs.hex", "scan.hex", "map.hex")):
        fail(f"the case {os.path.relpath(CASE, ROOT)} is incomplete")
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    if not models:
        fail("no SRAM models in tb/models")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the clock-gate cell model cannot be read")
    cell_models = os.path.join(os.environ["FLOW_HOME"], CELL_MODELS)
    if not os.path.isfile(cell_models):
        fail(f"no cell models at {cell_models}")
    return paths + models + [cell_models]


def compile_bench(design_path, out):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    image = os.path.join(out, "ndt_four_state_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "ndt_four_state_tb", "-o", image, BENCH] + sources(design_path)
    run = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, "compile.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        print("\n".join(line for line in run.stderr.splitlines() if "sorry" not in line))
        fail("iverilog did not compile the design")
    return image


def simulate(image, out, name, plusargs):
    run = subprocess.run(["vvp", "-n", image, f"+case={CASE}"] + plusargs, capture_output=True, text=True)
    with open(os.path.join(out, f"{name}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith(("PASS four-state", "FAIL four-state"))]
    for line in run.stdout.splitlines():
        if line.startswith("four-state:"):
            print("  " + line)
    passed = run.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("PASS")
    return passed, verdicts[0] if verdicts else f"no verdict, vvp exit {run.returncode}"


parser = argparse.ArgumentParser()
parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
parser.add_argument("--out", default=os.path.join(ROOT, "build", "four_state"))
parser.add_argument("--self-test", action="store_true")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
image = compile_bench(arguments.design, arguments.out)

# SELF-TEST
if arguments.self_test:
    missed = []
    for index, (name, plusargs) in enumerate(BAD_RUNS):
        passed, verdict = simulate(image, arguments.out, f"bad_{index}", plusargs)
        print(f"{name}: {verdict}")
        if passed:
            missed.append(name)
    if missed:
        fail("the bench passed a bad run: " + "; ".join(missed))
    print(f"PASS four-state self-test: all {len(BAD_RUNS)} bad runs failed")
    sys.exit(0)

# RUNS
failed = 0
for core_phase, fabric_phase in PHASES:
    plusargs = [f"+core_phase_ns={core_phase}", f"+fabric_phase_ns={fabric_phase}"]
    passed, verdict = simulate(image, arguments.out, f"phase_{core_phase}_{fabric_phase}", plusargs)
    print(verdict)
    failed += not passed
if failed:
    fail(f"{failed} of {len(PHASES)} runs")
print(f"PASS four-state: {len(PHASES)} runs, every control output known from the first edge after release")
