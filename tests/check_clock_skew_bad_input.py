import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "FF")
MODULES = ("ndt_lane", "ndt_frontend")

# PARTITIONS
# Each partition is a clock buffer and two flops, with lumped wires, so that
# the check times a real netlist with the platform's Liberty.
NETLIST = """module {module} (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire clock_leaf;
  wire stage;
  BUFx12_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clock_leaf), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clock_leaf), .D(stage), .QN(q));
endmodule
"""

NETS = {
    "core_clk": [("P", "core_clk", "I"), ("I", "clock_buffer:A", "I")],
    "clock_leaf": [("I", "clock_buffer:Y", "O"), ("I", "first:CLK", "I"), ("I", "second:CLK", "I")],
    "stage": [("I", "first:QN", "O"), ("I", "second:D", "I")],
    "d": [("P", "d", "I"), ("I", "first:D", "I")],
    "q": [("P", "q", "O"), ("I", "second:QN", "O")],
}

SDC = """source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 941 [get_ports core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""
PORT_DRIVER = "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]\n"


def spef(module):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{module}"', '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS", "core_clk I", "d I",
             "q O", ""]
    for net, pins in NETS.items():
        lines += [f"*D_NET {net} {2.0 * len(pins):.1f}", "*CONN"]
        lines += [f"*{kind} {pin} {direction}" for kind, pin, direction in pins]
        lines += ["*CAP"] + [f"{index + 1} {pin} 2.0" for index, (_, pin, _) in enumerate(pins)]
        lines += ["*RES"] + [f"{index} {pins[0][1]} {pin} 50.0" for index, (_, pin, _) in enumerate(pins[1:], 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


# SIGN-OFF RUNS AND FLAT CLOCK PINS
# The top's mean register arrival as its run reports it, each partition's
# netlist and SPEF where its run keeps them, and the top tree's latency at
# the partitions' clock pins as the flat run writes it.
def top_level(folder, means):
    os.makedirs(folder, exist_ok=True)
    figures = {f"clock_arrival_core_clk_func_{corner}_ns": mean for corner, mean in means.items()}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"figures": figures, "checks": {}}, handle)


def partition(folder, module, linked_module, spef_corners):
    os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
    os.makedirs(os.path.join(folder, "parasitics"), exist_ok=True)
    with open(os.path.join(folder, "layout", "final.v"), "w") as handle:
        handle.write(NETLIST.format(module=linked_module))
    for corner in spef_corners:
        with open(os.path.join(folder, "parasitics", f"{corner}.spef"), "w") as handle:
            handle.write(spef(module))


def flat(folder, pins, clocks):
    for corner in CORNERS:
        os.makedirs(os.path.join(folder, f"func_{corner}"), exist_ok=True)
        with open(os.path.join(folder, f"func_{corner}", "summary.tsv"), "w") as handle:
            handle.write(f"mode\tfunc\ncorner\t{corner}\nclocks\t{clocks}\n")
        with open(os.path.join(folder, f"func_{corner}", "clock_pins.tsv"), "w") as handle:
            handle.write("instance\tmodule\tloads\tlatency_min_ns\tlatency_max_ns\n")
            for instance, (module, latency) in pins.items():
                handle.write(f"{instance}\t{module}\t2\t{latency[corner] - 0.002:.4f}\t{latency[corner] + 0.002:.4f}\n")


def build(folder, lane_pin=0.12, top_means=None, clocks="propagated", port_driver=PORT_DRIVER,
          linked_module=None, spef_corners=CORNERS):
    top_level(os.path.join(folder, "ndt_engine"), top_means or {"SS": 0.15, "FF": 0.10})
    for module in MODULES:
        partition(os.path.join(folder, module), module, linked_module or module, spef_corners)
        os.makedirs(os.path.join(folder, "constraints"), exist_ok=True)
        with open(os.path.join(folder, "constraints", f"{module}.sdc"), "w") as handle:
            handle.write(SDC + port_driver)
    flat(os.path.join(folder, "flat"), {
        "u_lane0": ("ndt_lane", {"SS": lane_pin, "FF": lane_pin * 0.6}),
        "u_lane1": ("ndt_lane", {"SS": 0.13, "FF": 0.08}),
        "u_frontend": ("ndt_frontend", {"SS": 0.10, "FF": 0.07}),
    }, clocks)


# CHECK
def run(folder):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_clock_skew.py"), "--pending", os.devnull,
               "--mode", "func", "--flat", os.path.join(folder, "flat"), "--out", os.path.join(folder, "sessions"),
               "--constraints", os.path.join(folder, "constraints"), "--jobs", "2", "--threads", "1"]
    command += [argument for corner in CORNERS for argument in ("--corner", corner)]
    command += [argument for name in ("ndt_engine",) + MODULES
                for argument in (f"--{name}", os.path.join(folder, name))]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode, result.stdout


def inside(output, instance):
    found = re.search(rf"^func +SS +{instance} +\S+ +(\S+)", output, re.M)
    return float(found.group(1)) if found else None


scratch = tempfile.mkdtemp(prefix="ndt_skew_")
cases = [
    ("clean", {}, 0, "PASS    clock-skew/func/SS/u_lane0"),
    ("late lane pin", {"lane_pin": 0.21}, 1, "MISS    clock-skew/func/SS/u_lane0"),
    ("early top registers", {"top_means": {"SS": 0.06, "FF": 0.10}}, 1, "MISS    clock-skew/func/SS/u_lane1"),
    ("missing figure", {"top_means": {"SS": 0.15}}, 2, "has no figure clock_arrival_core_clk_func_FF_ns"),
    ("development flat run", {"clocks": "ideal"}, 2, "not from a run with propagated clocks"),
    ("missing parasitics", {"spef_corners": ("SS",)}, 2, "missing file"),
    ("unlinked netlist", {"linked_module": "other"}, 2, "link_design"),
    ("no port driver", {"port_driver": ""}, 0, "PASS    clock-skew/func/SS/u_lane0"),
]
failures = []
outputs = {}
for name, changes, wanted, text in cases:
    folder = os.path.join(scratch, name.replace(" ", "_"))
    build(folder, **changes)
    print(f"CASE {name}")
    status, output = run(folder)
    outputs[name] = output
    if status != wanted or text not in output:
        failures.append(f"{name}: exit {status}, wanted {wanted} with '{text}'")

# The port's driving cell must not count, so the partition reads the same
# insertion with and without one in its SDC.
with_driver = inside(outputs["clean"], "u_lane0")
without_driver = inside(outputs["no port driver"], "u_lane0")
print(f"CASE driving cell ignored: inside {with_driver} ns with the port driver, {without_driver} ns without")
if with_driver is None or with_driver <= 0 or with_driver != without_driver:
    failures.append(f"driving cell ignored: {with_driver} against {without_driver}")

print("CASE missing flat run")
shutil.rmtree(os.path.join(scratch, "clean", "flat", "func_FF"))
status, output = run(os.path.join(scratch, "clean"))
if status != 2 or "missing file" not in output:
    failures.append(f"missing flat run: exit {status}, wanted 2")
shutil.rmtree(scratch)

print("\n".join(failures) if failures else "check_clock_skew.py passes aligned levels and fails on each bad input")
sys.exit(1 if failures else 0)
