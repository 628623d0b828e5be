import argparse
import os
import re
import sys

import run_scan_shift as shift
from run_scan_shift import Failure

LEVEL = "ndt_engine"
OWN_CHAINS = range(20, 25)

# The reset synchronizers' flops and the stream buffers' ready registers
# have an asynchronous reset, for which the kit has no scan flop, so they
# are the only flops that may stay off the chains.
OFF_CHAIN = re.compile(r"^(u_(core|fabric)_reset_sync/stage[12]|u_(vox|map)_buffer/in_ready)\S*$")
OFF_CHAIN_CELL = re.compile(r"^DFFASRHQN")
FIRST_STAGE = re.compile(r"_sync/stage1")


def own_checks(flat, table):
    # No own chain may end on a synchronizer's first stage, whose output
    # would then leave through scan_out as well as into its second stage.
    errors = []
    for chain in OWN_CHAINS:
        length, parity, order, between = table[chain]
        if not order:
            errors.append(f"chain {chain} holds no flop")
            continue
        last = flat.leaves[order[-1]][0]
        if FIRST_STAGE.search(last):
            errors.append(f"chain {chain} ends on the synchronizer stage {last}")
        owners = {flat.leaves[index][2].name for index in order}
        if owners != {LEVEL}:
            errors.append(f"chain {chain} passes through {', '.join(sorted(owners - {LEVEL}))}")
    return errors


def trace(flat):
    table, errors = shift.trace(flat, shift.CHAINS[LEVEL])
    errors = [error for error in errors if " flops on no chain" not in error]
    on_chain = {index for length, parity, order, between in table for index in order}
    off = []
    for index, (path, cell, module, name, pins) in enumerate(flat.leaves):
        if flat.models[shift.model_name(cell)]["kind"] != "flop" or index in on_chain:
            continue
        if OFF_CHAIN.match(path) and OFF_CHAIN_CELL.match(cell):
            off.append(path)
        else:
            errors.append(f"{path} ({cell}) is on no chain")
    return table, errors + own_checks(flat, table), off


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", help="the top's stitched database, by default its latest stage in build/ndt_engine")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DATABASE",
                        help="a partition's stitched database, by default its latest stage in build/NAME")
    parser.add_argument("--out", default=os.path.join(shift.ROOT, "build", "scan_shift", LEVEL))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    shift.require_tools()
    models = shift.read_models(shift.model_files())
    given = dict(entry.split("=", 1) for entry in arguments.partition)
    databases = [(LEVEL, os.path.abspath(arguments.database) if arguments.database else shift.find_database(LEVEL))]
    for name in shift.PARTITIONS[LEVEL]:
        databases.append((name, os.path.abspath(given[name]) if name in given else shift.find_database(name)))
    netlists = shift.build(databases, arguments.out)

    flat = shift.elaborate(LEVEL, netlists, models)
    table, errors, off = trace(flat)
    for chain, (length, parity, order, between) in enumerate(table):
        ends = f", {flat.leaves[order[0]][0]} to {flat.leaves[order[-1]][0]}" if order else ""
        print(f"chain {chain}: {length} flops and {between} buffers or inverters{ends}, "
              f"{'inverting' if parity else 'not inverting'}")
    print(f"off the chains: {len(off)} reset synchronizer flops")

    # SELF-TEST
    # A link of the first own chain is cut in the top's netlist, and both
    # the trace and the simulation must then fail.
    if arguments.self_test:
        if errors:
            raise Failure("the intact netlist fails its trace, so a cut link proves nothing: " + "; ".join(errors))
        own = [(length, parity, order if chain in OWN_CHAINS else [], between)
               for chain, (length, parity, order, between) in enumerate(table)]
        cut = os.path.join(arguments.out, f"cut_{os.path.basename(netlists[0])}")
        chain, flop = shift.cut_link(netlists[0], flat, own, cut)
        print(f"cut: scan input of {flop} on chain {chain} left open")
        cut_netlists = [cut] + netlists[1:]
        cut_errors = trace(shift.elaborate(LEVEL, cut_netlists, models))[1]
        for error in cut_errors:
            print(f"  trace: {error}")
        passed, lines = shift.simulate(LEVEL, cut_netlists, table, arguments.out, "cut")
        for line in lines:
            if not line.startswith("chain "):
                print(f"  simulation: {line}")
        if not cut_errors or passed:
            raise Failure(f"self-test: the cut link was missed by the {'trace' if not cut_errors else 'simulation'}")
        print(f"PASS scan-shift self-test {LEVEL}: the trace and the simulation both fail on the cut link")
        return

    # CHAINS AND SHIFT
    if errors:
        raise Failure("; ".join(errors))
    passed, lines = shift.simulate(LEVEL, netlists, table, arguments.out, "shift")
    for line in lines:
        print(line)
    if not passed:
        raise Failure(f"the pattern did not arrive intact, see {os.path.relpath(arguments.out, shift.ROOT)}/shift_simulation.log")
    flops = sum(length for length, parity, order, between in table)
    print(f"PASS scan-shift {LEVEL}: {flops} flops on {len(table)} chains, {len(off)} reset synchronizer flops off them")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL scan-shift: {failure}")
        sys.exit(1)
