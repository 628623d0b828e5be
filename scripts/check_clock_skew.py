import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import PENDING, ROOT, CheckError, Report, clock_period_ns, error, read_toml  # noqa: E402
from flat_timing import liberty_files  # noqa: E402

CHECK = "clock-skew"
TOP = "ndt_engine"
PARTITIONS = ("ndt_lane", "ndt_frontend")
CLOCK = "core_clk"

# Port registers of one level must lie within 5% of the period or 30 ps of
# their mean arrival, whichever is larger. Across a partition boundary both
# sides count their budgets from their own mean, so the same bar holds
# between the top's mean and each partition's.
SKEW_FRACTION = 0.05
SKEW_FLOOR_NS = 0.030

# INSERTION INSIDE A PARTITION
# The partition's sign-off mean counts the BUFx2 that its SDC puts on
# core_clk, about 50 ps at the slow corner with its slow edge, while in the
# flat run the top's tree drives that pin. Each partition is therefore timed
# again from the netlist and SPEF that the flat run reads, with its own SDC
# but without a driving cell on the clock port, and the mean comes from the
# same mean_clock_arrival that sign-off uses.
INSIDE_TCL = r"""
proc fail {text} {
    puts "SKEW ERROR: $text"
    exit 1
}
foreach name {SKEW_LIBERTY SKEW_NETLIST SKEW_MODULE SKEW_SPEF SKEW_SDC SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
}
foreach path [concat $::env(SKEW_LIBERTY) [list $::env(SKEW_NETLIST) $::env(SKEW_SPEF) $::env(SKEW_SDC)]] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}
foreach library $::env(SKEW_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(SKEW_NETLIST)
if {[catch {link_design $::env(SKEW_MODULE)} message]} {
    fail "link_design: $message"
}
if {[catch {read_spef $::env(SKEW_SPEF)} message] || $message eq "0"} {
    fail "read_spef $::env(SKEW_SPEF) failed: $message"
}

rename set_driving_cell set_port_driving_cell
proc set_driving_cell {args} {
    set kept {}
    foreach object [lindex $args end] {
        if {[catch {get_full_name $object} name]} {
            set name $object
        }
        if {$name ne $::env(SKEW_CLOCK)} {
            lappend kept $object
        }
    }
    if {[llength $kept]} {
        set_port_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SKEW_SDC)} message]} {
    fail "read_sdc: $message"
}
if {[info commands mean_clock_arrival] eq ""} {
    fail "$::env(SKEW_SDC) defines no mean_clock_arrival"
}
set mean [sta::time_ui_sta [mean_clock_arrival $::env(SKEW_CLOCK)]]
if {$mean <= 0} {
    fail "no propagated arrival of $::env(SKEW_CLOCK) at any register"
}
puts [format "SKEW MEAN %.6f" [expr {$mean * 1e9}]]
exit 0
"""


def arrival(run, mode, corner):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            raise CheckError(f"{path} holds no figures")
    key = f"clock_arrival_{CLOCK}_{mode}_{corner}_ns"
    if not isinstance(figures.get(key), (int, float)):
        raise CheckError(f"{path} has no figure {key}, so the run did not measure its clock")
    return float(figures[key])


