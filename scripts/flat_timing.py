import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import PENDING, ROOT, CheckError, Report, error  # noqa: E402

CHECK = "flat-timing"
TOP_CONFIG = "flow/ndt_engine/config.mk"
CORNER_LISTS = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
SUMMARY_KEYS = ["leaf_instances", "partitions", "spef_files", "spef_missing", "drivers", "unannotated_pct",
                "setup_wns_ns", "setup_tns_ns", "setup_failing_endpoints",
                "hold_wns_ns", "hold_tns_ns", "hold_failing_endpoints"]


# LIBERTY
# The lists are the platform's, as the top's flow configuration expands them
# (every Vt flavour that the flow uses), and the SRAM views are its
# ADDITIONAL_LIBS.
def liberty_files(corner):
    names = [CORNER_LISTS[corner], "ADDITIONAL_LIBS"]
    command = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={TOP_CONFIG}"] + [f"print-{name}" for name in names]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f"make could not print the Liberty lists: {run.stderr.strip()[-300:]}")
    files = []
    for name in names:
        match = re.search(rf"^{name}: (.*)$", run.stdout, re.M)
        if match is None or not match.group(1).split():
            raise CheckError(f"the flow configuration gives no {name}")
        files += match.group(1).split()
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing Liberty file {missing[0]}")
    return files


# SESSIONS
def run_session(args, mode, corner, liberty):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for name in ("summary.tsv", "timing.rpt", "clock_pins.tsv"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    environment = dict(os.environ)
    environment.update({
        "SIGNOFF_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBERTY": " ".join(liberty),
        "FLAT_SDC": os.path.abspath(args.sdc),
        "FLAT_TOP_RUN": os.path.abspath(args.top),
        "FLAT_OUT": os.path.abspath(folder),
        "FLAT_PARASITICS": "optional" if args.development else "required",
        "FLAT_UNANNOTATED_PCT": str(args.unannotated_pct),
        "FLAT_THREADS": str(args.threads),
    })
    for module, path in args.partition:
        environment[f"FLAT_RUN_{module}"] = os.path.abspath(path)
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as handle:
        run = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                             cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    return folder, log, run.returncode


def read_session(mode, corner, folder, log, status):
    with open(log) as handle:
        text = handle.read()
    errors = re.findall(r"^FLAT ERROR: (.*)$", text, re.M)
    if errors:
        raise CheckError(f"{mode} {corner}: {errors[0]} (log {log})")
    if status != 0 or f"FLAT DONE {mode} {corner}" not in text:
        raise CheckError(f"{mode} {corner}: sta ended with status {status} before its summary (log {log})")
    summary = {}
    path = os.path.join(folder, "summary.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"{mode} {corner}: missing file {path}")
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) == 2:
                summary[words[0]] = words[1]
    values = {}
    for key in SUMMARY_KEYS:
        try:
            values[key] = float(summary[key])
        except (KeyError, ValueError):
            raise CheckError(f"{mode} {corner}: {path} gives no number for {key}")
    report = os.path.join(folder, "timing.rpt")
    if not os.path.isfile(report):
        raise CheckError(f"{mode} {corner}: missing file {report}")
    with open(report) as handle:
        body = handle.read()
    for section in ("SETUP PATHS", "HOLD PATHS"):
        if section not in body:
            raise CheckError(f"{mode} {corner}: {report} has no {section} section")
    for side in ("max", "min"):
        if values[f"{'setup' if side == 'max' else 'hold'}_failing_endpoints"] > 0 and "VIOLATED" not in body:
            raise CheckError(f"{mode} {corner}: failing endpoints but no violated path in {report}")
    return values


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/ndt_engine", help="the top's sign-off run folder")
    parser.add_argument("--partition", nargs=2, action="append", metavar=("MODULE", "RUN"),
                        help="a partition's module and sign-off run folder")
    parser.add_argument("--mode", action="append", choices=("func", "shift"))
    parser.add_argument("--corner", action="append", choices=sorted(CORNER_LISTS))
    parser.add_argument("--development", action="store_true",
                        help="time databases without SPEF or clock tree, with ideal clocks")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "ndt_engine.sdc"))
    parser.add_argument("--unannotated-pct", type=float, default=0.5)
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--check", default=CHECK, help="the check's name in the report and in signoff/pending")
    args = parser.parse_args()
    args.partition = args.partition or [("ndt_lane", "build/signoff/ndt_lane"),
                                        ("ndt_frontend", "build/signoff/ndt_frontend")]
    modes = args.mode or ["func", "shift"]
    corners = args.corner or ["SS", "TT", "FF"]
    report = Report(args.check, args.pending)

    try:
        for folder in [args.top] + [path for _, path in args.partition]:
            if not os.path.isdir(folder):
                raise CheckError(f"missing run folder {folder}")
        libraries = {corner: liberty_files(corner) for corner in corners}
    except CheckError as problem:
        return error(args.check, str(problem))

    sessions = [(mode, corner) for mode in modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, mode, corner, libraries[corner]): (mode, corner)
                   for mode, corner in sessions}
        outcomes = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}

    results = {}
    problems = []
    for mode, corner in sessions:
        try:
            results[(mode, corner)] = read_session(mode, corner, *outcomes[(mode, corner)])
        except CheckError as problem:
            problems.append(str(problem))

    # SUMMARY TABLE
    lines = ["mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing  unannotated",
             "               (ns)       (ns)                 (ns)       (ns)               (%)"]
    for (mode, corner), values in results.items():
        lines.append(f"{mode:6s} {corner:6s} {values['setup_wns_ns']:9.4f} {values['setup_tns_ns']:10.4f} "
                     f"{values['setup_failing_endpoints']:8.0f} {values['hold_wns_ns']:10.4f} "
                     f"{values['hold_tns_ns']:10.4f} {values['hold_failing_endpoints']:8.0f} "
                     f"{values['unannotated_pct']:12.3f}")
    table = "\n".join(lines)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(table + "\n")
    print(table, flush=True)

    if problems:
        for problem in problems:
            error(args.check, problem)
        return 2

    for (mode, corner), values in results.items():
        for side in ("setup", "hold"):
            worst = values[f"{side}_wns_ns"]
            report.result(f"{mode}/{corner}/{side}", worst >= 0,
                          f"WNS {worst:.4f} ns, TNS {values[f'{side}_tns_ns']:.4f} ns, "
                          f"{values[f'{side}_failing_endpoints']:.0f} failing endpoints")
        if values["spef_missing"]:
            report.result(f"{mode}/{corner}/parasitics", False,
                          f"{values['spef_missing']:.0f} SPEF files missing, timed without their wires")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
