import argparse
import hashlib
import json
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (ASPECT_TARGET, ASPECT_TOLERANCE, Report, check_channels, is_supply,
                             pin_rect, read_pending, rect, side_of)

PARTITIONS = ("ndt_lane", "ndt_frontend")
STRIP_FRACTION = 0.06
EXACT_UM = 0.0005  # half a database unit


# DATABASES
def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None or block.getName() != "ndt_engine":
        return db, None
    return db, block


def find_master(db, name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master is not None:
            return master
    return None


def box_key(box):
    layer = box.getTechLayer()
    return (layer.getName() if layer is not None else "", box.xMin(), box.yMin(), box.xMax(), box.yMax())


def abstract(master):
    pins = []
    for mterm in master.getMTerms():
        shapes = sorted(box_key(box) for mpin in mterm.getMPins() for box in mpin.getGeometry())
        pins.append((mterm.getName(), mterm.getIoType(), mterm.getSigType(), tuple(shapes)))
    obstructions = sorted(box_key(box) for box in master.getObstructions())
    return master.getWidth(), master.getHeight(), tuple(sorted(pins)), tuple(obstructions)


def partition_insts(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS}


def ports(block, dbu):
    found = {}
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        shapes = sorted(box_key(box) for pin in bterm.getBPins() for box in pin.getBoxes())
        found[bterm.getName()] = (pin_rect(bterm, dbu), tuple(shapes))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# CHECKS
def check_abstracts(report, base_db, revision_db):
    problems = []
    for name in PARTITIONS:
        old = find_master(base_db, name)
        new = find_master(revision_db, name)
        if old is None or new is None:
            problems.append(f"{name} is missing from the {'base' if old is None else 'revision B'} database")
            continue
        old_view, new_view = abstract(old), abstract(new)
        if old_view[:2] != new_view[:2]:
            problems.append(f"{name} outline differs")
        elif old_view[2] != new_view[2]:
            changed = [pin[0] for pin, other in zip(old_view[2], new_view[2]) if pin != other]
            problems.append(f"{name} pins differ, first {changed[0] if changed else 'in count'}")
        elif old_view[3] != new_view[3]:
            problems.append(f"{name} obstructions differ")
    report.result("abstracts", not problems,
                  problems[0] if problems else "the lane and front-end abstracts in both databases are equal")


def check_partitions(report, base, revision):
    old = partition_insts(base)
    new = partition_insts(revision)
    problems = []
    moved = 0
    if not old:
        problems.append("the base has no partition instance")
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            problems.append(f"{name} is only in {'revision B' if name in new else 'the base'}")
            continue
        if old[name].getMaster().getName() != new[name].getMaster().getName():
            problems.append(f"{name} changed its master")
        if old[name].getOrient() != new[name].getOrient():
            problems.append(f"{name} turned from {old[name].getOrient()} to {new[name].getOrient()}")
        moved += old[name].getLocation() != new[name].getLocation()
    report.result("partitions", not problems,
                  f"{len(new)} partitions, {moved} moved" + (f", {problems[0]}" if problems else ", none turned"))


# A cell of the partitions is compared by the set of its shapes on each
# layer and of its instances, so a shape that a cell holds twice counts
# once. The layouts' merge writes the shapes of a via cell twice when the
# top's routing defines a via of the same name and geometry as a
# partition's: the base's merged layout of run engine-read-mux-rebuild holds
# every shape of VIA_via1_2_25812_18_1_717_36_36 twice, revision B's once
# (run engine-revb-hold-round). The masks are the same; a cell whose count
# of repeated shapes differs between the layouts is named in the result.
def cell_content(layout, cell):
    shapes = set()
    count = 0
    for index in layout.layer_indexes():
        info = str(layout.get_info(index))
        for shape in cell.shapes(index).each():
            shapes.add((info, str(shape)))
            count += 1
    instances = set()
    for inst in cell.each_inst():
        instances.add((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb,
                       str(inst.a), str(inst.b)))
    return shapes, instances, count - len(shapes)


def check_gds(report, base_path, revision_path):
    import klayout.db as kdb

    layouts = []
    for path in (base_path, revision_path):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    problems = []
    doubled = set()
    for name in PARTITIONS:
        cells = [layout.cell(name) for layout in layouts]
        if None in cells:
            problems.append(f"no cell {name} in {base_path if cells[0] is None else revision_path}")
            continue
        if cells[0].bbox().empty():
            problems.append(f"the cell {name} of the base is empty")
            continue
        names = [{layout.cell(index).name for index in cell.called_cells()} | {name}
                 for layout, cell in zip(layouts, cells)]
        if names[0] != names[1]:
            problems.append(f"the cells under {name} differ, first {sorted(names[0] ^ names[1])[0]}")
            continue
        for cell_name in sorted(names[0]):
            contents = [cell_content(layout, layout.cell(cell_name)) for layout in layouts]
            if contents[0][:2] != contents[1][:2]:
                problems.append(f"the cell {cell_name} under {name} differs")
                break
            if contents[0][2] != contents[1][2]:
                doubled.add(f"{cell_name} ({contents[0][2]} in the base, {contents[1][2]} in revision B)")
    note = f"; repeated shapes differ in {', '.join(sorted(doubled))}" if doubled else ""
    report.result("gds", not problems,
                  (problems[0] if problems else
                   "the partitions' cells and every cell under them hold the same shapes in both layouts") + note)


def check_partition_files(report, records, revision_record):
    recorded = {}
    problems = []
    for path in records:
        with open(path) as handle:
            inputs = json.load(handle).get("inputs", {})
        for name, digest in inputs.items():
            if not any(f"{partition}/" in name for partition in PARTITIONS):
                continue
            if recorded.get(name, digest) != digest:
                problems.append(f"{name} has two hashes in the base's records")
            recorded[name] = digest
    if not recorded:
        problems.append("the base's records name no partition file")
    for name, digest in sorted(recorded.items()):
        if not os.path.isfile(name):
            problems.append(f"{name} is missing")
        elif sha256(name) != digest:
            problems.append(f"{name} differs from the base's")
    compared = 0
    if revision_record is not None:
        with open(revision_record) as handle:
            inputs = json.load(handle).get("inputs", {})
        for name, digest in sorted(inputs.items()):
            if not any(f"{partition}/" in name for partition in PARTITIONS):
                continue
            compared += 1
            if name not in recorded:
                problems.append(f"revision B read {name}, which the base's records do not name")
            elif recorded[name] != digest:
                problems.append(f"revision B read {name} with another hash than the base")
        if not compared:
            problems.append("the record of revision B names no partition file")
    text = f"{len(recorded)} partition files as the base recorded them"
    if revision_record is not None:
        text += f", {compared} as revision B read them"
    report.result("records", not problems, text + (f", {problems[0]}" if problems else ""))


def check_outline(report, base, revision, dbu):
    old = rect(base.getDieArea(), dbu)
    new = rect(revision.getDieArea(), dbu)
    rows = list(revision.getRows())
    site = rows[0].getSite().getWidth() / dbu if rows else None
    problems = []
    if site is None:
        problems.append("revision B has no rows")
        strip = 0.0
    else:
        strip = math.ceil(STRIP_FRACTION * old.width() / site - 1e-6) * site
        if abs(new.x1 - (old.x1 - strip)) > EXACT_UM:
            problems.append(f"east edge at {new.x1:.3f} um, wanted {old.x1 - strip:.3f} um")
    for edge in ("x0", "y0", "y1"):
        if abs(getattr(new, edge) - getattr(old, edge)) > EXACT_UM:
            problems.append(f"die {edge} moved from {getattr(old, edge):.3f} to {getattr(new, edge):.3f} um")
    report.result("outline", not problems,
                  f"{new.width():.3f} x {new.height():.3f} um from {old.width():.3f} x {old.height():.3f} um, "
                  f"strip {old.width() - new.width():.3f} um" + (f", {problems[0]}" if problems else ""))
    return old, new


def check_pins(report, base, revision, old_die, new_die, dbu):
    old = ports(base, dbu)
    new = ports(revision, dbu)
    problems = [f"{name} is only in {'revision B' if name in new else 'the base'}"
                for name in sorted(set(old) ^ set(new))]
    kept = 0
    east = []
    for name, (box, shapes) in sorted(old.items()):
        side = side_of(box, old_die) if box else "unplaced"
        if side == "east":
            east.append(name)
        elif name in new:
            kept += 1
            if new[name][1] != shapes:
                problems.append(f"{name} on the {side} edge moved")
    report.result("pins", kept > 0 and not problems,
                  f"{kept} north, south and west pins in the base's places"
                  + (f", {problems[0]}" if problems else ""))

    # EAST EDGE
    problems = []
    old_order = sorted(east, key=lambda name: (old[name][0].y0, name))
    new_east = [name for name, (box, _) in new.items() if box and side_of(box, new_die) == "east"]
    new_order = sorted(new_east, key=lambda name: (new[name][0].y0, name))
    if old_order != new_order:
        first = next((pair for pair in zip(old_order, new_order) if pair[0] != pair[1]), ("count", "count"))
        problems.append(f"order differs, {first[0]} in the base where revision B has {first[1]}")
    shift = old_die.x1 - new_die.x1
    for name in old_order:
        if name not in new:
            continue
        before = [(layer, x0 - round(shift * dbu), y0, x1 - round(shift * dbu), y1)
                  for layer, x0, y0, x1, y1 in old[name][1]]
        if list(new[name][1]) != before:
            problems.append(f"{name} is not the base's pin moved {shift:.3f} um west")
            break
        if abs(new[name][0].x1 - new_die.x1) > EXACT_UM:
            problems.append(f"{name} is off the east edge")
            break
    report.result("east_pins", bool(old_order) and not problems,
                  f"{len(old_order)} east pins in the base's order and heights on the edge at x = {new_die.x1:.3f} um"
                  + (f", {problems[0]}" if problems else ""))


def keepout_shapes(block):
    shapes = {("placement",) + box_key(blockage.getBBox())[1:] for blockage in block.getBlockages()}
    shapes |= {box_key(obstruction.getBBox()) for obstruction in block.getObstructions()}
    return shapes


def check_keepout(report, base, revision):
    old = keepout_shapes(base)
    new = keepout_shapes(revision)
    problems = []
    if not old:
        problems.append("the base has no blockage")
    if old - new:
        problems.append(f"{len(old - new)} of the base's blockages are gone")
    if new - old:
        problems.append(f"{len(new - old)} blockages are new")
    layers = sorted({shape[0] for shape in old})
    report.result("keepout", not problems,
                  f"{len(old)} blockages ({', '.join(layers)}) in the base"
                  + (f", {problems[0]}" if problems else ", the same in revision B"))


def check_aspect(report, die):
    aspect = die.width() / die.height()
    limit = ASPECT_TARGET * ASPECT_TOLERANCE
    report.result("aspect", abs(aspect - ASPECT_TARGET) <= limit,
                  f"{die.width():.3f} / {die.height():.3f} um is {aspect:.4f}, target {ASPECT_TARGET} +- {limit:.3f}")


def check_revision_channels(report, revision, dbu):
    partitions = list(partition_insts(revision).values())
    lanes = [inst for inst in partitions if inst.getMaster().getName() == "ndt_lane"]
    macros = [inst for inst in revision.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() not in PARTITIONS]
    check_channels(report, revision, dbu, partitions, lanes, macros)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final database of the base")
    parser.add_argument("--revision-b", required=True, help="database of revision B")
    parser.add_argument("--base-gds", help="final layout of the base")
    parser.add_argument("--revision-b-gds", help="final layout of revision B")
    parser.add_argument("--record", action="append", default=[], help="report.json of a sign-off run of the base")
    parser.add_argument("--revision-b-record", help="report.json of revision B's sign-off run")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "signoff", "pending"))
    args = parser.parse_args()
    report = Report("ndt_engine", read_pending(args.pending), "revision-b")
    if bool(args.base_gds) != bool(args.revision_b_gds):
        parser.error("give both layouts or neither")

    inputs = [args.base, args.revision_b] + ([args.base_gds, args.revision_b_gds] if args.base_gds else [])
    inputs += args.record + ([args.revision_b_record] if args.revision_b_record else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        report.result("inputs", False, f"{missing[0]} not found")
        return report.finish()

    base_db, base = load(args.base)
    revision_db, revision = load(args.revision_b)
    if base is None or revision is None:
        report.result("database", False, f"{args.base if base is None else args.revision_b} holds no block ndt_engine")
        return report.finish()
    dbu = base.getDbUnitsPerMicron()
    if revision.getDbUnitsPerMicron() != dbu:
        report.result("database", False, "the databases have different units")
        return report.finish()

    check_abstracts(report, base_db, revision_db)
    check_partitions(report, base, revision)
    # A floorplan of revision B has no layout and no sign-off record yet
    if args.base_gds:
        check_gds(report, args.base_gds, args.revision_b_gds)
    else:
        print("not compared: gds (no layouts given)")
    if args.record:
        check_partition_files(report, args.record, args.revision_b_record)
    else:
        print("not compared: records (no sign-off records given)")
    old_die, new_die = check_outline(report, base, revision, dbu)
    check_pins(report, base, revision, old_die, new_die, dbu)
    check_keepout(report, base, revision)
    check_aspect(report, new_die)
    check_revision_channels(report, revision, dbu)
    return report.finish()


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"MISS    error        {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
