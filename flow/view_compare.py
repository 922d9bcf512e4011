#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_compare.py : Liberty models against flat timing
# ------------------------------------------------------------------
"""usage: view_compare.py SS.lib FF.lib SS.rpt FF.rpt

The reports are those of flow/view_compare.tcl at the corner of each model.
"""

import os
import sys

import view_summary

# The output tables take the chip's load at the driver, so they cannot hold the resistance of
# the slice's own wire to the pin, which is 1.85 kOhm at most (cfg_ready) and worth 5.3 ps at the
# first load of 2.88 fF. The other arcs are copies of flat figures and get the same bound.
TOLERANCE_PS = 5.5

CORNERS = ("SS", "FF")
ROW_FIELDS = {"insertion": 7, "output": 7, "setup": 6, "hold": 6}
HEADER_KEYS = ("corner", "database", "parasitics", "constraints", "model", "load_ff")


class Missing(Exception):
    pass


def model_values(arcs, names, kinds, tables):
    try:
        return view_summary.values(arcs, names, kinds, tables)
    except SystemExit as error:
        raise Missing(str(error)) from None


def at_load(index, row, load):
    """Linear reading of a one-axis table, extended past its ends as the timer does."""
    above = next((point for point in range(1, len(index) - 1) if load < index[point]), len(index) - 1)
    low, high = index[above - 1], index[above]
    return row[above - 1] + (row[above] - row[above - 1]) * (load - low) / (high - low)


def output_delays(arcs, names):
    """Clock-to-output of every arc of a group at the first load of its table. The chip top adds
    the pin's own capacitance, the slice's net behind the pin, to the load that it reads the
    table at."""
    found = []
    for port, port_arcs in arcs.items():
        if view_summary.base(port) not in names:
            continue
        for arc in port_arcs:
            if arc.kind != "rising_edge" or arc.table not in ("cell_rise", "cell_fall"):
                continue
            if arc.index is None or len(arc.index) < 2 or arc.capacitance is None:
                raise Missing(f"{port}: the {arc.table} table has no load axis or the pin no capacitance")
            found.append(at_load(arc.index, arc.row, arc.index[0] + arc.capacitance))
    if not found:
        raise Missing(f"no rising_edge arc for {', '.join(names)}")
    return found


def model_figures(arcs):
    """Return {(group, quantity): ps} of one model, None where the model has no arc."""
    figures = {}
    for group, names in view_summary.INPUT_GROUPS.items():
        for quantity, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
            try:
                found = model_values(arcs, names, (kind,), ("rise_constraint", "fall_constraint"))
                figures[group, quantity] = max(found)
            except Missing:
                figures[group, quantity] = None
    for group, names in view_summary.OUTPUT_GROUPS.items():
        try:
            found = output_delays(arcs, names)
            figures[group, "output min"] = min(found)
            figures[group, "output max"] = max(found)
        except Missing:
            figures[group, "output min"] = figures[group, "output max"] = None
    for clock in view_summary.CLOCKS:
        for quantity, kind in (("insertion min", "min_clock_tree_path"),
                               ("insertion max", "max_clock_tree_path")):
            try:
                found = model_values(arcs, (clock,), (kind,), ("cell_rise",))
                figures[clock, quantity] = found[0] if len(found) == 1 else None
            except Missing:
                figures[clock, quantity] = None
    return figures


def read_report(path, corner, problems):
    """Return {pass: {kind: {name: fields}}} of one flat report."""
    rows = {"plain": {}, "derated": {}}
    header = {}
    ended = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if ended:
                problems.append(f"{where}: text after the end of the report")
            elif words == ["end", "of", "report"]:
                ended = True
            elif words[0] in HEADER_KEYS and len(words) == 2:
                header[words[0]] = words[1]
            elif (words[0] in ROW_FIELDS and len(words) == ROW_FIELDS[words[0]]
                  and words[1] in rows):
                try:
                    numbers = [float(word) for word in words[3:5]]
                except ValueError:
                    problems.append(f"{where}: unparsed line: {line.rstrip()}")
                    continue
                rows[words[1]].setdefault(words[0], {})[words[2]] = numbers + words[5:]
            else:
                problems.append(f"{where}: unparsed line: {line.rstrip()}")
    if not ended:
        problems.append(f"{path}: the report has no end line, so its session stopped early")
    for key in HEADER_KEYS:
        if key not in header:
            problems.append(f"{path}: no {key} line")
    if header.get("corner", corner) != corner:
        problems.append(f"{path}: corner {header['corner']}, expected {corner}")
    return rows, header