def inside_insertion(args, module, run, mode, corner, liberty):
    folder = os.path.join(args.out, f"{module}_{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "inside.tcl")
    with open(script, "w") as handle:
        handle.write(INSIDE_TCL)
    environment = dict(os.environ)
    environment.update({
        "SIGNOFF_MODE": mode,
        "SKEW_CLOCK": CLOCK,
        "SKEW_MODULE": module,
        "SKEW_LIBERTY": " ".join(liberty),
        "SKEW_NETLIST": os.path.abspath(os.path.join(run, "layout", "final.v")),
        "SKEW_SPEF": os.path.abspath(os.path.join(run, "parasitics", f"{corner}.spef")),
        "SKEW_SDC": os.path.abspath(os.path.join(args.constraints, f"{module}.sdc")),
    })
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    failure = re.search(r"^SKEW ERROR: (.*)$", text, re.M)
    if failure:
        raise CheckError(f"{module} {mode} {corner}: {failure.group(1)} (log {log})")
    found = re.search(r"^SKEW MEAN ([0-9.eE+-]+)$", text, re.M)
    if status != 0 or found is None:
        raise CheckError(f"{module} {mode} {corner}: sta ended with status {status} before its mean (log {log})")
    return float(found.group(1))


# The top tree's latency at each partition's clock pin, as the flat timing
# run measured it at the pin's first loads. A development run has ideal
# clocks, so its latencies mean nothing here.
def pin_latencies(folder):
    summary = os.path.join(folder, "summary.tsv")
    if not os.path.isfile(summary):
        raise CheckError(f"missing file {summary}")
    with open(summary) as handle:
        if "clocks\tpropagated\n" not in handle.read():
            raise CheckError(f"{summary} is not from a run with propagated clocks")
    path = os.path.join(folder, "clock_pins.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    found = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                found[row["instance"]] = (row["module"], float(row["latency_min_ns"]), float(row["latency_max_ns"]))
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: unreadable row {row}")
    if set(module for module, _, _ in found.values()) != set(PARTITIONS):
        raise CheckError(f"{path} covers {sorted(found)}, wanted every partition")
    return found


# MAIN
def main():
    parser = argparse.ArgumentParser()
    for level in (TOP,) + PARTITIONS:
        parser.add_argument(f"--{level}", default=f"build/signoff/{level}", help=f"sign-off run folder of {level}")
    parser.add_argument("--flat", default="build/checks/flat_timing", help="output folder of the flat timing run")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder of the partitions' SDC files")
    parser.add_argument("--out", default="build/checks/clock_skew", help="folder for the partitions' timing sessions")
    parser.add_argument("--mode", action="append", choices=("func", "shift"))
    parser.add_argument("--corner", action="append", choices=("SS", "TT", "FF"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--check", default=CHECK, help="the check's name in the report and in signoff/pending")
    args = parser.parse_args()
    report = Report(args.check, args.pending)
    modes = args.mode or ["func", "shift"]
    corners = args.corner or ["SS", "TT", "FF"]

    rows = []
    try:
        limits = read_toml(os.path.join(ROOT, "signoff", f"{TOP}.limits.toml"))
        for module in PARTITIONS:
            if not os.path.isdir(getattr(args, module)):
                raise CheckError(f"missing run folder {getattr(args, module)}")
        sessions = [(module, mode, corner) for module in PARTITIONS for mode in modes for corner in corners]
        libraries = {corner: liberty_files(corner) for corner in corners}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {session: pool.submit(inside_insertion, args, session[0], getattr(args, session[0]),
                                            session[1], session[2], libraries[session[2]])
                       for session in sessions}
            inside = {session: future.result() for session, future in futures.items()}
        for mode in modes:
            period = clock_period_ns(limits, CLOCK, mode)
            bar = max(SKEW_FRACTION * period, SKEW_FLOOR_NS)
            for corner in corners:
                top_mean = arrival(getattr(args, TOP), mode, corner)
                pins = pin_latencies(os.path.join(args.flat, f"{mode}_{corner}"))
                for instance, (module, early, late) in sorted(pins.items()):
                    rows.append((mode, corner, bar, top_mean, instance, (early + late) / 2, late - early,
                                 inside[(module, mode, corner)]))
    except CheckError as problem:
        return error(args.check, str(problem))

    print(f"{'mode':6s} {'corner':6s} {'instance':12s} {'pin':>8s} {'inside':>8s} {'insertion':>10s} "
          f"{'top mean':>9s} {'offset':>8s}   (ns)")
    for mode, corner, bar, top_mean, instance, pin, spread, inside in rows:
        insertion = pin + inside
        print(f"{mode:6s} {corner:6s} {instance:12s} {pin:8.4f} {inside:8.4f} {insertion:10.4f} "
              f"{top_mean:9.4f} {insertion - top_mean:8.4f}")
    for mode, corner, bar, top_mean, instance, pin, spread, inside in rows:
        insertion = pin + inside
        offset = insertion - top_mean
        report.result(f"{mode}/{corner}/{instance}", abs(offset) <= bar,
                      f"{offset * 1000:+.1f} ps from the top's mean of {top_mean:.4f} ns (at most {bar * 1000:.1f}), "
                      f"insertion {insertion:.4f} ns = {pin:.4f} to the pin (spread {spread * 1000:.1f} ps) "
                      f"+ {inside:.4f} inside")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
