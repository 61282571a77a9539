#!/usr/bin/env python3

import argparse
import csv
import sys

import numpy


def read_dump(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, [])
            rows = [row for row in reader if len(row) == len(header)]
    except OSError as error:
        sys.exit(f"rc_fit: cannot read {path}: {error.strerror}")
    return header, rows


def fit_relative(matrix, target, iterations=50):
    """Fit on the relative error, so that every net counts alike whatever its
    length. Least squares gives the start, and reweighting then takes it to
    the least absolute relative error, the median fit, which a few nets far
    off the line do not pull."""
    scaled = matrix / target[:, None]
    ones = numpy.ones_like(target)
    solution, _, rank, _ = numpy.linalg.lstsq(scaled, ones, rcond=None)
    if rank < matrix.shape[1]:
        sys.exit(f"rc_fit: the long nets do not determine all {matrix.shape[1]} values (rank {rank})")
    for _ in range(iterations):
        weights = numpy.sqrt(1.0 / numpy.maximum(numpy.abs(scaled @ solution - ones), 1e-3))
        solution = numpy.linalg.lstsq(scaled * weights[:, None], ones * weights, rcond=None)[0]
    return solution


def within(predicted, actual, tolerance):
    return float(numpy.mean(numpy.abs(predicted - actual) <= tolerance * actual))


