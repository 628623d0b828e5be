import hashlib
import json
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb
import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
SCRATCH = tempfile.mkdtemp(prefix="ndt_revision_b_")

# TINY TOP
# Two lanes and a front end in a row with 11 um channels, a pin on each
# edge and a keep-out at the northwest corner. The base is 2,364 sites
# wide, so revision B loses 142 sites and keeps 1.2:1 at 100 um high.
SITE_UM = 0.054
HEIGHT_UM = 100.0
BASE_WIDTH_UM = 2364 * SITE_UM
STRIP_UM = 142 * SITE_UM
LANE = (40.0, 50.0)
FRONTEND = (10.0, 30.0)
PLACES = {"u_lane0": ("ndt_lane", 2.0, 20.0, "R0"),
          "u_lane1": ("ndt_lane", 53.0, 20.0, "R0"),
          "u_frontend": ("ndt_frontend", 104.0, 30.0, "R0")}
PINS = {"res_valid": ("north", 60.0), "map_valid": ("south", 60.0), "scan_en": ("west", 50.0),
        "vox_valid": ("east", 40.0), "vox_ready": ("east", 60.0)}
KEEPOUT_UM = HEIGHT_UM / 8


def write_partition_lef(path, lane_pin_y=10.0):
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for name, (width, height), pin_y in (("ndt_lane", LANE, lane_pin_y), ("ndt_frontend", FRONTEND, 5.0)):
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;",
                  "  PIN req_valid", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT 0 {pin_y} 0.5 {pin_y + 0.024} ;", "    END",
                  "  END req_valid", "  OBS", "    LAYER M1 ;", f"      RECT 0 0 {width} {height} ;", "  END",
                  f"END {name}"]
    lines.append("END LIBRARY")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(path, width_um=BASE_WIDTH_UM, lef=None, places=None, pins=None, keepout_x_um=0.0):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM, "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "asap7sc7p5t_28_R_1x_220121a.lef"))
    odb.read_lef(db, lef or BASE_LEF)
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    scale = lambda value: int(round(value * dbu))
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "ndt_engine")
    block.setDieArea(odb.Rect(0, 0, scale(width_um), scale(HEIGHT_UM)))
    block.setCoreArea(odb.Rect(scale(1.08), scale(1.08), scale(width_um - 1.08), scale(HEIGHT_UM - 1.08)))
    site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
    count = (scale(width_um - 2.16)) // site.getWidth()
    for index in range(scale(HEIGHT_UM - 2.16) // site.getHeight()):
        odb.dbRow_create(block, f"row_{index}", site, scale(1.08), scale(1.08) + index * site.getHeight(),
                         "R0" if index % 2 == 0 else "MX", "HORIZONTAL", count, site.getWidth())

    # PARTITIONS
    for name, (master, x, y, orient) in (places or PLACES).items():
        inst = odb.dbInst_create(block, db.findMaster(master), name)
        inst.setOrient(orient)
        inst.setLocation(scale(x), scale(y))
        inst.setPlacementStatus("LOCKED")

    # PINS
    for name, (edge, along) in (pins or PINS).items():
        bterm = odb.dbBTerm_create(odb.dbNet_create(block, name), name)
        bterm.setIoType("INPUT")
        bpin = odb.dbBPin_create(bterm)
        layer = tech.findLayer("M4" if edge in ("east", "west") else "M5")
        depth, half = scale(0.5), scale(0.012)
        if edge == "east":
            box = (scale(width_um) - depth, scale(along) - half, scale(width_um), scale(along) + half)
        elif edge == "west":
            box = (0, scale(along) - half, depth, scale(along) + half)
        elif edge == "north":
            box = (scale(along) - half, scale(HEIGHT_UM) - depth, scale(along) + half, scale(HEIGHT_UM))
        else:
            box = (scale(along) - half, 0, scale(along) + half, depth)
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("PLACED")

    # KEEP-OUT
    keepout = (scale(keepout_x_um), scale(HEIGHT_UM - KEEPOUT_UM), scale(keepout_x_um + KEEPOUT_UM), scale(HEIGHT_UM))
    odb.dbBlockage_create(block, *keepout)
    odb.dbObstruction_create(block, tech.findLayer("M1"), *keepout)
    odb.write_db(db, path)


def write_gds(path, width_um, lane_box_um=(0.0, 0.0, 40.0, 50.0)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    layer = layout.layer(10, 0)
    lane = layout.create_cell("ndt_lane")
    lane.shapes(layer).insert(kdb.DBox(*lane_box_um))
    frontend = layout.create_cell("ndt_frontend")
    frontend.shapes(layer).insert(kdb.DBox(0, 0, *FRONTEND))
    top = layout.create_cell("ndt_engine")
    top.shapes(layer).insert(kdb.DBox(0, 0, width_um, HEIGHT_UM))
    for name, (master, x, y, _) in PLACES.items():
        cell = lane if master == "ndt_lane" else frontend
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))
    layout.write(path)


