#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# GRIDS (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M6_PITCH = 0.064

# OUTLINE RULES
STRIP_FRACTION = 0.06             # of the base width, given up in revision B
TARGET_ASPECT = 1.2
ASPECT_TOLERANCE = 0.035
ASPECT_SPARE = 3 * 0.054          # revision B's width above its aspect bound, in case the strip grows
TRUNK_FILL = 0.75                 # of the corridor's usable M4 and M6 tracks
SRAM_CHANNEL_MIN = 14.0
CORE_INSET = 1.08
CHANNEL = 11.88                   # 220 sites, so that track snapping stays within 12 um
SOUTH_STRIP = 10.8
RESULT_PIN_SPAN = 80.0
CORRIDOR_GUARD = 8.1              # free rows along each lane edge of the corridor region

# SCAN BUFFER MACRO
SRAM_MASTER = "fakeram7_256x256"
SRAM_WIDTH = 33.25
SRAM_HEIGHT = 84.0

# PLANNED PARTITION OUTLINES, used when no view of a partition is given
PLANNED = {"ndt_lane": (148.0, 128.0), "ndt_frontend": (70.0, 70.0)}

# TRUNK ROUTING
ROUTER_DERATING = 0.25            # platform global-route adjustment on M2 to M7
M6_STRAP_WIDTH = 0.288
M6_STRAP_PITCH = 5.4              # one VDD and one VSS strap in each pitch
M6_WIRE_WIDTH = 0.032
M6_SPACING = 0.032
LANE_SHARED_PINS = re.compile(r"^(req_data|rst_n|scan_en|test_mode)(\[\d+\])?$")
LANE_CLOCK_PINS = {"core_clk"}

# POWER
SUPPLY = 0.7                      # typical corner, where static drop is judged
IR_PARTITION_PCT = 1.0
IR_TOP_PCT = 1.5
BUMP_PITCH = 40.0                 # between bumps of one rail, both directions
BUMP_PAD = 16.0
M9_WIDTH = 2.0
M9_PITCH = 8.0                    # one VDD and one VSS strap in each pitch
M8_WIDTH = 2.0
M8_PITCH = 6.0
M7_WIDTH = 0.544
M7_PITCH = 10.8


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def read_view(path, master):
    """Outline and signal pin names of a partition from its LEF or DEF, or
    its outline alone from the outline.mk of its floorplan."""
    text = Path(path).read_text()
    if path.endswith(".mk"):
        x0, y0, x1, y1 = map(float, re.search(r"DIE_AREA\s*=\s*(\S+) (\S+) (\S+) (\S+)", text).groups())
        return x1 - x0, y1 - y0, []
    if path.endswith(".def"):
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x0, y0, x1, y1 = map(float, re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
        pins = []
        for entry in pins_section.split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if found and not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                pins.append(found.group(1))
        return (x1 - x0) / units, (y1 - y0) / units, pins
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (master, master), text, re.S | re.M)
    if not macro:
        sys.exit(f"floorplan.py: {path} has no MACRO {master}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = []
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.S | re.M):
        if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
            pins.append(name)
    return width, height, pins


def trunk_wires(lane_pins):
    if not lane_pins:
        sys.exit("floorplan.py: the lane view has no pins to count the trunk from")
    shared = [pin for pin in lane_pins if LANE_SHARED_PINS.match(pin)]
    own = [pin for pin in lane_pins
           if pin not in shared and pin not in LANE_CLOCK_PINS]
    return len(shared), len(own), len(shared) + 4 * len(own)


def usable_tracks_per_um():
    raw = 1 / M4_PITCH + 1 / M6_PITCH
    reach = M6_STRAP_WIDTH / 2 + M6_SPACING + M6_WIRE_WIDTH / 2
    blocked = 2 * math.ceil(2 * reach / M6_PITCH) / M6_STRAP_PITCH
    return raw, blocked, (raw - blocked) * (1 - ROUTER_DERATING)


