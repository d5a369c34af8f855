#!/usr/bin/env python3
"""Plans the clock balance of the final stage from the clock arrivals at both corners.

Usage: clock_balance.py plan   SLOW FAST SLOW_LIB FAST_LIB EDGE_SLOW EDGE_FAST OUT.tcl
       clock_balance.py adjust SLOW FAST SLOW_LIB FAST_LIB EDGE_SLOW EDGE_FAST OUT.tcl ROOT PADS
       clock_balance.py trim   SLOW FAST SLOW_LIB FAST_LIB EDGE_SLOW EDGE_FAST OUT.tcl PADS SPACING_UM LEAVES MEASURED

SLOW and FAST are flow/clock_arrivals.tcl's files. The chip balances the front end's tree to the
block's clk pin with release 1.1's mean insertion delay (EDGE_SLOW, EDGE_FAST). A root delay takes
the mean of the core clock's registers to the edge at the fast corner, and the symbol port registers
get a branch of their own: a tap on the tree, a chain of buffers and delay cells, and leaf buffers,
chosen so that their mean meets the edge at both corners. 'adjust' chooses the tap and the cells
again from the measured result, taking the measured error of the present branch as the model's.
'trim' keeps the routed branch where it stands and only chooses other cells of the same footprint
class for its pads: the measured arrival of the symbol port registers (the spare flops left out, as
in the goal) plus the change of the pads' Liberty delay gives the new arrival at each corner.
"""
import bisect
import itertools
import math
import re
import sys

# units of a chain: a buffer, a delay cell or a pair of inverters
INVERTER_PAIRS = [("sg13g2_inv_%d" % a, "sg13g2_inv_%d" % b) for a, b in ((2, 2), (2, 4), (4, 4), (4, 8), (8, 8))]
# the last pad drives every leaf, where a buf_1 feeding a buf_2 leaf gave the registers 154.6 ps of
# clock slew at the typical corner against the 150 ps limit, so no pad is a buf_1 and no leaf is
# weaker than a buf_4
PAD_UNITS = [("sg13g2_buf_2",), ("sg13g2_buf_4",), ("sg13g2_buf_8",), ("sg13g2_dlygate4sd1_1",),
             ("sg13g2_dlygate4sd2_1",), ("sg13g2_dlygate4sd3_1",)]
ROOT_UNITS = [("sg13g2_buf_2",), ("sg13g2_buf_4",), ("sg13g2_buf_8",), ("sg13g2_buf_16",),
              ("sg13g2_dlygate4sd1_1",)] + INVERTER_PAIRS
LEAF_CELL = "sg13g2_buf_4"
LEAF_OPTIONS = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
LEAF_PINS = 7
MAX_PADS = 4
TAP_REACH_UM = 300.0
WIRE_PF_PER_UM = 0.0002
ROOT_LOAD_PF = 0.02
FLOP_CLOCK_PF = 0.0025
SLEW_NS = {"slow": 0.06, "fast": 0.03}


def fail(message):
    print(f"clock balance FAIL: {message}")
    sys.exit(1)


class Library:
    def __init__(self, path):
        with open(path) as lib_file:
            self.text = lib_file.read()
        self.cells = {m.group(1): m.end() for m in
                      re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', self.text)}
        self.memo = {}

    def _block(self, cell, start_pattern):
        if cell not in self.cells:
            fail(f"no cell {cell} in the library")
        start = self.cells[cell]
        end = min([p for p in (self.text.find("\n  cell", start), self.text.find("\ncell", start)) if p > 0]
                  or [len(self.text)])
        match = re.search(start_pattern, self.text[start:end])
        if not match:
            fail(f"{cell} has no {start_pattern}")
        return self.text[start + match.start():end]

    def capacitance(self, cell, pin="A"):
        if ("cap", cell, pin) not in self.memo:
            self.memo[("cap", cell, pin)] = self._capacitance(cell, pin)
        return self.memo[("cap", cell, pin)]

    def delay(self, cell, slew, load, edge="rise"):
        key = ("delay", cell, slew, round(load, 4), edge)
        if key not in self.memo:
            self.memo[key] = self._delay(cell, slew, round(load, 4), edge)
        return self.memo[key]

    def _capacitance(self, cell, pin):
        block = self._block(cell, r'pin\s*\(\s*"?%s"?\s*\)' % pin)
        match = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', block)
        if not match:
            fail(f"{cell}/{pin} has no capacitance")
        return float(match.group(1))

    def _delay(self, cell, slew, load, edge):
        block = self._block(cell, r'cell_%s\s*\(' % edge)
        block = block[:block.find("}")]
        index_1 = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]*)"', block).group(1).split(",")]
        index_2 = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]*)"', block).group(1).split(",")]
        values = re.search(r'values\s*\((.*?)\)\s*;', block, re.S).group(1)
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
        return interpolate(index_1, index_2, rows, slew, load)