def flat_figures(rows):
    """Return {(group, quantity): ps} of one pass of a flat report, None where nothing was found."""
    figures = {}

    def members(kind, names):
        return [fields for port, fields in rows.get(kind, {}).items()
                if view_summary.base(port) in names]

    for group, names in view_summary.INPUT_GROUPS.items():
        for quantity in ("setup", "hold"):
            found = [fields[0] for fields in members(quantity, names)]
            figures[group, quantity] = max(found) if found else None
    for group, names in view_summary.OUTPUT_GROUPS.items():
        found = [value for fields in members("output", names) for value in fields[:2]]
        figures[group, "output min"] = min(found) if found else None
        figures[group, "output max"] = max(found) if found else None
    insertion = rows.get("insertion", {})
    for clock in view_summary.CLOCKS:
        low, high = insertion[clock][:2] if clock in insertion else (None, None)
        figures[clock, "insertion min"] = low
        figures[clock, "insertion max"] = high
    return figures


def text(value, sign=""):
    return "-" if value is None else f"{round(value, 1) + 0.0:{sign}.1f}"


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    models = dict(zip(CORNERS, sys.argv[1:3]))
    reports = dict(zip(CORNERS, sys.argv[3:5]))
    problems = []

    for path in list(models.values()) + list(reports.values()):
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
    if problems:
        for problem in problems:
            print(f"view compare: FAIL, {problem}")
        sys.exit(1)

    print(f"# Generated by flow/view_compare.py, tolerance {TOLERANCE_PS:.1f} ps")
    rows = []
    for corner in CORNERS:
        model = model_figures(view_summary.parse(models[corner]))
        flat_rows, header = read_report(reports[corner], corner, problems)
        print(f"# {corner}: model {models[corner]}, flat {reports[corner]} "
              f"(database {header.get('database', '?')}, load {header.get('load_ff', '?')} fF)")
        flat = flat_figures(flat_rows["plain"])
        derated = flat_figures(flat_rows["derated"])
        for (group, quantity), model_ps in model.items():
            flat_ps = flat[group, quantity]
            if model_ps is None or flat_ps is None:
                side = "model" if model_ps is None else "flat timing"
                problems.append(f"{group} {corner} {quantity}: missing from the {side}")
                rows.append([group, corner, quantity, text(model_ps), text(flat_ps), "-", "FAIL",
                             text(derated[group, quantity])])
                continue
            difference = model_ps - flat_ps
            verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
            if verdict == "FAIL":
                problems.append(f"{group} {corner} {quantity}: model {model_ps:.1f} ps, "
                                f"flat {flat_ps:.1f} ps")
            rows.append([group, corner, quantity, text(model_ps), text(flat_ps),
                         text(difference, "+"), verdict, text(derated[group, quantity])])

    header = ["group", "corner", "quantity", "model ps", "flat ps", "difference ps", "verdict",
              "flat derated ps"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        cells = [f"{value:<{width}}" if column < 3 or column == 6 else f"{value:>{width}}"
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    print()
    for problem in problems:
        print(f"view compare: FAIL, {problem}")
    failed = sum(1 for row in rows if row[6] == "FAIL")
    if problems:
        print(f"view compare: FAIL, {failed} of {len(rows)} rows failed, {len(problems)} problems")
        sys.exit(1)
    print(f"view compare: PASS, {len(rows)} rows within {TOLERANCE_PS:.1f} ps")


if __name__ == "__main__":
    main()
