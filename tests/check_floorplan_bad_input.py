import os
import subprocess
import sys
import tempfile

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
DIE_WIDTH_UM = 240.0
DIE_HEIGHT_UM = 200.0


# TINY TOP
def build(path, macro_x_um, macro_y_um, partner_gap_um=None):
    db = odb.dbDatabase.create()
    tech_lib = odb.read_lef(db, os.path.join(PLATFORM, "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "asap7sc7p5t_28_R_1x_220121a.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "fakeram7_256x256.lef"))
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "ndt_engine")
    block.setDieArea(odb.Rect(0, 0, int(DIE_WIDTH_UM * dbu), int(DIE_HEIGHT_UM * dbu)))

    site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
    for index in range(int((DIE_HEIGHT_UM - 4) * dbu) // site.getHeight()):
        y = 2 * dbu + index * site.getHeight()
        count = int((DIE_WIDTH_UM - 4) * dbu) // site.getWidth()
        orient = "R0" if index % 2 == 0 else "MX"
        odb.dbRow_create(block, f"row_{index}", site, 2 * dbu, y, orient, "HORIZONTAL", count, site.getWidth())
    block.setCoreArea(odb.Rect(2 * dbu, 2 * dbu, int((DIE_WIDTH_UM - 2) * dbu), int((DIE_HEIGHT_UM - 2) * dbu)))

    master = db.findMaster("fakeram7_256x256")
    macro = odb.dbInst_create(block, master, "u_scan_buffer_0")
    macro.setOrient("R0" if partner_gap_um is None else "MY")
    macro.setLocation(int(macro_x_um * dbu), int(macro_y_um * dbu))
    macro.setPlacementStatus("FIRM")

    # A mirrored partner east of the macro, pins facing across the gap
    if partner_gap_um is not None:
        partner = odb.dbInst_create(block, master, "u_scan_buffer_1")
        partner.setOrient("R0")
        partner.setLocation(macro.getBBox().xMax() + int(partner_gap_um * dbu), int(macro_y_um * dbu))
        partner.setPlacementStatus("FIRM")
    odb.write_db(db, path)


# TINY PARTITION
# Buffers up to the wanted share of the core, and fill in the rest of the
# rows, as a routed database has it.
def build_partition(path, utilization_pct):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM, "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "asap7sc7p5t_28_R_1x_220121a.lef"))
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "ndt_frontend")
    size = int(40 * dbu)
    block.setDieArea(odb.Rect(0, 0, size, size))
    block.setCoreArea(odb.Rect(dbu, dbu, size - dbu, size - dbu))
    site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
    rows = (size - 2 * dbu) // site.getHeight()
    count = (size - 2 * dbu) // site.getWidth()
    buffer = db.findMaster("BUFx2_ASAP7_75t_R")
    filler = db.findMaster("FILLER_ASAP7_75t_R")
    core_area = (size - 2 * dbu) ** 2
    wanted = int(utilization_pct / 100 * core_area / (buffer.getWidth() * buffer.getHeight()))
    placed = 0
    for index in range(rows):
        y = dbu + index * site.getHeight()
        odb.dbRow_create(block, f"row_{index}", site, dbu, y, "R0" if index % 2 == 0 else "MX",
                         "HORIZONTAL", count, site.getWidth())
        x = dbu
        while x + filler.getWidth() <= size - dbu:
            master = buffer if placed < wanted and x + buffer.getWidth() <= size - dbu else filler
            inst = odb.dbInst_create(block, master, f"cell_{index}_{x}")
            inst.setOrient("R0" if index % 2 == 0 else "MX")
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            placed += master is buffer
            x += master.getWidth()
    odb.write_db(db, path)


# TINY CORRIDOR
# Four lanes of a block made up here, with every pair-bus bit driven by a
# flop through a buffer to the east lanes and on through an inverter to the
# west lanes, so each trunk reaches the lane pins as two nets.
TRUNK_BITS = 256
LANE_WIDTH_UM = 100.0
LANE_HEIGHT_UM = 80.0


def lane_lef(path):
    pins = []
    for bit in range(TRUNK_BITS):
        x = 2.0 + 0.3 * bit
        pins.append(f"  PIN req_data[{bit}]\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
                    f"        RECT {x:.3f} {LANE_HEIGHT_UM - 0.2:.3f} {x + 0.024:.3f} {LANE_HEIGHT_UM:.3f} ;\n"
                    f"    END\n  END req_data[{bit}]\n")
    with open(path, "w") as handle:
        handle.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n'
                     f"MACRO ndt_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {LANE_WIDTH_UM} BY {LANE_HEIGHT_UM} ;\n"
                     + "".join(pins) + "END ndt_lane\nEND LIBRARY\n")