def interpolate(index_1, index_2, rows, first, second):
    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    def line(x0, x1, y0, y1, x):
        return y0 + (y1 - y0) * (x - x0) / (x1 - x0)

    low, high = bracket(index_1, first)
    left, right = bracket(index_2, second)
    at_low = line(index_2[left], index_2[right], rows[low][left], rows[low][right], second)
    at_high = line(index_2[left], index_2[right], rows[high][left], rows[high][right], second)
    return line(index_1[low], index_1[high], at_low, at_high, first)


def read_arrivals(path):
    registers, symbols, nodes = [], [], []
    with open(path) as arrivals:
        for line in arrivals:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "register" and len(fields) == 4:
                registers.append((float(fields[2]) + float(fields[3])) / 2)
            elif fields[0] == "symbol" and len(fields) == 6:
                symbols.append(((float(fields[2]) + float(fields[3])) / 2, float(fields[4]), float(fields[5]),
                                fields[1].startswith("spare_")))
            elif fields[0] == "node" and len(fields) == 9:
                nodes.append({"inst": fields[1], "pin": fields[2], "net": fields[3],
                              "arrival": (float(fields[4]) + float(fields[5])) / 2,
                              "x": float(fields[6]), "y": float(fields[7]), "loads": int(fields[8])})
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if not registers or not symbols:
        fail(f"{path} has no registers or no symbol registers")
    return registers, symbols, nodes


def chain_delay(libraries, corner, cells, last_load, spacing_um=30.0):
    """Delay of a chain of cells, each driving the next over spacing_um of wire, the last driving last_load."""
    library = libraries[corner]
    total = 0.0
    edge = "rise"
    for position, cell in enumerate(cells):
        if position + 1 < len(cells):
            load = library.capacitance(cells[position + 1]) + WIRE_PF_PER_UM * spacing_um
        else:
            load = last_load
        if "_inv_" in cell:
            edge = "fall" if edge == "rise" else "rise"
        total += library.delay(cell, SLEW_NS[corner], load, edge)
    return total