# CHECK
def run(revision, *extra, base=None):
    script = os.path.join(ROOT, "scripts", "check_revision_b.py")
    command = ["openroad", "-python", "-no_splash", script, "--base", base or BASE, "--revision-b", revision,
               "--pending", os.devnull, *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    print(result.stdout, end="")
    return result.returncode, result.stdout.splitlines()


def verdict(lines, check):
    line = next((line for line in lines if line.split()[1:2] == [check]), "")
    return line.split()[0] if line else "absent"


def path(name):
    return os.path.join(SCRATCH, name)


BASE_LEF = path("partitions.lef")
write_partition_lef(BASE_LEF)
BASE = path("base.odb")
build(BASE)
REVISION_WIDTH_UM = BASE_WIDTH_UM - STRIP_UM

# CASES: file name, how it differs from a good revision B, the check that must miss
cases = []

clean = path("clean.odb")
build(clean, REVISION_WIDTH_UM)

moved_north = path("north_moved.odb")
build(moved_north, REVISION_WIDTH_UM, pins={**PINS, "res_valid": ("north", 61.0)})
cases.append((moved_north, "a north pin 1 um east of its base place", "pins"))

swapped = path("east_swapped.odb")
build(swapped, REVISION_WIDTH_UM, pins={**PINS, "vox_valid": ("east", 60.0), "vox_ready": ("east", 40.0)})
cases.append((swapped, "two east pins in swapped order", "east_pins"))

lowered = path("east_lowered.odb")
build(lowered, REVISION_WIDTH_UM, pins={**PINS, "vox_valid": ("east", 39.0)})
cases.append((lowered, "an east pin 1 um lower than in the base", "east_pins"))

turned = path("turned.odb")
build(turned, REVISION_WIDTH_UM, places={**PLACES, "u_frontend": ("ndt_frontend", 104.0, 30.0, "MY")})
cases.append((turned, "the front end mirrored", "partitions"))

wide = path("wide_channel.odb")
build(wide, REVISION_WIDTH_UM, places={**PLACES, "u_frontend": ("ndt_frontend", 106.0, 30.0, "R0")})
cases.append((wide, "a 13 um channel", "channels"))

moved_keepout = path("keepout_moved.odb")
build(moved_keepout, REVISION_WIDTH_UM, keepout_x_um=1.0)
cases.append((moved_keepout, "the keep-out 1 um east", "keepout"))

narrow = path("narrow.odb")
build(narrow, REVISION_WIDTH_UM - 5.0)
cases.append((narrow, "a die 5 um narrower than the strip asks", "aspect"))
cases.append((narrow, "a die 5 um narrower than the strip asks", "outline"))

changed_lef = path("changed.lef")
write_partition_lef(changed_lef, lane_pin_y=12.0)
changed_abstract = path("abstract_changed.odb")
build(changed_abstract, REVISION_WIDTH_UM, lef=changed_lef)
cases.append((changed_abstract, "a lane abstract with one pin moved", "abstracts"))

failures = []
status, lines = run(clean)
if status != 0 or any(line.startswith("MISS") for line in lines):
    failures.append("a good revision B was not passed")
for database, what, check in cases:
    status, lines = run(database)
    if status == 0 or verdict(lines, check) != "MISS":
        failures.append(f"{what} was not reported by {check}")

# LAYOUTS
base_gds = path("base.gds")
good_gds = path("revision_b.gds")
bad_gds = path("revision_b_lane_changed.gds")
write_gds(base_gds, BASE_WIDTH_UM)
write_gds(good_gds, REVISION_WIDTH_UM)
write_gds(bad_gds, REVISION_WIDTH_UM, lane_box_um=(0.0, 0.0, 40.0, 49.0))
status, lines = run(clean, "--base-gds", base_gds, "--revision-b-gds", good_gds)
if status != 0 or verdict(lines, "gds") != "PASS":
    failures.append("equal partition layouts were not passed")
status, lines = run(clean, "--base-gds", base_gds, "--revision-b-gds", bad_gds)
if status == 0 or verdict(lines, "gds") != "MISS":
    failures.append("a lane layout 1 um lower was not reported by gds")

# SIGN-OFF RECORDS
# A record names a partition file with its hash. The file changes after
# the base's record, and revision B's record names the changed file.
views = path("views/ndt_lane")
os.makedirs(views)
view = os.path.join(views, "ndt_lane.lef")
with open(view, "w") as handle:
    handle.write("MACRO ndt_lane\n")
digest = hashlib.sha256(open(view, "rb").read()).hexdigest()
base_record = path("base_report.json")
with open(base_record, "w") as handle:
    json.dump({"inputs": {view: digest}}, handle)
revision_record = path("revision_b_report.json")
with open(revision_record, "w") as handle:
    json.dump({"inputs": {view: digest}}, handle)
status, lines = run(clean, "--record", base_record, "--revision-b-record", revision_record)
if status != 0 or verdict(lines, "records") != "PASS":
    failures.append("partition files equal to the base's record were not passed")
with open(view, "a") as handle:
    handle.write("  SIZE 1 BY 1 ;\n")
with open(revision_record, "w") as handle:
    json.dump({"inputs": {view: hashlib.sha256(open(view, "rb").read()).hexdigest()}}, handle)
status, lines = run(clean, "--record", base_record, "--revision-b-record", revision_record)
if status == 0 or verdict(lines, "records") != "MISS":
    failures.append("a partition abstract changed after the base's record was not reported by records")

# INPUTS THAT CANNOT BE READ
status, lines = run(path("missing.odb"))
if status == 0 or verdict(lines, "inputs") != "MISS":
    failures.append("a missing database did not fail")
not_a_database = path("not_a_database.odb")
with open(not_a_database, "w") as handle:
    handle.write("not a database\n")
status, lines = run(not_a_database)
if status == 0:
    failures.append("an unreadable database did not fail")

print("\n".join(failures) if failures else
      f"check_revision_b.py passes a good revision B and fails on {len(cases)} bad floorplans, "
      "a changed partition layout, a changed partition file and unreadable inputs")
sys.stdout.flush()
os._exit(1 if failures else 0)