def plan(lane, frontend, revision):
    lane_width, lane_height, lane_pins = lane
    frontend_width, frontend_height, _ = frontend

    # CORRIDOR
    trunk_shared, trunk_own, trunk = trunk_wires(lane_pins)
    raw_tracks, blocked_tracks, tracks = usable_tracks_per_um()
    trunk_height = trunk / tracks
    corridor_target = trunk_height / TRUNK_FILL

    # OUTLINE
    # The keep-out is one eighth of the height, which therefore spans a
    # multiple of eight rows. The base width is the smallest that holds the
    # lane columns, the east column and the strip and keeps both revisions
    # within the aspect tolerance.
    eighth = 8 * ROW_HEIGHT
    height = snap_up((SOUTH_STRIP + 2 * lane_height + corridor_target) * 8 / 7, eighth)
    keepout = height / 8
    north_strip_bottom = height - keepout
    lane_x = [CORE_INSET, snap_up(CORE_INSET + lane_width + CHANNEL, SITE_WIDTH)]
    east_column = snap_up(lane_x[1] + lane_width + CHANNEL, SITE_WIDTH)
    east_need = max(frontend_width, 2 * SRAM_WIDTH + SRAM_CHANNEL_MIN)
    lowest = TARGET_ASPECT * (1 - ASPECT_TOLERANCE) * height
    highest = TARGET_ASPECT * (1 + ASPECT_TOLERANCE) * height
    width_a = snap_up(east_column + east_need + CORE_INSET, SITE_WIDTH)
    while True:
        strip = snap_up(STRIP_FRACTION * width_a, SITE_WIDTH)
        if width_a - strip >= east_column + east_need + CORE_INSET and width_a - strip >= lowest + ASPECT_SPARE:
            break
        width_a = round(width_a + SITE_WIDTH, 3)
    width = width_a if revision == "A" else width_a - strip
    shift = 0.0 if revision == "A" else strip

    # LANES
    south_y = SOUTH_STRIP
    north_y = snap_down(north_strip_bottom - lane_height, ROW_HEIGHT)
    corridor = (south_y + lane_height, north_y)
    partitions = {
        "u_lane0": ("ndt_lane", lane_x[0], north_y, "MX"),
        "u_lane1": ("ndt_lane", lane_x[1], north_y, "MX"),
        "u_lane2": ("ndt_lane", lane_x[0], south_y, "R0"),
        "u_lane3": ("ndt_lane", lane_x[1], south_y, "R0"),
    }

    # EAST COLUMN
    corridor_middle = (corridor[0] + corridor[1]) / 2
    frontend_y = snap_down(corridor_middle - frontend_height / 2, ROW_HEIGHT)
    partitions["u_frontend"] = ("ndt_frontend", east_column, frontend_y, "R0")
    macro_limit = width_a - strip - CORE_INSET       # inside the core of revision B
    sram_channel = snap_down(macro_limit - east_column - 2 * SRAM_WIDTH, SITE_WIDTH)
    sram_east_x = east_column + SRAM_WIDTH + sram_channel
    south_pair_y = SOUTH_STRIP
    north_pair_y = snap_down(north_strip_bottom - SRAM_HEIGHT, ROW_HEIGHT)
    srams = [
        (east_column, south_pair_y, "MY"),
        (sram_east_x, south_pair_y, "R0"),
        (east_column, north_pair_y, "MY"),
        (sram_east_x, north_pair_y, "R0"),
    ]

    # CHECKS
    corridor_height = corridor[1] - corridor[0]
    problems = []
    if corridor_height < trunk_height:
        problems.append(f"corridor {corridor_height:.2f} um is lower than the trunk's {trunk_height:.2f} um")
    if width_a > highest:
        problems.append(f"width {width_a:.3f} um is more than {highest:.3f} um for a height of {height:.3f} um")
    if frontend_y < south_pair_y + SRAM_HEIGHT or frontend_y + frontend_height > north_pair_y:
        problems.append("the front end overlaps a scan buffer pair")
    if frontend_width > macro_limit - east_column:
        problems.append("the front end reaches into the east strip")
    if sram_channel < SRAM_CHANNEL_MIN:
        problems.append("the scan buffer pair does not fit west of the east strip")
    if north_y + lane_height > north_strip_bottom + 1e-6:
        problems.append("the north lanes reach into the north strip")
    for aspect in (width_a / height, (width_a - strip) / height):
        if abs(aspect / TARGET_ASPECT - 1) > ASPECT_TOLERANCE:
            problems.append(f"aspect ratio {aspect:.3f} is more than 3.5% from {TARGET_ASPECT}")

    # PINS: edge, ports, first and last coordinate along the edge (um)
    lane_columns_end = lane_x[1] + lane_width
    middle_channel = (lane_x[0] + lane_width + lane_x[1]) / 2
    pin_groups = [
        ("east", "vox_*", SOUTH_STRIP, north_strip_bottom),
        ("west", "scan_*", corridor[0] + 1.0, corridor[1] - 1.0),
        ("north", "res_*", middle_channel - RESULT_PIN_SPAN / 2, middle_channel + RESULT_PIN_SPAN / 2),
        ("south", "map_*", lane_x[0] + 4.0, lane_columns_end - 4.0),
        ("south", "core_clk core_rst_n test_mode fabric_clk fabric_rst_n",
         lane_columns_end + 2.0, east_column - 2.0),
        ("south", "ahb_*", east_column + 2.0, macro_limit - 2.0),
    ]
    for edge, _, first, last in pin_groups:
        if edge != "east" and last > macro_limit:
            problems.append(f"{edge} pins reach into the east strip")
        if (edge == "north" and first < keepout) or (edge == "west" and last > north_strip_bottom):
            problems.append(f"{edge} pins reach the keep-out")
    if problems:
        sys.exit("floorplan.py: " + "; ".join(problems))

    # POWER
    bumps = []
    for rail, offset in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        y = offset
        while y < height - BUMP_PITCH / 4:
            x = offset
            while x < width_a - BUMP_PITCH / 4:
                bumps.append((rail, x, y))
                x += BUMP_PITCH
            y += BUMP_PITCH
    m9_offset = {"VDD": BUMP_PITCH / 2 % M9_PITCH, "VSS": (BUMP_PITCH / 2 % M9_PITCH + M9_PITCH / 2) % M9_PITCH}

    return {
        "revision": revision,
        "die": (0.0, 0.0, width, height),
        "core": (CORE_INSET, CORE_INSET, width - CORE_INSET, height - CORE_INSET),
        "width_a": width_a,
        "strip": strip,
        "shift": shift,
        "keepout": (0.0, north_strip_bottom, keepout, height),
        "corridor": (CORE_INSET, corridor[0], east_column, corridor[1]),
        "corridor_region": (CORE_INSET, corridor[0] + CORRIDOR_GUARD, east_column, corridor[1] - CORRIDOR_GUARD),
        "north_strip": (keepout, north_strip_bottom, width - CORE_INSET, height - CORE_INSET),
        "south_strip": (CORE_INSET, CORE_INSET, width - CORE_INSET, SOUTH_STRIP),
        "partitions": partitions,
        "srams": srams,
        "sram_channel": sram_channel,
        "east_column": east_column,
        "pin_groups": pin_groups,
        "lane": (lane_width, lane_height),
        "frontend": (frontend_width, frontend_height),
        "trunk": (trunk_shared, trunk_own, trunk),
        "tracks": (raw_tracks, blocked_tracks, tracks),
        "trunk_height": trunk_height,
        "bumps": bumps,
        "m9_offset": m9_offset,
    }


