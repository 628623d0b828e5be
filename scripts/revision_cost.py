import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "ndt_engine"))
from floorplan import CORE_INSET, SRAM_HEIGHT, SRAM_MASTER, SRAM_WIDTH  # noqa: E402

REVISIONS = (("base", "A"), ("revb", "B"))
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PORT_SKEW_BOUND_PS = 47.05
OVERLAP_UM = 0.001


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as problem:
        raise InputError(f"cannot read {path}: {problem.strerror}")


# SIGN-OFF REPORT
def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as problem:
        raise InputError(f"{path} is not JSON: {problem}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise InputError(f"{path} holds no figures table")
    return report


def report_figure(report, path, key):
    value = report["figures"].get(key)
    if value is None:
        return None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{path}: figure {key} is not a number ({value!r})")
    return float(value)


# FLAT TIMING SUMMARY
# The table is the one that scripts/flat_timing.py writes, with a row for
# every mode and corner. A file that stops short of that is an error.
SUMMARY_HEADER = [
    "mode corner setup WNS setup TNS failing hold WNS hold TNS failing unannotated".split(),
    "(ns) (ns) (ns) (ns) (%)".split(),
]


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    text = read_text(path)
    if not text.strip():
        raise InputError(f"{path} is empty")
    if not text.endswith("\n"):
        raise InputError(f"{path} ends in the middle of a line")
    lines = text.splitlines()
    if [line.split() for line in lines[:2]] != SUMMARY_HEADER:
        raise InputError(f"{path} does not begin with the flat timing table's header")
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        words = line.split()
        if not words:
            continue
        if len(words) != 9 or words[0] not in MODES or words[1] not in CORNERS:
            raise InputError(f"{path} line {number} is not a row of the table: {line.strip()!r}")
        try:
            setup, _, _, hold = (float(word) for word in words[2:6])
        except ValueError:
            raise InputError(f"{path} line {number} has a field that is not a number: {line.strip()!r}")
        if (words[0], words[1]) in rows:
            raise InputError(f"{path} line {number} repeats {words[0]} {words[1]}")
        rows[(words[0], words[1])] = (setup, hold)
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in rows]
    if missing:
        raise InputError(f"{path} has no row for {', '.join(missing)}")
    return path, rows


# FLOORPLAN PLAN
NUMBER = r"(\d+(?:\.\d+)?)"
PLAN_PATTERNS = {
    "die": re.compile(rf"^revision ([AB]): die {NUMBER} x {NUMBER} um$"),
    "sizes": re.compile(rf"^lane {NUMBER} x {NUMBER}, front end {NUMBER} x {NUMBER}$"),
    "east": re.compile(rf"^east column from x {NUMBER}, scan buffer channel {NUMBER} um$"),
}
PLACE_PATTERN = re.compile(rf"^(u_\w+|sram\d+)\s+(\w+)\s+{NUMBER}\s+{NUMBER}\s+(R0|MX|MY|R180)$")


def read_plan(folder, revision):
    path = os.path.join(folder, "plan.txt")
    found = {}
    places = {}
    for line in read_text(path).splitlines():
        line = line.strip()
        for name, pattern in PLAN_PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[name] = match.groups()
        match = PLACE_PATTERN.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            places[name] = (master, float(x), float(y), orient)
    for name, text in (("die", "revision ...: die ... x ... um"), ("sizes", "lane ... x ..., front end ... x ..."),
                       ("east", "east column from x ..., scan buffer channel ... um")):
        if name not in found:
            raise InputError(f"{path} has no line '{text}'")
    if found["die"][0] != revision:
        raise InputError(f"{path} is the plan of revision {found['die'][0]}, not of revision {revision}")

    sizes = [float(value) for value in found["sizes"]]
    outlines = {"ndt_lane": (sizes[0], sizes[1]), "ndt_frontend": (sizes[2], sizes[3]),
                SRAM_MASTER: (SRAM_WIDTH, SRAM_HEIGHT)}
    boxes = {}
    for name, (master, x, y, orient) in places.items():
        if master not in outlines:
            raise InputError(f"{path}: {name} is an unknown master {master}")
        width, height = outlines[master]
        boxes[name] = (master, orient, (x, y, x + width, y + height))
    lanes = [name for name, (master, _, _) in boxes.items() if master == "ndt_lane"]
    macros = [name for name, (master, _, _) in boxes.items() if master == SRAM_MASTER]
    if len(lanes) != 4 or "u_frontend" not in boxes or len(macros) < 2:
        raise InputError(f"{path} does not place four lanes, the front end and the scan buffer macros")
    return {
        "path": path,
        "width": float(found["die"][1]),
        "height": float(found["die"][2]),
        "east_column_x": float(found["east"][0]),
        "boxes": boxes,
        "lanes": lanes,
        "macros": macros,
    }


