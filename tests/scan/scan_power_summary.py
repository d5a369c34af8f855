#!/usr/bin/env python3
import argparse
import json
import re
import sys

GROUPS = ["Clock", "Sequential", "Combinational", "Macro", "Pad"]
FIELDS = ["internal", "switching", "leakage", "total"]
LEAST_ANNOTATED = 0.95


def fail(message):
    print(f"SCAN POWER FAIL: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"no {what} ({error})")


def read_json(path, what):
    text = read_text(path, what)
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{what} {path} does not parse ({error})")


def milliwatts(entry, what):
    values = {}
    for field in FIELDS:
        value = entry.get(field) if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            fail(f"{what} has no {field} power")
        values[field] = value * 1e3
    return values


parser = argparse.ArgumentParser()
parser.add_argument("--sim", required=True)
parser.add_argument("--power-log", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--macros", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--peak-mw", type=float, required=True)
parser.add_argument("--peak-name", required=True)
arguments = parser.parse_args()

# workload
sim = read_text(arguments.sim, "simulation log")
if not re.search(r"^SCAN POWER WORKLOAD PASS", sim, re.M):
    fail(f"the workload did not pass, see {arguments.sim}")
window = re.search(r"^window: (\d+) shift cycles of ([\d.]+) ns from ([\d.]+) ns to ([\d.]+) ns", sim, re.M)
toggle = re.search(r"^scan_in toggle rate: ([\d.]+)", sim, re.M)
if not window or not toggle:
    fail(f"no window or toggle rate in {arguments.sim}")
cycles = int(window.group(1))
period_ns = float(window.group(2))
accesses = {}
for found in re.finditer(r"^macro (\S+): enabled on (\d+) of (\d+) edges, (\d+) of them writes, (\d+) edges unknown", sim, re.M):
    name, enabled, edges, writes, unknown = found.groups()
    accesses[name] = (int(enabled), int(writes), int(unknown))

# annotation of the activity
log = read_text(arguments.power_log, "power log")
annotated = re.search(r"^vcd\s+(\d+)\s*$", log, re.M)
unannotated = re.search(r"^unannotated\s+(\d+)\s*$", log, re.M)
if not annotated or not unannotated:
    fail(f"no activity annotation in {arguments.power_log}")
pins = int(annotated.group(1)) + int(unannotated.group(1))
share = int(annotated.group(1)) / pins if pins else 0.0
if share < LEAST_ANNOTATED:
    fail(f"activity annotated on {share:.1%} of {pins} pins, under {LEAST_ANNOTATED:.0%}")

# groups
power = read_json(arguments.power, "power report")
if not isinstance(power, dict):
    fail(f"{arguments.power} is no table of groups")
groups = {group: milliwatts(power.get(group), f"group {group}") for group in GROUPS + ["Total"]}
total = groups["Total"]["total"]
if total <= 0:
    fail(f"total power is {total} mW")
added = sum(groups[group]["total"] for group in GROUPS)
if abs(added - total) > 1e-3 * total:
    fail(f"groups add up to {added:.3f} mW, not the total {total:.3f} mW")

# macros
macros = read_json(arguments.macros, "macro report")
if not isinstance(macros, list) or not macros:
    fail(f"{arguments.macros} lists no macro")
macro_power = {}
for entry in macros:
    if not isinstance(entry, dict) or "name" not in entry:
        fail(f"{arguments.macros} has an entry without a name")
    macro_power[entry["name"]] = milliwatts(entry, f"macro {entry['name']}")
macro_total = sum(values["total"] for values in macro_power.values())
if abs(macro_total - groups["Macro"]["total"]) > 1e-2 * max(groups["Macro"]["total"], 1e-6):
    fail(f"macros add up to {macro_total:.3f} mW, not the macro group's {groups['Macro']['total']:.3f} mW")
cells = total - groups["Macro"]["total"]

print(f"Scan shift power at the typical corner, {cycles} shift cycles of {period_ns:g} ns "
      f"({1e3 / period_ns:g} MHz), {window.group(3)} ns to {window.group(4)} ns of the simulation")
print(f"layout {arguments.database} with its parasitics")
print(f"scan_in toggle rate {float(toggle.group(1)):.3f}, activity annotated on {share:.2%} of {pins} pins")
print()
print(f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}")
for group in GROUPS + ["Total"]:
    values = groups[group]
    print(f"{group:<16}" + "".join(f"{values[field]:>{width}.3f}" for field, width in zip(FIELDS, (10, 11, 10, 10)))
          + f"{values['total'] / total:>8.1%}")
print()
print(f"{'macro':<40}{'enabled':>9}{'writes':>8}{'power (mW)':>12}")
for name in sorted(macro_power):
    unit = name[:-len(".u_macro")] if name.endswith(".u_macro") else name
    enabled, writes, unknown = accesses.get(unit, (None, None, None))
    if enabled is None:
        fail(f"the workload counted no accesses of {name}")
    if unknown:
        fail(f"{name} had {unknown} edges with an unknown enable")
    print(f"{name:<40}{enabled / cycles:>9.0%}{writes / cycles:>8.0%}{macro_power[name]['total']:>12.3f}")
print()
print(f"SCAN POWER: {total:.2f} mW in shift at {1e3 / period_ns:g} MHz (cells {cells:.2f} mW, of them clock network "
      f"{groups['Clock']['total']:.2f} mW, macros {groups['Macro']['total']:.2f} mW), "
      f"{total / arguments.peak_mw:.0%} of the functional peak of {arguments.peak_mw:g} mW ({arguments.peak_name})")
