#!/usr/bin/env python3

import argparse
import csv
import sys


def fail(message):
    print(f"RC CHECK FAIL: {message}")
    sys.exit(1)


def read_table(path, first_columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header is None or header[: len(first_columns)] != first_columns:
                fail(f"{path} does not begin with the columns {' '.join(first_columns)}")
            return header, [row for row in reader if len(row) == len(header)]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_slacks(path):
    _, rows = read_table(path, ["endpoint", "slack_ns"])
    if not rows:
        fail(f"{path} lists no endpoints")
    return {row[0]: float(row[1]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=(
        "Compare the global-route estimate of a run with extraction of its routed "
        "database: the share of long nets whose estimated wire capacitance is within the "
        "tolerance of the extracted one, and the worst setup endpoints' slack."))
    parser.add_argument("estimate_nets")
    parser.add_argument("estimate_endpoints")
    parser.add_argument("extracted_nets")
    parser.add_argument("extracted_endpoints")
    parser.add_argument("--min-length", type=float, default=100.0, help="um of routed wire")
    parser.add_argument("--tolerance", type=float, default=0.10, help="relative capacitance error")
    parser.add_argument("--net-share", type=float, default=0.90, help="share of long nets within tolerance")
    parser.add_argument("--endpoints", type=int, default=100, help="worst estimated endpoints compared")
    parser.add_argument("--slack-tolerance", type=float, default=0.4, help="ns")
    parser.add_argument("--list", help="file for the per-net and per-endpoint comparison")
    args = parser.parse_args()

    # NETS
    _, estimate_rows = read_table(args.estimate_nets, ["net", "cap_ff"])
    header, extracted_rows = read_table(args.extracted_nets, ["net", "cap_ff", "res_ohm", "coupling_ff"])
    wire_columns = [index for index, name in enumerate(header) if name.startswith("met")]
    if not wire_columns:
        fail(f"{args.extracted_nets} gives no routed lengths")
    estimate = {row[0]: float(row[1]) for row in estimate_rows}
    long_nets = []
    for row in extracted_rows:
        length = sum(float(row[index]) for index in wire_columns)
        if length >= args.min_length and float(row[1]) > 0:
            long_nets.append((row[0], float(row[1]), length))
    if not long_nets:
        fail(f"no net of {args.extracted_nets} has {args.min_length:g} um of wire")
    compared = [(name, estimate[name], extracted, length) for name, extracted, length in long_nets if name in estimate]
    missing = len(long_nets) - len(compared)
    if missing > 0.05 * len(long_nets):
        fail(f"{missing} of {len(long_nets)} long nets have no estimate; are the databases of one run?")
    inside = [item for item in compared if abs(item[1] - item[2]) <= args.tolerance * item[2]]
    share = len(inside) / len(compared)
    ratios = sorted(item[1] / item[2] for item in compared)
    low = sum(1 for item in compared if item[1] < (1 - args.tolerance) * item[2])
    high = sum(1 for item in compared if item[1] > (1 + args.tolerance) * item[2])

    # ENDPOINTS
    estimate_slack = read_slacks(args.estimate_endpoints)
    extracted_slack = read_slacks(args.extracted_endpoints)
    worst = sorted(estimate_slack, key=estimate_slack.get)[: args.endpoints]
    absent = [pin for pin in worst if pin not in extracted_slack]
    if absent:
        fail(f"{len(absent)} of the {len(worst)} worst endpoints are not timed after extraction, first {absent[0]}")
    differences = [(pin, estimate_slack[pin], extracted_slack[pin]) for pin in worst]
    largest = max(abs(estimate - extracted) for _, estimate, extracted in differences)
    outside = sum(1 for _, estimate, extracted in differences if abs(estimate - extracted) > args.slack_tolerance)
    mean_shift = sum(estimate - extracted for _, estimate, extracted in differences) / len(differences)

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("net\testimate_ff\textracted_ff\tlength_um\n")
            for name, estimated, extracted, length in compared:
                handle.write(f"{name}\t{estimated:.3f}\t{extracted:.3f}\t{length:.1f}\n")
            handle.write("endpoint\testimate_ns\textracted_ns\n")
            for pin, estimated, extracted in differences:
                handle.write(f"{pin}\t{estimated:.4f}\t{extracted:.4f}\n")

    # RESULT
    def percentile(fraction):
        return ratios[min(len(ratios) - 1, int(fraction * len(ratios)))]

    print(f"nets over {args.min_length:g} um compared: {len(compared)} ({missing} without an estimate)")
    print(f"estimate within {100 * args.tolerance:g}% of extraction: {100 * share:.1f}% of nets "
          f"({100 * low / len(compared):.1f}% below, {100 * high / len(compared):.1f}% above)")
    print(f"estimate / extraction, 5th 50th 95th percentile: {percentile(0.05):.3f} {percentile(0.5):.3f} {percentile(0.95):.3f}")
    print(f"{len(worst)} worst setup endpoints: largest slack difference {largest:.3f} ns, "
          f"{outside} beyond {args.slack_tolerance:g} ns, mean estimate minus extracted {mean_shift:+.3f} ns")
    print(f"worst setup slack: estimate {estimate_slack[worst[0]]:.3f} ns, extracted {min(extracted_slack.values()):.3f} ns")

    failures = []
    if share < args.net_share:
        failures.append(f"{100 * share:.1f}% of nets within {100 * args.tolerance:g}%, below {100 * args.net_share:g}%")
    if outside:
        failures.append(f"{outside} of {len(worst)} endpoints differ by more than {args.slack_tolerance:g} ns")
    if failures:
        print("RC CHECK FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("RC CHECK PASS")


if __name__ == "__main__":
    main()
