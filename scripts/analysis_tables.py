import csv
import os
import sys
from collections import defaultdict

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Per unit length values of the platform's setRC.tcl (kohm/um, fF/um).
PLATFORM_RC = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}

PLATFORM_VIAS = {"V1": 1.72e-02, "V2": 1.72e-02, "V3": 1.72e-02, "V4": 1.18e-02, "V5": 1.18e-02,
                 "V6": 8.20e-03, "V7": 8.20e-03}


def fail(message):
    print(f"FAIL analysis: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# SPEF
def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of each net."""
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 0.001, "KOHM": 1.0}
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_unit = scale[fields[2]] * float(fields[1])
            elif key == "*R_UNIT":
                r_unit = scale[fields[2]] * float(fields[1])
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = plain(fields[1])
            elif key == "*D_NET":
                section = "net"
                net = plain(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * c_unit, 0.0]
            elif key in ("*CONN", "*CAP", "*END"):
                section = key
            elif key == "*RES":
                section = "res"
            elif section == "res" and key.isdigit():
                nets[net][1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None or not nets:
        fail(f"{path} has no units or no nets")
    return nets


def read_lengths(path):
    """Global and detailed route length by layer (um) and vias of each net."""
    routes = {"grt:": {}, "drt:": {}}
    with open(path) as table:
        header = table.readline().split()
        columns = {name: index for index, name in enumerate(header)}
        for line in table:
            fields = line.split()
            if fields[0] not in routes:
                fail(f"unparsed line in {path}: {line.strip()}")
            lengths = [float(fields[columns[f"{layer}_wl"]]) for layer in LAYERS]
            routes[fields[0]][plain(fields[1])] = lengths + [float(fields[columns["#vias"]])]
    return routes["grt:"], routes["drt:"]


def matrices(lengths_file, estimate_file, extracted_file):
    grt, drt = read_lengths(lengths_file)
    estimate = read_spef(estimate_file)
    extracted = read_spef(extracted_file)
    nets = sorted(net for net in grt if net in drt and net in estimate and net in extracted)
    if len(nets) < 1000:
        fail(f"only {len(nets)} nets have both routes and both parasitics")
    return (numpy.array([grt[net] for net in nets]), numpy.array([drt[net] for net in nets]),
            numpy.array([estimate[net] for net in nets]), numpy.array([extracted[net] for net in nets]))


def print_bins(grt_matrix, estimate_rc, extracted_rc):
    total = grt_matrix[:, :len(LAYERS)].sum(axis=1)
    print("Extracted over estimated wire, by the global route length of the net")
    print()
    print(f"{'length, um':12} {'nets':>7} {'C ratio':>8} {'R ratio':>8}")
    for low, high in ((0, 5), (5, 20), (20, 50), (50, 100), (100, None)):
        chosen = (total >= low) & (total < (high or numpy.inf))
        if not chosen.any():
            fail(f"no net of {low} um or more in the length bins")
        c_ratio = extracted_rc[chosen, 0].sum() / estimate_rc[chosen, 0].sum()
        r_ratio = extracted_rc[chosen, 1].sum() / estimate_rc[chosen, 1].sum()
        label = f"{low} to {high}" if high else f"{low} and up"
        print(f"{label:12} {int(chosen.sum()):7} {c_ratio:8.3f} {r_ratio:8.3f}")
    c_ratio = extracted_rc[:, 0].sum() / estimate_rc[:, 0].sum()
    r_ratio = extracted_rc[:, 1].sum() / estimate_rc[:, 1].sum()
    print(f"{'all':12} {len(total):7} {c_ratio:8.3f} {r_ratio:8.3f}")
    print()


def fit(args):
    lengths_file, estimate_file, extracted_file, output = args
    grt_matrix, drt_matrix, estimate_rc, extracted_rc = matrices(lengths_file, estimate_file, extracted_file)
    print(f"Nets compared: {len(grt_matrix)}")
    print()
    print_bins(grt_matrix, estimate_rc, extracted_rc)

    # Each net's wire on a layer is weighted by the platform's value, and
    # the extraction and the estimate are each fitted on those columns
    # (resistance with the via count beside them). The ratio of the two
    # fits scales the platform's value, so the estimator's own way of
    # measuring the global route cancels out and the result also carries
    # the detour and layer changes of the detailed route.
    count = len(LAYERS)
    platform = numpy.array([PLATFORM_RC[layer] for layer in LAYERS])
    scales = {}
    for index, name in ((0, "resistance"), (1, "capacitance")):
        columns = grt_matrix[:, :count] * platform[:, index]
        if name == "resistance":
            columns = numpy.hstack([columns, grt_matrix[:, count:]])
        data_column = 1 if name == "resistance" else 0
        extracted_fit, *_ = numpy.linalg.lstsq(columns, extracted_rc[:, data_column], rcond=None)
        estimate_fit, *_ = numpy.linalg.lstsq(columns, estimate_rc[:, data_column], rcond=None)
        scales[name] = (extracted_fit[:count], estimate_fit[:count])
        if name == "resistance":
            via_scale = extracted_fit[count] / estimate_fit[count]

    print("Wire by layer, and the calibrated values")
    print()
    print(f"{'layer':6} {'global um':>10} {'detail um':>10} {'ratio':>6} {'R scale':>8} {'R ohm/um':>9} "
          f"{'C scale':>8} {'C fF/um':>8}")
    calibrated = {}
    for index, layer in enumerate(LAYERS):
        global_length = grt_matrix[:, index].sum()
        detailed_length = drt_matrix[:, index].sum()
        r_scale = scales["resistance"][0][index] / scales["resistance"][1][index]
        c_scale = scales["capacitance"][0][index] / scales["capacitance"][1][index]
        resistance = PLATFORM_RC[layer][0] * r_scale
        capacitance = PLATFORM_RC[layer][1] * c_scale
        if resistance <= 0 or capacitance <= 0:
            fail(f"the fitted value for {layer} is not positive")
        calibrated[layer] = (resistance, capacitance)
        print(f"{layer:6} {global_length:10.0f} {detailed_length:10.0f} {detailed_length / global_length:6.2f} "
              f"{r_scale:8.3f} {resistance * 1000:9.1f} {c_scale:8.3f} {capacitance:8.3f}")
    vias = (grt_matrix[:, count].sum(), drt_matrix[:, count].sum())
    print(f"{'vias':6} {vias[0]:10.0f} {vias[1]:10.0f} {vias[1] / vias[0]:6.2f} {via_scale:8.3f}")
    if via_scale <= 0:
        fail("the fitted via resistance is not positive")
    print()
    print("The scale multiplies the platform's value (setRC.tcl).")

    with open(output, "w") as tcl:
        tcl.write("# Written by scripts/analysis_tables.py fit: layer values that bring the\n")
        tcl.write("# estimate from the global route to the extraction of the detailed route.\n")
        for layer, (resistance, capacitance) in calibrated.items():
            tcl.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}\n")
        for via, resistance in PLATFORM_VIAS.items():
            tcl.write(f"set_layer_rc -via {via} -resistance {resistance * via_scale:.5e}\n")


def check(args):
    lengths_file, estimate_file, extracted_file = args
    grt_matrix, _, estimate_rc, extracted_rc = matrices(lengths_file, estimate_file, extracted_file)
    print(f"Nets compared: {len(grt_matrix)}")
    print()
    print_bins(grt_matrix, estimate_rc, extracted_rc)


def main():
    commands = {"fit": fit, "check": check, "report": report, "holds": holds}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        fail("usage: analysis_tables.py fit|check|report|holds ...")
    commands[sys.argv[1]](sys.argv[2:])


# ENDPOINT CORRELATION
COMPARISONS = [
    ("placement", "final", "changed_final", "changed_placement",
     "placement estimate on the tree (cts) against the final extraction"),
    ("global", "final", "changed_final", "changed_global",
     "global route estimate (grt) against the final extraction"),
    ("global", "routed", None, None,
     "global route estimate against the extraction of its own detailed route"),
    ("routed", "final", "changed_final", "changed_global",
     "extraction of the detailed route against the final extraction (the ECO's reroute)"),
    ("calibrated", "routed", None, None,
     "global route estimate with the fitted layer values against its own detailed route"),
]
CHECKS = [("setup", "SS", ("func", "capture")), ("hold", "FF", ("func", "capture", "shift"))]
CLASS_ORDER = ["core_clk", "host_clk", "fab_clk", "scan_clk", "crossing", "port_in", "port_out", "register_file"]
WORST = 300


def read_endpoints(directory, view, mode, corner, check):
    path = f"{directory}/endpoints.{view}.{mode}.{corner}.tsv"
    rows = {}
    try:
        table = open(path)
    except OSError:
        fail(f"no endpoint table {path}")
    with table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            if row["check"] != check:
                continue
            for key in ("slack", "skew"):
                row[key] = float(row[key])
            rows[(row["group"], row["endpoint"])] = row
    if not rows:
        fail(f"no {check} endpoint in {path}")
    return rows


def statistics(values):
    array = numpy.array(values)
    return (len(array), array.mean(), numpy.percentile(array, 95), array.max())


def compare(directory, estimate_view, extracted_view, estimate_flag, extracted_flag, check, corner, mode):
    estimate = read_endpoints(directory, estimate_view, mode, corner, check)
    extracted = read_endpoints(directory, extracted_view, mode, corner, check)
    sign = -1.0 if check == "setup" else 1.0
    joined = []
    missing = 0
    for key, row in extracted.items():
        other = estimate.get(key)
        if other is None:
            missing += 1
            continue
        changed = (estimate_flag and other[estimate_flag] == "1") or (extracted_flag and row[extracted_flag] == "1")
        joined.append({
            "group": key[0], "endpoint": key[1], "class": row["class"], "family": row["family"],
            "estimated": other["slack"], "extracted": row["slack"],
            "difference": other["slack"] - row["slack"],
            "clock": sign * (other["skew"] - row["skew"]),
            "changed": bool(changed),
        })
    joined.sort(key=lambda item: item["extracted"])
    return joined, missing


def summarise(joined, key):
    groups = defaultdict(list)
    for item in joined:
        groups[item[key]].append(item)
    summary = {}
    for name, items in groups.items():
        worst = items[:WORST]
        same = [item for item in worst if not item["changed"]]
        every = [item["difference"] for item in worst]
        figures = [len(worst), len(worst) - len(same)]
        if same:
            count, mean, percentile, highest = statistics([item["difference"] for item in same])
            figures += [mean, numpy.mean([item["clock"] for item in same]), percentile, highest]
        else:
            figures += [None] * 4
        figures += [numpy.mean(every), max(every), worst[0]["extracted"]]
        summary[name] = figures
    return summary


def table(title, summary, order):
    print(title)
    print()
    widths = (18, 6, 7, 6, 6, 6, 6, 8, 8, 7)
    rule = " ".join("=" * width for width in widths)
    print(rule)
    labels = ("class", "worst", "changed", "mean", "clock", "p95", "max", "all mean", "all max", "ext WNS")
    print(" ".join(f"{label:{'<' if index == 0 else '>'}{width}}" for index, (label, width) in enumerate(zip(labels, widths))))
    print(rule)
    names = [name for name in order if name in summary] + sorted(name for name in summary if name not in order)
    for name in names:
        cells = [f"{name:18}"]
        for value, width in zip(summary[name], widths[1:]):
            if value is None:
                cells.append(f"{'.':>{width}}")
            elif isinstance(value, int):
                cells.append(f"{value:{width}}")
            else:
                cells.append(f"{value:{width}.1f}")
        print(" ".join(cells))
    print(rule)
    print()


def report(args):
    (directory,) = args
    print("Estimated less extracted slack, ps, on the worst endpoints of each class")
    print(f"(up to {WORST} by extracted slack). 'changed' counts those whose path holds a")
    print("cell that a later stage added or resized. Mean, clock, p95 and max are taken over")
    print("the others; 'clock' is the part of the mean that comes from the clock arrivals.")
    print("'all' takes every endpoint. A positive difference is an optimistic estimate.")
    print()
    margins = defaultdict(dict)
    compact = defaultdict(dict)
    for estimate_view, extracted_view, estimate_flag, extracted_flag, title in COMPARISONS:
        print(f"{estimate_view.upper()} AGAINST {extracted_view.upper()}: {title}")
        print()
        for check, corner, modes in CHECKS:
            for mode in modes:
                joined, missing = compare(directory, estimate_view, extracted_view, estimate_flag, extracted_flag,
                                          check, corner, mode)
                heading = f"{check} at {corner}, {mode}: {len(joined)} endpoints in both, {missing} beyond the estimate's limit"
                table(heading, summarise(joined, "class"), CLASS_ORDER)
                families = summarise([item for item in joined if item["family"] != "-"], "family")
                if families:
                    table(f"{check} at {corner}, {mode}, path families", families, [])
                for name, values in list(summarise(joined, "class").items()) + list(families.items()):
                    compact[(check, mode)][(name, estimate_view, extracted_view)] = values
                    if values[4] is not None:
                        margins[(estimate_view, extracted_view, check)].setdefault(name, []).append(values[4])
                path = f"{directory}/compared.{estimate_view}.{extracted_view}.{check}.{mode}.tsv"
                with open(path, "w") as output:
                    output.write("class\tfamily\tgroup\tendpoint\testimated\textracted\tdifference\tclock\tchanged\n")
                    for item in joined:
                        output.write(f"{item['class']}\t{item['family']}\t{item['group']}\t{item['endpoint']}\t"
                                     f"{item['estimated']:.1f}\t{item['extracted']:.1f}\t{item['difference']:.1f}\t"
                                     f"{item['clock']:.1f}\t{int(item['changed'])}\n")

    print("SUMMARY: mean / 95th percentile of each class, ps, and the endpoints compared")
    print()
    for (check, mode), values in compact.items():
        print(f"{check}, {mode}")
        print()
        names = CLASS_ORDER + sorted({name for name, *_ in values} - set(CLASS_ORDER))
        print(f"{'class':18} {'worst':>5} " + " ".join(f"{estimate[:5] + '-' + extracted[:5]:>15}"
                                                   for estimate, extracted, *_ in COMPARISONS))
        for name in names:
            if (name, "global", "routed") not in values:
                continue
            cells = []
            for estimate, extracted, *_ in COMPARISONS:
                figures = values.get((name, estimate, extracted))
                cells.append(f"{figures[2]:+.1f} / {figures[4]:.1f}" if figures and figures[2] is not None else ".")
            print(f"{name:18} {values[(name, 'global', 'routed')][0]:5} " + " ".join(f"{cell:>15}" for cell in cells))
        print()

    print("MARGINS: the largest 95th percentile of each class over the modes, ps")
    print()
    columns = [(estimate, extracted, check) for check, *_ in CHECKS for estimate, extracted, *_ in COMPARISONS]
    print(f"{'class':18} " + " ".join(f"{estimate[:5] + '-' + extracted[:5]:>12}" for estimate, extracted, _ in columns))
    print(f"{'':18} " + " ".join(f"{check:>12}" for *_, check in columns))
    names = CLASS_ORDER + sorted({name for values in margins.values() for name in values} - set(CLASS_ORDER))
    for name in names:
        cells = []
        for column in columns:
            values = margins[column].get(name)
            cells.append(f"{max(values):12.1f}" if values else f"{'.':>12}")
        print(f"{name:18} " + " ".join(cells))
    print()


# HOLD BUFFERS
HOLD_CLASSES = ["shift_between_trees", "shift_within_tree", "capture", "crossing", "functional",
                "functional_register_file", "port_input", "untimed"]


def holds(args):
    rows = []
    for path in args:
        try:
            table = open(path)
        except OSError:
            fail(f"no hold buffer table {path}")
        with table:
            reader = csv.DictReader(table, delimiter="\t")
            found = list(reader)
        if not reader.fieldnames or "class" not in reader.fieldnames:
            fail(f"{path} has no header")
        rows.extend(found)
    stages = []
    for row in rows:
        label = f"{row['stage']} {row['mode']}"
        if label not in stages:
            stages.append(label)
        if row["class"] not in HOLD_CLASSES:
            fail(f"unknown class {row['class']}")

    print("Hold buffers by stage and class")
    print()
    print(f"{'class':26} " + " ".join(f"{stage:>12}" for stage in stages) + f" {'all':>6}")
    for name in HOLD_CLASSES:
        counts = [sum(1 for row in rows if row["class"] == name and f"{row['stage']} {row['mode']}" == stage)
                  for stage in stages]
        print(f"{name:26} " + " ".join(f"{count:12}" for count in counts) + f" {sum(counts):6}")
    totals = [sum(1 for row in rows if f"{row['stage']} {row['mode']}" == stage) for stage in stages]
    print(f"{'all':26} " + " ".join(f"{count:12}" for count in totals) + f" {sum(totals):6}")
    print()

    print("Each class at FF, ps: the clock term (capture less launch arrival, less CRPR, plus")
    print("uncertainty), the library hold time and the data delay with the buffers; the share")
    print("of launch and capture on different leaves, their distance (um), and the commonest")
    print("endpoint kinds and units")
    print()
    for name in HOLD_CLASSES:
        chosen = [row for row in rows if row["class"] == name and row["slack"] != "-"]
        if not chosen:
            continue
        endpoints = {row["endpoint"] for row in chosen}
        clock = numpy.array([float(row["clock_term"]) for row in chosen])
        hold_time = numpy.array([float(row["hold_time"]) for row in chosen])
        data = numpy.array([float(row["data"]) for row in chosen])
        leaves = [row["same_leaf"] for row in chosen if row["same_leaf"] in ("0", "1")]
        apart = sum(1 for leaf in leaves if leaf == "0") / len(leaves) if leaves else float("nan")
        distances = [float(row["distance"]) for row in chosen if row["distance"] != "-"]
        kinds = defaultdict(int)
        units = defaultdict(int)
        steps = defaultdict(int)
        for row in chosen:
            kinds[row["end_kind"]] += 1
            units[row["endpoint"].split(".")[0]] += 1
            steps[row["chain_step"]] += 1
        print(f"{name}: {len(chosen)} buffers on {len(endpoints)} endpoints "
              f"({len(chosen) / len(endpoints):.2f} each)")
        print(f"  clock term: mean {clock.mean():.1f}, min {clock.min():.1f}, max {clock.max():.1f}; "
              f"hold time {hold_time.mean():.1f}; data {data.mean():.1f}")
        print(f"  different leaves: {apart:.0%} of {len(leaves)}; distance mean "
              f"{numpy.mean(distances) if distances else float('nan'):.1f}, max {max(distances) if distances else float('nan')}")
        print("  endpoint kinds: " + ", ".join(f"{kind} {count}" for kind, count in
                                               sorted(kinds.items(), key=lambda item: -item[1])[:5]))
        print("  units: " + ", ".join(f"{unit} {count}" for unit, count in
                                      sorted(units.items(), key=lambda item: -item[1])[:6]))
        if name.startswith("shift"):
            print("  chain steps: " + ", ".join(f"{step} {count}" for step, count in
                                                sorted(steps.items(), key=lambda item: -item[1])[:6]))
        print()

    print("Chain hops by the leaves of launch and capture, and those that got a buffer")
    print()
    print(f"{'leaves':11} {'launch':8} {'capture':8} {'hops':>6} " + " ".join(f"{stage:>12}" for stage in stages))
    hops = {}
    for path, stage in zip(args, stages):
        hop_path = os.path.join(os.path.dirname(path), "hops" + os.path.basename(path)[len("hold"):])
        try:
            table = open(hop_path)
        except OSError:
            fail(f"no chain hop table {hop_path}")
        with table:
            for row in csv.DictReader(table, delimiter="\t"):
                key = (row["leaves"], row["launch"], row["capture"])
                hops.setdefault(key, [int(row["hops"]), {}])[1][stage] = int(row["buffered"])
    for key in sorted(hops):
        count, buffered = hops[key]
        print(f"{key[0]:11} {key[1]:8} {key[2]:8} {count:6} " +
              " ".join(f"{buffered.get(stage, 0):12}" for stage in stages))
    print()


def main():
    commands = {"fit": fit, "check": check, "report": report, "holds": holds}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        fail("usage: analysis_tables.py fit|check|report|holds ...")
    commands[sys.argv[1]](sys.argv[2:])


if __name__ == "__main__":
    main()
