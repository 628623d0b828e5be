import argparse
import os
import sys

from model import ndt_model as model

COUNT_NAMES = ["SCAN_RECORDS", "HITS", "REQUESTS"]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_case(directory):
    scan_words = read_hex(os.path.join(directory, "scan.hex"))
    refill_beats = read_hex(os.path.join(directory, "map.hex"))
    words = read_hex(os.path.join(directory, "regs.hex"))
    expected = [model.wrap(value, 64) for value in read_hex(os.path.join(directory, "expected.hex"))]
    regs = {name: model.register_value(name, word) for name, word in zip(model.REGISTER_ORDER, words)}
    counts = dict(zip(COUNT_NAMES, words[len(model.REGISTER_ORDER):]))
    return regs, scan_words, refill_beats, counts, expected


def write_case(directory, regs, scan_words, refill_beats):
    result = model.run(regs, scan_words, refill_beats)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "scan.hex"), scan_words, 64)
    write_hex(os.path.join(directory, "map.hex"), refill_beats, 64)
    words = [model.register_word(name, regs[name]) for name in model.REGISTER_ORDER]
    words += [len(scan_words), result.hits, result.requests]
    write_hex(os.path.join(directory, "regs.hex"), words, 8)
    write_hex(os.path.join(directory, "expected.hex"), [term & ((1 << 64) - 1) for term in result.terms], 16)
    return result


def check_case(directory):
    """Mismatches between a case's files and the model, as a list of messages."""
    errors = []
    regs, scan_words, refill_beats, counts, expected = read_case(directory)
    if len(expected) != 28:
        return ["%s: expected.hex has %d lines" % (directory, len(expected))]
    result = model.run(regs, scan_words, refill_beats)
    if counts.get("SCAN_RECORDS") != len(scan_words):
        errors.append("%s: %d scan records, regs.hex says %s" % (directory, len(scan_words), counts.get("SCAN_RECORDS")))
    if counts.get("HITS") != result.hits:
        errors.append("%s: %d hits, regs.hex says %s" % (directory, result.hits, counts.get("HITS")))
    if counts.get("REQUESTS") != result.requests:
        errors.append("%s: %d requests, regs.hex says %s" % (directory, result.requests, counts.get("REQUESTS")))
    for term, (got, want) in enumerate(zip(result.terms, expected)):
        if got != want:
            errors.append("%s: term %d (%s) is %d, expected.hex says %d"
                          % (directory, term, model.TERM_NAMES[term], got, want))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sequence", type=int, default=None, help="also print the result packet with this START number")
    parser.add_argument("directories", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for directory in arguments.directories:
        errors = check_case(directory)
        regs, scan_words, refill_beats, counts, expected = read_case(directory)
        print("%s: %d records, %d requests, %d hits, %s"
              % (directory, len(scan_words), counts["REQUESTS"], counts["HITS"], "mismatch" if errors else "match"))
        for error in errors:
            print("  " + error)
        failed = failed or bool(errors)
        if arguments.sequence is not None:
            result = model.run(regs, scan_words, refill_beats)
            for beat in model.result_packet(result, arguments.sequence):
                print("  %016x" % beat)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