# CHANNELS
# The rules are those of the floorplan check: the corridor between the
# lane rows is a placement region, not a channel, and inside the east
# column a macro ends a plain channel only where it faces a lane.
def intersects(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > OVERLAP_UM
            and min(first[3], second[3]) - max(first[1], second[1]) > OVERLAP_UM)


def gap_between(first, second):
    if min(first[3], second[3]) - max(first[1], second[1]) > OVERLAP_UM and second[0] >= first[2]:
        return (first[2], max(first[1], second[1]), second[0], min(first[3], second[3])), second[0] - first[2]
    if min(first[2], second[2]) - max(first[0], second[0]) > OVERLAP_UM and second[1] >= first[3]:
        return (max(first[0], second[0]), first[3], min(first[2], second[2]), second[1]), second[1] - first[3]
    return None, None


def plain_channels(plan):
    boxes = {name: box for name, (_, _, box) in plan["boxes"].items()}
    south_y = min(boxes[name][1] for name in plan["lanes"])
    south = {name for name in plan["lanes"] if boxes[name][1] == south_y}
    widths = []
    for first, a in boxes.items():
        for second, b in boxes.items():
            pair = {first, second}
            if pair <= set(plan["lanes"]) and len(pair & south) == 1:
                continue
            if pair & set(plan["macros"]) and not pair & set(plan["lanes"]):
                continue
            gap, width = gap_between(a, b)
            if gap is None:
                continue
            if any(intersects(box, gap) for name, box in boxes.items() if name not in pair):
                continue
            widths.append(width)
    if not widths:
        raise InputError(f"{plan['path']}: no plain channel between its places")
    return widths


def pair_channels(plan):
    boxes = plan["boxes"]
    widths = []
    macros = sorted(plan["macros"])
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            _, first_orient, a = boxes[first]
            _, second_orient, b = boxes[second]
            if first_orient == second_orient:
                continue
            if abs(a[1] - b[1]) < OVERLAP_UM:
                between = (min(a[2], b[2]), a[1], max(a[0], b[0]), a[3])
                width = max(b[0] - a[2], a[0] - b[2])
            elif abs(a[0] - b[0]) < OVERLAP_UM:
                between = (a[0], min(a[3], b[3]), a[2], max(a[1], b[1]))
                width = max(b[1] - a[3], a[1] - b[3])
            else:
                continue
            if any(intersects(boxes[name][2], between) for name in macros if name not in (first, second)):
                continue
            widths.append(width)
    if not widths:
        raise InputError(f"{plan['path']}: no mirrored pair among the scan buffer macros")
    return widths


# GLOBAL ROUTE LOGS
# The router prints a congestion table after each full global route, and
# its Total row carries the overflow. The last table in a log is the final
# route's. Incremental routes print none.
CONGESTION_HEADER = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Overflow\s*$")
TOTAL_ROW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
FULL_ROUTE = re.compile(r"^(global_route\b(?!.*-(start|end)_incremental)|\[INFO GRT-0096\])")


def read_overflow(path, text=None):
    lines = (read_text(path) if text is None else text).splitlines()
    headers = [number for number, line in enumerate(lines) if CONGESTION_HEADER.match(line)]
    if not headers:
        raise InputError(f"{path} has no global-route overflow table")
    for number in range(headers[-1] + 1, len(lines)):
        line = lines[number].strip()
        if not line:
            break
        if line.startswith("Total"):
            match = TOTAL_ROW.match(line)
            if match is None:
                raise InputError(f"{path} line {number + 1}: cannot read the overflow in {line!r}")
            return tuple(int(value) for value in match.groups())
    raise InputError(f"{path}: the overflow table from line {headers[-1] + 1} has no Total row")


