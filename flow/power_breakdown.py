#!/usr/bin/env python3
"""Power of one or more sign-off power windows, by unit and by class, as reStructuredText tables.

Each window is a sign-off output folder (power/instances.tsv, layout/final.v), attributed on its own
netlist. Cells that synthesis left without a hierarchical name are given to the units of the
registers and macros they feed.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SUPPLY_V = 1.2

# sequential and named cells, first match wins
UNITS = [
    (r"u_ldpc\.u_post\d+\.u_macro$", "decoder posterior macros"),
    (r"u_ldpc\.u_check\d+\.u_macro$", "decoder check-state macros"),
    (r"u_ldpc\.gen_lane", "decoder lanes"),
    (r"u_ldpc\.(gen_post_read|issue_rotation)", "decoder read shifter and registers"),
    (r"u_ldpc\.(restore_word|write_word|sum_rotation)", "decoder write shifter and registers"),
    (r"u_ldpc\.", "decoder control"),
    (r"u_frame_sync\.u_correlator\.", "frame_sync correlator"),
    (r"u_frame_sync\.", "frame_sync lock and slots"),
    (r"u_derotator\.", "derotator"),
    (r"u_symbol_buffer\.", "symbol_buffer"),
    (r"u_bch\.", "bch"),
    (r"u_output\.", "output"),
    (r"u_regfile\.", "regfile"),
    (r"spare_", "spare cells"),
]

UNIT_ORDER = [name for _, name in UNITS] + ["clock tree", "other"]
CLASS_ORDER = ["clock tree", "clock gates", "registers", "logic", "macros", "leakage"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = re.sub(r"\[.*", "", found.group(1))
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell].setdefault(pin, found.group(1))
    return directions


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in re.split(r",(?![^\[]*\])", text):
        part = part.strip()
        if part and not re.match(r"^\d+'[bh]", part):
            nets.append(part)
    return nets


def read_netlist(path, directions):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    drivers = {}
    sinks = defaultdict(list)
    statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S)
    for found in re.finditer(r"[^;]*;", body):
        chunk = found.group(0)
        stripped = chunk.strip()
        if not stripped or stripped.startswith(("input", "output", "wire", "assign", "endmodule")):
            continue
        parsed = statement.match(chunk)
        if not parsed:
            fail(f"unparsed statement in {path}: {stripped[:80]}")
        cell, name, pins = parsed.groups()
        name = name.lstrip("\\")
        if cell not in directions:
            fail(f"cell {cell} of {name} is in no Liberty file")
        instances[name] = cell
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"pin {pin} of cell {cell} has no direction")
            for net in split_nets(nets):
                net = net.lstrip("\\").strip()
                if direction == "output":
                    drivers[net] = name
                    outputs[name].append(net)
                else:
                    sinks[net].append(name)
                    inputs[name].append(net)
    if not instances:
        fail(f"no instance in {path}")
    return instances, inputs, outputs, sinks, drivers


def named_unit(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def cell_class(name, cell):
    if cell.startswith("RM_"):
        return "macros"
    if "lgcp" in cell:
        return "clock gates"
    if re.search(r"dfrbp|dllr|dlhq|dfrbpq", cell):
        return "registers"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    return "logic"


def attribute(instances, inputs, outputs, sinks, drivers):
    units = {}
    for name, cell in instances.items():
        kind = cell_class(name, cell)
        if kind == "clock tree":
            units[name] = {"clock tree": 1.0}
        elif kind != "logic":
            units[name] = {named_unit(name) or "other": 1.0}

    # logic goes to the units of the registers and macros that it feeds
    def forward(name, trail):
        if name in units:
            return units[name]
        if name in trail:
            return {"other": 1.0}
        trail.add(name)
        shares = defaultdict(float)
        loads = [load for net in outputs[name] for load in sinks.get(net, [])]
        if not loads:
            shares[named_unit(name) or "other"] = 1.0
        for load in loads:
            for unit, share in forward(load, trail).items():
                shares[unit] += share / len(loads)
        trail.discard(name)
        units[name] = dict(shares)
        return units[name]

    # units of the registers and ports that a logic cell reads
    sources = {}

    def backward(name, trail):
        if name in sources:
            return sources[name]
        if name in trail:
            return {"other"}
        trail.add(name)
        result = set()
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver is None:
                result.add("port")
            elif cell_class(driver, instances[driver]) == "logic":
                result |= backward(driver, trail)
            else:
                result.add(named_unit(driver) or "other")
        trail.discard(name)
        sources[name] = result
        return result

    sys.setrecursionlimit(200000)
    for name in instances:
        forward(name, set())

    # clock buffers by the units of the registers, gates and macros they clock
    clocked = {}

    def clock_forward(name, trail):
        if name in clocked:
            return clocked[name]
        if name in trail:
            return {"other": 1.0}
        trail.add(name)
        shares = defaultdict(float)
        loads = [load for net in outputs[name] for load in sinks.get(net, [])]
        for load in loads:
            if cell_class(load, instances[load]) == "clock tree":
                part = clock_forward(load, trail)
            else:
                part = units[load]
            for unit, share in part.items():
                shares[unit] += share / len(loads)
        if not loads:
            shares["other"] = 1.0
        trail.discard(name)
        clocked[name] = dict(shares)
        return clocked[name]

    # logic that reads only the read registers and the rotation is the read shifter
    for name, cell in instances.items():
        if cell_class(name, cell) == "logic" and "decoder lanes" in units[name]:
            if backward(name, set()) <= {"decoder read shifter and registers"}:
                units[name] = {"decoder read shifter and registers": 1.0}
    for name, cell in instances.items():
        if cell_class(name, cell) == "clock tree":
            clock_forward(name, set())
    return units, clocked


def read_power(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
    if not rows:
        fail(f"{path}: no instance")
    return rows


def table(title, rows, columns):
    widths = [max(len(row[i]) for row in rows + [columns]) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(columns, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(text.ljust(width) if i == 0 else text.rjust(width)
                                        for i, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("windows", nargs="+", help="NAME=DIR of a sign-off power run")
    parser.add_argument("--liberty", nargs="+", default=None)
    args = parser.parse_args()

    libraries = args.liberty or sorted(
        glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
        + glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_typ_1p20V_25C.lib")))
    if len(libraries) < 3:
        fail("Liberty files not found (is PDK_ROOT set?)")
    directions = read_directions(libraries)

    windows = []
    for item in args.windows:
        if "=" not in item:
            fail(f"window {item} is not NAME=DIR")
        name, folder = item.split("=", 1)
        windows.append((name, folder))

    # each window is attributed on its own layout's netlist, so that releases can stand side by side
    layouts = {}
    by_unit = []
    by_class = []
    matrices = []
    totals = []
    for name, folder in windows:
        netlist = os.path.join(folder, "layout", "final.v")
        if netlist not in layouts:
            instances, inputs, outputs, sinks, drivers = read_netlist(netlist, directions)
            layouts[netlist] = (instances, *attribute(instances, inputs, outputs, sinks, drivers))
        instances, units, clocked = layouts[netlist]
        power = read_power(os.path.join(folder, "power", "instances.tsv"))
        # fill, tap and antenna cells are not in the netlist
        missing = [instance for instance, row in power.items()
                   if instance not in instances and not re.match(r"sg13g2_(fill|decap|antenna)", row[0])]
        if missing:
            fail(f"{name}: {len(missing)} instances not in {netlist}, first {missing[0]}")
        unit_mw = defaultdict(float)
        class_mw = defaultdict(float)
        matrix = defaultdict(float)
        total = 0.0
        for instance, (cell, internal, switching, leakage, whole) in power.items():
            if abs(internal + switching + leakage - whole) > 1e-9 + 1e-6 * abs(whole):
                fail(f"{name}: {instance} total differs from its parts")
            for unit, share in units.get(instance, {"other": 1.0}).items():
                unit_mw[unit] += 1000.0 * whole * share
            kind = cell_class(instance, cell)
            class_mw[kind] += 1000.0 * (internal + switching)
            if kind == "clock tree" and instance in clocked:
                owners = clocked[instance]
            else:
                owners = units.get(instance, {"other": 1.0})
            for unit, share in owners.items():
                matrix[(unit, kind)] += 1000.0 * (internal + switching) * share
                matrix[(unit, "leakage")] += 1000.0 * leakage * share
            class_mw["leakage"] += 1000.0 * leakage
            total += 1000.0 * whole
        if abs(sum(unit_mw.values()) - total) > 1e-6 * total or abs(sum(class_mw.values()) - total) > 1e-6 * total:
            fail(f"{name}: the breakdown does not add up to the total")
        matrices.append(matrix)
        by_unit.append(unit_mw)
        by_class.append(class_mw)
        totals.append(total)

    columns = [""] + [f"{name} (mW)" for name, _ in windows]
    unknown = set().union(*[set(mw) for mw in by_unit]) - set(UNIT_ORDER)
    rows = [[unit] + [f"{mw.get(unit, 0.0):.2f}" for mw in by_unit] for unit in UNIT_ORDER + sorted(unknown)]
    rows.append(["total"] + [f"{total:.2f}" for total in totals])
    rows.append(["supply current (mA)"] + [f"{total / SUPPLY_V:.1f}" for total in totals])
    print(table("Power by unit", rows, columns))
    rows = [[kind] + [f"{mw.get(kind, 0.0):.2f}" for mw in by_class] for kind in CLASS_ORDER]
    rows.append(["total"] + [f"{total:.2f}" for total in totals])
    print(table("Power by class", rows, columns))
    for (name, _), matrix in zip(windows, matrices):
        owners = sorted({unit for unit, _ in matrix}, key=lambda unit: (UNIT_ORDER + [unit]).index(unit))
        rows = [[unit] + [f"{matrix.get((unit, kind), 0.0):.2f}" for kind in CLASS_ORDER]
                + [f"{sum(matrix.get((unit, kind), 0.0) for kind in CLASS_ORDER):.2f}"] for unit in owners]
        print(table(f"Power by unit and class, {name} (mW), the clock tree by the units it clocks",
                    rows, ["unit"] + CLASS_ORDER + ["total"]))


if __name__ == "__main__":
    main()
