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
def build(path, macro_x_um, macro_y_um):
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
    macro.setOrient("R0")
    macro.setLocation(int(macro_x_um * dbu), int(macro_y_um * dbu))
    macro.setPlacementStatus("FIRM")
    odb.write_db(db, path)


# CHECK
def keepout_line(database):
    script = os.path.join(ROOT, "scripts", "check_floorplan.py")
    run = subprocess.run(["openroad", "-python", "-no_splash", script, "ndt_engine", database],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    line = next((line for line in run.stdout.splitlines() if line.split()[1:2] == ["keepout"]), "")
    return run.returncode, line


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

print("\n".join(failures) if failures else "check_floorplan.py fails on a macro inside the keep-out")
sys.stdout.flush()
os._exit(1 if failures else 0)