def eco_overflow(folder):
    logs = os.path.join(folder, "logs")
    if not os.path.isdir(logs):
        raise InputError(f"missing log folder {logs}")
    names = sorted(name for name in os.listdir(logs) if "eco" in name and name.endswith(".log"))
    if not names:
        return None, f"no ECO stage log in {literal(logs)}"
    routed = []
    for name in names:
        path = os.path.join(logs, name)
        text = read_text(path)
        if any(FULL_ROUTE.match(line) for line in text.splitlines()):
            routed.append((path, read_overflow(path, text)))
    if not routed:
        return None, f"no global route in {', '.join(literal(name) for name in names)} of {literal(logs)}"
    return routed[-1], None


# TABLE
def literal(text):
    return f"``{text}``"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def picoseconds(value_ns):
    return f"{value_ns * 1000:+.1f}"


def collect(args):
    inputs = {}
    for side, revision in REVISIONS:
        report_path = getattr(args, f"{side}_report")
        flat = getattr(args, f"{side}_flat")
        build = getattr(args, f"{side}_build")
        grt = os.path.join(build, "logs", "5_1_grt.log")
        inputs[side] = {
            "report_path": report_path,
            "report": read_report(report_path),
            "flat": read_summary(flat),
            "build": build,
            "plan": read_plan(build, revision),
            "grt_path": grt,
            "grt": read_overflow(grt),
            "eco": eco_overflow(build),
        }
    return inputs


def build_rows(inputs):
    rows = []
    not_read = []
    base_width = inputs["base"]["plan"]["width"]

    def add(figure, source, value_of):
        cells = []
        for side, label in (("base", "base"), ("revb", "revision B")):
            value, missing = value_of(inputs[side])
            if value is None:
                cells.append(f"not measured ({missing})")
                not_read.append(f"{label}, {figure}: {missing}")
            else:
                cells.append(value)
        rows.append([figure, *cells, source])

    def from_report(key, show):
        def value_of(side):
            value = report_figure(side["report"], side["report_path"], key)
            if value is None:
                return None, f"no {literal(key)} in {literal(side['report_path'])}"
            return show(value), None
        return value_of

    def from_plan(compute):
        return lambda side: (compute(side["plan"]), None)

    # OUTLINE AND CHANNELS
    add("die (um)", f"{literal('plan.txt')}, first line",
        from_plan(lambda plan: f"{plan['width']:.3f} x {plan['height']:.3f}"))
    add("die area (um2)", f"{literal('plan.txt')}, width x height",
        from_plan(lambda plan: number(plan["width"] * plan["height"], 1)))
    add("aspect ratio", f"{literal('plan.txt')}, width / height",
        from_plan(lambda plan: f"{plan['width'] / plan['height']:.4f}"))
    add("strip given up (um)", f"base die width less this revision's, {literal('plan.txt')}",
        from_plan(lambda plan: f"{base_width - plan['width']:.3f}"))
    add("east column width (um)",
        f"{literal('plan.txt')} east column x to the core's east edge (die less {CORE_INSET} um)",
        from_plan(lambda plan: f"{plan['width'] - CORE_INSET - plan['east_column_x']:.3f}"))
    add("plain channel, widest (um)", f"{literal('plan.txt')} places, gaps between partitions and from macros to lanes",
        from_plan(lambda plan: f"{max(plain_channels(plan)):.3f}"))
    add("scan buffer pair channel, narrowest (um)", f"{literal('plan.txt')} places, mirrored macro pairs",
        from_plan(lambda plan: f"{min(pair_channels(plan)):.3f}"))

    # TIMING
    add("setup slack, top, func SS (ps)", f"{literal('report.json')} {literal('setup_slack_func_SS_ns')}",
        from_report("setup_slack_func_SS_ns", picoseconds))
    add("hold slack, top, func FF (ps)", f"{literal('report.json')} {literal('hold_slack_func_FF_ns')}",
        from_report("hold_slack_func_FF_ns", picoseconds))
    add("setup slack, top, worst mode and corner (ps)", f"{literal('report.json')} {literal('setup_slack_ns')}",
        from_report("setup_slack_ns", picoseconds))
    add("hold slack, top, worst mode and corner (ps)", f"{literal('report.json')} {literal('hold_slack_ns')}",
        from_report("hold_slack_ns", picoseconds))
    add("setup WNS, flat, func SS (ps)", f"flat timing {literal('summary.txt')}, func SS row",
        lambda side: (picoseconds(side["flat"][1][("func", "SS")][0]), None))

    def flat_hold(side):
        rows = side["flat"][1]
        worst = min(rows, key=lambda key: rows[key][1])
        return f"{picoseconds(rows[worst][1])} ({worst[0]} {worst[1]})", None
    add("hold WNS, flat, worst mode and corner (ps)", f"flat timing {literal('summary.txt')}, all six rows",
        flat_hold)
    add(f"port-register skew (ps, clock bound {PORT_SKEW_BOUND_PS} ps)",
        f"{literal('report.json')} {literal('port_skew_ns')}",
        from_report("port_skew_ns", lambda value: f"{value * 1000:.1f}"))

    # POWER GRID
    add("IR drop (%)", f"{literal('report.json')} {literal('ir_drop_pct')}",
        from_report("ir_drop_pct", lambda value: f"{value:.3f}"))
    add("IR drop (mV)", f"{literal('report.json')} {literal('ir_drop_mv')}",
        from_report("ir_drop_mv", lambda value: f"{value:.2f}"))

    # ROUTING
    def overflow_text(overflow):
        horizontal, vertical, total = overflow
        return f"{total} (max H {horizontal}, max V {vertical})"
    add("global-route overflow, global route stage",
        f"{literal('logs/5_1_grt.log')}, Total row of the last congestion table",
        lambda side: (overflow_text(side["grt"]), None))

    def eco_value(side):
        routed, reason = side["eco"]
        if routed is None:
            return None, reason
        path, overflow = routed
        return f"{overflow_text(overflow)} in {literal(os.path.basename(path))}", None
    add("global-route overflow, ECO stage", "the ECO stage's logs, Total row of the last congestion table",
        eco_value)
    add("wire length (um)", f"{literal('report.json')} {literal('wire_length_um')}",
        from_report("wire_length_um", number))
    add("vias", f"{literal('report.json')} {literal('vias')}", from_report("vias", number))

    # AREA
    add("top standard cell area (um2)", f"{literal('report.json')} {literal('cell_area_um2')}",
        from_report("cell_area_um2", lambda value: number(value, 1)))
    add("placed cells", f"{literal('report.json')} {literal('placed_cells')}", from_report("placed_cells", number))
    add("utilisation (%)", f"{literal('report.json')} {literal('utilisation_pct')}",
        from_report("utilisation_pct", lambda value: f"{value:.2f}"))
    add("die area at sign-off (um2)", f"{literal('report.json')} {literal('die_area_um2')}",
        from_report("die_area_um2", lambda value: number(value, 1)))
    return rows, not_read


