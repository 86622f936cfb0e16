#!/usr/bin/env python3
# Top Liberty against flat timing

import argparse
import csv
import fnmatch
import os
import pathlib
import re
import sys

CORNERS = ["slow", "fast"]
GROUPS = ["fe_sample_i", "fe_tag_i", "fe_valid_i", "rst_n", "scan_en", "scan_in", "scan_out", "sym_data_o",
          "sym_tag_o", "sym_valid_o", "fe_agc_*", "fe_timing_*"]
INPUT_FIGURES = ["setup", "hold"]
OUTPUT_FIGURES = ["clock_to_output", "clock_to_output_earliest"]
FIGURE_NAMES = {"setup": "setup", "hold": "hold", "clock_to_output": "clock-to-output, latest",
                "clock_to_output_earliest": "clock-to-output, earliest"}

# Differences over the limit with a known cause, by port group and figure: the range that the cause
# accounts for (Liberty minus flat, ns) and the cause
EXPLAINED = {
    ("scan_en", "setup"): (0.0, 0.20, "The slice view's scan_en arcs include the delay of the sg13g2_buf_4 that "
                           "the slice's constraints drive the pin with (0.150 ns at slow into the pin's 0.109 pF), "
                           "and the top's own driver of that pin is counted again, so the view is pessimistic. "
                           "The figure is timed in scan shift only, at 40 ns."),
}


class Failure(Exception):
    pass


def tokens(text, path):
    # Split Liberty text into words, strings and punctuation, and refuse anything else
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    pattern = re.compile(r'\s+|"([^"]*)"|([A-Za-z0-9_.+\-\[\]!]+)|([(){}:;,])')
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Failure(f"cannot parse {path} line {line}: {text[position:position + 40]!r}")
        if match.group(1) is not None:
            found.append(("string", match.group(1), line))
        elif match.group(2) is not None:
            found.append(("word", match.group(2), line))
        elif match.group(3) is not None:
            found.append(("mark", match.group(3), line))
        line += match.group(0).count("\n")
        position = match.end()
    return found