def fit_within(matrix, target, start, tolerance):
    """Raise the share of nets within the tolerance, which is what the check
    counts, from a start such as the median fit. Each value, and then all
    together, is scaled up or down by a step while that helps, and the step
    is halved when nothing does."""
    solution = numpy.array(start, dtype=float)
    best = within(matrix @ solution, target, tolerance)
    step = 0.05
    while step > 2e-4:
        improved = False
        for index in list(range(len(solution))) + [None]:
            for factor in (1 + step, 1 / (1 + step)):
                trial = solution * factor if index is None else solution.copy()
                if index is not None:
                    trial[index] *= factor
                share = within(matrix @ trial, target, tolerance)
                if share > best:
                    solution, best, improved = trial, share, True
        if not improved:
            step /= 2
    return solution


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire resistance and capacitance and per-cut "
                                     "via resistance to extraction, and write the flow's RC table.")
    parser.add_argument("dump", nargs="+", help="nets files of extracted dumps of routed databases, one a run; "
                        "the fit takes the long nets of all of them")
    parser.add_argument("--estimate", nargs="+", help="nets files of global-route dumps of the same runs in the same order, whose "
                        "per-layer lengths the capacitance is then fitted on")
    parser.add_argument("table", help="Tcl table to write")
    parser.add_argument("--source", required=True, help="run named in the table's first line")
    parser.add_argument("--min-length", type=float, default=100.0, help="um of routed wire a net needs to take part")
    parser.add_argument("--tolerance", type=float, default=0.10)
    args = parser.parse_args()

    # A net is named by its run and its name, so that the runs' nets stay apart.
    header, rows = None, []
    for number, path in enumerate(args.dump):
        run_header, run_rows = read_dump(path)
        if run_header[:4] != ["net", "cap_ff", "res_ohm", "coupling_ff"]:
            sys.exit(f"rc_fit: {path} is not a nets dump")
        if header is not None and run_header != header:
            sys.exit(f"rc_fit: {path} has other columns than {args.dump[0]}")
        header = run_header
        rows += [[f"{number}:{row[0]}"] + row[1:] for row in run_rows]
    columns = header[4:]
    wire_layers = [name for name in columns if name.startswith("met")]
    cut_layers = [name for name in columns if name not in wire_layers]
    if not wire_layers or not cut_layers:
        sys.exit(f"rc_fit: {' '.join(args.dump)} give no lengths or via counts; were they written with extracted parasitics?")

    names = [row[0] for row in rows]
    try:
        cap = numpy.array([float(row[1]) for row in rows])
        res = numpy.array([float(row[2]) for row in rows])
        coupling = numpy.array([float(row[3]) for row in rows])
        lengths = numpy.array([[float(row[4 + columns.index(name)]) for name in wire_layers] for row in rows])
        cuts = numpy.array([[float(row[4 + columns.index(name)]) for name in cut_layers] for row in rows])
    except ValueError as error:
        sys.exit(f"rc_fit: {' '.join(args.dump)}: {error}; were they written with extracted parasitics?")

    # Long nets only, and only those the extraction saw
    chosen = (lengths.sum(axis=1) >= args.min_length) & (cap > 0) & (res > 0)
    count = int(chosen.sum())
    if count < 10 * (len(wire_layers) + len(cut_layers)):
        sys.exit(f"rc_fit: only {count} nets over {args.min_length:g} um")

    # CAPACITANCE
    # The global-route estimate takes set_layer_rc -via -capacitance but
    # ignores it (1 pF a cut changed no net), so the wire values must carry
    # the vias, as they carry the coupling. The global router puts wires on
    # other layers than the detailed router does, and its lengths run from
    # gcell centres, so with a global-route dump the capacitance is fitted on
    # the estimate's own lengths. The median fit is then tuned to the share of
    # nets within the tolerance, which is what the check counts.
    cap_lengths = lengths
    if args.estimate:
        if len(args.estimate) != len(args.dump):
            sys.exit(f"rc_fit: {len(args.estimate)} global-route dumps for {len(args.dump)} extracted dumps")
        estimate_lengths = {}
        density_lengths = {}
        density_columns = None
        for number, path in enumerate(args.estimate):
            estimate_header, estimate_rows = read_dump(path)
            if estimate_header[: len(header)] != header:
                sys.exit(f"rc_fit: {path} has other columns than {args.dump[number]}")
            extra = estimate_header[len(header):]
            if density_columns is not None and extra != density_columns:
                sys.exit(f"rc_fit: {path} has other density columns than {args.estimate[0]}")
            density_columns = extra
            for row in estimate_rows:
                key = f"{number}:{row[0]}"
                try:
                    estimate_lengths[key] = [float(row[4 + columns.index(name)]) for name in wire_layers]
                except ValueError:
                    continue
                if extra:
                    density_lengths[key] = [float(value) for value in row[len(header):]]
        expected = [f"{name}_{kind}" for kind in ("isolated", "dense") for name in wire_layers]
        if density_columns and density_columns != expected:
            sys.exit(f"rc_fit: density columns {' '.join(density_columns)}, expected {' '.join(expected)}")
        missing = [name for name, used in zip(names, chosen) if used and name not in estimate_lengths]
        if len(missing) > 0.05 * count:
            sys.exit(f"rc_fit: {len(missing)} of {count} long nets have no global-route lengths in {' '.join(args.estimate)}")
        chosen &= numpy.array([name in estimate_lengths for name in names])
        count = int(chosen.sum())
        cap_lengths = numpy.array([estimate_lengths.get(name, [0.0] * len(wire_layers)) for name in names])
        print("global-route / routed length: "
              + "  ".join(f"{name} {cap_lengths[chosen][:, index].sum() / lengths[chosen][:, index].sum():.2f}"
                          for index, name in enumerate(wire_layers)))
    cap_median = fit_relative(cap_lengths[chosen], cap[chosen])
    cap_per_um = fit_within(cap_lengths[chosen], cap[chosen], cap_median, args.tolerance)
    cap_predicted = cap_lengths[chosen] @ cap_per_um
    run_of = numpy.array([int(name.split(":", 1)[0]) for name in names])[chosen]

    # WIRE DENSITY
    # Where the router prices each wire between an isolated and a dense
    # value by its neighbours, both are fitted per layer on the lengths
    # that it gives each kind, in the same way.
    density_shares = None
    if args.estimate and density_columns:
        missing = [name for name, used in zip(names, chosen) if used and name not in density_lengths]
        if missing:
            sys.exit(f"rc_fit: {len(missing)} long nets have no isolated and dense lengths, first {missing[0]}")
        density_matrix = numpy.array([density_lengths[name] for name, used in zip(names, chosen) if used])
        density_median = fit_relative(density_matrix, cap[chosen])
        density_per_um = fit_within(density_matrix, cap[chosen], numpy.maximum(density_median, 1e-3), args.tolerance)
        if (density_per_um <= 0).any():
            sys.exit(f"rc_fit: a fitted density value is not positive: {density_per_um}")
        density_predicted = density_matrix @ density_per_um
        layers = len(wire_layers)
        density_shares = numpy.stack([density_per_um[:layers], density_per_um[layers:]], axis=1) / cap_per_um[:, None]
    elif args.estimate:
        print("the global-route dumps give no isolated and dense lengths, so the table has no wire density")

    # RESISTANCE
    res_values = fit_relative(numpy.hstack([lengths[chosen], cuts[chosen]]), res[chosen])
    res_per_um = res_values[: len(wire_layers)]
    res_per_cut = res_values[len(wire_layers):]
    res_predicted = numpy.hstack([lengths[chosen], cuts[chosen]]) @ res_values

    if (cap_per_um <= 0).any() or (res_values <= 0).any():
        sys.exit(f"rc_fit: a fitted value is not positive: cap {cap_per_um}, res {res_values}")

    # REPORT
    print(f"nets over {args.min_length:g} um: {count} of {len(rows)}")
    for name, value in zip(wire_layers, cap_per_um):
        share = lengths[chosen][:, wire_layers.index(name)].sum() / lengths[chosen].sum()
        print(f"{name:5s} {value:.4f} fF/um  {res_per_um[wire_layers.index(name)]:.4f} ohm/um  ({100 * share:.0f}% of length)")
    for name, value in zip(cut_layers, res_per_cut):
        print(f"{name:5s} {value:.3f} ohm/cut")
    print(f"capacitance from {'global-route' if args.estimate else 'routed'} lengths within {100 * args.tolerance:g}%: {100 * within(cap_predicted, cap[chosen], args.tolerance):.1f}% of nets "
          f"({100 * within(cap_lengths[chosen] @ cap_median, cap[chosen], args.tolerance):.1f}% with the median fit)")
    if len(args.dump) > 1:
        for number, path in enumerate(args.dump):
            mine = run_of == number
            print(f"  of {path}: {int(mine.sum())} nets, "
                  f"{100 * within(cap_predicted[mine], cap[chosen][mine], args.tolerance):.1f}% within {100 * args.tolerance:g}%")
    if density_shares is not None:
        for index, name in enumerate(wire_layers):
            print(f"{name:5s} isolated {density_per_um[index]:.4f} fF/um, dense {density_per_um[len(wire_layers) + index]:.4f} fF/um "
                  f"(shares {density_shares[index, 0]:.3f} and {density_shares[index, 1]:.3f})")
        print(f"capacitance with wire density within {100 * args.tolerance:g}%: "
              f"{100 * within(density_predicted, cap[chosen], args.tolerance):.1f}% of nets "
              f"({100 * within(density_matrix @ density_median, cap[chosen], args.tolerance):.1f}% with the median fit)")
        for number, path in enumerate(args.dump):
            mine = run_of == number
            if len(args.dump) > 1:
                print(f"  of {path}: {int(mine.sum())} nets, "
                      f"{100 * within(density_predicted[mine], cap[chosen][mine], args.tolerance):.1f}% within {100 * args.tolerance:g}%")
    print(f"resistance from routed lengths within {100 * args.tolerance:g}%: {100 * within(res_predicted, res[chosen], args.tolerance):.1f}% of nets")
    spread = cap[chosen] / cap_predicted
    print("extracted / fitted capacitance, 5th 50th 95th percentile: "
          + " ".join(f"{value:.3f}" for value in numpy.percentile(spread, [5, 50, 95])))

    # SPREAD
    # What a per-layer value cannot follow: the share of capacitance to
    # neighbouring nets, the capacitance to ground alone, and the extra
    # capacitance of vias and pin stubs, seen against vias per length.
    ground = cap[chosen] - coupling[chosen]
    ground_predicted = cap_lengths[chosen] @ fit_relative(cap_lengths[chosen], ground)
    coupling_share = coupling[chosen] / cap[chosen]
    print("coupling share of extracted capacitance, 5th 50th 95th percentile: "
          + " ".join(f"{value:.2f}" for value in numpy.percentile(coupling_share, [5, 50, 95])))
    print(f"ground capacitance alone within {100 * args.tolerance:g}%: "
          f"{100 * within(ground_predicted, ground, args.tolerance):.1f}% of nets")
    via_density = 100.0 * cuts[chosen].sum(axis=1) / lengths[chosen].sum(axis=1)
    for low, high in ((0, 2), (2, 4), (4, 8), (8, None)):
        band = (via_density >= low) & ((via_density < high) if high else True)
        if band.any():
            label = f"{low}-{high}" if high else f"{low} or more"
            print(f"vias per 100 um {label:9s}: {int(band.sum()):5d} nets, extracted / fitted median "
                  f"{numpy.median(spread[band]):.3f}, within {100 * args.tolerance:g}% {100 * within(cap_predicted[band], cap[chosen][band], args.tolerance):.1f}%")

    # Nets that run mostly on one layer show how far the capacitance per um
    # of one layer varies with the neighbours.
    routed_total = lengths[chosen].sum(axis=1)
    for index, name in enumerate(wire_layers):
        single = lengths[chosen][:, index] >= 0.85 * routed_total
        if single.sum() >= 20:
            per_um = cap[chosen][single] / routed_total[single]
            print(f"{name} nets with 85% of their length on it: {int(single.sum())}, extracted fF per routed um, "
                  "5th 50th 95th percentile: " + " ".join(f"{value:.3f}" for value in numpy.percentile(per_um, [5, 50, 95])))

    # Even the routed lengths and via cuts, which the estimate never sees,
    # fit no better than the global-route lengths. Their values folded into
    # one value per layer (each cut shared by the layers it joins) carry the
    # mean coupling and vias per um onto global-route lengths.
    routed_matrix = numpy.hstack([lengths[chosen], cuts[chosen]])
    routed_values = fit_within(routed_matrix, cap[chosen],
                               numpy.maximum(fit_relative(routed_matrix, cap[chosen]), 1e-4), args.tolerance)
    print(f"routed lengths and via cuts within {100 * args.tolerance:g}%: "
          f"{100 * within(routed_matrix @ routed_values, cap[chosen], args.tolerance):.1f}% of nets")
    if args.estimate:
        joins = numpy.zeros((len(cut_layers), len(wire_layers)))
        for index in range(len(cut_layers)):
            above = min(index, len(wire_layers) - 1)
            below = max(index - 1, 0)
            joins[index, above] += 0.5
            joins[index, below] += 0.5
        layer_cap = (routed_values[: len(wire_layers)] * lengths[chosen].sum(axis=0)
                     + (routed_values[len(wire_layers):] * cuts[chosen].sum(axis=0)) @ joins)
        folded = layer_cap / cap_lengths[chosen].sum(axis=0)
        print("folded per-layer values, fF per global-route um: "
              + "  ".join(f"{name} {value:.4f}" for name, value in zip(wire_layers, folded))
              + f", within {100 * args.tolerance:g}%: {100 * within(cap_lengths[chosen] @ folded, cap[chosen], args.tolerance):.1f}% of nets")

    # TABLE
    # The timer's units are kilohm and picofarad, so values are per um in those.
    with open(args.table, "w") as table:
        table.write(f"# Generated by scripts/rc_fit.py (make rc_fit) from {args.source}, {count} nets over {args.min_length:g} um; do not edit\n")
        table.write(f"# Capacitance fitted on {'global-route' if args.estimate else 'routed'} lengths to the share of nets within "
                    f"{100 * args.tolerance:g}%, resistance on routed lengths and via cuts\n")
        for index, name in enumerate(wire_layers):
            table.write(f"set_layer_rc -layer {name} -resistance {res_per_um[index] / 1e3:.4e} -capacitance {cap_per_um[index] / 1e3:.4e}\n")
        for index, name in enumerate(cut_layers):
            table.write(f"set_layer_rc -via {name} -resistance {res_per_cut[index] / 1e3:.4e}\n")
        table.write("set_wire_rc -signal -layers {met2 met3}\n")
        table.write("set_wire_rc -clock -layers {met3 met4}\n")
        if density_shares is not None:
            table.write("# Capacitance of an isolated and of a dense wire on each layer, as shares of its value above, fitted on\n"
                        "# the global route's lengths of each kind in the same way\n")
            table.write("set wire_density {" + " ".join(
                f"{name} {{{density_shares[index, 0]:.4f} {density_shares[index, 1]:.4f}}}" for index, name in enumerate(wire_layers)) + "}\n")


if __name__ == "__main__":
    main()