def write_rst(path, inputs, rows, not_read):
    lines = [".. Generated by scripts/revision_cost.py (make revision-b-cost); do not edit.", "",
             "Revision B strip cost", "=====================", "",
             "The figures of the base and of revision B side by side, as their sign-off",
             "reports, flat timing runs, floorplan plans and global-route logs give them.",
             "Slack and skew are in ps. A figure that a report does not hold is marked",
             "as not measured and listed at the end.", "",
             "Inputs:", ""]
    for side, label in (("base", "base"), ("revb", "revision B")):
        item = inputs[side]
        name = item["report"].get("name")
        run = f" (sign-off run {literal(name)})" if isinstance(name, str) else ""
        lines.append(f"- {label}: {literal(item['report_path'])}{run}, {literal(item['flat'][0])}, "
                     f"{literal(item['plan']['path'])}, {literal(item['grt_path'])}")
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Figure", "     - Base", "     - Revision B", "     - Source"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines += ["", "Not read", "--------", ""]
    lines += [f"- {entry}" for entry in not_read] if not_read else ["Every figure above was read."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-report", required=True, help="the base top's sign-off report.json")
    parser.add_argument("--revb-report", required=True, help="revision B's sign-off report.json")
    parser.add_argument("--base-flat", required=True, help="the base's flat timing folder")
    parser.add_argument("--revb-flat", required=True, help="revision B's flat timing folder")
    parser.add_argument("--base-build", required=True, help="the base top's build folder")
    parser.add_argument("--revb-build", required=True, help="revision B's build folder")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        inputs = collect(args)
        rows, not_read = build_rows(inputs)
    except InputError as problem:
        print(f"revision_cost.py: {problem}", file=sys.stderr)
        return 1
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        write_rst(args.out, inputs, rows, not_read)
    except OSError as problem:
        print(f"revision_cost.py: cannot write {args.out}: {problem.strerror}", file=sys.stderr)
        return 1
    print(f"wrote {args.out}" + (f", {len(not_read)} figures not read" if not_read else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
