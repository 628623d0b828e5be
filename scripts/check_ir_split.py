import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import PENDING, ROOT, CheckError, Report, error, read_toml  # noqa: E402

CHECK = "ir-split"
TOP = "ndt_engine"
PARTITIONS = ("ndt_lane", "ndt_frontend")
NETS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.eE+-]+)\), ([0-9.eE+-]+) mV at ")


# LIMITS
# Each level's share is the ir_drop_pct of its locked limits, and the rail's
# whole budget is the top's share plus a partition's.
def drop_limit(level):
    limits = read_toml(os.path.join(ROOT, "signoff", f"{level}.limits.toml"))
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"signoff/{level}.limits.toml gives no [limits] ir_drop_pct")


# SIGN-OFF REPORTS
def level_drops(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        try:
            checks = json.load(handle)["checks"]
        except (ValueError, KeyError):
            raise CheckError(f"{path} holds no checks")
    if "ir" not in checks or not checks["ir"].get("items"):
        raise CheckError(f"{path} has no ir section, so the run did not judge IR drop")
    drops = {}
    for item in checks["ir"]["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if match is None:
            raise CheckError(f"{path}: ir item {name} reads '{item.get('text', '')}', not a drop")
        percent, _, millivolts = (float(value) for value in match.groups())
        if percent <= 0:
            raise CheckError(f"{path}: ir item {name} gives no drop")
        drops[name[len("drop/"):]] = {"pct": percent, "mv": millivolts, "volts": millivolts / percent / 10.0}
    missing = [net for net in NETS if net not in drops]
    if missing:
        raise CheckError(f"{path}: ir has no drop/{missing[0]}")
    return drops


# The top's drop at a partition is the worst at that instance's own supply
# pins in the top's voltage map.
def pin_drops(run, net, volts, instances):
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    worst = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or not {"Instance", "Terminal", "Voltage"} <= set(rows.fieldnames):
            raise CheckError(f"{path} has no Instance, Terminal and Voltage columns")
        for row in rows:
            if row["Instance"] not in instances:
                continue
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            worst[row["Instance"]] = max(worst.get(row["Instance"], 0.0), drop)
    return worst


def partition_instances(run):
    path = os.path.join(run, "layout", "final.v")
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    found = {}
    pattern = re.compile(r"^\s*(" + "|".join(PARTITIONS) + r")\s+(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match.group(2)] = match.group(1)
    if set(found.values()) != set(PARTITIONS):
        raise CheckError(f"{path} instantiates {sorted(set(found.values()))}, wanted {list(PARTITIONS)}")
    return found


# MAIN
def main():
    parser = argparse.ArgumentParser()
    for level in (TOP,) + PARTITIONS:
        parser.add_argument(f"--{level}", default=f"build/signoff/{level}", help=f"sign-off run folder of {level}")
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--check", default=CHECK, help="the check's name in the report and in signoff/pending")
    args = parser.parse_args()
    report = Report(args.check, args.pending)

    try:
        limits = {level: drop_limit(level) for level in (TOP,) + PARTITIONS}
        drops = {level: level_drops(getattr(args, level)) for level in (TOP,) + PARTITIONS}
        top_run = getattr(args, TOP)
        instances = partition_instances(top_run)
        at_pins = {net: pin_drops(top_run, net, drops[TOP][net]["volts"], instances) for net in NETS}
    except CheckError as problem:
        return error(args.check, str(problem))

    for net in NETS:
        volts = drops[TOP][net]["volts"]
        for instance, module in sorted(instances.items()):
            inside = drops[module][net]["pct"]
            if instance in at_pins[net]:
                outside = 100.0 * at_pins[net][instance] / volts
                source = "at its pins"
            else:
                outside = drops[TOP][net]["pct"]
                source = "the top's worst, no pin of it in the voltage map"
            total = outside + inside
            budget = limits[TOP] + limits[module]
            share = 100.0 * outside / total if total else 0.0
            text = (f"{total:.3f}% ({total * volts * 10:.2f} mV) of at most {budget:.1f}%: top grid {outside:.3f}% "
                    f"({source}, at most {limits[TOP]:.1f}%), inside {inside:.3f}% (at most {limits[module]:.1f}%), "
                    f"top share {share:.0f}%")
            passed = total <= budget and outside <= limits[TOP] and inside <= limits[module]
            report.result(f"{net}/{instance}", passed, text)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
