import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# RUNS OF BOTH REVISIONS
# The base has a whole sign-off run, revision B a check-only one with its
# slack figures alone. Revision B's ECO stage runs a full global route, the
# base's none.
BASE_FIGURES = {"setup_slack_func_SS_ns": 0.0116, "hold_slack_func_FF_ns": 0.0071, "setup_slack_ns": 0.0116,
                "hold_slack_ns": 0.0071, "port_skew_ns": 0.0378, "ir_drop_pct": 0.49, "ir_drop_mv": 3.43,
                "wire_length_um": 669512.5, "vias": 276593, "cell_area_um2": 3896.5, "placed_cells": 31972,
                "utilisation_pct": 64.96, "die_area_um2": 174093.6}
REVB_FIGURES = {"setup_slack_func_SS_ns": -0.0076, "hold_slack_func_FF_ns": 0.0037, "setup_slack_ns": -0.0076,
                "hold_slack_ns": 0.0037}

PLAN = """revision {revision}: die {width:.3f} x 375.840 um
aspect A 1.2325, B 1.1585, strip 27.810 um
keep-out 46.980 um square
lane 159.894 x 139.050, front end 75.492 x 100.440
east column from x 344.628, scan buffer channel 23.166 um
u_lane0    ndt_lane        1.080  189.810 MX
u_lane1    ndt_lane      172.854  189.810 MX
u_lane2    ndt_lane        1.080   10.800 R0
u_lane3    ndt_lane      172.854   10.800 R0
u_frontend ndt_frontend  344.628  119.610 R0
sram0      fakeram7_256x256  344.628   10.800 MY
sram1      fakeram7_256x256  401.044   10.800 R0
sram2      fakeram7_256x256  344.628  244.620 MY
sram3      fakeram7_256x256  401.044  244.620 R0
"""

CONGESTION = """global_route -congestion_report_file congestion.rpt -congestion_iterations 30
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M2             1816255        329185           18.12%             0 /  0 /  0
M4             1735661        226783           13.07%             {layer} /  0 /  {layer}
---------------------------------------------------------------------------------------
Total         10120680       1171551           11.58%             {total} /  0 /  {total}

[INFO GRT-0018] Total wirelength: 722602 um
"""


def summary(setup_ss, hold_ff):
    lines = ["mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing  unannotated",
             "               (ns)       (ns)                 (ns)       (ns)               (%)"]
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            setup = setup_ss if (mode, corner) == ("func", "SS") else 0.1
            hold = hold_ff if corner == "FF" else 0.02
            lines.append(f"{mode:6s} {corner:6s} {setup:9.4f} {min(setup, 0):10.4f} {int(setup < 0):8d} "
                         f"{hold:10.4f} {0:10.4f} {0:8d} {0:12.3f}")
    return "\n".join(lines) + "\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def build(folder):
    for side, revision, width, figures in (("base", "A", 463.212, BASE_FIGURES), ("revb", "B", 435.402, REVB_FIGURES)):
        write(os.path.join(folder, side, "signoff", "report.json"),
              json.dumps({"name": f"ndt_engine_{side}", "figures": figures}))
        write(os.path.join(folder, side, "flat", "summary.txt"),
              summary(-0.003 if side == "base" else 0.0021, 0.0103 if side == "base" else 0.0079))
        write(os.path.join(folder, side, "build", "plan.txt"), PLAN.format(revision=revision, width=width))
        write(os.path.join(folder, side, "build", "logs", "5_1_grt.log"), CONGESTION.format(layer=0, total=0))
        eco = CONGESTION.format(layer=3, total=3) if side == "revb" else "eco route: 33265 nets without wires\n"
        write(os.path.join(folder, side, "build", "logs", "5_4_eco.log"), eco)


def arguments(folder):
    return ["--base-report", os.path.join(folder, "base", "signoff", "report.json"),
            "--revb-report", os.path.join(folder, "revb", "signoff", "report.json"),
            "--base-flat", os.path.join(folder, "base", "flat"), "--revb-flat", os.path.join(folder, "revb", "flat"),
            "--base-build", os.path.join(folder, "base", "build"),
            "--revb-build", os.path.join(folder, "revb", "build"),
            "--out", os.path.join(folder, "cost.rst")]


def run(folder):
    command = [sys.executable, os.path.join(ROOT, "scripts", "revision_cost.py"), *arguments(folder)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr, end="")
    table = os.path.join(folder, "cost.rst")
    return result.returncode, result.stderr, open(table).read() if os.path.exists(table) else ""


# BAD INPUTS
def remove(folder, *parts):
    os.remove(os.path.join(folder, *parts))


def cut(folder, *parts, keep):
    path = os.path.join(folder, *parts)
    text = open(path).read()
    write(path, text[:keep(text)])


def without_table(folder, *parts):
    path = os.path.join(folder, *parts)
    lines = open(path).read().splitlines(keepends=True)
    write(path, "".join(line for line in lines if "Overflow" not in line))


SUMMARY = ("revb", "flat", "summary.txt")
GRT = ("base", "build", "logs", "5_1_grt.log")
ECO = ("revb", "build", "logs", "5_4_eco.log")
cases = [
    ("missing report", lambda folder: remove(folder, "base", "signoff", "report.json"),
     os.path.join("base", "signoff", "report.json")),
    ("summary cut in a row", lambda folder: cut(folder, *SUMMARY, keep=lambda text: len(text) - 30),
     os.path.join(*SUMMARY)),
    ("summary cut after the func rows",
     lambda folder: cut(folder, *SUMMARY, keep=lambda text: text.index("shift")), os.path.join(*SUMMARY)),
    ("grt log without an overflow line", lambda folder: without_table(folder, *GRT), os.path.join(*GRT)),
    ("ECO global route without an overflow line", lambda folder: without_table(folder, *ECO), os.path.join(*ECO)),
]

scratch = tempfile.mkdtemp(prefix="ndt_cost_")
failures = []

print("CASE clean")
clean = os.path.join(scratch, "clean")
build(clean)
status, errors, table = run(clean)
expected = ["-7.6", "27.810", "89.694", "11.880", "23.166", "3 (max H 3, max V 0) in ``5_4_eco.log``",
            "not measured (no ``port_skew_ns`` in", "- base, global-route overflow, ECO stage: no global route"]
absent = [text for text in expected if text not in table]
if status != 0 or absent:
    failures.append(f"clean: exit {status}, wanted 0, table without {absent}")

for name, damage, named in cases:
    folder = os.path.join(scratch, name.replace(" ", "_"))
    build(folder)
    damage(folder)
    print(f"CASE {name}")
    status, errors, table = run(folder)
    if status != 1 or named not in errors or table:
        failures.append(f"{name}: exit {status}, wanted 1 with {named} named and no table")
shutil.rmtree(scratch)

print("\n".join(failures) if failures else
      "revision_cost.py tabulates good inputs and fails on each bad input")
sys.exit(1 if failures else 0)
