import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import PENDING, CheckError, Report, error  # noqa: E402

CHECK = "slvt-share"
SLVT_MAX_PCT = 35.0  # of the standard cells, by count
LEVELS = ("ndt_lane", "ndt_frontend", "ndt_engine")
PARTITIONS = ("ndt_lane", "ndt_frontend")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


# CELL AREAS
def cell_areas(lef_folder):
    areas = {}
    for flavour in ("R", "L", "SL"):
        path = os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name is not None:
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


# NETLIST
def instances(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    masters = {}
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, wanted one flat module")
    return masters


def tally(masters, areas, path):
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0, "physical": 0, "other": {}}
    for master, number in masters.items():
        match = CELL.match(master)
        if match is None:
            counts["other"][master] = number
            continue
        if PHYSICAL.match(master):
            counts["physical"] += number
            continue
        if master not in areas:
            raise CheckError(f"{path}: cell {master} has no size in the platform's LEF")
        counts["cells"] += number
        counts["area"] += number * areas[master]
        if match.group(1) == "SL":
            counts["slvt"] += number
            counts["slvt_area"] += number * areas[master]
    if counts["cells"] == 0:
        raise CheckError(f"{path} holds no standard cell")
    return counts


def add(total, counts, copies):
    for key in ("cells", "slvt", "area", "slvt_area"):
        total[key] += copies * counts[key]


def judge(report, item, counts, text):
    by_count = 100.0 * counts["slvt"] / counts["cells"]
    by_area = 100.0 * counts["slvt_area"] / counts["area"]
    report.result(item, by_count <= SLVT_MAX_PCT,
                  f"{by_count:.1f}% of {counts['cells']} cells by count, {by_area:.1f}% of "
                  f"{counts['area']:.1f} um2 by area, at most {SLVT_MAX_PCT:.0f}% by count{text}")
    return by_count, by_area


# MAIN
def main():
    parser = argparse.ArgumentParser()
    for level in LEVELS:
        parser.add_argument(f"--{level}", default=f"build/signoff/{level}",
                            help=f"sign-off run folder of {level}")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef"))
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--check", default=CHECK, help="the check's name in the report and in signoff/pending")
    args = parser.parse_args()
    report = Report(args.check, args.pending)

    try:
        areas = cell_areas(args.lef)
        levels = {}
        for level in LEVELS:
            path = os.path.join(getattr(args, level), "layout", "final.v")
            masters = instances(path)
            levels[level] = (tally(masters, areas, path), masters)
        top_masters = levels["ndt_engine"][1]
        copies = {name: top_masters.get(name, 0) for name in PARTITIONS}
        if not all(copies.values()):
            raise CheckError(f"the top's netlist instantiates {copies}, wanted every partition")
        for level in LEVELS:
            unknown = {name: number for name, number in levels[level][0]["other"].items()
                       if name not in PARTITIONS and not name.startswith("fake")}
            if unknown:
                name = sorted(unknown)[0]
                raise CheckError(f"{level}: {unknown[name]} instances of {name}, which is neither a cell nor a macro")
    except CheckError as problem:
        return error(args.check, str(problem))

    engine = {"cells": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0}
    for level in LEVELS:
        counts = levels[level][0]
        note = "" if level != "ndt_engine" else " (the top's own cells)"
        judge(report, level, counts, note)
        add(engine, counts, copies.get(level, 1))
    judge(report, "engine", engine,
          " (the top and " + ", ".join(f"{number} x {name}" for name, number in copies.items()) + ")")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
