#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py : power by unit, cell class and threshold
# ------------------------------------------------------------------
"""Usage: openroad -python -exit -no_init checks/power_breakdown.py ODB INSTANCES REPORT LIMITS RUN [OUT]

ODB is the database that was judged, INSTANCES a per-instance power table (the sign-off's
power/instances.tsv or the flow estimate's), REPORT the sign-off's report.json or the flow
estimate's summary, LIMITS the limits file whose [power] macro_mw is added to each macro
instance, RUN the name of the run for the title. The report goes to OUT or stdout.
"""

import csv
import json
import re
import sys
from collections import defaultdict

import tomllib

import odb

CLASSES = ("clock-tree buffers", "clock gates", "flops and latches", "hold and delay buffers",
           "repair buffers", "scan-enable tree", "other logic", "fill, taps and ties", "macros")
FLAVOURS = ("SL", "L", "R")
GROUPS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
REPAIR = re.compile(r"^(place|rebuffer|split|wire|max_cap|max_length|fanout|input|output|load_slew|"
                    r"gate_clone|clone|rsz|buffer)\d*")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    """Return {instance: (internal, switching, leakage, total)} in mW."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if len(rows) < 2:
        fail(f"{path} has no instance rows")
    header = [column.strip().lower() for column in rows[0]]

    def column(word):
        found = [index for index, name in enumerate(header) if word in name]
        if len(found) != 1:
            fail(f"{path}: no single column for {word} in the header {rows[0]}")
        return found[0]

    name_column = column("inst")
    power_columns = [column(word) for word in ("internal", "switching", "leakage", "total")]
    scale = {}
    for index in power_columns:
        if header[index].endswith("_mw") or "(mw)" in header[index]:
            scale[index] = 1.0
        elif header[index].endswith("_w") or "(w)" in header[index]:
            scale[index] = 1000.0
        else:
            fail(f"{path}: the unit of column {rows[0][index]} is not given")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row or not row[0].strip():
            continue
        try:
            values = tuple(float(row[index]) * scale[index] for index in power_columns)
        except (ValueError, IndexError):
            fail(f"{path}: line {number} cannot be read: {row}")
        table[plain(row[name_column].strip())] = values
    return table


def read_groups(path):
    """Return the power figures in mW of a sign-off report.json or an estimate summary."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    figures = {}
    if path.endswith(".json"):
        try:
            report = json.loads(text)
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON ({error.msg})")
        found = report.get("figures", report)
        for group in GROUPS:
            key = f"{group}_power_mw"
            if key not in found:
                fail(f"{path} has no figure {key}")
            figures[group] = float(found[key])
        if "power_mw" not in found:
            fail(f"{path} has no figure power_mw")
        figures["total"] = float(found["power_mw"])
    else:
        for line in text.splitlines():
            match = re.match(r"^(\w+)_mw\s+(-?[0-9.]+)\s*$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            elif line.strip() and not line.startswith("#"):
                fail(f"{path}: line cannot be read: {line.strip()}")
        for group in GROUPS + ("total",):
            if group not in figures:
                fail(f"{path} has no figure {group}_mw")
    return figures


def read_macro_power(path):
    """Return {macro master: mW added to each instance} from a limits file."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path} ({error})")
    added = limits.get("power", {}).get("macro_mw")
    if not isinstance(added, dict) or not added:
        fail(f"{path} has no [power] macro_mw")
    return {master: float(value) for master, value in added.items()}


def classify(inst, clock_nets):
    master = inst.getMaster()
    name = plain(inst.getName())
    master_name = master.getName()
    if master.isBlock():
        return "macros"
    if master.isFiller() or re.match(r"^(FILLER|TAPCELL|DECAP|TIE)", master_name):
        return "fill, taps and ties"
    if master_name.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(master_name):
        return "flops and latches"
    output = inst.getFirstOutput()
    drives_clock = output is not None and output.getNet() is not None \
        and output.getNet().getName() in clock_nets
    if drives_clock or re.match(r"^(clkbuf|clkload|clock_)", name) or "clock_mux" in name:
        return "clock-tree buffers"
    if name.startswith("hold") or master_name.startswith("HB"):
        return "hold and delay buffers"
    if name.startswith("scan_en_tree") or name.startswith("test_mode_tree"):
        return "scan-enable tree"
    if REPAIR.match(name) and re.match(r"^(BUF|INV)", master_name):
        return "repair buffers"
    return "other logic"


def unit_of_name(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def assign_units(block, classes):
    """A register, latch, gate or macro counts to the unit of its name. A logic cell counts to the
    unit of the nearest such cell in its fan-out, found by a search back from every one of them."""
    units = {}
    queue = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        name = plain(inst.getName())
        kind = classes[name]
        if kind == "clock-tree buffers":
            units[name] = "clock network"
        elif kind == "fill, taps and ties":
            units[name] = "fill, taps and ties"
        elif kind in ("flops and latches", "clock gates", "macros"):
            units[name] = unit_of_name(name)
            queue.append(inst)
    head = 0
    while head < len(queue):
        inst = queue[head]
        head += 1
        unit = units[plain(inst.getName())]
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.isClocked():
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for driver in net.getITerms():
                if not driver.isOutputSignal():
                    continue
                source = driver.getInst()
                source_name = plain(source.getName())
                if source_name in units:
                    continue
                units[source_name] = unit
                queue.append(source)
    for inst in block.getInsts():
        name = plain(inst.getName())
        units.setdefault(name, "ports and unloaded")
    return units


def main():
    if len(sys.argv) not in (6, 7):
        fail("usage: power_breakdown.py ODB INSTANCES REPORT LIMITS RUN [OUT]")
    odb_path, instances_path, report_path, limits_path, run = sys.argv[1:6]
    out = open(sys.argv[6], "w") if len(sys.argv) == 7 else sys.stdout

    groups = read_groups(report_path)
    power = read_instances(instances_path)
    macro_power = read_macro_power(limits_path)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, odb_path)
    except Exception as error:
        fail(f"cannot read {odb_path} ({error})")
    if db.getChip() is None:
        fail(f"{odb_path} holds no design")
    block = db.getChip().getBlock()

    clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    classes = {}
    flavours = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        classes[name] = classify(inst, clock_nets)
        match = FLAVOUR.search(inst.getMaster().getName())
        flavours[name] = match.group(1) if match else "-"
    units = assign_units(block, classes)

    # The macro figures of the limits are internal power added to each instance.
    added = 0.0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.getMaster().isBlock():
            continue
        if master not in macro_power:
            fail(f"{limits_path} gives no power for the macro {master}")
        name = plain(inst.getName())
        if name not in power:
            fail(f"the macro {name} is not in {instances_path}")
        internal, switching, leakage, total = power[name]
        power[name] = (internal + macro_power[master], switching, leakage, total + macro_power[master])
        added += macro_power[master]

    missing = [name for name in power if name not in classes]
    if missing:
        fail(f"{len(missing)} instances of {instances_path} are not in {odb_path}, first {missing[0]}")

    by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, values in power.items():
        for table, key in ((by_class, (classes[name], flavours[name])), (by_unit, units[name])):
            row = table[key]
            for index in range(4):
                row[index] += values[index]
            row[4] += 1
    listed = sum(values[3] for values in power.values())
    if abs(listed - groups["total"]) > 0.01 * groups["total"]:
        fail(f"the instances sum to {listed:.2f} mW against the total of {groups['total']:.2f} mW")

    def line(label, row, total):
        share = 100.0 * row[3] / total if total else 0.0
        return f"{label:<34} {row[4]:>7} {row[0]:>9.3f} {row[1]:>9.3f} {row[2]:>9.3f} {row[3]:>9.3f} {share:>6.1f}"

    heading = f"{'':<34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'%':>6}"
    print(f"# Power of {run} by group, cell class with threshold flavour, and unit (mW)", file=out)
    print(f"# Generated by checks/power_breakdown.py from {instances_path} and {report_path}; do not edit.",
          file=out)
    print("", file=out)
    print("Groups", file=out)
    for group in GROUPS + ("total",):
        print(f"  {group:<16} {groups[group]:>9.3f}", file=out)
    print("", file=out)
    print("Cell classes", file=out)
    print(heading, file=out)
    for kind in CLASSES:
        rows = [(flavour, by_class[(kind, flavour)]) for flavour in FLAVOURS + ("-",) if (kind, flavour) in by_class]
        if not rows:
            continue
        summed = [sum(row[index] for _, row in rows) for index in range(5)]
        print(line(kind, summed, groups["total"]), file=out)
        for flavour, row in rows:
            if flavour != "-":
                print(line(f"  {flavour}VT", row, groups["total"]), file=out)
    print("", file=out)
    print("Units (a logic cell counts to the nearest register or macro in its fan-out)", file=out)
    print(heading, file=out)
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        print(line(unit, row, groups["total"]), file=out)
    print("", file=out)
    print(f"power breakdown: PASS, {len(power)} instances, {listed:.2f} mW of {groups['total']:.2f} mW", file=out)


main()