def trim(arrivals, libraries, edge, tree, out_path):
    corners = ("slow", "fast")
    if len(sys.argv) != 13:
        fail("trim needs the present pads, their spacing, the leaves and the list of measured cells")
    current = tuple(cell for cell in sys.argv[9].split(",") if cell)
    spacing = float(sys.argv[10])
    current_leaves = []
    for entry in sys.argv[11].split(","):
        master, _, count = entry.partition(":")
        if not count.isdigit():
            fail(f"a leaf is given as MASTER:REGISTERS, not {entry}")
        current_leaves.append((master, int(count)))
    counts = [count for _, count in current_leaves]
    if not current or not current_leaves or sum(counts) == 0:
        fail("trim needs at least one pad and one leaf with symbol port registers")
    with open(sys.argv[12]) as measured_file:
        visited = {line.strip() for line in measured_file if line.strip()}
    goal = {}
    for c in corners:
        registers = [a for a, _, _, spare in arrivals[c][1] if not spare]
        if not registers:
            fail("no symbol port register among the symbol lines")
        goal[c] = sum(registers) / len(registers)

    def branch_delay(pads, leaf_masters, corner):
        library = libraries[corner]
        load = sum(library.capacitance(master) for master in leaf_masters) + WIRE_PF_PER_UM * 60
        leaf_delay = sum(count * library.delay(master, SLEW_NS[corner], LEAF_PINS * FLOP_CLOCK_PF + WIRE_PF_PER_UM * 60)
                         for master, count in zip(leaf_masters, counts)) / sum(counts)
        return chain_delay(libraries, corner, list(pads), load, spacing) + leaf_delay

    masters = tuple(master for master, _ in current_leaves)
    now = {c: branch_delay(current, masters, c) for c in corners}
    measured = max(abs(goal[c] - edge[c]) for c in corners)
    print(f"trim: symbol port registers {goal['slow']:.3f} / {goal['fast']:.3f} ns, tree mean "
          f"{tree['slow']:.3f} / {tree['fast']:.3f} ns, pads {' '.join(current)}, leaves {' '.join(masters)}, "
          f"symbols' error {measured:.3f} ns")

    # every choice of at most two cells changed among the pads and the leaves
    pad_options = [unit[0] for unit in PAD_UNITS]
    cells = list(current) + list(masters)
    choices = [pad_options] * len(current) + [LEAF_OPTIONS] * len(masters)
    candidates = {tuple(cells)}
    for first in range(len(cells)):
        for one in choices[first]:
            single = list(cells)
            single[first] = one
            candidates.add(tuple(single))
            for second in range(first + 1, len(cells)):
                for two in choices[second]:
                    double = list(single)
                    double[second] = two
                    candidates.add(tuple(double))
    best = None
    for candidate in sorted(candidates):
        pads, leaf_masters = candidate[:len(current)], candidate[len(current):]
        changes = sum(1 for old, new in zip(cells, candidate) if old != new)
        if changes and f"{','.join(pads)} {','.join(leaf_masters)}" in visited:
            continue
        result = {c: goal[c] + branch_delay(pads, leaf_masters, c) - now[c] for c in corners}
        error = max(abs(result[c] - edge[c]) for c in corners)
        key = (math.floor(error / 0.001), changes, error)
        if best is None or key < best[0]:
            best = (key, pads, leaf_masters, result)
    key, pads, leaf_masters, result = best
    print(f"trim: pads {' '.join(pads)}, leaves {' '.join(leaf_masters)}: {result['slow']:.3f} / "
          f"{result['fast']:.3f} ns, error {key[2]:.3f} ns")
    with open(out_path, "w") as out:
        out.write(f"set balance_measured_error {measured:.4f}\n")
        out.write(f"set balance_predicted_error {key[2]:.4f}\n")
        out.write(f"set symbol_pads {{{' '.join(pads)}}}\n")
        out.write(f"set symbol_leaf_cells {{{' '.join(leaf_masters)}}}\n")