def build_corridor(path, lef, gap_um):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM, "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "asap7sc7p5t_28_R_1x_220121a.lef"))
    odb.read_lef(db, lef)
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "ndt_engine")
    block.setDieArea(odb.Rect(0, 0, int(DIE_WIDTH_UM * dbu), int(DIE_HEIGHT_UM * dbu)))
    site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
    odb.dbRow_create(block, "row_0", site, 2 * dbu, 2 * dbu, "R0", "HORIZONTAL",
                     int((DIE_WIDTH_UM - 4) * dbu) // site.getWidth(), site.getWidth())

    lane = db.findMaster("ndt_lane")
    lanes = {}
    for name, x_um, y_um, orient in (("u_lane2", 10.0, 10.0, "R0"), ("u_lane3", 120.0, 10.0, "R0"),
                                     ("u_lane0", 10.0, 10.0 + LANE_HEIGHT_UM + gap_um, "MX"),
                                     ("u_lane1", 120.0, 10.0 + LANE_HEIGHT_UM + gap_um, "MX")):
        inst = odb.dbInst_create(block, lane, name)
        inst.setOrient(orient)
        inst.setLocation(int(x_um * dbu), int(y_um * dbu))
        inst.setPlacementStatus("FIRM")
        lanes[name] = inst

    flop = db.findMaster("DFFHQNx1_ASAP7_75t_R")
    buffer = db.findMaster("BUFx2_ASAP7_75t_R")
    inverter = db.findMaster("INVx1_ASAP7_75t_R")
    for bit in range(TRUNK_BITS):
        root = odb.dbNet_create(block, f"lane_data_{bit}")
        east = odb.dbNet_create(block, f"lane_data_{bit}_east")
        west = odb.dbNet_create(block, f"lane_data_{bit}_west")
        odb.dbInst_create(block, flop, f"lane_data_reg_{bit}").findITerm("QN").connect(root)
        repeater = odb.dbInst_create(block, buffer, f"east_repeater_{bit}")
        repeater.findITerm("A").connect(root)
        repeater.findITerm("Y").connect(east)
        repeater = odb.dbInst_create(block, inverter, f"west_repeater_{bit}")
        repeater.findITerm("A").connect(east)
        repeater.findITerm("Y").connect(west)
        for name, net in (("u_lane1", east), ("u_lane3", east), ("u_lane0", west), ("u_lane2", west)):
            lanes[name].findITerm(f"req_data[{bit}]").connect(net)
    odb.write_db(db, path)


# CHECK
def check_line(database, check, level="ndt_engine"):
    script = os.path.join(ROOT, "scripts", "check_floorplan.py")
    run = subprocess.run(["openroad", "-python", "-no_splash", script, level, database, "--pending", os.devnull],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    line = next((line for line in run.stdout.splitlines() if line.split()[1:2] == [check]), "")
    return run.returncode, line


def keepout_line(database):
    return check_line(database, "keepout")


scratch = tempfile.mkdtemp(prefix="ndt_floorplan_")
clean = os.path.join(scratch, "clean.odb")
bad = os.path.join(scratch, "keepout.odb")
build(clean, 120.0, 40.0)
build(bad, 2.0, DIE_HEIGHT_UM - 90.0)

status, line = keepout_line(clean)
failures = [] if line.startswith("PASS") else ["the macro clear of the keep-out was not passed"]
status, line = keepout_line(bad)
if status == 0:
    failures.append("the script exited 0 on a macro inside the keep-out")
if not line.startswith("MISS"):
    failures.append("the keep-out check did not report the macro")

# PAIR CHANNEL
wide = os.path.join(scratch, "pair_wide.odb")
narrow = os.path.join(scratch, "pair_narrow.odb")
build(wide, 120.0, 40.0, partner_gap_um=20.0)
build(narrow, 120.0, 40.0, partner_gap_um=8.0)
status, line = check_line(wide, "pair_channel")
if not line.startswith("PASS"):
    failures.append("a 20 um channel between a mirrored pair was not passed")
status, line = check_line(narrow, "pair_channel")
if status == 0 or not line.startswith("MISS"):
    failures.append("an 8 um channel between a mirrored pair was not reported")

# UTILIZATION
on_target = os.path.join(scratch, "utilization_52.odb")
sparse = os.path.join(scratch, "utilization_40.odb")
build_partition(on_target, 52.0)
build_partition(sparse, 40.0)
status, line = check_line(on_target, "utilization", "ndt_frontend")
if not line.startswith("PASS"):
    failures.append("a filled partition at 52% was not passed")
status, line = check_line(sparse, "utilization", "ndt_frontend")
if status == 0 or not line.startswith("MISS"):
    failures.append("a filled partition at 40% was not reported")

# CORRIDOR
# 256 trunks need 10 um of corridor, and their 512 nets at the lane pins
# would need 20.
lef = os.path.join(scratch, "ndt_lane.lef")
lane_lef(lef)
roomy = os.path.join(scratch, "corridor_15.odb")
tight = os.path.join(scratch, "corridor_6.odb")
build_corridor(roomy, lef, 15.0)
build_corridor(tight, lef, 6.0)
status, line = check_line(roomy, "corridor")
if not line.startswith("PASS") or f"{TRUNK_BITS} trunks" not in line:
    failures.append("a 15 um corridor for 256 repeated trunks was not passed with 256 trunks")
status, line = check_line(tight, "corridor")
if status == 0 or not line.startswith("MISS"):
    failures.append("a 6 um corridor for 256 trunks was not reported")

print("\n".join(failures) if failures else
      "check_floorplan.py fails on a macro inside the keep-out, a narrow pair channel, a sparse partition "
      "and a corridor too low for its trunks")
sys.stdout.flush()
os._exit(1 if failures else 0)