def write_tcl(result, path):
    box = lambda values: "{" + " ".join(f"{value:.3f}" for value in values) + "}"
    lines = ["# Generated by flow/ndt_engine/floorplan.py; do not edit.", ""]
    lines.append(f"set plan_revision {result['revision']}")
    lines.append(f"set plan_die {box(result['die'])}")
    lines.append(f"set plan_core {box(result['core'])}")
    lines.append(f"set plan_keepout {box(result['keepout'])}")
    lines.append(f"set plan_corridor {box(result['corridor'])}")
    lines.append(f"set plan_corridor_region {box(result['corridor_region'])}")
    lines.append(f"set plan_north_strip {box(result['north_strip'])}")
    lines.append(f"set plan_south_strip {box(result['south_strip'])}")
    lines.append("set plan_partitions {")
    for name, (master, x, y, orient) in result["partitions"].items():
        lines.append(f"    {name} {{{master} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("set plan_srams {")
    for x, y, orient in result["srams"]:
        lines.append(f"    {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("set plan_pins {")
    shift = result["shift"]
    for edge, pattern, first, last in result["pin_groups"]:
        lines.append(f"    {{{edge} {{{pattern}}} {first:.3f} {last:.3f}}}")
    lines.append("}")
    lines.append(f"set plan_m7 {{width {M7_WIDTH} pitch {M7_PITCH}}}")
    lines.append(f"set plan_m8 {{width {M8_WIDTH} pitch {M8_PITCH}}}")
    offsets = result["m9_offset"]
    lines.append(f"set plan_m9 {{width {M9_WIDTH} pitch {M9_PITCH} "
                 f"VDD {offsets['VDD']:.3f} VSS {offsets['VSS']:.3f}}}")
    lines.append("set plan_feed_points {")
    for rail, points in feed_points(result).items():
        coordinates = " ".join(f"{{{x:.3f} {y:.3f}}}" for x, y in points)
        lines.append(f"    {rail} {{{coordinates}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def feed_points(result):
    """Points on the M9 straps of each bump's rail under its pad."""
    points = {"VDD": [], "VSS": []}
    offsets = result["m9_offset"]
    width = result["die"][2]
    for rail, x, y in result["bumps"]:
        if x > width - BUMP_PAD / 2:
            continue
        strap = offsets[rail] + M9_PITCH * math.ceil((x - BUMP_PAD / 2 - offsets[rail]) / M9_PITCH)
        while strap <= x + BUMP_PAD / 2:
            for dy in (-BUMP_PAD / 4, BUMP_PAD / 4):
                points[rail].append((strap, y + dy))
            strap += M9_PITCH
    return points


def write_bumps(result, path):
    points = feed_points(result)
    lines = ["# Generated by flow/ndt_engine/floorplan.py; do not edit.", "", "[power]"]
    for rail in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[rail])
        lines.append(f"sources.{rail} = [{entries}]")

    # Revision B's own outline targets follow the base's width
    if result["revision"] == "B":
        width_a, height = result["width_a"], result["die"][3]
        width = result["die"][2]
        lines += ["", "[[goal]]", 'figure = "die_area_um2"', f"max = {math.ceil(width * height)}",
                  "", "[[goal]]", 'figure = "east_strip_um"', f'value = "{width_a:.3f} - die_width_um"',
                  f"min = {STRIP_FRACTION * width_a:.3f}",
                  "", "[[goal]]", 'figure = "aspect_ratio"', 'value = "die_width_um / die_height_um"',
                  f"min = {TARGET_ASPECT * (1 - ASPECT_TOLERANCE):.3f}",
                  f"max = {TARGET_ASPECT * (1 + ASPECT_TOLERANCE):.3f}"]
    Path(path).write_text("\n".join(lines) + "\n")


def report(result):
    width_a, strip = result["width_a"], result["strip"]
    height = result["die"][3]
    shared, own, trunk = result["trunk"]
    raw, blocked, tracks = result["tracks"]
    corridor = result["corridor"]
    print(f"revision {result['revision']}: die {result['die'][2]:.3f} x {height:.3f} um")
    print(f"aspect A {width_a / height:.4f}, B {(width_a - strip) / height:.4f}, strip {strip:.3f} um")
    print(f"keep-out {result['keepout'][2]:.3f} um square")
    print(f"lane {result['lane'][0]:.3f} x {result['lane'][1]:.3f}, front end "
          f"{result['frontend'][0]:.3f} x {result['frontend'][1]:.3f}")
    print(f"trunk {shared} shared + 4 x {own} own = {trunk} wires")
    print(f"tracks {raw:.2f} raw - {blocked:.2f} straps, x {1 - ROUTER_DERATING:.2f} = {tracks:.2f} a um")
    print(f"trunk height {result['trunk_height']:.2f} um, corridor {corridor[3] - corridor[1]:.2f} um "
          f"(y {corridor[1]:.2f} to {corridor[3]:.2f})")
    print(f"east column from x {result['east_column']:.3f}, scan buffer channel {result['sram_channel']:.3f} um")
    for name, (master, x, y, orient) in result["partitions"].items():
        print(f"{name:10} {master:12} {x:8.3f} {y:8.3f} {orient}")
    for index, (x, y, orient) in enumerate(result["srams"]):
        print(f"sram{index:<6} {SRAM_MASTER} {x:8.3f} {y:8.3f} {orient}")
    points = feed_points(result)
    on_die = [x for _, x, _ in result["bumps"] if x <= result["die"][2] - BUMP_PAD / 2]
    print(f"bumps {len(on_die)}, feed points VDD {len(points['VDD'])}, VSS {len(points['VSS'])}")
    print(f"IR budget: partition {IR_PARTITION_PCT}% ({SUPPLY * IR_PARTITION_PCT * 10:.1f} mV), "
          f"top {IR_TOP_PCT}% ({SUPPLY * IR_TOP_PCT * 10:.1f} mV)")


def main():
    parser = argparse.ArgumentParser(description="Floorplan of ndt_engine")
    parser.add_argument("--lane", help="LEF or DEF of ndt_lane")
    parser.add_argument("--frontend", help="LEF or DEF of ndt_frontend")
    parser.add_argument("--planned", action="store_true",
                        help="use the planned partition outlines (scratch runs only)")
    parser.add_argument("--revision", choices=("A", "B"), default="A")
    parser.add_argument("--tcl", help="plan for the flow hooks")
    parser.add_argument("--bumps", help="feed points for sign-off")
    args = parser.parse_args()

    if args.planned:
        lane_pins = (["req_valid", "req_credit", "lane_start", "lane_idle", "sum_read", "sum_valid",
                      "core_clk", "rst_n", "scan_en", "test_mode"]
                     + [f"req_data[{bit}]" for bit in range(640)]
                     + [f"sum_data[{bit}]" for bit in range(16)]
                     + [f"scan_in[{bit}]" for bit in range(4)]
                     + [f"scan_out[{bit}]" for bit in range(4)])
        lane = (*PLANNED["ndt_lane"], lane_pins)
        frontend = (*PLANNED["ndt_frontend"], [])
    elif args.lane and args.frontend:
        lane = read_view(args.lane, "ndt_lane")
        frontend = read_view(args.frontend, "ndt_frontend")
    else:
        parser.error("give --lane and --frontend, or --planned")

    result = plan(lane, frontend, args.revision)
    report(result)
    if args.tcl:
        write_tcl(result, args.tcl)
    if args.bumps:
        write_bumps(result, args.bumps)


if __name__ == "__main__":
    main()