def parse_liberty(path):
    # Read groups as (kind, arguments, attributes, subgroups), attributes as name -> list of values
    if not path.is_file():
        raise Failure(f"missing file {path}")
    items = tokens(path.read_text(), path)
    index = 0

    def at(value):
        return index < len(items) and items[index][0] == "mark" and items[index][1] == value

    def expect(kind, value=None):
        nonlocal index
        if index >= len(items) or items[index][0] != kind or (value is not None and items[index][1] != value):
            seen = items[index] if index < len(items) else "the end"
            raise Failure(f"cannot parse {path}: expected {value or kind} at token {index}, found {seen}")
        index += 1
        return items[index - 1][1]

    def body():
        nonlocal index
        attributes = {}
        groups = []
        while index < len(items) and not at("}"):
            name = expect("word")
            if at(":"):
                index += 1
                if items[index][0] not in ("word", "string"):
                    raise Failure(f"cannot parse {path}: attribute {name} has no value")
                value, line = items[index][1], items[index][2]
                index += 1
                # Take the end of the line as the end of the attribute, as OpenSTA writes the area
                if at(";") or index >= len(items) or items[index][2] == line:
                    expect("mark", ";")
                attributes.setdefault(name, []).append(value)
                continue
            expect("mark", "(")
            arguments = []
            while not at(")"):
                if items[index][0] not in ("word", "string"):
                    raise Failure(f"cannot parse {path}: argument of {name} at token {index}")
                arguments.append(items[index][1])
                index += 1
                if at(","):
                    index += 1
            index += 1
            if at("{"):
                index += 1
                group_attributes, subgroups = body()
                expect("mark", "}")
                groups.append((name, arguments, group_attributes, subgroups))
            else:
                expect("mark", ";")
                attributes.setdefault(name, []).append(arguments)
        return attributes, groups

    try:
        attributes, groups = body()
    except IndexError:
        raise Failure(f"cannot parse {path}: it ends inside a group")
    if index != len(items) or len(groups) != 1 or groups[0][0] != "library":
        raise Failure(f"cannot parse {path}: not one library group")
    return groups[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Failure(f"cannot parse {path}: values {text!r}")


def table_value(group, load, path):
    # Evaluate a scalar or a one-axis table as OpenSTA does, by straight lines through the two nearest points
    name, arguments, attributes, subgroups = group
    values = attributes.get("values")
    if not values or len(values) != 1 or len(values[0]) != 1:
        raise Failure(f"cannot parse {path}: {name} has no single values line")
    points = numbers(values[0][0], path)
    if arguments == ["scalar"]:
        if len(points) != 1:
            raise Failure(f"cannot parse {path}: scalar {name} with {len(points)} values")
        return points[0]
    axis = attributes.get("index_1")
    if not axis or len(axis[0]) != 1 or "index_2" in attributes:
        raise Failure(f"cannot parse {path}: {name} is not a table of one axis")
    axis = numbers(axis[0][0], path)
    if len(axis) != len(points) or len(axis) < 2:
        raise Failure(f"cannot parse {path}: {name} has {len(axis)} axis points and {len(points)} values")
    lower = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= load) - 1))
    x0, x1, y0, y1 = axis[lower], axis[lower + 1], points[lower], points[lower + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def merge(figures, key, values, pick):
    figures[key] = pick(values + ([figures[key]] if key in figures else []))


def liberty_figures(path, load):
    # Collect each port bit's setup and hold constraint, and its clock-to-output at the load
    library = parse_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != ["jaluit_eq"]:
        raise Failure(f"{path} has no single cell jaluit_eq")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(subgroup for subgroup in group[3] if subgroup[0] == "pin")
    if not pins:
        raise Failure(f"{path} has no pins")

    figures = {}
    for _, (bit,), attributes, subgroups in pins:
        direction = attributes.get("direction", ["?"])[0]
        if direction not in ("input", "output"):
            raise Failure(f"{path}: pin {bit} has direction {direction}")
        capacitance = numbers(attributes.get("capacitance", ["0"])[0], path)[0]
        for timing in subgroups:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", ["combinational"])[0]
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing[3]:
                    table_value(table, 0.0, path)
                continue
            if timing[2].get("related_pin") != ["clk"]:
                raise Failure(f"{path}: pin {bit} has a {kind} arc from {timing[2].get('related_pin')}, not clk")
            tables = {table[0]: table for table in timing[3]}
            if kind in ("setup_rising", "hold_rising") and direction == "input":
                figure = kind.split("_")[0]
                values = [table_value(tables[name], 0.0, path) for name in ("rise_constraint", "fall_constraint")
                          if name in tables]
                if not values:
                    raise Failure(f"{path}: pin {bit} has a {kind} arc without constraints")
                merge(figures, (bit, figure), values, max)
            elif kind == "rising_edge" and direction == "output":
                total = load + capacitance
                values = [table_value(tables[name], total, path) for name in ("cell_rise", "cell_fall")
                          if name in tables]
                if not values:
                    raise Failure(f"{path}: pin {bit} has a clock arc without delays")
                merge(figures, (bit, "clock_to_output"), values, max)
                merge(figures, (bit, "clock_to_output_earliest"), values, min)
            else:
                raise Failure(f"{path}: pin {bit} has a {kind} arc, which this comparison does not cover")
    return figures, {bit: attributes.get("direction")[0] for _, (bit,), attributes, _ in pins}


def flat_figures(folder):
    # Read one flat session's figures and the load it timed the outputs with
    for name in ("session.log", "status", "figures.csv", "conditions.txt"):
        if not (folder / name).is_file():
            raise Failure(f"missing file {folder / name}")
    status = (folder / "status").read_text().strip()
    verdicts = [line for line in (folder / "session.log").read_text().splitlines()
                if line in ("correlation: PASS", "correlation: FAIL")]
    if status != "0" or verdicts != ["correlation: PASS"]:
        raise Failure(f"flat session in {folder} ended with status {status} and verdict {verdicts or 'none'}")
    conditions = {}
    for line in (folder / "conditions.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        conditions[key] = value
    if "load_pf" not in conditions or "period_ns" not in conditions:
        raise Failure(f"cannot parse {folder / 'conditions.txt'}")
    figures = {}
    with (folder / "figures.csv").open() as handle:
        reader = csv.DictReader(handle)
        expected = ["corner", "bit", "direction", "figure", "flat_ns", "path_end", "status"]
        if reader.fieldnames != expected:
            raise Failure(f"cannot parse {folder / 'figures.csv'}: columns {reader.fieldnames}")
        for row in reader:
            if row["status"] == "ok":
                figures[(row["bit"], row["figure"])] = numbers(row["flat_ns"], folder / "figures.csv")[0]
            elif row["status"] not in ("no path", "no check"):
                raise Failure(f"cannot parse {folder / 'figures.csv'}: status {row['status']} of {row['bit']}")
    if not figures:
        raise Failure(f"{folder / 'figures.csv'} holds no figures")
    load = numbers(conditions["load_pf"], folder / "conditions.txt")[0]
    return figures, load, numbers(conditions["period_ns"], folder / "conditions.txt")[0]


def group_of(bit):
    port = re.sub(r"\[\d+\]$", "", bit)
    matches = [group for group in GROUPS if fnmatch.fnmatchcase(port, group)]
    if len(matches) != 1:
        raise Failure(f"port bit {bit} falls in {len(matches)} port groups")
    return matches[0]


def worst(figure, values):
    # Take the hardest bit: the largest constraint or latest output, or the earliest output for hold
    pick = min if figure == "clock_to_output_earliest" else max
    return pick(values, key=lambda item: item[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", default="build/top_abstract")
    parser.add_argument("--flat-dir", default="build/flat_corr")
    parser.add_argument("--table", default="runs/top_liberty_correlation.txt")
    arguments = parser.parse_args()
    run = os.environ.get("CORRELATION_RUN") or "not named (set CORRELATION_RUN)"

    # Read both views of each corner
    liberty = {}
    flat = {}
    period = None
    directions = {}
    for corner in CORNERS:
        print(f"correlation: reading the {corner} corner")
        flat[corner], load, corner_period = flat_figures(pathlib.Path(arguments.flat_dir) / corner)
        if period is not None and corner_period != period:
            raise Failure(f"the flat sessions disagree on the period ({period} and {corner_period} ns)")
        period = corner_period
        lib_path = pathlib.Path(arguments.liberty_dir) / f"jaluit_eq_{corner}.lib"
        liberty[corner], corner_directions = liberty_figures(lib_path, load)
        if corner != CORNERS[0] and corner_directions != directions:
            raise Failure(f"{lib_path} has other pins than the {CORNERS[0]} view")
        directions = corner_directions
        print(f"correlation: {lib_path} has {len(liberty[corner])} figures, the flat design {len(flat[corner])}")
    limit = 0.02 * period

    # Require the same figures of the same bits from both sides
    problems = []
    for corner in CORNERS:
        only_liberty = sorted(set(liberty[corner]) - set(flat[corner]))
        only_flat = sorted(set(flat[corner]) - set(liberty[corner]))
        for bit, figure in only_liberty[:5]:
            problems.append(f"{corner}: {bit} {figure} is in the Liberty but not in flat timing")
        for bit, figure in only_flat[:5]:
            problems.append(f"{corner}: {bit} {figure} is in flat timing but not in the Liberty")
    if problems:
        raise Failure(". ".join(problems))

    # Leave out the clock and the supplies, which the view lists as pins without arcs
    supplies = {"VDD", "VSS"}
    for corner in CORNERS:
        for bit, figure in liberty[corner]:
            if bit in supplies:
                raise Failure(f"{corner}: the supply pin {bit} has a {figure} arc")
    bits = {bit: group_of(bit) for bit in directions if bit != "clk" and bit not in supplies}

    # Compare the worst bit of every group, and every bit
    rows = []
    misses = []
    for group in GROUPS:
        members = sorted(bit for bit, name in bits.items() if name == group)
        if not members:
            raise Failure(f"no port bit falls in {group}")
        direction = directions[members[0]]
        for figure in INPUT_FIGURES if direction == "input" else OUTPUT_FIGURES:
            row = {"group": group, "figure": figure, "bits": len(members), "corners": {}}
            for corner in CORNERS:
                timed = [bit for bit in members if (bit, figure) in liberty[corner]]
                if not timed:
                    row["corners"][corner] = None
                    continue
                _, lib_value = worst(figure, [(bit, liberty[corner][(bit, figure)]) for bit in timed])
                _, flat_value = worst(figure, [(bit, flat[corner][(bit, figure)]) for bit in timed])
                bit_differences = [(bit, liberty[corner][(bit, figure)] - flat[corner][(bit, figure)])
                                   for bit in timed]
                largest_bit, largest = max(bit_differences, key=lambda item: abs(item[1]))
                row["corners"][corner] = (lib_value, flat_value, lib_value - flat_value, largest_bit, largest)
                over = [value for value in (lib_value - flat_value, largest) if abs(value) > limit]
                if over:
                    low, high, _ = EXPLAINED.get((group, figure), (0.0, 0.0, ""))
                    verdict = "explained" if all(low <= value <= high for value in over) else "MISS"
                    misses.append((verdict, group, figure, corner, lib_value - flat_value, largest_bit, largest))
            rows.append(row)

    # Write the table
    lines = [
        "Top Liberty against flat timing, worst bit of each port group",
        f"Generated by make correlation (scripts/liberty_correlation.tcl, scripts/liberty_correlation.py), run {run}",
        "Liberty: the top's views jaluit_eq_slow.lib and jaluit_eq_fast.lib, with the slices by their own views.",
        "Flat: the top and its four slices flat on the same database's netlists and parasitics.",
        "Setup and hold are the constraints of an input against clk, clock-to-output is the arrival at an output",
        f"after clk at {load * 1000:.0f} fF, all in ns. Difference is Liberty minus flat, at the worst bit of the group.",
        "The largest difference of any single bit follows in brackets with its bit. A positive difference is",
        "pessimistic in the view, except for the earliest clock-to-output, which chip hold checks take.",
        f"Limit: 2% of the {period:.3f} ns period, {limit:.3f} ns, on both.",
        "",
    ]
    header = (f"{'port group':<12} {'figure':<26} {'bits':>4}  {'slow lib':>8} {'flat':>7} {'diff':>7}  "
              f"{'fast lib':>8} {'flat':>7} {'diff':>7}  {'largest bit difference (slow, fast)'}")
    lines += [header, "-" * len(header)]
    for row in rows:
        cells = []
        largest = []
        for corner in CORNERS:
            figures = row["corners"][corner]
            if figures is None:
                cells.append(f"{'-':>8} {'-':>7} {'-':>7}")
                largest.append("-")
                continue
            lib_value, flat_value, difference, bit, bit_difference = figures
            cells.append(f"{lib_value:8.3f} {flat_value:7.3f} {difference:+7.3f}")
            largest.append(f"{bit_difference:+.3f} {bit}")
        lines.append(f"{row['group']:<12} {FIGURE_NAMES[row['figure']]:<26} {row['bits']:>4}  {cells[0]}  {cells[1]}  "
                     f"({', '.join(largest)})")
    lines.append("")
    if misses:
        for verdict, group, figure, corner, difference, bit, bit_difference in misses:
            lines.append(f"{verdict} {group} {FIGURE_NAMES[figure]} at {corner}: worst-bit difference "
                         f"{difference:+.3f} ns, {bit} {bit_difference:+.3f} ns")
            if verdict == "explained":
                low, high, cause = EXPLAINED[(group, figure)]
                lines.append(f"  Accepted from {low:+.3f} to {high:+.3f} ns. {cause}")
    else:
        lines.append(f"Every difference is within {limit:.3f} ns.")
    table = "\n".join(lines) + "\n"
    pathlib.Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.table).write_text(table)
    print(table, end="")
    print(f"correlation: wrote {arguments.table}")

    unexplained = [miss for miss in misses if miss[0] == "MISS"]
    if unexplained:
        print(f"correlation: {len(unexplained)} differences over {limit:.3f} ns without an explanation")
        print("correlation: FAIL")
        return 1
    print("correlation: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"correlation: {failure}")
        print("correlation: FAIL")
        sys.exit(1)