def main():
    if len(sys.argv) < 9:
        fail("usage: clock_balance.py plan|adjust SLOW FAST SLOW_LIB FAST_LIB EDGE_SLOW EDGE_FAST OUT.tcl [ROOT PADS]")
    mode = sys.argv[1]
    corners = ("slow", "fast")
    arrivals = dict(zip(corners, (read_arrivals(sys.argv[2]), read_arrivals(sys.argv[3]))))
    libraries = dict(zip(corners, (Library(sys.argv[4]), Library(sys.argv[5]))))
    edge = dict(zip(corners, (float(sys.argv[6]), float(sys.argv[7]))))
    out_path = sys.argv[8]

    tree = {c: sum(arrivals[c][0]) / len(arrivals[c][0]) for c in corners}
    symbols = {c: sum(a for a, _, _, _ in arrivals[c][1]) / len(arrivals[c][1]) for c in corners}
    pins = len(arrivals["slow"][1])
    leaves = math.ceil(pins / LEAF_PINS)
    leaf_load = {c: libraries[c].capacitance(LEAF_CELL) * leaves + WIRE_PF_PER_UM * 60 for c in corners}
    leaf_delay = {c: libraries[c].delay(LEAF_CELL, SLEW_NS[c], LEAF_PINS * FLOP_CLOCK_PF + WIRE_PF_PER_UM * 60)
                  for c in corners}
    print(f"tree mean {tree['slow']:.3f} / {tree['fast']:.3f} ns, symbol registers {symbols['slow']:.3f} / "
          f"{symbols['fast']:.3f} ns, edge {edge['slow']:.3f} / {edge['fast']:.3f} ns")

    # root delay: the tree's mean to the edge at the fast corner
    def root_shift(cells):
        if not cells:
            return {c: 0.0 for c in corners}
        return {c: chain_delay(libraries, c, cells, ROOT_LOAD_PF) for c in corners}

    if mode == "trim":
        trim(arrivals, libraries, edge, tree, out_path)
        return
    if mode == "adjust":
        if len(sys.argv) != 11:
            fail("adjust needs the current root cells and pads")
        current_root = [cell for cell in sys.argv[9].split(",") if cell]
        tap_name, current_pads = sys.argv[10].split(":")
        current_pads = [cell for cell in current_pads.split(",") if cell]
        base_tree = {c: tree[c] - root_shift(current_root)[c] for c in corners}
    else:
        current_root = []
        base_tree = dict(tree)

    root_options = [()] + [sum(combo, ()) for size in (1, 2)
                           for combo in itertools.combinations_with_replacement(ROOT_UNITS, size)]
    best_root = min(root_options, key=lambda cells: (abs(base_tree["fast"] + root_shift(cells)["fast"] - edge["fast"]), len(cells)))
    shift = root_shift(best_root)
    shift_now = root_shift(current_root)
    print(f"root delay {' '.join(best_root) or 'none'}: tree mean {base_tree['slow'] + shift['slow']:.3f} / "
          f"{base_tree['fast'] + shift['fast']:.3f} ns")

    # symbol branch: tap, pads and leaves
    pad_options = [sum(combo, ()) for size in range(1, MAX_PADS + 1)
                   for combo in itertools.combinations_with_replacement(PAD_UNITS, size)]
    pad_cache = {}

    def pad_delay(combo, distance):
        key = (combo, round(distance / 50.0))
        if key not in pad_cache:
            spacing = distance / (len(combo) + 1)
            pad_cache[key] = {c: chain_delay(libraries, c, list(combo), leaf_load[c], spacing) for c in corners}
        return pad_cache[key]

    center_x = sum(x for _, x, _, _ in arrivals["slow"][1]) / pins
    center_y = sum(y for _, _, y, _ in arrivals["slow"][1]) / pins
    fast_nodes = {node["inst"]: node for node in arrivals["fast"][2]}
    candidates = []
    for node in arrivals["slow"][2]:
        # only the free branch of clk, never a gated branch or the fabric clock's tree
        if not node["net"].endswith("_clk") or node["net"].endswith("_hclk"):
            continue
        if node["inst"] not in fast_nodes or node["loads"] > 7:
            continue
        distance = math.hypot(node["x"] - center_x, node["y"] - center_y)
        if distance > TAP_REACH_UM:
            continue
        candidates.append((node, fast_nodes[node["inst"]], distance))
    if not candidates:
        fail(f"no tap on the tree within {TAP_REACH_UM} um of the symbol registers")

    if mode == "adjust":
        chosen = [entry for entry in candidates if entry[0]["inst"] == tap_name]
        if not chosen:
            fail(f"the tap {tap_name} is gone")
        node, fast_node, distance = chosen[0]
        # the measured error of the present branch is taken as the model's
        model_now = {c: (node["arrival"] if c == "slow" else fast_node["arrival"])
                     + pad_delay(tuple(current_pads), distance)[c] + leaf_delay[c] for c in corners}
        correction = {c: symbols[c] - model_now[c] for c in corners}
    else:
        correction = {c: 0.0 for c in corners}

    best = None
    for node, fast_node, distance in candidates:
        tap = {"slow": node["arrival"], "fast": fast_node["arrival"]}
        for combo in pad_options:
            delays = pad_delay(combo, distance)
            result = {c: tap[c] + shift[c] - shift_now[c] + delays[c] + leaf_delay[c] + correction[c]
                      for c in corners}
            error = max(abs(result[c] - edge[c]) for c in corners)
            key = (math.floor(error / 0.002), distance, len(combo), error)
            if best is None or key < best[0]:
                best = (key, node, combo, result)
    key, node, combo, result = best
    print(f"symbol branch from {node['inst']}/{node['pin']} ({node['net']}), pads {' '.join(combo)}, "
          f"{leaves} leaves of {LEAF_CELL}: {result['slow']:.3f} / {result['fast']:.3f} ns, "
          f"error {key[3]:.3f} ns")

    measured = max(abs(symbols["slow"] - edge["slow"]), abs(symbols["fast"] - edge["fast"]),
                   abs(tree["fast"] - edge["fast"]))
    print(f"measured error {measured:.3f} ns")
    with open(out_path, "w") as out:
        out.write(f"set balance_measured_error {measured:.4f}\n")
        out.write(f"set clock_root_cells {{{' '.join(best_root)}}}\n")
        out.write(f"set symbol_tap {{{node['inst']} {node['pin']}}}\n")
        out.write(f"set symbol_pads {{{' '.join(combo)}}}\n")
        out.write(f"set symbol_leaf_cell {LEAF_CELL}\n")
        out.write(f"set symbol_leaf_pins {LEAF_PINS}\n")


if __name__ == "__main__":
    main()
